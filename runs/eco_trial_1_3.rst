..
   ===========================================================================
   eco_trial_1_3.rst  -  metal-only ECO trial on the release 1.3 top
   ===========================================================================

==============================================
Metal-only ECO trial on the release 1.3 top
==============================================

1 Change
========

The trial takes the servo change that adds a register ``restarted`` to
``rtl/servo.sv``. The register is set by an integrator clear and cleared by
``synth_strobe``, and while it is set the next update reports ``updated``
low, because that update starts again from a cleared integrator. A clear in
the cycle of a strobe is not kept. The change was built from one spare flop
and three spare gates of the release 1.3 top and run through the metal-only
change stage (``make metal-eco``) up to GDS and fill.

This is a trial of the stage only. The RTL in the repository is unchanged,
and the RTL patch, the change list and the sign-off configurations were kept
in a scratch clone outside it. Only the logic and timing groups of sign-off
were run, so the result is not a release and no file under ``build/`` was
replaced.

The start was a copy of the final release 1.3 top, taken after the top was
rebuilt on the partition whose spare flops are freed for the tree builder.
The copy holds the top's routed database (``build/corr_top/eco.odb``,
sha256
``ed75d64d87f49b5830bb2d0630c89c23d76150b5e5238c9e2b3a2d60dbfdd26d``), its
DEF (sha256
``bce23678a3aea81156a98357f3d7a7a6dce1bbbeb15ea8bf8447849b86faa21f``),
netlist and constraints, and the partition's views and GDS (GDS sha256
``0bfc3091df16f15c1fff43b5b9cfdbb6117d658b5203d93b3558a43b87773866``). An
earlier run of this trial on the superseded top (database sha256
``460c3ae01e5d3433f2ba37f4995dd4117ebb2b863160cb5ea0148a7652af87f8``) is
replaced by this record. The stage is that of commit ``964535f``. It ran in
a clone at ``5a0000c``, whose only later change is to the partition's flow.

1.1 Spare group
---------------

The rebuilt top has 43 spare groups. Group ``spare_12`` is the nearest to
``u_servo.updated$_DFFE_PP0P_``, with its flop 102.7 um away (``spare_27``
follows at 126.8 um). The flop of ``spare_12`` is already on a leaf of the
servo's gated clock (``clknet_leaf_18__00553_``), so its clock stays. Every
name and net below was read off the copied database. The reset of
``u_servo.updated`` is ``net3400`` there (7 loads, 8 after the change), its
old D net is ``_22868_``, and the ``synth_strobe`` register drives
``net1303``. The group's mux has its select on ``spare_12_high``, so the list
moves it.

1.2 Change list
---------------

The change list given to the stage is quoted below.

::

    # Servo restarted register on spare group spare_12 of the release 1.3 top.
    # spare_12_flop is already on the servo's gated clock (clknet_leaf_18__00553_).

    net eco_servo_restarted
    net eco_servo_restart_hold_n
    net eco_servo_restart_d
    net eco_servo_updated_d

    # restarted register, reset with u_servo.updated (net3400)
    disconnect spare_12_flop D
    connect    spare_12_flop D       eco_servo_restart_d
    disconnect spare_12_flop RESET_B
    connect    spare_12_flop RESET_B net3400
    connect    spare_12_flop Q       eco_servo_restarted

    # ~(restarted | clear)
    disconnect spare_12_nor2 A
    connect    spare_12_nor2 A eco_servo_restarted
    disconnect spare_12_nor2 B
    connect    spare_12_nor2 B u_epoch.servo_clear
    connect    spare_12_nor2 Y eco_servo_restart_hold_n

    # A2 tied high, so Y = ~(hold_n | synth_strobe)
    disconnect spare_12_aoi21 A1
    connect    spare_12_aoi21 A1 eco_servo_restart_hold_n
    disconnect spare_12_aoi21 A2
    connect    spare_12_aoi21 A2 spare_12_high
    disconnect spare_12_aoi21 B1
    connect    spare_12_aoi21 B1 net1303              # u_servo.synth_strobe$_DFF_PP0_/Q
    connect    spare_12_aoi21 Y  eco_servo_restart_d

    # updated forced low while restarted, A1 stays on spare_12_low1
    disconnect spare_12_mux2 A0
    connect    spare_12_mux2 A0 _22868_               # old D of u_servo.updated
    disconnect spare_12_mux2 S
    connect    spare_12_mux2 S  eco_servo_restarted
    connect    spare_12_mux2 X  eco_servo_updated_d
    disconnect u_servo.updated$_DFFE_PP0P_ D
    connect    u_servo.updated$_DFFE_PP0P_ D eco_servo_updated_d

The new flop's scan inputs stay on ``spare_12_low0``, so ``restarted`` is in
no scan chain.

2 Stage run
===========

