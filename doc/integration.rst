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

Figures taken from a layout or a report name their run. Run T10 is the
routed top and P06 the routed partition, each with its whole sign-off run.
``make integration-figures`` prints the tables of sections 2, 3, 4.3, 6.1
and 7
from the sign-off runs in ``build/signoff``, so that they can be replaced
when the release runs are made. The open items of section 8 name
their source. Figures with no run are the specification's or the constraints'.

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
     - layout, with the partitions' and the SRAMs' layouts merged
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
same corner. The parasitics are one nominal extraction with the capacitance
scaled by 1.12 and 0.88 for the slow and fast corners and the resistance
unchanged. Sign-off scales its extraction in the same way.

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

The outlines of both levels are listed below (T10 and P06). The abstract
blocks every layer from Metal1 to TopMetal2 over the whole die, so no wire of
the chip may cross the block.

.. list-table:: Outline (T10 and P06)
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

The partitions are placed inside the top as listed below (T10). The spine
between the two rows holds the logic and SRAMs of the top.

.. list-table:: Partition placement (T10)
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

The signal pins are listed below by group (T10). Positions are pin centres
in the block's frame, x on the south edge and y on the west and east edges.
The pins on the south edge alternate between Metal2 and Metal4, and all
others are on Metal3. The abstract gives the pin shapes.

.. list-table:: Signal pins (T10)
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
     - x 1,656.96
   * - ``core_rst_n``
     - 1
     - south
     - Metal2
     - x 1,656.00
   * - ``pkt_in_*``
     - 19
     - south
     - Metal2, Metal4
     - x 1,656.00 to 1,680.96
   * - ``pkt_out_*``
     - 19
     - south
     - Metal2, Metal4
     - x 1,656.48 to 1,677.12
   * - ``sample_clk``
     - 1
     - west
     - Metal3
     - y 1,169.28
   * - ``sample_rst_n``
     - 1
     - west
     - Metal3
     - y 1,105.44
   * - ``smp_*``
     - 25
     - west
     - Metal3
     - y 1,159.20 to 1,241.52
   * - ``synth_*``
     - 49
     - east
     - Metal3
     - y 832.86 to 1,076.46
   * - ``tap_tck``
     - 1
     - west
     - Metal3
     - y 905.52
   * - ``tap_trst_n``
     - 1
     - west
     - Metal3
     - y 843.78
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 3
     - west
     - Metal3
     - y 847.14 to 894.60
   * - ``scan_en``, ``test_mode``
     - 2
     - west
     - Metal3
     - y 1,099.98 to 1,138.62
   * - ``scan_in``, ``scan_out``
     - 12
     - west
     - Metal3
     - y 832.86 to 1,495.62

2.3 Supply taps
---------------

Supply enters through five TopMetal2 taps a rail, each a pin of 50 by 50 um.
The taps and the current that the static drop analysis of T10 puts through
each of them are listed below. That analysis carries the power of the top in
the four-product window (172.6 mW) and none of the partitions' power, which
the sign-off run of the partition analyses.

.. list-table:: Supply taps (T10)
   :header-rows: 1

   * - Rail
     - Layer
     - Centre (um)
     - Current (mA)
   * - VDD
     - TopMetal2
     - (30.00, 30.78)
     - 20.7
   * - VDD
     - TopMetal2
     - (1,668.48, 30.78)
     - 27.5
   * - VDD
     - TopMetal2
     - (3,307.20, 30.78)
     - 20.7
   * - VDD
     - TopMetal2
     - (856.80, 2,189.78)
     - 37.5
   * - VDD
     - TopMetal2
     - (2,480.16, 2,189.78)
     - 37.4
   * - VSS
     - TopMetal2
     - (30.00, 2,297.73)
     - 22.5
   * - VSS
     - TopMetal2
     - (1,668.48, 2,297.73)
     - 27.3
   * - VSS
     - TopMetal2
     - (3,307.20, 2,297.73)
     - 22.2
   * - VSS
     - TopMetal2
     - (856.80, 138.73)
     - 35.9
   * - VSS
     - TopMetal2
     - (2,480.16, 138.73)
     - 36.0

