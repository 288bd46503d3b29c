..
   ===========================================================================
   README.rst  -  table of layout runs and their records
   ===========================================================================

=====================
Carnarvon-CORR runs
=====================

1 Runs
======

Every layout run that decided something is listed below. Figures are at the
slow corner (1.08 V, 125 C) with 5% derate and 0.26 ns setup uncertainty.
Before the clock tree the clocks are ideal, hold is not judged, and the DRC
count is not known, which the table marks as n/a. Area is the standard-cell
area after the stage, without macros.

.. list-table:: Layout runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P01
     - corr_part
     - placement, 1,670 x 835 um core
     - -0.197
     - -0.764
     - n/a
     - n/a
     - n/a
     - 176,478
     - P01 below
   * - P02
     - corr_part
     - placement, 1,538.88 x 771.12 um core
     - -0.579
     - -4.437
     - n/a
     - n/a
     - n/a
     - 174,260
     - part_p02_lane_split.rst
   * - P03
     - corr_part
     - placement, byte products registered alone
     - -0.770
     - -2.615
     - n/a
     - n/a
     - n/a
     - 193,689
     - part_p02_lane_split.rst
   * - P04
     - corr_part
     - placement, synthesis for speed
     - +0.342
     - 0
     - n/a
     - n/a
     - n/a
     - 203,300
     - part_p02_lane_split.rst
   * - P05
     - corr_part
     - placement, 1,573.44 x 786.24 um core
     - +0.334
     - 0
     - n/a
     - n/a
     - n/a
     - 203,626
     - part_p02_lane_split.rst
   * - P06
     - corr_part
     - routed, GDS, whole sign-off (open)
     - +1.018
     - 0
     - +0.051
     - 0
     - 0
     - 210,370
     - none kept (P07 repeats its layout)
   * - T01
     - corr_top
     - global route, 540 um spine
     - n/a
     - n/a
     - n/a
     - 7,220
     - n/a
     - n/a
     - top_t01_spine.rst
   * - T02
     - corr_top
     - global route, 660 um spine, final capacity settings
     - n/a
     - n/a
     - n/a
     - 120
     - n/a
     - n/a
     - top_t01_spine.rst
   * - T03
     - corr_top
     - placement, scan controls timed on the core clock only
     - +0.794
     - 0
     - n/a
     - n/a
     - n/a
     - 442,721
     - top_t01_spine.rst
   * - T04
     - corr_top
     - clock tree, one tap for every sink
     - -0.18
     - n/a
     - -0.89
     - n/a
     - n/a
     - n/a
     - top_t04_clock.rst
   * - T06
     - corr_top
     - clock tree, unit gates beside the spine tap
     - -0.06
     - n/a
     - -0.73
     - n/a
     - n/a
     - n/a
     - top_t04_clock.rst
   * - T07
     - corr_top
     - global route, branch target 3.69 ns
     - +0.027
     - 0
     - n/a
     - 241
     - n/a
     - n/a
     - top_t04_clock.rst
   * - T08
     - corr_top
     - detailed route, 60 um port strips
     - n/a
     - n/a
     - n/a
     - 12
     - 334
     - n/a
     - top_t04_clock.rst
   * - T09
     - corr_top
     - routed, rail via stacks cleared under the straps
     - +0.042
     - 0
     - n/a
     - 21
     - 0
     - n/a
     - top_t04_clock.rst
   * - T10
     - corr_top
     - routed, GDS, whole sign-off (fail on function checks)
     - +0.436
     - 0
     - +0.081
     - 20
     - 0
     - 500,297
     - none kept
   * - T11
     - corr_top
     - routed, partitions' scan chaining as in the RTL, equiv and rtl only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_t11_closure.rst
   * - T12
     - corr_top
     - routed, port registers at 4.65 ns, whole sign-off (fail on slew)
     - +0.109
     - 0
     - +0.018
     - 0
     - 0
     - 504,655
     - top_t11_closure.rst
   * - T13
     - corr_top
     - routed repair, partitions' branch offset, whole sign-off (fail on a stale pending row only)
     - +0.204
     - 0
     - +0.018
     - 0
     - 0
     - 499,236
     - top_t11_closure.rst
   * - T14
     - corr_top
     - TopMetal2 straps in pairs, whole sign-off (fail on setup)
     - -0.026
     - -0.048
     - n/a
     - 0
     - 0
     - n/a
     - top_t11_closure.rst
   * - P07
     - corr_part
     - routed, GDS, whole sign-off, recorded (SIGNOFF PASS)
     - +1.018
     - 0
     - +0.051
     - 0
     - 0
     - 210,367
     - release_1_0.rst
   * - T15
     - corr_top
     - routed repair with setup, whole sign-off, recorded (SIGNOFF PASS)
     - +0.086
     - 0
     - +0.004
     - 0
     - 0
     - 501,197
     - top_t11_closure.rst
   * - R1
     - both
     - release 1.0 from a clean clone, both levels rebuilt, release bars (SIGNOFF PASS at both)
     - +0.086 (top), +1.018 (partition)
     - 0
     - +0.004 (top), +0.051 (partition)
     - 0
     - 0
     - 501,197 (top), 210,367 (partition)
     - release_1_0.rst, corr_top_signoff/, corr_part_signoff/
   * - F1
     - both
     - fill's timing estimate, extraction with and without grounded fill (7e33348)
     - +0.117 (top), +0.989 (partition), with fill
     - 0
     - improves at every listed endpoint
     - n/a
     - n/a
     - as R1
     - release_1_1.rst; specification, margin section
   * - X1
     - corr_part
     - kit's extra rules, main rules and density on the filled GDS (``make part-drc-extra``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules
     - n/a
     - release_1_1.rst, decks_1_1/
   * - R2
     - both
     - release run of 1d60e16 (first fill); partition SIGNOFF PASS, stopped in the top's sign-off
     - as R1
     - 0
     - as R1
     - 0
     - top: 1 density window, 32 markers of the black-box check
     - as R1
     - release_1_1.rst, section 6
   * - X2
     - corr_top
     - kit's extra rules, main rules and density on the filled GDS (``make top-drc-extra``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted markers, all six extra parts
     - n/a
     - release_1_1.rst, decks_1_1/
   * - R3
     - both
     - release 1.1 (7e33348) from a clean clone beside the locked files, density on (SIGNOFF PASS at both)
     - +0.086 (top), +1.018 (partition)
     - 0
     - +0.004 (top), +0.051 (partition)
     - 0
     - 0
     - 501,197 (top), 210,367 (partition)
     - release_1_1.rst, decks_1_1/ (own checks cut off by a machine restart)
   * - R4
     - both
     - release 1.1 (7e33348) again from a clean clone beside the locked files, density on (SIGNOFF PASS at both, every own check and the power table passing, equal GDS to R3)
     - +0.086 (top), +1.018 (partition)
     - 0
     - +0.004 (top), +0.051 (partition)
     - 0
     - 0
     - 501,197 (top), 210,367 (partition)
     - release_1_1.rst, decks_1_1/, own_checks_1_1/
   * - X3
     - corr_part
     - kit's extra rules, main rules and density on R4's GDS in the release clone (``make part-drc-extra``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules, 1,221 s
     - n/a
     - release_1_1.rst, decks_1_1/
   * - X4
     - corr_top
     - kit's extra rules, main rules and density on R4's GDS in the release clone (``make top-drc-extra``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted markers, all six extra parts, 3,495 s
     - n/a
     - release_1_1.rst, decks_1_1/
   * - R5
     - both
     - whole ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4`` (no release bars) of 5a51960 in a clean clone beside the locked files, on a new machine, 64 minutes: SIGNOFF PASS at both, every own check and the power table passing, GDS equal to R3 and R4, ``runs/signoff.csv`` and the power table written unchanged
     - +0.086 (top), +1.018 (partition)
     - 0
     - +0.004 (top), +0.051 (partition)
     - 0
     - 0
     - 501,197 (top), 210,367 (partition)
     - README, section "Status"
   * - R6
     - both
     - release run ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release`` of 6302a42 in a clean clone beside the locked files, 60 minutes: SIGNOFF PASS at both (lock compared, record 28 of 28 within 2%), every own check and the power table passing, GDS equal to R3, R4 and R5
     - +0.086 (top), +1.018 (partition)
     - 0
     - +0.004 (top), +0.051 (partition)
     - 0
     - 0
     - 501,197 (top), 210,367 (partition)
     - README, section "Status"; release_1_1_r6/
   * - T16 to T29
     - corr_top
     - floorplan trials of the outline recovery through global route (T19, T24, T26, T27 and T29 also routed), spine 460 to 514 um
     - see record
     - n/a
     - n/a
     - 73 to 253
     - 0 where routed
     - n/a
     - top_t16_outline.rst
   * - T30
     - corr_top
     - 487.18 um spine, routed repair with output hold, sign-off slack, electrical and ir checks
     - +0.176
     - 0
     - +0.076
     - 165
     - 0
     - 500,718
     - top_t16_outline.rst
   * - R7
     - both
     - whole ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4`` of 65521b3 with the record (SIGNOFF PASS at both, every own check and the power table passing); repeats T30 and P07
     - +0.176 (top), +1.018 (partition)
     - 0
     - +0.076 (top), +0.051 (partition)
     - 165 (top)
     - 0
     - 500,718 (top), 210,367 (partition)
     - top_t16_outline.rst; README, section "Release 1.2"
   * - X5
     - corr_top
     - kit's extra rules, main rules and density on R7's GDS (``make top-drc-extra DECK_CORES=3``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted markers, all six extra parts, 1,919 s
     - n/a
     - decks_1_2/
   * - F2
     - corr_top
     - fill's timing estimate on R7's layout (``make top-fill-timing``)
     - +0.055 with fill, own extraction (-0.013 at most on the 20 worst)
     - 0
     - improves (fast corner)
     - n/a
     - n/a
     - as R7
     - README, section "Release 1.2"
   * - R8
     - both
     - release 1.2: ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release`` of 2a9dd09 in a clean clone beside the locked files (SIGNOFF PASS at both, lock compared, goal met, record 28 of 28 equal to R7, every own check and the power table passing, GDS equal to R7)
     - +0.176 (top), +1.018 (partition)
     - 0
     - +0.076 (top), +0.051 (partition)
     - 165 (top)
     - 0
     - 500,718 (top), 210,367 (partition)
     - release_1_2/, own_checks_1_2/; README, section "Release 1.2"
   * - R9
     - both
     - whole ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4`` of 5a0000c with the record, spare cells and decap at both levels (SIGNOFF PASS at both; own check ``scan_shift`` failed on the spare flops, passed on the same netlists once the check counted them apart; every other own check and the power table passing)
     - +0.250 (top), +1.023 (partition)
     - 0
     - +0.089 (top), +0.030 (partition)
     - n/a
     - 0
     - 511,398 (top), 213,827 (partition)
     - README, section "Release 1.3"
   * - F3
     - both
     - fill's timing estimate on R9's layouts (the fill-timing script of ``make part-fill-timing top-fill-timing``, run on the final databases)
     - top +0.099 with fill on its own extraction (-0.008 at most on the 20 worst), partition +0.974 (-0.068 at most)
     - 0
     - improves at both (fast corner)
     - n/a
     - n/a
     - as R9
     - README, section "Release 1.3"
   * - D1
     - both
     - first-order droop of the densest 100 um squares and of the FFT butterfly's square (``make supply-droop`` on R9)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - doc/generated/supply_droop_*.rst
   * - E1
     - corr_top
     - metal-only ECO trial on a scratch copy of R9's top (one spare flop and three spare gates; frozen, equivalence and timing groups passed)
     - +0.250 before and after
     - 0
     - +0.089 before and after (fast)
     - n/a
     - 0 router markers
     - unchanged
     - eco_trial_1_3.rst
   * - X6
     - corr_top
     - kit's extra rules, main rules and density on R9's top GDS (``make top-drc-extra DECK_CORES=3``); the partition's R9 run took its extra rules itself
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted markers, all six extra parts and density, 2,078 s (2 uncounted inside ``u_part1``, clean by ``make top-edge-check``)
     - n/a
     - decks_1_3/
   * - R10
     - both
     - release 1.3: ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release`` of 66e5230 in a clean clone beside the locked files (SIGNOFF PASS at both, lock compared, goal met, record 28 of 28 against R9, every own check and the power table passing, GDS and the top's database equal to R9's, 69 min)
     - +0.250 (top), +1.023 (partition)
     - 0
     - +0.089 (top), +0.030 (partition)
     - n/a
     - 0
     - 511,398 (top), 213,827 (partition)
     - release_1_3/, own_checks_1_3/; README, section "Release 1.3"
   * - G1
     - both
     - release 1.4: supply droop on the extracted grids of release 1.3's layout (R10's databases and sign-off runs), ``make supply-droop`` in a clean clone, 29 cycles (record grid_droop_1_4.rst)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
     - grid_droop_1_4.rst; doc/generated/grid_droop.rst
   * - G2
     - both
     - sensitivity of G1's worst cycles with the extractor's narrow Metal1 pin strips at 1 mOhm (partition 59.9 mV, top 42.8 mV, partition static drop 0.994 mV)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
     - grid_droop_1_4.rst
   * - I1
     - corr_part
     - cause of the partition's static drop rise from R8 to R10 (the solver's pin strips of the decap cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged
     - grid_droop_1_4.rst, ir_rise_1_4/
   * - E2
     - corr_top_eco
     - release 1.5: ``make metal-eco`` (servo restart change on spare groups 26, 10 and 11) on the build of release 1.3's top at 869b129, then ``signoff run signoff/corr_top_eco.toml -j 10 --record`` (SIGNOFF PASS, 31 checks) and every own check of the top on its run
     - +0.250
     - 0
     - +0.069 (fast)
     - n/a
     - 0
     - 511,398 (top, unchanged)
     - eco_servo_restart_1_5.rst
   * - R11
     - all three
     - release 1.5: ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release`` of cb11c30 in a clean clone beside the locked files (SIGNOFF PASS for corr_part, corr_top and corr_top_eco, lock compared, records 28 of 28 at each, the fault ``moved_base_cell`` caught, every own check on both tops; base top database and GDS and the changed DEF and GDS equal to E2's)
     - +0.250 (both tops), +1.023 (partition)
     - 0
     - +0.069 (changed top), +0.089 (top), +0.030 (partition)
     - n/a
     - 0
     - 511,398 (tops), 213,827 (partition)
     - release_1_5/, own_checks_1_5/; README, section "Release 1.5"
   * - X7
     - corr_top_eco
     - kit's extra rules, main rules and density on the changed GDS of E2, equal to R11's (``make eco-drc-extra DECK_CORES=3``)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted markers, 862 rules, 1,972 s (2 uncounted inside ``u_part1``, the same as X6's, clean by the edge check)
     - n/a
     - decks_1_5/
   * - L2
     - corr_top
     - release 1.6: the top laid out again from the mended RTL with release 1.3's flow (sign-off timing of the routed repair's database)
     - passed (figure not kept: the run was stopped after its slack check)
     - 0
     - -0.0216 (fast, ``pkt_out_ready`` to ``u_formatter.pkt_out_data[8]``, 7 endpoints)
     - n/a
     - n/a
     - n/a
     - release_1_6.rst, section 2
   * - L3
     - corr_top
     - the routed repair with the timer's own hold repair at 0.05 ns margin (329 hold buffers)
     - -0.013 (repair's own view)
     - n/a
     - +0.018 (repair's own view)
     - n/a
     - n/a
     - n/a
     - release_1_6.rst, section 2
   * - L4
     - corr_top
     - the routed repair with delay cells behind the port buffer of each input within 0.1 ns of hold
     - stopped by the stage: setup from ``pkt_out_ready`` -0.154 after one cell
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst, section 2
   * - L5
     - corr_top
     - the routed repair with delay cells ahead of the data pins of registers an input reaches within 0.1 ns of hold (30 cells, sg13g2_dlygate4sd1_1)
     - +0.006 (``pkt_out_ready`` to ``u_formatter.index[1]``)
     - 0
     - +0.038
     - n/a
     - n/a
     - n/a
     - release_1_6.rst, section 2
   * - L6
     - corr_top
     - the same within 0.05 ns of hold (21 cells), each leaving 0.15 ns of setup in the repair's view
     - -0.264 (``u_fft.u_bank1.rd_data[18]`` to ``u_fft.u_peak.square0_imag[29]``, a net the router moved)
     - n/a
     - +0.035
     - n/a
     - n/a
     - n/a
     - release_1_6.rst, section 2
   * - L7
     - corr_top
     - the same with sg13g2_buf_1 (25 buffers), the layout of release 1.6
     - +0.173
     - 0
     - +0.035
     - n/a
     - n/a
     - 515,994
     - release_1_6.rst, section 2
   * - R12
     - both
     - release 1.6: ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4`` with the record on the dev build of 5b67c61 (SIGNOFF PASS for corr_part and corr_top, own checks and power table; rewrote ``runs/signoff.csv``)
     - +0.173 (top), +1.068 (partition)
     - 0
     - +0.035 (top, shift, fast), +0.037 (partition, fast)
     - n/a
     - 0
     - 515,994 (top), 213,192 (partition)
     - release_1_6.rst; README, section "Release 1.6"
   * - R13
     - both
     - release 1.6: ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release`` in a clean clone (layout built at 5b67c61, signed off after a pull to 44af2f4 that changed only ``runs/signoff.csv``; SIGNOFF PASS for corr_part and corr_top, lock compared, records 28 of 28 at each; databases and GDS equal to R12's; own checks stopped unfinished)
     - +0.173 (top), +1.068 (partition)
     - 0
     - +0.035 (top), +0.037 (partition)
     - n/a
     - 0
     - 515,994 (top), 213,192 (partition)
     - release_1_6/; README, section "Release 1.6"
   * - F4
     - both
     - fill's timing estimate of release 1.6 (``make part-fill-timing top-fill-timing`` in R13's clone, grounded fill)
     - at most 0.010 (top) and 0.057 (partition) lost among the 20 worst endpoints
     - n/a
     - improves at both
     - n/a
     - n/a
     - n/a
     - release_1_6.rst, section 3

2 P01, the planned outline
==========================

The first placement kept the planned 1,670 x 835 um core. With 164,423 um2
of cells after the scan swap the starting utilization was 44.1% against the
required 52%, so the core was shrunk to the measured cells (run P02). The
constraints of that run still left scan_en and test_mode without a delay,
and its timing was read with a private zero delay on both. The constraints
were corrected before P02.
