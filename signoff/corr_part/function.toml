# ============================================================================
# function.toml  -  function settings of corr_part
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

# ----------------------------------------------------------------------------
# Directed bench at the partition's own ports: its reset latency, and the
# SRAM enables that scan_en holds low (no port of the top shows either)
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "corr_part_tb"
files     = ["tb/corr_part_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_latency", "+test=scan_hold +sram_rules_off"]
