# ============================================================================
# timing.toml  -  timing settings of corr_top
# ============================================================================

# ----------------------------------------------------------------------------
# Limits of the constraints
# ----------------------------------------------------------------------------
[timing]
max_fanout = 8                      # the kit's Liberty limit, clock tree included

# ----------------------------------------------------------------------------
# Neighbours' clock
# ----------------------------------------------------------------------------
# Virtual copy of core_clk at the fronthaul and synthesizer blocks, 5.1 ns of
# source latency, against which the packet and synthesizer ports are timed
# as well once the tree is built.
[[timing.clock]]
name           = "core_clk_neighbour"
modes          = ["func", "bist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/corr_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/corr_top/bist.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.write_gray"]
reason = "Gray-coded FIFO write pointer into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_fifo.read_gray"]
reason = "Gray-coded FIFO read pointer into the sample clock"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.u_fifo.storage"]
reason = "FIFO words held in flops, read behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.u_tap.run"]
reason = "BIST run request from the test clock, a level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_mbist.u_march.bist_running", "u_mbist.fail_flags"]
reason = "BIST done, running and fail flags as one value into the test clock, taken when two successive samples agree"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func", "bist"]
reason = "core reset port, released through the core and both FIFO side synchronizers"

[[crossing]]
scheme = "reset"
from   = ["sample_rst_n"]
modes  = ["func", "bist"]
reason = "sample reset port, released through synchronizers in both FIFO domains"

[[crossing]]
scheme = "reset"
from   = ["tap_trst_n"]
modes  = ["func", "bist"]
reason = "test reset port, released through the test clock synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, and the RTL ties scan_out low"
