# ---------------------------------------------------------------
# roc_partition.readout_func160_typ.toml : power point, generated
# ---------------------------------------------------------------
# Written by scripts/power_points.py (make power-point-files).

# release 4.0's target for this point
[[goal]]
figure = "power_mw"
max    = 27.5

[power]
mode     = "func160"
workload = "test=workload +period_ns=6.25"
from_ns  = "readout_start_ns"
to_ns    = "readout_end_ns"
corner   = "typ_1p20V_25C"

# SRAM clock energy of the counted accesses that sign-off's
# independent-duty weighting leaves out, per instance
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 1.2577
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.3316
