# ============================================================================
# function.toml  -  function settings of corr_top
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM models
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Power workload: the four-product window of a steady-state epoch
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
