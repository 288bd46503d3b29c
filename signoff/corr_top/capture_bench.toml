# ============================================================================
# capture_bench.toml  -  capture-mode run of the top's bench
# ============================================================================

# ----------------------------------------------------------------------------
# The top's bench again in capture mode (test_mode high, scan_en low after
# the resets): every clock gate open and every reset synchronizer bypassed,
# which the twelve functional runs never set
# ----------------------------------------------------------------------------
[[extra_bench]]
top       = "corr_tb"
files     = ["build/bench/tb/corr_tb_pkg.sv", "build/bench/tb/corr_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +capture_mode +sram_rules_off"]
