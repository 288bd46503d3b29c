..
   ===========================================================================
   own_flat_timing.rst  -  flat timing and insertion delay of T10 and P06
   ===========================================================================

==========================================
Own checks flat_timing and insertion_delay
==========================================

Both checks link the routed netlists of the top (T10) and of the partition
(P06) flat, read each level's sign-off parasitics, the partition's on each
of ``u_part0`` to ``u_part3``, and time them in the timer. The runs below used
the sign-off outputs of T10 and P06 as they stood after their whole sign-off
runs, with ``make own-flat_timing`` and ``make own-insertion_delay`` at three
threads. The flat timing check took 24 s before the fix and 32 s after it,
and the insertion delay check 5 s.

1 Failing lines
===============

The checks failed on every mode and corner with the lines below.

::

    FAIL  parasitics func fast         320 drivers without parasitics, 0 annotated in part
    FAIL  slack func fast              setup 0.043 ns, hold -2.928 ns; paths in build/checks/flat_timing/func_fast.setup.rpt ...
    FAIL  slack bist fast              setup 0.043 ns, hold -2.928 ns; paths in build/checks/flat_timing/bist_fast.setup.rpt ...
    FAIL  parasitics                   320 drivers without extracted parasitics, 0 annotated in part
    PASS  insertion delay              5.049 ns at u_parser.port_data[4]$_DFF_PP0_/CLK (limit 5.1 ns)

2 Diagnosis
===========

2.1 Parasitics
--------------

The partition copies were annotated. "0 annotated in part" counted drivers
annotated in part, not the copies. The 320 drivers are the ``A_DOUT`` pins of
the ten dual-port SRAMs (two in the top, two in each copy), whose port A
only writes. Their nets have no load and no wire, so the extraction writes
nothing for them. Read without the partition's parasitics, the same design
has 64,096 drivers without parasitics and 568 annotated in part, so the four
``read_spef -path`` calls did annotate every copy.

2.2 Hold at the fast corner
---------------------------

The path from ``u_capture.u_fifo.u_write_reset_sync.second_stage`` to
``u_capture.u_fifo.u_read_pointer_sync.first_stage[2]`` was not the miss. It
is the worst path of the asynchronous group, which the hold report lists
first, and it is met in both runs. The table below gives it at the fast
corner in func mode.

.. list-table:: Reset synchronizer to pointer synchronizer, fast corner, func
   :header-rows: 1

   * - Item
     - Flat run
     - Top's sign-off
   * - Launch and capture clock
     - ``sample_clk``, rising, to ``sample_clk``, rising
     - the same
   * - Check
     - removal at ``RESET_B``
     - removal at ``RESET_B``
   * - Launch clock arrival (early)
     - 1.421 ns
     - 1.421 ns
   * - Capture clock arrival (late)
     - 1.571 ns
     - 1.571 ns
   * - Pessimism removed, removal time, uncertainty
     - 0.146, 0.071 and 0.050 ns
     - 0.146, 0.070 and 0.050 ns
   * - Constraint
     - none beyond the clock, since the crossing exceptions cover the
       pointer paths and the reset ports only
     - the same
   * - Slack
     - +0.278 ns
     - +0.278 ns

The real miss, -2.928 ns, was output hold on ``synth_fcw[30]`` and the other
synthesizer outputs against the neighbours' virtual clock. The top's
constraints scale that clock's source latency by corner (5.1 ns slow, 3.162
typical, 2.091 fast) from the corner name that sign-off sets, and fall back
to the slow figure when it is unset. The flat run set no corner name, so
the fast corner was timed against 5.1 ns. The lines below are from the two
hold reports.

::

    flat run, fast     5.1000    5.1000   clock network delay (ideal)
                                 5.1500   data required time
                                 2.2216   data arrival time
                                -2.9284   slack (VIOLATED)
    top's sign-off     2.0910    2.0910   clock network delay (ideal)
                                 2.1410   data required time
                                 2.2216   data arrival time
                                 0.0806   slack (MET)

2.3 Setup at the fast corner
----------------------------

