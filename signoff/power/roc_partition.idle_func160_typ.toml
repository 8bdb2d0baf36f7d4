# ---------------------------------------------------------------
# roc_partition.idle_func160_typ.toml : power point, generated
# ---------------------------------------------------------------
# Written by scripts/power_points.py (make power-point-files).

# release 4.0's target for this point
[[goal]]
figure = "power_mw"
max    = 0.6

[power]
mode     = "func160"
workload = "test=workload +period_ns=6.25"
from_ns  = "idle_start_ns"
to_ns    = "idle_end_ns"
corner   = "typ_1p20V_25C"
