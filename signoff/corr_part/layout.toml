# ============================================================================
# layout.toml  -  layout settings of corr_part
# ============================================================================

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/corr_part/synth/corr_part.v"
def   = "build/corr_part/route.def"
gds   = "build/corr_part/corr_part.gds"

# ----------------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------------
# The top feeds each of the 21 TopMetal1 straps of a rail from its TopMetal2
# straps, which cross the partition about every 212 um for each rail. Each
# strap is therefore fed at four points 200 um apart, not over its length.
[power]
sources.VDD = [
    ["TopMetal1",   61.48, 100.0], ["TopMetal1",   61.48, 300.0], ["TopMetal1",   61.48, 500.0], ["TopMetal1",   61.48, 700.0],
    ["TopMetal1",  137.08, 100.0], ["TopMetal1",  137.08, 300.0], ["TopMetal1",  137.08, 500.0], ["TopMetal1",  137.08, 700.0],
    ["TopMetal1",  212.68, 100.0], ["TopMetal1",  212.68, 300.0], ["TopMetal1",  212.68, 500.0], ["TopMetal1",  212.68, 700.0],
    ["TopMetal1",  288.28, 100.0], ["TopMetal1",  288.28, 300.0], ["TopMetal1",  288.28, 500.0], ["TopMetal1",  288.28, 700.0],
    ["TopMetal1",  363.88, 100.0], ["TopMetal1",  363.88, 300.0], ["TopMetal1",  363.88, 500.0], ["TopMetal1",  363.88, 700.0],
    ["TopMetal1",  439.48, 100.0], ["TopMetal1",  439.48, 300.0], ["TopMetal1",  439.48, 500.0], ["TopMetal1",  439.48, 700.0],
    ["TopMetal1",  515.08, 100.0], ["TopMetal1",  515.08, 300.0], ["TopMetal1",  515.08, 500.0], ["TopMetal1",  515.08, 700.0],
    ["TopMetal1",  590.68, 100.0], ["TopMetal1",  590.68, 300.0], ["TopMetal1",  590.68, 500.0], ["TopMetal1",  590.68, 700.0],
    ["TopMetal1",  666.28, 100.0], ["TopMetal1",  666.28, 300.0], ["TopMetal1",  666.28, 500.0], ["TopMetal1",  666.28, 700.0],
    ["TopMetal1",  741.88, 100.0], ["TopMetal1",  741.88, 300.0], ["TopMetal1",  741.88, 500.0], ["TopMetal1",  741.88, 700.0],
    ["TopMetal1",  817.48, 100.0], ["TopMetal1",  817.48, 300.0], ["TopMetal1",  817.48, 500.0], ["TopMetal1",  817.48, 700.0],
    ["TopMetal1",  893.08, 100.0], ["TopMetal1",  893.08, 300.0], ["TopMetal1",  893.08, 500.0], ["TopMetal1",  893.08, 700.0],
    ["TopMetal1",  968.68, 100.0], ["TopMetal1",  968.68, 300.0], ["TopMetal1",  968.68, 500.0], ["TopMetal1",  968.68, 700.0],
    ["TopMetal1", 1044.28, 100.0], ["TopMetal1", 1044.28, 300.0], ["TopMetal1", 1044.28, 500.0], ["TopMetal1", 1044.28, 700.0],
    ["TopMetal1", 1119.88, 100.0], ["TopMetal1", 1119.88, 300.0], ["TopMetal1", 1119.88, 500.0], ["TopMetal1", 1119.88, 700.0],
    ["TopMetal1", 1195.48, 100.0], ["TopMetal1", 1195.48, 300.0], ["TopMetal1", 1195.48, 500.0], ["TopMetal1", 1195.48, 700.0],
    ["TopMetal1", 1271.08, 100.0], ["TopMetal1", 1271.08, 300.0], ["TopMetal1", 1271.08, 500.0], ["TopMetal1", 1271.08, 700.0],
    ["TopMetal1", 1346.68, 100.0], ["TopMetal1", 1346.68, 300.0], ["TopMetal1", 1346.68, 500.0], ["TopMetal1", 1346.68, 700.0],
    ["TopMetal1", 1422.28, 100.0], ["TopMetal1", 1422.28, 300.0], ["TopMetal1", 1422.28, 500.0], ["TopMetal1", 1422.28, 700.0],
    ["TopMetal1", 1497.88, 100.0], ["TopMetal1", 1497.88, 300.0], ["TopMetal1", 1497.88, 500.0], ["TopMetal1", 1497.88, 700.0],
    ["TopMetal1", 1573.48, 100.0], ["TopMetal1", 1573.48, 300.0], ["TopMetal1", 1573.48, 500.0], ["TopMetal1", 1573.48, 700.0],
]
sources.VSS = [
    ["TopMetal1",   23.68, 100.0], ["TopMetal1",   23.68, 300.0], ["TopMetal1",   23.68, 500.0], ["TopMetal1",   23.68, 700.0],
    ["TopMetal1",   99.28, 100.0], ["TopMetal1",   99.28, 300.0], ["TopMetal1",   99.28, 500.0], ["TopMetal1",   99.28, 700.0],
    ["TopMetal1",  174.88, 100.0], ["TopMetal1",  174.88, 300.0], ["TopMetal1",  174.88, 500.0], ["TopMetal1",  174.88, 700.0],
    ["TopMetal1",  250.48, 100.0], ["TopMetal1",  250.48, 300.0], ["TopMetal1",  250.48, 500.0], ["TopMetal1",  250.48, 700.0],
    ["TopMetal1",  326.08, 100.0], ["TopMetal1",  326.08, 300.0], ["TopMetal1",  326.08, 500.0], ["TopMetal1",  326.08, 700.0],
    ["TopMetal1",  401.68, 100.0], ["TopMetal1",  401.68, 300.0], ["TopMetal1",  401.68, 500.0], ["TopMetal1",  401.68, 700.0],
    ["TopMetal1",  477.28, 100.0], ["TopMetal1",  477.28, 300.0], ["TopMetal1",  477.28, 500.0], ["TopMetal1",  477.28, 700.0],
    ["TopMetal1",  552.88, 100.0], ["TopMetal1",  552.88, 300.0], ["TopMetal1",  552.88, 500.0], ["TopMetal1",  552.88, 700.0],
    ["TopMetal1",  628.48, 100.0], ["TopMetal1",  628.48, 300.0], ["TopMetal1",  628.48, 500.0], ["TopMetal1",  628.48, 700.0],
    ["TopMetal1",  704.08, 100.0], ["TopMetal1",  704.08, 300.0], ["TopMetal1",  704.08, 500.0], ["TopMetal1",  704.08, 700.0],
    ["TopMetal1",  779.68, 100.0], ["TopMetal1",  779.68, 300.0], ["TopMetal1",  779.68, 500.0], ["TopMetal1",  779.68, 700.0],
    ["TopMetal1",  855.28, 100.0], ["TopMetal1",  855.28, 300.0], ["TopMetal1",  855.28, 500.0], ["TopMetal1",  855.28, 700.0],
    ["TopMetal1",  930.88, 100.0], ["TopMetal1",  930.88, 300.0], ["TopMetal1",  930.88, 500.0], ["TopMetal1",  930.88, 700.0],
    ["TopMetal1", 1006.48, 100.0], ["TopMetal1", 1006.48, 300.0], ["TopMetal1", 1006.48, 500.0], ["TopMetal1", 1006.48, 700.0],
    ["TopMetal1", 1082.08, 100.0], ["TopMetal1", 1082.08, 300.0], ["TopMetal1", 1082.08, 500.0], ["TopMetal1", 1082.08, 700.0],
    ["TopMetal1", 1157.68, 100.0], ["TopMetal1", 1157.68, 300.0], ["TopMetal1", 1157.68, 500.0], ["TopMetal1", 1157.68, 700.0],
    ["TopMetal1", 1233.28, 100.0], ["TopMetal1", 1233.28, 300.0], ["TopMetal1", 1233.28, 500.0], ["TopMetal1", 1233.28, 700.0],
    ["TopMetal1", 1308.88, 100.0], ["TopMetal1", 1308.88, 300.0], ["TopMetal1", 1308.88, 500.0], ["TopMetal1", 1308.88, 700.0],
    ["TopMetal1", 1384.48, 100.0], ["TopMetal1", 1384.48, 300.0], ["TopMetal1", 1384.48, 500.0], ["TopMetal1", 1384.48, 700.0],
    ["TopMetal1", 1460.08, 100.0], ["TopMetal1", 1460.08, 300.0], ["TopMetal1", 1460.08, 500.0], ["TopMetal1", 1460.08, 700.0],
    ["TopMetal1", 1535.68, 100.0], ["TopMetal1", 1535.68, 300.0], ["TopMetal1", 1535.68, 500.0], ["TopMetal1", 1535.68, 700.0],
]
