..
   ===========================================================================
   integration.rst  -  placing corr_top in the timing chip
   ===========================================================================

================================
Carnarvon-CORR integration notes
================================

1 Block
=======

``corr_top`` is a hard block of IHP SG13G2 with one supply (VDD and VSS,
1.2 V nominal) and three clocks. It holds the four copies of the partition
``corr_part`` and 16 SRAMs, and is closed at 115 MHz (8.695 ns) at the slow
corner. Its function, ports and registers are given in the specification
(*Carnarvon-CORR specification*) and the interface specification
(*Carnarvon-CORR interface*).

Figures taken from a layout or a report name their run. Run R12 is the whole
sign-off of release 1.6's layouts, the routed partition and the routed top
whose last stage is the routed repair, and the release run R13 repeats them.
``make integration-figures`` prints the tables of sections 2, 3, 4.3, 6.1
and 7 from the two sign-off runs, which are ``build/signoff/corr_top`` and
``build/signoff/corr_part`` unless ``VIEW_TOP_RUN`` and ``VIEW_PART_RUN``
name others. The open items of section 9 name their source. Figures with no
run are the specification's or the constraints'.

1.1 Views
---------

``make views`` writes the views of both levels from their routed databases
into ``build/views/corr_top`` and ``build/views/corr_part``. The views of
``corr_top`` are listed below. The partition's set has the same files, with
one constraint file for each mode, and is needed only to time the block
flat.

.. list-table:: Views of corr_top
   :header-rows: 1

   * - File
     - Content
   * - ``corr_top.gds``
     - layout, with the partitions' and the SRAMs' layouts merged, and the
       density fill of both levels (section 2.1)
   * - ``corr_top.lef``
     - abstract with pin shapes and antenna data
   * - ``corr_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs
       at -55 C)
   * - ``corr_top.v``
     - routed netlist, fill cells left out, antenna diodes kept
   * - ``corr_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics at maximum, nominal and minimum capacitance
   * - ``corr_top_func_CORNER.sdc``, ``corr_top_bist_CORNER.sdc``
     - constraints of the functional and BIST modes, one file for each
       corner
   * - ``corr_top_shift.sdc``
     - constraints of scan shift, all corners

Each timing model is written in a session with only its corner loaded,
from the layout flow's constraints without their input drivers. In those
constraints ``scan_en`` and ``test_mode`` are free, so a model holds the arcs
of all modes. The top's model is written with the partition's model of the
same corner. The parasitics of each corner are copied from the sign-off run
of the same level, so the views time the block as it was signed off, and
``make views`` must run after ``make signoff``. Sign-off extracts at
nominal and scales the capacitance by 1.12 and 0.88 for the slow and fast
corners, with the resistance unchanged.

Each constraint file reads alone. The files it sources are written
into it, and the port budgets name their reference register (section 4.1)
in place of the procedure that finds it in the layout. The neighbours' clock
latency of section 3.2 depends on the corner, so the functional and BIST
files come for each corner. ``make views`` reads each file against the
routed netlist at each corner and fails on any warning or error of the read.

2 Outline and pins
==================

2.1 Outline
-----------

The outlines of both levels are listed below (R12). The abstract
blocks every layer from Metal1 to TopMetal2 over the whole die, so no wire of
the chip may cross the block.

.. list-table:: Outline (R12)
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
   * - ``corr_top``
     - 3,337.44
     - 2,113.02
   * - ``corr_part``
     - 1,593.60
     - 808.92

**Fill.** Both levels carry their own density fill in their own top cell:
Activ, Metal1 to Metal5 and TopMetal1 at both levels, TopMetal2 in the
partition. The fill stops 0.3 um inside the outline on Activ and Metal1 to
Metal5 and 1.5 um inside it on the top metals. The chip's fill must not
enter the block's outline, and must keep at least 0.3 um (Activ, Metal1 to
Metal5) and 1.5 um (TopMetal1, TopMetal2) from it, so that fill on both
sides of the edge keeps the kit's fill spacing. The block then meets the
kit's density rules on its own. Its global densities from the kit's
density deck are listed below.

