# ---------------------------------------------------------------
# roc_top.readout_func_fast.toml : power point, generated
# ---------------------------------------------------------------
# Written by scripts/power_points.py (make power-point-files).

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "readout_start_ns"
to_ns    = "readout_end_ns"
corner   = "fast_1p32V_m40C"
