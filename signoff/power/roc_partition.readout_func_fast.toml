# ---------------------------------------------------------------
# roc_partition.readout_func_fast.toml : power point, generated
# ---------------------------------------------------------------
# Written by scripts/power_points.py (make power-point-files).

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "readout_start_ns"
to_ns    = "readout_end_ns"
corner   = "fast_1p32V_m40C"

# SRAM clock energy of the counted accesses that sign-off's
# independent-duty weighting leaves out, per instance
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 1.3975
macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.3814