.. list-table:: Global density after fill (%)
   :header-rows: 1

   * - Layer
     - Minimum
     - corr_part (R12)
     - corr_top (R12)
   * - Activ
     - 35
     - 43.23
     - 42.62
   * - GatPoly
     - 15
     - 22.99
     - 22.45
   * - Metal1
     - 35
     - 44.95
     - 44.63
   * - Metal2
     - 35
     - 39.59
     - 38.42
   * - Metal3
     - 35
     - 43.86
     - 41.62
   * - Metal4
     - 35
     - 45.05
     - 42.92
   * - Metal5
     - 35
     - 52.70
     - 47.97
   * - TopMetal1
     - 25
     - 43.46
     - 45.11
   * - TopMetal2
     - 25
     - 26.50
     - 61.01

The figures come from the kit's density deck in the sign-off run of each
level (R12). The decap cells add Activ, GatPoly and Metal1 of their own, and
the fill then adds what the layers still need. The fill's effect on timing
is estimated in section 9.

The partitions are placed inside the top as listed below (R12). The spine
between the two rows, 487.18 um high from y = 812.70 to 1,299.88 um, holds
the logic and SRAMs of the top. Its two FFT banks stand side by side across
the centre line, bank 0 to the west against the north row and bank 1 to the
east against the south row, and the capture SRAMs are stacked at its west
end.

.. list-table:: Partition placement (R12)
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_part0``
     - (60.00, 1,299.88)
     - R0
   * - ``u_part1``
     - (1,683.36, 1,299.88)
     - MY
   * - ``u_part2``
     - (60.00, 3.78)
     - MX
   * - ``u_part3``
     - (1,683.36, 3.78)
     - R180

2.2 Signal pins
---------------

The signal pins are listed below by group (R12). Positions are pin centres
in the block's frame, x on the south edge and y on the west and east edges.
The pins on the south edge alternate between Metal2 and Metal4, and pins on
the two layers may share a position. All others are on Metal3. The abstract
gives the pin shapes.

.. list-table:: Signal pins (R12)
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layers
     - Position along the edge (um)
   * - ``core_clk``
     - 1
     - south
     - Metal4
     - 1,656.00
   * - ``core_rst_n``
     - 1
     - south
     - Metal2
     - 1,656.00
   * - ``pkt_in_*``
     - 19
     - south
     - Metal2, Metal4
     - 1,661.28 to 1,680.96
   * - ``pkt_out_*``
     - 19
     - south
     - Metal2, Metal4
     - 1,673.76 to 1,678.08
   * - ``sample_clk``
     - 1
     - west
     - Metal3
     - 1,057.14
   * - ``sample_rst_n``
     - 1
     - west
     - Metal3
     - 1,227.24
   * - ``smp_*``
     - 25
     - west
     - Metal3
     - 1,034.88 to 1,213.80
   * - ``synth_*``
     - 49
     - east
     - Metal3
     - 1,026.90 to 1,095.36
   * - ``tap_tck``
     - 1
     - west
     - Metal3
     - 1,094.10
   * - ``tap_trst_n``
     - 1
     - west
     - Metal3
     - 1,163.40
   * - ``tap_tms, tap_tdi, tap_tdo``
     - 3
     - west
     - Metal3
     - 1,076.46 to 1,093.68
   * - ``scan_en, test_mode``
     - 2
     - west
     - Metal3
     - 1,076.88 to 1,155.42
   * - ``scan_in, scan_out``
     - 12
     - west
     - Metal3
     - 832.86 to 1,279.74

2.3 Supply taps
---------------

TopMetal2 carries only the supply, in 20 rail straps across the die at a
pitch of 107.95 um from the core's south edge. Each rail strap is a pair of
22 um straps 6 um apart over the 50 um that one strap took before, because
the kit's extra rules want a slit in any TopMetal2 wider than 30 um. Supply
enters through five taps a rail on the outermost north and south straps.
Each tap is a TopMetal2 pin on the outer strap of its pair.

The taps, their size and the current that the static drop analysis of R12
feeds in at each of them are listed below. The analysis places its source at
the centre of each pin, on a square of 22 by 22 um, and the current is the
sum over the grid's resistors that leave that square. It carries the block's
whole power in the four-product window (174.3 mW), in which each partition
copy counts at the 35.88 mW of the partition's own run in R12.

