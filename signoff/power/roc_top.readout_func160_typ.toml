# ---------------------------------------------------------------
# roc_top.readout_func160_typ.toml : power point, generated
# ---------------------------------------------------------------
# Written by scripts/power_points.py (make power-point-files).

# release 4.0's target for this point
[[goal]]
figure = "power_mw"
max    = 118.0

[power]
mode     = "func160"
workload = "test=workload +period_ns=6.25"
from_ns  = "readout_start_ns"
to_ns    = "readout_end_ns"
corner   = "typ_1p20V_25C"