The stage was run in the clone with the database pointed at the copy. The
release constraints source ``constraints/corr_top/flow.sdc`` by the main
work tree's absolute path, so ``ECO_SDC`` named a copy of those three lines
that sources the clone's identical file instead. The partition's views and
GDS were also taken from the copy. COPY stands for the folder of the copied
release files.

::

    make metal-eco ECO_LEVEL=corr_top ECO_CHANGES=changes_servo_restarted_spare12.txt \
        ECO_DB=COPY/corr_top/eco.odb ECO_SDC=eco_start.sdc \
        TOP_PART_VIEWS=COPY/corr_part/views TOP_PART_GDS=COPY/corr_part/corr_part.gds \
        NUM_CORES=4 TOP_CORES=4 FILL_JOBS=4 ECO_CORES=4

The stage's summary lines and its checks on the changed database are quoted
below.

::

    metal_eco: 92814 cells recorded
    metal_eco: 28 changes applied from changes_servo_restarted_spare12.txt
    metal_eco: touched net3400, 1 driver, 8 loads
    metal_eco: touched net1303, 1 driver, 3 loads
    metal_eco: dont_touch lifted for the edits and set again on 6 cells and nets
    metal_eco: cells unchanged, 92814 with the same master, place and orientation
    metal_eco: 11 nets routed again, 0 router markers, 0 antenna violations
    metal_eco: worst setup slack 0.101 ns before, 0.101 ns after (slow)
    metal_eco: worst hold slack 0.087 ns before, 0.087 ns after (fast)
    metal_eco: slew and capacitance violations 0 before, 0 after
    metal_eco: 8 s
    check scan pass 3494 scan flops, every SCD and SCE connected
    check placement pass check_placement clean
    wns 0.197 ns
    check routing pass no router marker
    check routing pass no antenna violation

The eleven nets are the four new nets, the three tie nets of the group, and
``_22868_``, ``net3400``, ``net1303`` and ``u_epoch.servo_clear``. The GDS
merge and the fill then ran as the top's own steps do. The netlist written
by the stage differs from the release netlist only in its first comment
line, the four new wires, the pins of the four spare cells used and the D
pin of ``u_servo.updated$_DFFE_PP0P_``.

The detailed router also reshaped two nets that the list does not touch,
both beside the group. ``net1275`` (the Q of ``u_servo.synth_fcw[28]``) and
``clk_port_7_25027``, a clock net in the delay chain of the servo's port
registers, each had a few microns of Metal2 and Metal3 routed again. The
stage's summary counts only the touched nets, so these two show only in the
DEF and in sign-off's ``nets_rerouted`` (13). The longer clock net delays
the six ``u_servo.synth_fcw`` registers behind it by 3.6 ps at the slow
corner and 1.0 ps at the fast corner.

The run took 101 s of wall time at a peak of 2.3 GB, made up as listed
below.

.. list-table:: Stage run time
   :header-rows: 1

   * - Step
     - Wall time
   * - Edits, incremental routing and extraction before and after
     - 8 s
   * - Stage checks on the changed database
     - 2 s
   * - GDS merge and pin shapes
     - 11 s
   * - Nets kept from fill
     - 2 s
   * - Density fill
     - 78 s

3 Simulation
============

A short directed bench ran the same stimulus on four designs, the release
and the patched RTL and the release and the patched netlist. The netlists
ran with the kit's cell models, the SRAM models of ``tb/models`` and the
partition's netlist from its views, in the simulator through the SIM
variables of ``tools/tools.mk``. The bench holds the servo's clock gate open
and the servo enabled, and drives the epoch controller's ``servo_update``
and ``servo_clear`` by force, so that no packet is needed. In the netlists
the clock gate is held open at its enable net (``net5182`` in the rebuilt
top). The forces break the epoch controller's idle assertion on purpose, so
the RTL runs turn its assertions off. The bench samples ``updated`` at each
``done``.

The sequences of the nine updates are listed below. Each run took 0.2 to
0.5 s and printed its expected sequence.

.. list-table:: ``updated`` at each done
   :header-rows: 1

   * - Update
     - Stimulus before it
     - Release RTL and netlist
     - Patched RTL and netlist
   * - 1
     - none
     - 1
     - 1
   * - 2
     - one clear
     - 1
     - 0
   * - 3
     - none
     - 1
     - 1
   * - 4
     - none
     - 1
     - 1
   * - 5
     - a clear in the cycle of update 4's strobe
     - 1
     - 1
   * - 6
     - two clears
     - 1
     - 0
   * - 7
     - none
     - 1
     - 1
   * - 8
     - a clear while the update runs
     - 1
     - 0
   * - 9
     - none
     - 1
     - 1

The release netlist gave the release RTL's log line for line, and the
patched netlist the patched RTL's, the time of the first reset of
``restarted`` aside (0 ns against 5 ns). In the patched netlist
``eco_servo_restarted`` rose at 215, 675 and 975 ns and fell at the next
strobe each time, and it stayed low for the clear at update 4's strobe.

4 Sign-off
==========

