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

Figures taken from a layout or a report name their run. Run T15 is the
routed top, whose last stage is the routed repair, and P07 the routed
partition. Both passed their whole sign-off runs. ``make integration-figures``
prints the tables of sections 2, 3, 4.3, 6.1 and 7 from the two sign-off
runs, which are ``build/signoff/corr_top`` and ``build/signoff/corr_part``
unless ``VIEW_TOP_RUN`` and ``VIEW_PART_RUN`` name others. The open items of
section 8 name their source. Figures with no run are the specification's or
the constraints'.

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

The outlines of both levels are listed below (T15 and P07). The abstract
blocks every layer from Metal1 to TopMetal2 over the whole die, so no wire of
the chip may cross the block.

.. list-table:: Outline (T15 and P07)
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
   * - ``corr_top``
     - 3,337.44
     - 2,328.48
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
kit's density rules on its own; its global densities are listed below, from
the kit's density deck.

.. list-table:: Global density before and after fill (%)
   :header-rows: 1

   * - Layer
     - Minimum
     - corr_part before
     - corr_part after
     - corr_top before
     - corr_top after
   * - Activ
     - 35
     - 30.41
     - 38.77
     - 30.09
     - 37.39
   * - Metal1
     - 35
     - 23.95
     - 44.51
     - 22.82
     - 44.20
   * - Metal2
     - 35
     - 17.10
     - 39.22
     - 14.96
     - 40.74
   * - Metal3
     - 35
     - 19.48
     - 44.01
     - 17.60
     - 43.10
   * - Metal4
     - 35
     - 19.17
     - 45.17
     - 17.04
     - 43.88
   * - Metal5
     - 35
     - 9.53
     - 53.30
     - 10.32
     - 49.09
   * - TopMetal1
     - 25
     - 5.64
     - 43.93
     - 16.89
     - 46.77
   * - TopMetal2
     - 25
     - 0.00
     - 26.50
     - 41.6
     - 59.15