.. list-table:: Supply taps (R12)
   :header-rows: 1

   * - Rail
     - Layer
     - Centre (um)
     - Size (um)
     - Current (mA)
   * - VDD
     - TopMetal2
     - (30.00, 16.78)
     - 50 x 22
     - 21.3
   * - VDD
     - TopMetal2
     - (1,668.48, 16.78)
     - 50 x 22
     - 26.2
   * - VDD
     - TopMetal2
     - (3,307.20, 16.78)
     - 50 x 22
     - 21.0
   * - VDD
     - TopMetal2
     - (856.80, 1,987.88)
     - 50 x 22
     - 38.4
   * - VDD
     - TopMetal2
     - (2,480.16, 1,987.88)
     - 50 x 22
     - 38.3
   * - VSS
     - TopMetal2
     - (30.00, 2,095.83)
     - 50 x 22
     - 24.4
   * - VSS
     - TopMetal2
     - (1,668.48, 2,095.83)
     - 50 x 22
     - 27.4
   * - VSS
     - TopMetal2
     - (3,307.20, 2,095.83)
     - 50 x 22
     - 24.2
   * - VSS
     - TopMetal2
     - (856.80, 124.73)
     - 50 x 22
     - 34.8
   * - VSS
     - TopMetal2
     - (2,480.16, 124.73)
     - 50 x 22
     - 34.5

The current of each rail in the four-product window is split below by
load (R12). The partitions' share is their window power over 1.2 V,
and the top's own share is the rest of the block's 174.3 mW.

.. list-table:: Rail current in the four-product window (R12)
   :header-rows: 1

   * - Rail
     - Top logic and SRAMs (mA)
     - Four partitions (mA)
     - Block, through the taps (mA)
   * - VDD
     - 25.6
     - 119.6
     - 145.2
   * - VSS
     - 25.6
     - 119.6
     - 145.2

3 Clocks
========

3.1 Clock pins
--------------

The clock pins and the mean clock arrival at each clock's registers are
listed below (R12). The arrival is the mean of early and late arrival with
the 5% derates, over the registers of the top, as sign-off measures it.

.. list-table:: Clocks (R12)
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Pin
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``core_clk``
     - 8.695
     - south, Metal4
     - 3.225
     - 1.999
     - 1.319
   * - ``sample_clk``
     - 32.552
     - west, Metal3
     - 3.280
     - 2.064
     - 1.411
   * - ``tap_tck``
     - 40.0
     - west, Metal3
     - 1.112
     - 0.709
     - 0.487

``sample_clk`` and ``tap_tck`` are asynchronous to ``core_clk`` and to each
other. In scan shift the tester drives all three at 25 MHz in step.

3.2 Port registers
------------------

The fronthaul and synthesizer neighbours are balanced to 5.1 ns of
``core_clk`` insertion delay at the slow corner. The registers on the packet
and synthesizer port paths are clocked late towards that figure. The layout
flow clocks them at a target of 4.65 ns, in late arrival at the slow corner
on its own parasitics. Timed flat at the slow corner with sign-off's parasitics of both
levels, none of them may be reached later than 4.95 ns (*Carnarvon-CORR
specification*, section 7). The latest is reached at 4.743 ns
(``u_servo.synth_fcw[4]``), 0.357 ns below the 5.1 ns cap (R12,
``make own-insertion_delay``).