The trial's configuration includes the top's limits, function, timing and
deck files as they stand, and repeats the supply, partition and port-register
entries of the top's layout file, with the partition's LEF, GDS and Liberty
views taken from the copy. Its own ``[files]`` give the stage's DEF and GDS
and the synthesis of the patched RTL (``make top-synth`` in the clone). Its
``[frozen]`` table keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline`` against the copied DEF, and the layers
TopMetal2 and TopVia2.

::

    signoff run corr_top_metal_eco.toml -j 4 --out OUT --only \
        frozen,equiv,rtl,slack,clocks,electrical,constrained,sdc,corners,parasitics,exceptions

All eleven checks passed, in 241 s at a peak of 2.0 GB. For the figures
before the change the timing groups ran again on the copied release DEF, with
the same files otherwise (163 s, all eight passed). Another sign-off ran on
the machine throughout the trial, so the times are longer than on an idle
machine. The results are listed below.

.. list-table:: Sign-off results
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - pass, 7 of 7 items with 0 changes (base_layers, ports, pins,
       pin_order, outline, TopMetal2, TopVia2); cells added, removed,
       resized and moved 0, nets rerouted 13
   * - equiv
     - pass against the patched synthesis, 3457 of 3457 next states, 69 of
       69 outputs, 1396 of 1396 macro inputs, compared with scan_en = 0
   * - rtl
     - pass against the patched RTL, 3189 of 3457 next states proved and 268
       compare points (products, squares and divisor of the FFT and its peak
       search, the servo's product and error) on 64 random runs of 20,000
       cycles with 0 differences
   * - slack, clocks, electrical, constrained, sdc, corners, parasitics,
       exceptions
     - pass (72, 33, 28, 26, 34, 15, 3 and 3 items)
   * - Router markers and antennas
     - 0 and 0, from the stage (sign-off's routing and antenna checks were
       not run)

The registers ``u_servo.updated`` and ``u_servo.restarted`` are among those
proved by rtl. The worst slack of the functional mode at each corner, before
and after the change, is listed below.

.. list-table:: Functional-mode slack from sign-off (ns)
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow, 1.08 V, 125 C
     - 0.250
     - 0.250
     - 0.179
     - 0.179
   * - typical, 1.20 V, 25 C
     - 2.206
     - 2.206
     - 0.140
     - 0.140
   * - fast, 1.32 V, -40 C
     - 3.007
     - 3.007
     - 0.089
     - 0.089

The worst paths did not move. The fast corner's setup stays at the
``synth_fcw[21]`` output and lost 0.1 ps. The BIST mode gives the same
figures as the functional mode, the shift mode's worst slacks are unchanged,
and the worst hold of all modes stays 0.089 ns (fast corner, at an SRAM's
BIST input). The ``synth_strobe`` output,
whose register drives one more pin and a longer wire, lost 0.229 ns of
setup at the slow corner and gained 0.207 ns of hold. The seven old loads
of ``net3400`` lost 0.05 to 0.17 ns of recovery slack and keep more than
3.2 ns. The changed endpoints are listed below, as release and trial.

.. list-table:: Slack of the changed endpoints, release to trial (ns)
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - ``spare_12_flop/D`` setup
     - 6.168
     - 7.063
     - 7.537
   * - ``spare_12_flop/D`` hold, from ``u_epoch.servo_clear``
     - 0.582
     - 0.322
     - 0.173
   * - ``spare_12_flop/RESET_B`` recovery
     - 3.263
     - 5.231
     - 6.317
   * - ``u_servo.updated`` D setup
     - 5.081 to 4.614
     - 6.441 to 6.169
     - 7.202 to 7.038
   * - ``u_servo.updated`` D hold (from ``spare_12_flop/Q`` after)
     - 0.788 to 0.779
     - 0.445 to 0.452
     - 0.261 to 0.280
   * - ``synth_strobe`` output setup
     - 1.695 to 1.466
     - 2.600 to 2.468
     - 3.089 to 3.016
   * - ``synth_strobe`` output hold
     - 0.387 to 0.594
     - 0.250 to 0.363
     - 0.187 to 0.256

5 Not run
=========

The sign-off checks lock, design, bench, coverage, mutants, gatesim, size,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, rebuilt, levels, goals, faults and record were not run, so the
trial's GDS has had no DRC, no LVS and no check of sign-off's own router or
antenna rules, and the strict antenna deck of run T10 was not run on it. The
two neighbouring nets that the router reshaped were therefore checked only
by the stage's router markers and antenna check. The crossing from the epoch
controller's ``servo_clear`` into the new register was not judged by the
crossings check. The ``restarted`` register is in no scan chain, and equiv
and rtl compared the functional mode only. The GDS was not compared with a
release GDS. In the clone ``make top-synth`` also rebuilt the partition's
stages up to its views, since the clone had no partition build, and those
views, its routed DEF and its netlist came out byte for byte equal to the
copies.