The fast-corner setup path had the same cause. ``pkt_out_ready`` is given
3.9 ns after the neighbours' clock, which arrived at 9.000 ns with the slow
latency, while its register ``u_formatter.pkt_out_data[1]`` is clocked at
1.872 ns at the fast corner. That left +0.043 ns. At the slow corner the
register is clocked at 4.895 ns, close to the neighbours' 5.1 ns, and the
path has +0.662 ns, so the slow corner's worst (+0.434 ns) lies elsewhere.
With 2.091 ns the fast path has +3.052 ns flat and +3.051 ns in the top's
sign-off.

3 Fix
=====

The flat runs now set the corner and mode names that sign-off sets, so the
constraints choose the same neighbour latency. Annotation is counted for the
top and for each copy apart, over drivers that have a load, and drivers
without a load are counted and left out. The check prints the worst setup
and hold path over all groups, and the path reports are sorted by slack. The
tests show a failure for a net missing in the partition (counted once in each
copy), a net missing in the top, and a constraint that reads the corner.
The constraints were not changed.

4 Figures
=========

The figures of both runs of the flat timing check are listed below.

.. list-table:: Flat timing of T10 and P06, worst slack
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Hold before
     - Setup after
     - Hold after
   * - func, slow
     - +0.434 ns
     - +0.190 ns
     - +0.434 ns
     - +0.190 ns
   * - func, fast
     - +0.043 ns
     - -2.928 ns
     - +2.830 ns
     - +0.040 ns
   * - shift, slow
     - +6.655 ns
     - +0.300 ns
     - +6.655 ns
     - +0.300 ns
   * - shift, fast
     - +7.951 ns
     - +0.040 ns
     - +7.951 ns
     - +0.040 ns
   * - bist, slow and fast
     - as func
     - as func
     - as func
     - as func
   * - Loaded drivers without parasitics
     - 320 counted
     - 
     - 0 in the top and in each copy
     - 

After the fix the check passes. The worst hold at the fast corner, +0.040 ns,
is ``pkt_out_ready`` into ``u_formatter.pkt_out_data[6]``. The top's sign-off
has +0.083 ns there, because the port budgets count from a reference
register near the mean clock arrival, and the flat run's mean includes the
partition copies' 4,444 registers. Its reference register arrives 0.046 ns
earlier at the fast corner. The flat fast setup (+2.830 ns against +2.993 ns
on ``synth_phase[2]``) differs for the same reason.

5 Insertion delay
=================

With every copy annotated the worst clock pin is unchanged, 5.049 ns at
``u_parser.port_data[4]``, a port register of the top, so the copies'
parasitics never entered that figure. The latest partition register is at
3.588 ns. The check now also holds the worst pin to 0.15 ns below the cap and
fails there, with 0.051 ns left.

The flow's routed clock report gave 4.899 ns for T10. The routed DEF of T10
was extracted again twice in the router, and the flow's clock report was
run on each result, to split the difference. The table below gives the
latest port register in each case.

.. list-table:: Latest port register of T10 at the slow corner
   :header-rows: 1

   * - Parasitics
     - Arrival
   * - Flow's route stage, as recorded
     - 4.899 ns
   * - Extracted again with the platform's via resistances (2 ohm a cut)
     - 4.893 ns
   * - Extracted again with the kit's LEF via resistances (20 ohm a cut)
     - 4.972 ns
   * - Sign-off, slow corner (LEF vias, capacitance x 1.12)
     - 5.049 ns

The flow's route stage sources the platform's RC settings before it
extracts, and these set Via1 to Via4 and both top vias to a tenth of the
LEF's resistance. Sign-off restores the LEF values and scales the slow
corner's capacitance by 1.12. Each accounts for about half of the 0.15 ns.
The same clock report on sign-off's slow parasitics also finds the interface
registers 0.346 ns from the partitions' registers (limit 0.3 ns), against
0.244 ns on the flow's, because the partition's view latency and the top's
arrivals then come from different parasitics.

6 Not run or not checked
========================

The typical corner is not timed flat. The checks were not run on a layout
built with the lower port target, so the expected 4.90 ns is an estimate.
The difference in reference registers between the flat run and sign-off was
measured on the two paths above only. The 320 unloaded SRAM outputs were
traced by name and load count, and their absence from the extracted files
was not checked pin by pin.