Before: the partition's layout without fill (the kit's deck run on its own)
and the top's release 1.0 layout (the kit's deck in its extra-rule run;
TopMetal2 from the project's own count). After: the sign-off's density
check of the release 1.1 run R3 (record "Release 1.1: filled GDS at both
levels, run R4"). The fill's
effect on timing is estimated in the specification's margin section: at
most 0.044 ns of setup at the top, none on hold.

The partitions are placed inside the top as listed below (T15). The spine
between the two rows holds the logic and SRAMs of the top.

.. list-table:: Partition placement (T15)
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_part0``
     - (60.00, 1,515.78)
     - R0
   * - ``u_part1``
     - (1,683.36, 1,515.78)
     - MY
   * - ``u_part2``
     - (60.00, 3.78)
     - MX
   * - ``u_part3``
     - (1,683.36, 3.78)
     - R180

2.2 Signal pins
---------------

The signal pins are listed below by group (T15). Positions are pin centres
in the block's frame, x on the south edge and y on the west and east edges.
The pins on the south edge alternate between Metal2 and Metal4, and pins on
the two layers may share a position. All others are on Metal3. The abstract
gives the pin shapes.

.. list-table:: Signal pins (T15)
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
     - x 1,656.00
   * - ``core_rst_n``
     - 1
     - south
     - Metal2
     - x 1,656.00
   * - ``pkt_in_*``
     - 19
     - south
     - Metal2, Metal4
     - x 1,676.64 to 1,680.96
   * - ``pkt_out_*``
     - 19
     - south
     - Metal2, Metal4
     - x 1,670.88 to 1,676.64
   * - ``sample_clk``
     - 1
     - west
     - Metal3
     - y 1,166.76
   * - ``sample_rst_n``
     - 1
     - west
     - Metal3
     - y 1,103.34
   * - ``smp_*``
     - 25
     - west
     - Metal3
     - y 1,156.68 to 1,245.30
   * - ``synth_*``
     - 49
     - east
     - Metal3
     - y 832.86 to 943.74
   * - ``tap_tck``
     - 1
     - west
     - Metal3
     - y 1,433.04
   * - ``tap_trst_n``
     - 1
     - west
     - Metal3
     - y 1,465.80
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 3
     - west
     - Metal3
     - y 1,452.36 to 1,472.94
   * - ``scan_en``, ``test_mode``
     - 2
     - west
     - Metal3
     - y 1,102.50 to 1,148.28
   * - ``scan_in``, ``scan_out``
     - 12
     - west
     - Metal3
     - y 832.86 to 1,495.62

2.3 Supply taps
---------------

TopMetal2 carries only the supply, in 22 rail straps across the die. Each
rail strap is a pair of 22 um straps 6 um apart over the 50 um that one
strap took before, because the kit's extra rules want a slit in any
TopMetal2 wider than 30 um. Supply enters through five taps a rail on the
outermost north and south straps. Each tap is a TopMetal2 pin of 50 by 22 um
on the outer strap of its pair.

The taps and the current that the static drop analysis of T15 feeds in at
each of them are listed below. The analysis places its source at the
centre of each pin, on a square of 22 by 22 um, and the current is the sum
over the grid's resistors that leave that square. It carries the block's
whole power in the four-product window (173.4 mW), in which each partition
copy counts at the 35.8 mW of P07.

.. list-table:: Supply taps (T15)
   :header-rows: 1

   * - Rail
     - Layer
     - Centre (um)
     - Current (mA)
   * - VDD
     - TopMetal2
     - (30.00, 16.78)
     - 21.6
   * - VDD
     - TopMetal2
     - (1,668.48, 16.78)
     - 26.8
   * - VDD
     - TopMetal2
     - (3,307.20, 16.78)
     - 21.4
   * - VDD
     - TopMetal2
     - (856.80, 2,203.78)
     - 37.4
   * - VDD
     - TopMetal2
     - (2,480.16, 2,203.78)
     - 37.3
   * - VSS
     - TopMetal2
     - (30.00, 2,311.73)
     - 23.9
   * - VSS
     - TopMetal2
     - (1,668.48, 2,311.73)
     - 27.2
   * - VSS
     - TopMetal2
     - (3,307.20, 2,311.73)
     - 23.7
   * - VSS
     - TopMetal2
     - (856.80, 124.73)
     - 35.1
   * - VSS
     - TopMetal2
     - (2,480.16, 124.73)
     - 34.7

The current of each rail in the four-product window is split below by
load (T15 and P07). The partitions' share is their window power over 1.2 V,
and the top's own share is the rest of the block's 173.4 mW.

.. list-table:: Rail current in the four-product window (T15 and P07)
   :header-rows: 1

   * - Rail
     - Top logic and SRAMs (mA)
     - Four partitions (mA)
     - Block, through the taps (mA)
   * - VDD
     - 25.1
     - 119.4
     - 144.5
   * - VSS
     - 25.1
     - 119.4
     - 144.5

3 Clocks
========

3.1 Clock pins
--------------

The clock pins and the mean clock arrival at each clock's registers are
listed below (T15). The arrival is the mean of early and late arrival with
the 5% derates, over the registers of the top, as sign-off measures it.

.. list-table:: Clocks (T15)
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
     - 3.251
     - 2.018
     - 1.333
   * - ``sample_clk``
     - 32.552
     - west, Metal3
     - 3.354
     - 2.104
     - 1.428
   * - ``tap_tck``
     - 40.0
     - west, Metal3
     - 1.094
     - 0.700
     - 0.489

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
specification*, section 7). The latest is reached at 4.669 ns
(``u_servo.synth_phase[11]``), 0.431 ns below the 5.1 ns cap (T15 and P07,
``make own-insertion_delay``).

