# ---------------------------------------------------------------
# roc_top.idle_func_typ.toml : power point, generated
# ---------------------------------------------------------------
# Written by scripts/power_points.py (make power-point-files).

# release 4.0's target for this point
[[goal]]
figure = "power_mw"
max    = 5.0

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
corner   = "typ_1p20V_25C"
