# ============================================================================
# layout.toml  -  layout settings of corr_top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
# The supply enters at five TopMetal2 taps a rail, at the centres of the top's
# own VDD and VSS pins on the outermost north and south straps.
[power]
sources.VDD = [
    ["TopMetal2",   30.00,   16.78],
    ["TopMetal2", 1668.48,   16.78],
    ["TopMetal2", 3307.20,   16.78],
    ["TopMetal2",  856.80, 1987.88],
    ["TopMetal2", 2480.16, 1987.88],
]
sources.VSS = [
    ["TopMetal2",   30.00, 2095.83],
    ["TopMetal2", 1668.48, 2095.83],
    ["TopMetal2", 3307.20, 2095.83],
    ["TopMetal2",  856.80,  124.73],
    ["TopMetal2", 2480.16,  124.73],
]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
[[macro]]
name = "corr_part"
lef  = "build/corr_part/views/corr_part.lef"
gds  = "build/corr_part/corr_part.gds"
lib  = { slow = "build/corr_part/views/corr_part_slow.lib", typical = "build/corr_part/views/corr_part_typ.lib", fast = "build/corr_part/views/corr_part_fast.lib" }

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Every register on a packet or synthesizer port path is clocked about 1.3 ns
# after the mean arrival, close to the neighbours' 5.1 ns, by a delay chain on
# its leaf of the tree.
[[timing.offset]]
name = [
    "u_parser.port_*", "u_parser.pkt_in_ready*",
    "u_formatter.pkt_out_*", "u_formatter.candidate*", "u_formatter.index*",
    "u_formatter.section*", "u_formatter.state*", "u_formatter.read_done*",
    "u_formatter.result_done*",
    "u_servo.synth_*",
]
reason = "port registers clocked late towards the neighbours' 5.1 ns insertion delay, for the packet and synthesizer port timing"
