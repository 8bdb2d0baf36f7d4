# ---------------------------------------------------------------
# roc_top.idle_func_slow.toml : power point, generated
# ---------------------------------------------------------------
# Written by scripts/power_points.py (make power-point-files).

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
corner   = "slow_1p08V_125C"