The insertion delay of these registers at each corner is listed below (R12,
with sign-off's parasitics). It is the mean of early and late arrival, as in
section 3.1, which lies 5% below the late arrival that the target and the
flat limit refer to. A register that serves an input and an output counts in
both rows.

.. list-table:: Port register insertion delay (R12)
   :header-rows: 1

   * - Ports
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - packet_in
     - 48
     - 4.324 to 4.513
     - 2.708 to 2.845
     - 1.819 to 1.940
   * - packet_out
     - 19
     - 4.324 to 4.513
     - 2.707 to 2.845
     - 1.828 to 1.940
   * - synth_out
     - 49
     - 4.478 to 4.517
     - 2.749 to 2.773
     - 1.803 to 1.820

The constraints take the neighbours' latency at the typical and fast corners
as 5.1 ns scaled by the ratio of the mean ``core_clk`` arrival of the top to
its slow-corner value, as listed below. R12 gives ratios of 0.620 and 0.409.
A neighbour whose tree scales differently changes the hold budget of these
ports (section 9).

.. list-table:: Neighbours' clock latency
   :header-rows: 1

   * - Corner
     - Scale
     - Latency (ns)
   * - slow
     - 1.0
     - 5.1
   * - typical
     - 0.62
     - 3.16
   * - fast
     - 0.41
     - 2.09

4 Port timing
=============

4.1 Budgets
-----------

Every input is registered at the port and every output comes from a
register, except the clocks, the resets and the scan ports. The external
delay of each interface is listed below by mode. It counts from the mean
clock arrival at the block's registers, which the constraint views give as a
reference register near that mean at all corners. The packet and
synthesizer budgets hold against the neighbours' clock of section 3.2 as
well, in ``func`` and ``bist``. All minimum delays are 0.

.. list-table:: External delay budgets
   :header-rows: 1

   * - Ports
     - Clock
     - func and bist (ns)
     - shift (ns)
   * - ``pkt_in_data``, ``pkt_in_valid``, ``pkt_in_last``, ``pkt_out_ready``
       (in), ``pkt_in_ready``, ``pkt_out_data``, ``pkt_out_valid``,
       ``pkt_out_last`` (out)
     - ``core_clk``
     - 3.9
     - 10.0
   * - ``synth_fcw``, ``synth_phase``, ``synth_strobe`` (out)
     - ``core_clk``
     - 4.3
     - 10.0
   * - ``smp_i``, ``smp_q``, ``smp_valid`` (in)
     - ``sample_clk``
     - 13.0
     - 10.0
   * - ``tap_tms``, ``tap_tdi`` (in), ``tap_tdo`` (out)
     - ``tap_tck``
     - 10.0
     - 10.0
   * - ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - ``core_clk``
     - 4.0
     - 10.0
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``sample_clk``
     - 4.0
     - 10.0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``tap_tck``
     - 4.0
     - 10.0

``tap_tdo`` changes on the falling edge of ``tap_tck`` and is taken on the
next rising edge, so its budget counts from the rising edge like the inputs.
``scan_en`` and ``test_mode`` have no budget, because every mode holds them
at a constant. In ``func`` and ``bist`` each reset port is asserted
asynchronously and bounded to 8.695 ns of data delay with no hold check. In
``shift`` the resets are timed against their clocks with the 10 ns
budget, because ``test_mode`` bypasses the reset synchronizers.

4.2 Drivers and loads
---------------------

The budgets assume the drivers and loads listed below.

.. list-table:: Drivers and loads
   :header-rows: 1

   * - Ports
     - Assumed
   * - all inputs
     - driven by ``sg13g2_buf_4``
   * - all outputs
     - 20 fF
   * - ``synth_*``
     - 50 fF, because the synthesizer lies across the die

4.3 Sign-off slack
------------------

The worst slack of the block in each mode and corner is listed below (R12).
It covers the paths of the top and its paths into the timing models of the
partitions, with each port at its budget.

.. list-table:: Worst slack of corr_top (R12)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.173
     - +0.095
   * - func
     - typ
     - +1.933
     - +0.091
   * - func
     - fast
     - +2.911
     - +0.035
   * - shift
     - slow
     - +7.019
     - +0.095
   * - shift
     - typ
     - +7.684
     - +0.091
   * - shift
     - fast
     - +8.062
     - +0.035
   * - bist
     - slow
     - +0.173
     - +0.095
   * - bist
     - typ
     - +1.933
     - +0.091
   * - bist
     - fast
     - +2.911
     - +0.035

Timed flat, with the netlists and sign-off parasitics of both levels at the
slow and fast corners, every mode meets setup and hold, and the worst
slacks lie within 0.1 ns of those above. The worst are +0.173 ns of setup
and +0.035 ns of hold (R12, ``make own-flat_timing``), the hold on the
removal check of ``sample_rst_n`` at the capture FIFO's write reset
synchronizer in ``shift`` at the fast corner. Output hold against the
neighbours' clock of section 3.2 is +0.112 ns at the fast corner and
+0.238 ns at the typical corner (R12).

5 Resets
========

Each clock domain has an asynchronous, active-low reset port
(``core_rst_n``, ``sample_rst_n``, ``tap_trst_n``), which is released through
a two-stage synchronizer in its domain. Each reset may be asserted alone,
with the outcome listed below. The first access after a release is served,
so a packet beat offered in the first cycle of ``pkt_in_ready`` high is
taken, and a sample offered in the first sample cycle counts as sample 0.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n``
     - The core domain returns to reset, the partitions included, with any
       epoch, queued start, register value, servo integrator and BIST run.
       ``pkt_in_ready`` and ``pkt_out_valid`` stay low until two cycles after
       the synchronized release, and ``synth_fcw`` and ``synth_phase`` read
       0. The FIFO's write side is cleared and samples are dropped meanwhile.
   * - ``sample_rst_n``
     - The sample input and both sides of the FIFO are cleared, and the
       sample count restarts at the first sample after the release, which
       moves the capture grid. An epoch whose last inverse transform has not
       ended is aborted, completes the transform or broadcast under way,
       skips its readbacks and servo update, and reports the aborted flag in
       its result.
   * - ``tap_trst_n``
     - The test access port goes to Test-Logic-Reset with ``IDCODE``
       selected, and a BIST run stops at its next command (interface
       specification, section 6). Epochs run on.

6 Test modes
============

6.1 Scan
--------

Every flop is a scan flop. Scan shift needs ``scan_en`` and ``test_mode``
high and all three clocks at 25 MHz in step, and ``test_mode`` opens all
clock gates. Each chain holds flops of one clock domain, so no chain
has a lockup latch. Chains 0 to 3 pass through the chain of the same number
in ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in turn and end on
a segment of the top's own flops. Chains 4 and 5 hold flops of the top only.
The six chains are listed below, with the flop counts traced in the final
netlists of R12. The spare flops, whose scan enable is tied low, lie on no
chain.

.. list-table:: Scan chains (R12)
   :header-rows: 1

   * - Chain
     - Shift clock
     - Order from ``scan_in`` to ``scan_out``
     - Flops
   * - 0
     - ``core_clk``
     - ``u_part0`` to ``u_part3`` (276 each), top (785)
     - 1,889
   * - 1
     - ``core_clk``
     - ``u_part0`` to ``u_part3`` (277 each), top (785)
     - 1,893
   * - 2
     - ``core_clk``
     - ``u_part0`` to ``u_part3`` (276 each), top (785)
     - 1,889
   * - 3
     - ``core_clk``
     - ``u_part0`` to ``u_part3`` (277 each), top (785)
     - 1,893
   * - 4
     - ``sample_clk``
     - top (260)
     - 260
   * - 5
     - ``tap_tck``
     - top (124)
     - 124

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Inside each partition
chain *i* runs from its ``scan_in[i]`` to its ``scan_out[i]``, for *i* of 0 to
3. No chain ends on a synchronizer's first stage.

6.2 Memory BIST
---------------

The BIST controller tests all 16 SRAMs at once with March C-, with a solid
and an alternating data background, in about 10,300 cycles of ``core_clk``.
It is run and read through the IEEE 1149.1 test access port, whose
instructions are listed below. Any other code selects BYPASS.

.. list-table:: Test access port instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0001
     - ``IDCODE``
     - 32 bits, 0x1C0A8001, selected after reset
   * - 0b0100
     - ``MBIST_CTRL``
     - 1 bit, run. A rise at Update-DR starts a run and a fall stops it.
   * - 0b0101
     - ``MBIST_STATUS``
     - 18 bits: bit 0 done, bit 1 running, bits 17:2 fail flags
   * - 0b1111
     - ``BYPASS``
     - 1 bit

The fail flags are numbered as listed below. Done and the flags hold until
the next run starts or a reset clears them. While a BIST run is in progress,
epochs are held, and a run requested during an epoch starts when the epoch
ends.

.. list-table:: BIST fail flags
   :header-rows: 1

   * - Flag
     - SRAM
   * - 0, 1
     - capture buffers 0 and 1
   * - 2, 3
     - FFT banks 0 and 1
   * - 4 + 3p
     - partition p's reference SRAM
   * - 5 + 3p
     - partition p's partial bank 0
   * - 6 + 3p
     - partition p's partial bank 1

7 Power and IR drop
===================

The power of both levels by load is given below.

.. include:: generated/power_table.rst

The four-product window of the bench's workload run lies from 845,888.7 to
850,410.1 ns at both levels (R12). The static IR drop of each level is judged
at the power of that window, which is 174.3 mW for the block and 35.88 mW
for the partition. The drop of each level is listed below (R12). Each level's
share in the specification applies at the window's power, and the sum of
both levels at 1.25 times that power, which comes to 1.2965% against 2.0%
(R12, ``make own-ir_sum``).

.. list-table:: Static IR drop in the four-product window (R12)
   :header-rows: 1

   * - Level
     - Rail
     - Drop (%)
     - Drop (mV)
     - At 1.25 times the power (%)
     - Limit at the window's power (%)
   * - ``corr_top``
     - VDD
     - 0.902
     - 10.8
     - 1.128
     - 1.0
   * - ``corr_top``
     - VSS
     - 0.737
     - 8.84
     - 0.921
     - 1.0
   * - ``corr_part``
     - VDD
     - 0.135
     - 1.62
     - 0.168
     - 0.6
   * - ``corr_part``
     - VSS
     - 0.093
     - 1.11
     - 0.116
     - 0.6

The supply droop within a cycle was analysed on both levels' extracted grids
of release 1.3's layout (specification, section 8.2.1, run G1) and was not
analysed on release 1.6's layout, so its figures are release 1.3's. On that
layout the worst fall of VDD minus VSS at a standard cell, static drop
included, is 79.6 mV in the partitions and 53.2 mV in the top's own rows,
against the budget of 108 mV. The analysis takes the five supply taps a rail
as ideal sources, so the chip's package, bumps and pad ring, whose
resistance and inductance it leaves out, must fit in the 28 mV that the
partitions' worst cell keeps of the budget. The busiest cycles of the
workload lie in the broadcast of the four products.

8 Spare cells, decap and metal-only changes
===========================================

Both levels carry spare groups and decap in their base layers (specification,
sections 6.3 and 8.2). Each group holds a scan flop, two inverters, a NAND2,
a NOR2, an AOI21, an OAI21, a 2:1 mux, a buffer and three tie cells, with
every input tied and every output open. The partition holds 21 groups, so
the block holds 84 in its partition copies and 44 of its own along the
spine (R12). Every logic cell has a group within 150 um, the farthest at
140.1 um in the partition and 144.7 um at the top on the routed layouts of
R12. The decap fills the free sites of both levels, with 34,940 decap cells
(1.140 nF at the slow corner) in each partition copy and 45,870 (1.458 nF)
in the top's own rows (R12).

A logic fix to a released layout is made in metal alone with these groups
where they can carry it, and otherwise by a new run of both levels from the
RTL (specification, section 10). For a metal-only change the block owner
needs the change as RTL, with the test that shows it. The RTL and the test
change go into ``eco/`` as patches that the build applies to a copy, so the
frozen design's sources stay as released. The owner then

- synthesizes the patched RTL and picks the spare group nearest the logic
  that changes,
- writes a change list of new nets, connections and disconnections on the
  released database (``make metal-eco ECO_LEVEL=corr_top ECO_CHANGES=LIST``,
  or ``corr_part``), which routes the touched nets and writes the
  extraction, netlist and filled GDS again,
- and signs the result off with a configuration of its own that keeps the
  base layers, pins and outline of the released database frozen, with the
  same limits.

A change in the partition changes all four copies. The partition's views
are then written again and the top is checked against them. A used spare
flop takes its clock from the region's gated clock it already has, and its
reset from a neighbouring reset net with fewer than eight loads. A change
that needs more than a group's cells, or a cell kind that the group lacks,
cannot be made in metal alone. The stage has run on release 1.3's top only
(section 9).

9 Open items and estimates
==========================

The items below are open at release 1.6 (R12), each with its figure. Every
check of both sign-off runs passed, so the items come from what the runs
left out, estimated or met with little margin.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - State
   * - Supply droop on the grid
     - Not analysed on release 1.6's layout. On release 1.3's layout,
       79.6 mV in the partitions and 53.2 mV at the top against 108 mV
       (specification, section 8.2.1, run G1)
     - Open for release 1.6. On release 1.3's layout the budget is met with
       ideal taps, and a package model would add to it. The extractor's
       narrow pin strips make both figures pessimistic by about 20 and 10 mV
       (run G2). With every charge drawn in half of its timing window the
       partition's worst cell reaches 127.3 mV, above the budget, and the
       top's 79.0 mV (G1's sensitivity).
   * - Markers inside the partitions in the top's DRC report
     - 2, of M2.a and M2.b, inside ``u_part3`` at (2,236.2, 800.3) um in
       R12's report, uncounted by the sign-off, which judges the partitions
       as black boxes
     - The sign-off's copy of the layout holds some partition wires without
       the vias that join them. The own check ``macro_edge_width`` finds
       both places clean on the whole geometry of R12's top GDS, and the
       partition's own deck passes it.
   * - The kit's extra DRC rules at the top
     - Not run on release 1.6's top GDS. R12 runs them in the partition
       only.
     - Open. The top's sign-off leaves them out for a design of over 10,000
       cells.
   * - Fill's effect on timing
     - At most 0.010 ns of setup on the 20 worst endpoints of the top and
       0.057 ns of the partition (F4, against +0.173 and +1.068 ns)
     - An estimate only, since sign-off extracts without fill. It takes
       every metal fill tile as a grounded conductor, which bounds the added
       capacitance from above, and hold does not get worse at the fast
       corner.
   * - Hold at the fast corner
     - +0.037 ns in the partition, on the reference SRAM's address from
       ``stage_addr[3][5]``, and +0.035 ns at the top, from
       ``pkt_out_ready`` into the packet output register (R12)
     - Met, with 0.017 and 0.015 ns beyond the +0.02 ns kept for a later
       metal-only change.
   * - Static IR drop of the top
     - 0.902% of 1.0% on VDD in the four-product window (R12)
     - Met. The sum of both levels at 1.25 times the power is 1.2965% of
       2.0%.
   * - Equivalence of the netlists to the RTL
     - 264 of 3,529 register next states of the top and 408 of 1,110 of the
       partition rest on 20,000 random cycles with no difference (R12
       sign-off reports, RTL check)
     - Both RTL checks pass, and every other next state is proved. The
       butterfly's and the lanes' products are checked by simulation only.
   * - Mutants that survive each level's own bench
     - The own benches kill 28 of 30 mutants and 16 of 20 control mutants
       of the partition, and 26 of 30 and 17 of 20 of the top (R12)
     - The bars are met. With the partition's directed bench and the top's
       capture-mode run, which a release does not count, two of the
       partition's survivors and five of the top's remain (R12).
   * - Metal-only change on release 1.6's layouts
     - Not tried
     - The stage has run on release 1.3's top only (run record: ECO trial
       on release 1.3). The committed base fingerprint and the changed top's
       sign-off configuration are that top's, so a change to release 1.6
       needs both written from its own base first.
   * - ``BINS_PER_CYCLE`` = 1
     - Simulated only, with every bench run passing
     - The block is built and signed off at 2, the planned value. At 1 it
       is not synthesized, laid out or signed off.

