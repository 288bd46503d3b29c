..
   ===========================================================================
   eco_servo_restart_1_5.rst  -  servo restart change in metal, release 1.5
   ===========================================================================

================================================
Servo restart change in metal, release 1.5
================================================

1 Change
========

Release 1.5 adds status bit 2 of the result packet, set when the servo's
integrator started again since the servo's previous update, and reads the
``ID`` register as 0xC043 (interface specification, section 2.6). The
change is made in metal alone on the spare groups of release 1.3's top
(66e5230). The partition, ``rtl/`` and ``tb/`` are unchanged, and
``eco/servo_restart.patch`` carries the RTL and testbench change, which the
build applies to a copy under ``build/eco/src``. The change list
``eco/servo_restart.changes`` names the RTL's registers, the ports and the
spare groups, and finds every net that it reads by a query on the base
netlist (specification, section 10).

The base check, the resolved choices and the stage's summary of run E2
(``make metal-eco`` on the build of release 1.3's top, at 869b129) are
quoted below.

::

    BASE PASS  92814 cells in 136 rows equal the fingerprint of release 1.3's top
    group beat = spare_11: flop 108.2 um from the centre (2864.9, 920.4) of u_formatter.pkt_out_data[0]$_DFFE_PP0P_ u_formatter.pkt_out_data[2]$_DFFE_PP0P_; next spare_12 121.7 um, spare_26 170.0 um, spare_27 178.9 um
    group pending = spare_26: flop 142.0 um from the centre (2821.0, 926.1) of u_epoch.servo_clear$_DFF_PP0_ u_servo.updated$_DFFE_PP0P_ u_epoch.servo_applied$_DFFE_PP0P_; next spare_12 165.8 um, spare_27 207.0 um, spare_10 284.8 um
    group report = spare_10: flop 204.8 um from the centre (2738.4, 935.5) of u_epoch.servo_applied$_DFFE_PP0P_ u_formatter.pkt_out_data[2]$_DFFE_PP0P_; next spare_25 232.9 um, spare_12 248.6 um, spare_27 272.2 um
    metal_eco: 92814 cells recorded
    metal_eco: 116 changes applied from build/eco/servo_restart.txt
    metal_eco: cells unchanged, 92814 with the same master, place and orientation
    metal_eco: 42 nets routed again, 0 router markers, 0 antenna violations
    metal_eco: worst setup slack 0.101 ns before, 0.101 ns after (slow)
    metal_eco: worst hold slack 0.087 ns before, 0.054 ns after (fast)
    metal_eco: slew and capacitance violations 0 before, 0 after

The nets that the queries found are listed below. Each function query
evaluated the whole base netlist over every value of its named bits, four
times with other random sources, and took the net nearest the reading cell.

.. list-table:: Nets found by query
   :header-rows: 1

   * - Name in the list
     - Query
     - Net found
   * - ``capture_n``
     - ``!(u_epoch.state == 11 & u_servo.done)``
     - ``_22375_``, the only such net
   * - ``start``
     - ``u_epoch.state == 1``
     - ``_01007_``, one of 25 such nets (a buffer tree)
   * - ``status_load``
     - status beat's load into the output register
     - ``_18473_``, the only such net
   * - ``response_load_n``
     - no read response's load into the output register
     - ``_18462_``, one of 2
   * - ``id_select_n``
     - ``!(u_parser.read_address == 0)``
     - ``_18545_``, the only such net
   * - ``clock``
     - ungated ``core_clk`` leaf with room for two flops
     - ``clknet_leaf_21_clk_free_tap`` (4 loads before)
   * - ``reset``, ``scan_enable``
     - core reset and ``scan_en`` trees with room for two
     - ``net3459`` and ``net2861`` (6 loads before)
   * - ``scan_in``
     - scan input of the first flop on that leaf
     - ``net6922``, ahead of ``u_capture.buffer_held``

The first trial of the list took the output bits through two groups, which
missed setup by 0.68 ns at ``pkt_out_data[0]`` (the packet port's late path
through two long hops) and hold by 0.134 ns at ``pkt_out_data[2]`` (the
output register's clock 0.56 ns after the free leaf). The list now builds
both output bits in the group nearest the output registers, with one gate
each on the late path, and delays the reported bit through three spare
buffers and the identification select through an inverter pair. A trial
with the routing layers limited to Metal5, which would have held TopMetal1
and TopVia1 too, stopped in extraction with 327 faults of the layout, so the
top layer stays TopMetal1.

2 Wiring and masks
==================

The wiring comparison found 45 nets changed against the base: the 42
that the list touched and three neighbours that the router reshaped
(``_16994_``, ``_18384_`` and ``net4020``, a few microns on Metal2 to
Metal4). The supply wiring is unchanged. The mask comparison of the filled
GDS against the base's is summarised below.

.. list-table:: Masks of the changed top against the base
   :header-rows: 1

   * - Mask
     - Drawn shapes added and removed
     - Fill added and removed
   * - Metal1, Via1
     - 29 and 11, 29 and 11
     - 0 and 1 (Metal1)
   * - Metal2, Via2
     - 281 and 196, 112 and 63
     - 198 and 235 (Metal2)
   * - Metal3, Via3
     - 328 and 156, 69 and 10
     - 249 and 445 (Metal3)
   * - Metal4, Via4
     - 270 and 27, 91 and 7
     - 584 and 890 (Metal4)
   * - Metal5, TopVia1
     - 175 and 17, 12 and 0
     - 541 and 871 (Metal5)
   * - TopMetal1
     - 18 and 0
     - 61 and 79
   * - TopVia2, TopMetal2, and every mask below Metal1
     - unchanged
     - unchanged

All 92,814 cell instances are the same in both GDS files. The close-up
picture ``doc/images/corr_top_eco_change.png`` (``make eco-picture``) marks
the new nets and the rerouted base nets.

3 Sign-off of the changed top
=============================

Run E2's sign-off was ``signoff run signoff/corr_top_eco.toml -j 10
--record`` on the stage's layout, with the patched sources from ``make
eco-source`` and the patched synthesis from ``make eco-synth``. It gave
SIGNOFF PASS with 31 checks passed, and rebuilt, faults (planted only in a
release run) and record (written, not compared) not applicable. Its lines
are quoted below in part.

::

    PASS  equiv        6 of 6 items passed, 90 s
    PASS  bench        17 of 17 items passed, 96 s
    PASS  frozen       7 of 7 items passed, 138 s
    PASS  gatesim      24 of 24 items passed, 712 s
    PASS  coverage     3 of 3 items passed, 812 s
    PASS  rtl          7 of 7 items passed, 855 s
    PASS  mutants      2 of 2 items passed, 1071 s
    PASS  drc          3 of 3 items passed, 1614 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS corr_top_eco: 31 passed; not applicable: rebuilt, faults, record

The equivalence check proved the changed netlist against the synthesis of
the patched RTL, and gatesim ran the patched bench's twelve runs on the
changed netlist. The frozen check found cells added, removed, resized and
moved at 0 and 45 nets rerouted, with base layers, ports, pins, pin order,
outline, TopMetal2 and TopVia2 unchanged. Coverage was 98.3% of lines and
97.1% of branches, and the design's own bench caught 27 of 30 mutants and
17 of 20 in control (bars 26 and 14). The survivors (11, 91, 97 and 99)
are those of the base top (design review, section 4). No mutant of the draw
fell in the new logic except the inverted ``servo_clear``, which was caught.
Hand-made variants of the new RTL (clear ignored, flag never cleared,
capture winning over a clear, start not zeroing the bit, reset not pending,
the bit taken at the beat's load, flops on a gated leaf and four more) were
each caught by the patched bench in the simulator.

The slack of the endpoints that the change touched, before (run R10's
sign-off of the base top) and after (E2), is listed below.

.. list-table:: Slack of the changed endpoints (ns)
   :header-rows: 1

   * - Check
     - Base (R10)
     - Changed (E2)
   * - ``pkt_out_data[2]`` D setup from ``pkt_out_ready``, slow
     - 0.969
     - 0.326
   * - ``pkt_out_data[0]`` D setup from ``pkt_out_ready``, slow
     - 0.834
     - 0.327
   * - ``pkt_out_data[2]`` D hold, fast
     - 0.187 (from ``pkt_out_ready``)
     - 0.069 (from ``spare_10_flop``)
   * - ``pkt_out_data[0]`` D hold, fast
     - 0.162 (from ``pkt_out_ready``)
     - 0.186 (from ``u_parser.read_address[3]``)
   * - ``spare_26_flop`` SCD hold, shift mode, fast
     - n/a
     - 0.286 (from ``u_epoch.servo_update``)
   * - ``spare_10_flop`` SCD hold, shift mode, fast
     - n/a
     - 0.255 (from ``spare_26_flop``)
   * - ``u_capture.buffer_held`` SCD hold, shift mode, fast
     - 0.248 (from ``u_epoch.servo_update``)
     - 0.213 (from ``spare_10_flop``)
   * - worst setup of the top, slow
     - 0.250
     - 0.250 (unchanged path in ``u_fft``)
   * - worst hold of the top, fast
     - 0.089
     - 0.069

The fill timing estimate of the changed top gave at most 0.008 ns lost at
the slow corner among the 20 worst endpoints and none at the fast corner,
so setup after fill is +0.242 ns. Every own check of the top then ran on a
sign-off run of the same changed layout (``--only logic,timing,layout,decks``,
whose figures equal E2's) with the patched design. Their figures are listed
below.

.. list-table:: Own checks on the changed top
   :header-rows: 1

   * - Check
     - Result
   * - ``flat_timing``
     - pass, setup +0.249 ns, hold +0.030 ns (the partition's removal path)
   * - ``insertion_delay``
     - pass, 4.784 ns
   * - ``interface_balance``
     - pass, 0.119 ns
   * - ``ir_sum``
     - pass, 1.25 x (0.9205 + 0.2042)% = 1.406%
   * - ``power_ratios``
     - pass, idle 11.87% (11.84% on the base), gated partitions 1.03% to
       1.05%
   * - ``scan_shift``
     - pass, chain 2 of the top 1,890 flops (1,888 on the base), every chain
       returning its pattern
   * - ``reset_xcheck``
     - pass, every output known for 416 cycles after reset
   * - ``antenna_strict``
     - pass, 0 markers, worst metal ratio 199.3
   * - floorplan rules
     - pass; 43 groups keep the placement rule (148.8 um), and the 40 unused
       groups now reach every logic cell within 289.8 um

4 Release run
=============

Run R11 was ``make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4
SIGNOFF_FLAGS=--release`` in a clean clone of cb11c30 beside the locked
files. It rebuilt both levels from the RTL, and the top's routed database
(sha256 ``ed75d64d...d26d``) and filled GDS (``c48d0676...78ba``) came out
equal to release 1.3's, so the base check passed on the rebuild. The stage
then gave the same choices, lines and reports as E2, and the changed DEF
(``6381d372...14ca``) and GDS (``a76d6c30...f133``) equal to E2's. The
sign-off's verdicts are quoted below.

::

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  faults       1 of 1 items passed, 4 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS corr_top_eco: 33 passed; not applicable: rebuilt

The fault ``moved_base_cell`` moved ``ANTENNA_1`` one site in a copy of the
rebuilt base, and ``make eco-base-check`` then failed with
``BASE FAIL  1 of 136 rows differ from the fingerprint of release 1.3's
top``; on the clean copy it passed. The own checks of both tops are in
``runs/own_checks_1_5/``. The kit's extra rules ran on the changed GDS in
run X7 (``runs/decks_1_5/``): no counted marker, and the two uncounted
markers inside ``u_part1`` are those of release 1.3, clean by the edge
check.

5 Not run
=========

The supply droop analysis was not run on the changed top (README, release
1.5). The gate-level simulation of the patched bench ran on the changed
netlist without delays (sign-off's gatesim), and no timed simulation of the
change was made. The restart bit of an epoch aborted in the cycle in which
its last inverse transform ends was not simulated. The RTL mutants of the
draw did not fall in the new logic apart from one, so the hand-made
variants of section 3 stand for it.

6 Cells of the change
=====================

The change adds status bit 2 of the result packet and the revision 0xC043
(interface specification, section 2.6) as two flops and 16 gates of three
spare groups of the release 1.3 top. The registers that the patched RTL
adds to the epoch controller are listed below with the cells that hold
them.

.. list-table:: Registers of the change
   :header-rows: 1

   * - RTL register
     - Cell
     - Clock and reset
     - Function
   * - ``u_epoch.restart_pending_n``
     - ``spare_26_flop``
     - free ``core_clk`` leaf, core reset
     - pending restart, stored inverted so that it resets to pending
   * - ``u_epoch.servo_restarted``
     - ``spare_10_flop``
     - free ``core_clk`` leaf, core reset
     - reported bit, taken when the servo status is taken, zero at the
       epoch's start

Both flops hang on an ungated leaf, because no gated leaf is open both when
a clear reaches the integrator with the sequencer idle and at the epoch's
end. The pending flag is cleared by an update of the servo and set by the
clear, which wins in the same cycle. The status bit enters output register
bit 2 only when the status beat is loaded, through an AND-OR term with the
formatter's own load of that beat, so a held beat keeps its value. The
identification bit 0 enters output register bit 0 through a multiplexer
selected by the load of a read response to address 0x00. The gates and the
nets that the queries found are listed below.

.. list-table:: Gates of the change
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - ``spare_26`` (pending flag)
     - flop, inv0, inv1, oai21, mux2
     - next pending flag ``clear ? 0 : (capture and updated) or not pending``
   * - ``spare_10`` (reported bit)
     - flop, mux2, inv0, nor2, buf
     - next reported bit ``start ? 0 : (capture ? pending : reported)``
   * - ``spare_11`` (output beat)
     - aoi21, inv0, nor2, inv1, mux2, buf
     - output register bits 2 and 0
   * - ``spare_26``
     - nand2, buf
     - delay on the identification select and the reported bit

Both output registers are clocked about 0.56 ns after the free leaf at the
fast corner, because they are port registers. The reported bit therefore
passes three spare buffers and the identification select an inverter pair
on their way, to hold there. The flops join the core scan chain by metal
ahead of ``u_capture.buffer_held`` on the same leaf, with the local
``scan_en`` net on their enable.
