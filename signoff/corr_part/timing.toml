# ============================================================================
# timing.toml  -  timing settings of corr_part
# ============================================================================

# ----------------------------------------------------------------------------
# Limits of the constraints
# ----------------------------------------------------------------------------
[timing]
max_fanout   = 8                    # the kit's Liberty limit, clock tree included
max_delay_ns = 8.695                # asynchronous reset input: one core period

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/corr_part/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_part/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/corr_part/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is registered on both sides. The partition's side keeps 30% of
# the period in every mode, so the top's side is given 70%.
[[timing.port]]
name       = "*"
input_pct  = [0, 70]
output_pct = [0, 70]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "bist"]
reason = "registered core reset from the top, synchronized again behind the port"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, and the RTL ties scan_out low"