The insertion delay of these registers at each corner is listed below (T15,
with sign-off's parasitics). It is the mean of early and late arrival, as in
section 3.1, which lies 5% below the late arrival that the target and the
flat limit refer to. A register that serves an input and an output counts in
both rows.

.. list-table:: Port register insertion delay (T15)
   :header-rows: 1

   * - Ports
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - packet inputs
     - 48
     - 4.371 to 4.442
     - 2.733 to 2.772
     - 1.844 to 1.860
   * - packet outputs
     - 19
     - 4.288 to 4.442
     - 2.695 to 2.772
     - 1.830 to 1.860
   * - synthesizer outputs
     - 49
     - 4.399 to 4.447
     - 2.762 to 2.791
     - 1.867 to 1.886

The constraints take the neighbours' latency at the typical and fast corners
as 5.1 ns scaled by the ratio of the mean ``core_clk`` arrival of the top to
its slow-corner value, as listed below. T15 gives ratios of 0.621 and 0.410.
A neighbour whose tree scales differently changes the hold budget of these
ports (section 8).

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

The worst slack of the block in each mode and corner is listed below (T15).
It covers the paths of the top and its paths into the timing models of the
partitions, with each port at its budget.

.. list-table:: Worst slack of corr_top (T15)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.086
     - +0.013
   * - func
     - typical
     - +2.135
     - +0.004
   * - func
     - fast
     - +2.839
     - +0.014
   * - shift
     - slow
     - +6.634
     - +0.272
   * - shift
     - typical
     - +7.477
     - +0.164
   * - shift
     - fast
     - +7.946
     - +0.079
   * - bist
     - slow
     - +0.086
     - +0.013
   * - bist
     - typical
     - +2.135
     - +0.004
   * - bist
     - fast
     - +2.839
     - +0.014

Timed flat, with the netlists and sign-off parasitics of both levels at the
slow and fast corners, every mode meets setup and hold, and the worst
slacks lie within 0.1 ns of those above. The worst are +0.084 ns of setup
and +0.013 ns of hold in ``func`` and ``bist`` at the slow corner (T15 and
P07, ``make own-flat_timing``). The worst hold in the functional modes is
output hold against the neighbours' clock (section 8).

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
       moves the capture grid. A running epoch is aborted, completes the
       transform or broadcast under way, skips its readbacks and servo
       update, and reports the aborted flag in its result.
   * - ``tap_trst_n``
     - The test access port goes to Test-Logic-Reset with ``IDCODE``
       selected, and a BIST run stops at its next command with done and the
       fail flags cleared. Epochs run on.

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
netlists of T15 and P07.

.. list-table:: Scan chains (T15 and P07)
   :header-rows: 1

   * - Chain
     - Shift clock
     - Order from ``scan_in`` to ``scan_out``
     - Flops
   * - 0
     - ``core_clk``
     - ``u_part0`` to ``u_part3`` (276 each), top (784)
     - 1,888
   * - 1
     - ``core_clk``
     - ``u_part0`` to ``u_part3`` (277 each), top (785)
     - 1,893
   * - 2
     - ``core_clk``
     - ``u_part0`` to ``u_part3`` (276 each), top (784)
     - 1,888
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
     - top (53)
     - 53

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
the next run starts or a reset clears them. While the run bit is set, epochs
are held, and a run requested during an epoch starts when the epoch ends.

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
850,410.1 ns at both levels (T15 and P07). The static IR drop of each level
is judged at the power of that window, which is 173.4 mW for the block, with
each partition copy at 35.8 mW, and 35.8 mW for the partition. The drop of
each level is listed below (T15 and P07). The specification's share of each
level applies at 1.25 times the window's power, and the top's VDD drop comes
within 0.02% of its share there. The two levels sum to 1.154% at 1.25 times
the power, against 2.0% (T15 and P07, ``make own-ir_sum``).

.. list-table:: Static IR drop in the four-product window (T15 and P07)
   :header-rows: 1

   * - Level
     - Rail
     - Drop (%)
     - Drop (mV)
     - At 1.25 times the power (%)
     - Limit (%)
   * - ``corr_top``
     - VDD
     - 0.784
     - 9.41
     - 0.980
     - 1.0
   * - ``corr_top``
     - VSS
     - 0.708
     - 8.49
     - 0.884
     - 1.0
   * - ``corr_part``
     - VDD
     - 0.139
     - 1.66
     - 0.173
     - 0.6
   * - ``corr_part``
     - VSS
     - 0.083
     - 0.99
     - 0.103
     - 0.6

8 Open items and estimates
==========================

The items below are open at release 1.1 (run R3, same layouts as T15 and
P07), each with its figure. Every check of both sign-off runs passed, so the
items come from what the runs left out or met with almost no margin.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - State
   * - Markers inside the partitions in the top's DRC report
     - 4 of M2.a and M2.b in R3's report (32 in R2's), uncounted by the
       sign-off, which judges the partitions as black boxes
     - Its copy of the layout holds some partition wires without the vias
       that join them; the own check ``macro_edge_width`` finds every place
       clean on the whole geometry, and the partition's own deck passes it.
   * - Output hold against the neighbours' clock
     - +0.004 ns at the typical corner (``u_formatter.pkt_out_data[11]`` to
       ``pkt_out_data[11]``), +0.013 ns at the slow corner
       (``u_servo.synth_fcw[19]`` to ``synth_fcw[19]``) and +0.014 ns at the
       fast corner, in ``func`` and ``bist`` (T15 sign-off report,
       ``output_hold`` items)
     - Met, with a margin of a few picoseconds. A neighbour whose clock
       arrives later than the latency of section 3.2 by more than that
       misses hold at these ports.
   * - Equivalence of the netlists to the RTL
     - 266 of 11,823 compare points of the top and 408 of 4,298 of the
       partition rest on 64 random runs of 20,000 cycles with no difference
       (T15 and P07 sign-off reports, RTL check)
     - Both RTL checks pass, and every other compare point is proved.
       These points are checked by simulation only.

The figures below are estimates, each with what it rests on.

.. list-table:: Estimates
   :header-rows: 1

   * - Figure
     - Basis
   * - Partitions' share of the block's power and drop (35.8 mW a copy,
       119.4 mA a rail for the four)
     - Each copy at the window power of the partition's own run P07, with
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
       within 11.5 ps of the mean at each corner on T15 (``pins_MODE.tsv`` of
       ``make views``).
   * - Top's timing models
     - The writer leaves out exceptions that name a ``-to`` or
       ``-through`` point. In the routed constraints these are the
       crossings inside the block and the false paths from ``scan_en`` and
       ``test_mode`` to the sample and test clocks, so the models can only
       be tighter than the block.