The current of each rail in the four-product window is listed below (T10 and
P06). The partitions' share is their window power (35.8 mW each) over 1.2 V.
It flows through the same taps, but its split over them was not analysed.

.. list-table:: Rail current in the four-product window (T10 and P06)
   :header-rows: 1

   * - Rail
     - Top logic and SRAMs (mA)
     - Four partitions (mA)
     - Block (mA)
   * - VDD
     - 143.8
     - 119.4
     - 263.2
   * - VSS
     - 143.8
     - 119.4
     - 263.2

3 Clocks
========

3.1 Clock pins
--------------

The clock pins and the mean clock arrival at each clock's registers are
listed below (T10). The arrival is the mean of early and late arrival with
the 5% derates, over the registers of the top, as sign-off measures it.

.. list-table:: Clocks (T10)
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
     - 3.525
     - 2.198
     - 1.465
   * - ``sample_clk``
     - 32.552
     - west, Metal3
     - 3.496
     - 2.196
     - 1.496
   * - ``tap_tck``
     - 40.0
     - west, Metal3
     - 0.692
     - 0.449
     - 0.315

``sample_clk`` and ``tap_tck`` are asynchronous to ``core_clk`` and to each
other. In scan shift the tester drives all three at 25 MHz in step.

3.2 Port registers
------------------

The fronthaul and synthesizer neighbours are balanced to 5.1 ns of
``core_clk`` insertion delay at the slow corner. The registers on the packet
and synthesizer port paths are clocked late towards that figure, and their
insertion delay at each corner is listed below (T10, with sign-off's
parasitics, arrival as in section 3.1). A register that serves an input and
an output counts in both rows.

.. list-table:: Port register insertion delay (T10)
   :header-rows: 1

   * - Ports
     - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - packet inputs
     - 48
     - 4.640 to 4.809
     - 2.883 to 2.991
     - 1.925 to 1.996
   * - packet outputs
     - 19
     - 4.662 to 4.691
     - 2.900 to 2.936
     - 1.935 to 1.980
   * - synthesizer outputs
     - 49
     - 4.648 to 4.749
     - 2.905 to 2.968
     - 1.952 to 1.995

The constraints take the neighbours' latency at the typical and fast corners
as 5.1 ns scaled by the ratio of the mean ``core_clk`` arrival of the top to
its slow-corner value, as listed below. A neighbour whose tree scales
differently changes the hold budget of these ports at the fast corner.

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

The worst slack of the block in each mode and corner is listed below (T10).
It covers the paths of the top and its paths into the timing models of the
partitions, with each port at its budget.

.. list-table:: Worst slack of corr_top (T10)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.436
     - +0.212
   * - func
     - typical
     - +2.187
     - +0.120
   * - func
     - fast
     - +2.993
     - +0.081
   * - shift
     - slow
     - +6.656
     - +0.300
   * - shift
     - typical
     - +7.489
     - +0.168
   * - shift
     - fast
     - +7.951
     - +0.083
   * - bist
     - slow
     - +0.436
     - +0.212
   * - bist
     - typical
     - +2.187
     - +0.120
   * - bist
     - fast
     - +2.993
     - +0.081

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
has a lockup latch. The six chains are listed below. The order is the one
that the layout is being changed to, in which chains 0 to 3 enter the four
partitions' chain of the same number first and end on the flops of the top.
The flop counts are read from the netlists of the T10 and P06 snapshot, in
which the flops of the top still stand ahead of ``u_part0``. They will be read
again from the layout with the new order.

.. list-table:: Scan chains (flop counts from the T10 and P06 snapshot)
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