The figures below are estimates, each with what it rests on.

.. list-table:: Estimates
   :header-rows: 1

   * - Figure
     - Basis
   * - Partitions' share of the block's power and drop (35.88 mW a copy,
       119.6 mA a rail for the four)
     - Each copy at the window power of the partition's own run in R12, with
       its own activity, in place of the activity of that copy inside the
       block.
   * - Neighbours' latency at typical and fast (3.16 and 2.09 ns)
     - The ratio of the mean arrival of the top to its slow-corner value, on the
       assumption that the neighbours' trees are built of the same cells.
   * - Slow and fast parasitics
     - Nominal extraction with the capacitance scaled by 1.12 and 0.88 and
       the resistance unchanged, as in sign-off.
   * - Port budgets of the constraint views at all corners
     - One reference register for each clock, chosen with all three corners
       loaded, where sign-off picks one for each corner. Its arrival was
       within 11.5 ps of the mean at each corner on T15, release 1.1's top
       (``pins_MODE.tsv`` of ``make views``).
   * - Top's timing models
     - The writer leaves out exceptions that name a ``-to`` or
       ``-through`` point. In the routed constraints these are the
       crossings inside the block and the false paths from ``scan_en`` and
       ``test_mode`` to the sample and test clocks, so the models can only
       be tighter than the block.
