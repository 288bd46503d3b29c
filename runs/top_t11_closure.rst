..
   ===========================================================================
   top_t11_closure.rst  -  top closure runs T11 to T15
   ===========================================================================

===================================
Runs T11 to T15: closure of the top
===================================

1 Scan order (T11)
==================

The routed top T10 stitched the top's own flops of chains 0 to 3 ahead of
``u_part0``, while the RTL drives ``u_part0/scan_in[3:0]`` from the scan
ports. Four partition inputs therefore differed from the RTL, and the
sign-off's equivalence and RTL checks could not list them as inserted, since
``[[inserted]]`` takes top ports only:

::

    equiv  error  [[inserted]] ports: u_part0/scan_in* matches no port of the final netlist

The top's stitch now starts each of these chains at ``u_part3/scan_out[i]``
and ends it on ``scan_out[i]``, so the partitions keep the RTL's chaining
from the scan port through ``u_part0`` to ``u_part3``. On T11 ``equiv``
passed 6 of 6 items with every point proved, and ``rtl`` passed with 266 of
11,823 butterfly compare points resting on the 20,000 random cycles, which
the check allows. The top floorplan rules trace the new order.

2 Port registers and slew (T12)
===============================

The flat run of T10 placed the latest port register at 5.049 ns, 0.15 ns
later than the flow's own report of 4.899 ns, because the flow extracts with
the platform's via resistances (a tenth of the kit's) and nominal
capacitance. The port registers' target came down from 4.8 to 4.65 ns. T12
then put the latest port register at 4.634 ns in the flow and 4.711 ns flat.

Its whole sign-off failed on slew:

::

    FAIL  electrical   25 of 28 items passed
          fail slew/func/slow_1p08V_125C: 9 pins over; worst _27135_/B 3 ns (at most 2.507)

The net ``_04785_`` runs from an ``a22oi_1`` at (1,569, 843) to a ``nand2_1``
at (1,572, 1,176), 333 um apart, but the router took it west to x = 1,278 um
round the crowded mouth of the central channel, about 930 um in all. The
flow's repair saw it within the limit on its own parasitics. The flat
interface check also read 0.302 ns against 0.3 ns: the partitions' registers
arrived at 3.40 to 3.50 ns and the top's interface registers at 3.52 to
3.72 ns, although the flow, counting the partitions through their view's
latency, had them balanced.

3 Routed repair and branch offset (T13)
=======================================

Two changes followed. A routed repair stage extracts the top as sign-off
does (the kit's via resistances, capacitance times 1.12), buffers every net
over a slew or capacitance limit at its driver, legalizes only the new
buffers, reroutes the touched nets and extracts again. The router's own
routed repair was tried first and stopped: it buffered 4,659 nets against
crosstalk over the blocks in its first round, which no limit asks for. The
branch balancing now counts the partitions' registers 0.15 ns earlier than
pin plus view latency, which moves the top's branches 0.15 ns earlier while
the partitions' pins stay at their target.

.. list-table:: Top before and after the routed repair and branch offset
   :header-rows: 1

   * - Figure
     - T12
     - T13
   * - Nets over a limit at the routed repair (its own extraction)
     - not run
     - 10 nets, 24 pins before, 0 after
   * - Slew pins over the limit (sign-off)
     - 9, worst 3.0 ns
     - 0
   * - Setup, func, slow (sign-off)
     - +0.109 ns
     - +0.204 ns
   * - Hold, func, worst corner (sign-off)
     - +0.018 ns (output, fast)
     - +0.018 ns (output, typical), +0.057 ns (internal, fast)
   * - Interface balance, flat
     - 0.302 ns
     - 0.116 ns
   * - Latest port register, flat
     - 4.711 ns
     - 4.734 ns
   * - Flat timing, worst hold
     - not run
     - +0.021 ns, fast corner

T13 passed every check of the top's whole run, mutants included (27 of 30
and 17 of 20), and failed only on a pending row of the gate-level runs under
which nothing failed any more. The partition was P06 throughout, whose GDS
is unchanged by this work.

4 TopMetal2 straps and setup in the routed repair (T14, T15)
============================================================

The one run of the kit's extra rules and density on T10 (record
``top_antenna_drc.rst``) found 22 ``Slt.c.TM2`` markers: the kit wants a slit
in TopMetal2 wider than 30 um, and every rail strap was 50 um. Each strap is
now a pair of 22 um straps 6 um apart over the same 50 um. That layout (T14)
placed and routed slightly differently, and its whole sign-off missed setup
at the slow corner on two squarer endpoints of the peak unit:

::

    fail setup/func/slow_1p08V_125C: -0.025847 ns (at least 0),
         u_fft.loaded[30]$_DFF_PP0_/Q to u_fft.u_peak.square0_real[30]$_DFF_PP0_/D; 2 of 7749 endpoints miss

The routed repair now also repairs setup in the functional mode on its own
extraction, with 0.05 ns in hand, by sizing and buffering only (no pin swaps,
cloning or changes to the clock tree). On T15 it buffered 7 nets for slew
and resized one cell, and its extraction then read +0.143 ns. The paired
straps also moved the tap pins, so the drop analysis' sources were moved to
the new pins' centres; the first run of T15 had stopped on sources in the
gap of a pair.

.. list-table:: Top before and after the setup repair
   :header-rows: 1

   * - Figure
     - T14
     - T15
   * - Setup, func, slow (sign-off)
     - -0.026 ns, 2 endpoints
     - +0.086 ns
   * - Hold, worst corner (sign-off)
     - not read
     - +0.004 ns (typical, output)
   * - Static IR drop, VDD
     - not run
     - 0.784% (limit 1.0%)
   * - Verdict
     - FAIL (slack)
     - SIGNOFF PASS

T15's whole sign-off passed every check, and the partition's run P07 of the
same commit passed as well, so the top's levels check read a passing
partition. The drop rose from 0.58% to 0.78% with the narrower straps.

5 Not run or open
=================

The output hold against the neighbours' latency is thin: +0.004 ns at the
typical corner and +0.014 ns at the fast corner on T15, because the port
registers moved 0.15 ns earlier. The drop of 0.784% leaves 0.02% of the
top's share at 1.25 times the window's power. The
density rules fail, since the top has no fill (record
``top_antenna_drc.rst``).