The four-product window of the bench's workload run lies from 845,853.9 to
850,375.3 ns at the top and from 845,888.7 to 850,410.1 ns at the partition's
instance (T10 and P06). The static IR drop of each level is judged at the
power of that window, and is listed below with the specification's share of each level
(T10 and P06). At 1.25 times that power the two levels sum to 0.906%,
against 2.0% (T10 and P06, ``make own-ir_sum``).

.. list-table:: Static IR drop in the four-product window (T10 and P06)
   :header-rows: 1

   * - Level
     - Rail
     - Drop (%)
     - Drop (mV)
     - Limit (%)
   * - ``corr_top``
     - VDD
     - 0.586
     - 7.03
     - 1.0
   * - ``corr_top``
     - VSS
     - 0.561
     - 6.73
     - 1.0
   * - ``corr_part``
     - VDD
     - 0.139
     - 1.66
     - 0.6
   * - ``corr_part``
     - VSS
     - 0.083
     - 0.99
     - 0.6

8 Open items and estimates
==========================

The items below are open at T10 and P06, each with its figure.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - State
   * - Flat timing of both levels
     - hold -2.928 ns at the fast corner in ``func`` and ``bist`` (T10 and
       P06, ``make own-flat_timing``)
     - The top's view-based sign-off meets hold there (+0.081 ns). The
       cause is being settled.
   * - Flat insertion delay
     - 5.049 ns at ``u_parser.port_data[4]``, against 5.1 ns (T10 and P06,
       ``make own-insertion_delay``)
     - The port registers' target comes down from 4.8 to 4.65 ns in the
       next top layout, which will change the table of section 3.2.
   * - Scan order
     - 784 or 785 top flops ahead of ``u_part0`` on chains 0 to 3 (T10,
       ``make integration-figures``)
     - The layout is being changed to the order of section 6.1.
   * - Equivalence and RTL check of the top
     - no answer (T10 sign-off report)
     - The list of inserted scan ports names ``u_part0/scan_in*``, which
       matches no port of the final netlist, so the netlist view has no
       equivalence proof.
   * - Gate-level runs of the top
     - every run stopped on a partition assertion (T10 sign-off report)
     - A netlist started from random values saw no reset edge. The bench
       now gives one, and the runs have not been repeated.
   * - Levels
     - the partition's whole run predates RTL edits of the top (T10
       sign-off report)
     - The partition and then the top must run again on the committed RTL.
   * - Parasitic views
     - setup +0.303 ns at the slow corner in ``func`` with the route stage's
       extraction, against +0.434 ns with sign-off's (T10, both read by the
       timer on its layout, ``make views-extraction``)
     - The route stage's extraction gives 3.0% more wire capacitance than
       sign-off's (354.4 against 344.0 pF at nominal), so the parasitic
       views are pessimistic in setup.

The figures below are estimates, each with what it rests on.

.. list-table:: Estimates
   :header-rows: 1

   * - Figure
     - Basis
   * - Partitions' current through the taps (119.4 mA a rail)
     - Their window power over 1.2 V, not split over the taps by any
       analysis.
   * - Neighbours' latency at typical and fast (3.16 and 2.09 ns)
     - The ratio of the mean arrival of the top to its slow-corner value, on the
       assumption that the neighbours' trees are built of the same cells.
   * - Slow and fast parasitics
     - Nominal extraction with the capacitance scaled by 1.12 and 0.88 and
       the resistance unchanged, as in sign-off.
   * - Port budgets of the constraint views at all corners
     - One reference register for each clock, chosen with all three corners
       loaded, where sign-off picks one for each corner. Its arrival was
       within 6.5 ps of the mean at each corner in the snapshot databases
       (``pins_MODE.tsv`` of ``make views``).
   * - Top's timing models
     - The writer leaves out exceptions that name a ``-to`` or
       ``-through`` point. In the routed constraints these are the
       crossings inside the block and the false paths from ``scan_en`` and
       ``test_mode`` to the sample and test clocks, so the models can only
       be tighter than the block.
