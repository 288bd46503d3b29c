..
   ===========================================================================
   release_1_0.rst  -  release run of Carnarvon-CORR 1.0
   ===========================================================================

=====================================
Release 1.0: run R1 from a clean copy
=====================================

1 Run
=====

Release 1.0 is commit 53b91cb. A clean clone of that commit, with an empty
build folder, was built and signed off by one command::

    make signoff NUM_CORES=4 JOBS=8 CHECK_CORES=4 SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL to GDS (the top with its routed repair),
ran the whole sign-off of ``corr_part`` and then ``corr_top`` with the release
bars, the project's own checks and the power table. The release bars compare
every figure with ``runs/signoff.csv``, which holds the recorded runs P07 and
T15 of the same layouts, and fail on any open item. The run took 95 minutes of wall time (94 min 40 s), 301 minutes of CPU time.

2 Verdicts
==========

The verdict lines of the two sign-off runs and the result of every own check
are given below, as the command printed them.

::

    SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    OWN PASS  insertion_delay
    OWN PASS  interface_balance
    OWN PASS  flat_timing
    OWN PASS  power_ratios
    OWN PASS  ir_sum
    OWN PASS  scan_shift
    OWN PASS  reset_xcheck
    OWN PASS  antenna_strict
    power_table: PASS

3 Figures
=========

The main figures of the run are listed below. Each level's layout is the
one of its recorded run (P07, T15), and the ``record`` check found all 28
figures of each level within 2% of that record.

.. list-table:: Figures of the release run R1
   :header-rows: 1

   * - Figure
     - corr_part
     - corr_top
   * - Setup, slow corner, func
     - +1.018 ns
     - +0.086 ns
   * - Hold, worst corner
     - +0.051 ns (fast)
     - +0.004 ns (typical, output hold)
   * - Static IR drop, VDD
     - 0.139% (limit 0.6%)
     - 0.784% (limit 1.0%)
   * - Power of the four-product window (sign-off)
     - 35.8 mW
     - 173.4 mW
   * - Cells synthesized
     - 13,649
     - 25,816
   * - Standard-cell area
     - 210,367 um2
     - 501,197 um2
   * - Mutants caught
     - 29 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 98.3%, 97.1%

The own checks gave: insertion delay 4.669 ns flat (0.431 ns below the cap),
interface balance 0.147 ns (limit 0.3 ns), flat timing setup +0.084 ns and
hold +0.013 ns, idle 11.97% of full load and 0.89% for the worst gated
partition, 1.154% for the IR sum at 1.25 times the window's power, every
scan chain of both levels shifted clean, every top output known after reset,
and no marker of the stricter antenna deck (worst ratio 198.1). Their output
is under ``runs/own_checks/``, and the power table, which the run wrote
again with the same figures, is ``doc/generated/power_table.rst``.

The lock check has nothing to compare in a clone outside the project's
folder, where the locked limits are not at hand, and so reads N/A. In the
working copy ``signoff lock`` passes.

4 Not run in this run
=====================

A release of over 10,000 cells leaves the kit's extra DRC rules out at both
levels. The partition's recorded run P07 ran them and passed. At the top they
ran once on the same layout, by ``make top-drc-extra``. That run's density
rules gave 194 markers, since the top has no fill: Activ 30.09%, Metal1
22.82%, Metal2 14.96%, Metal3 17.60%, Metal4 17.04% and Metal5 10.32%
against a minimum of 35%, TopMetal1 16.89% against 25%, and 187 windows of
Metal1 to Metal5. Two of the six parts of the extra rules had finished, with
no marker, when this record was written. Density was not checked by the
release run.

5 Views
=======

``make views`` ran in the same clone after the sign-off and wrote every view
of both levels in 65 s. Each of the 18 standalone constraint files (three
modes of the partition and seven files of the top, each at the corners it
serves) read back against the routed netlist and the sign-off's parasitics
without a warning, with the sign-off's slack: the top's func mode reads
setup +0.084 ns at the slow corner and hold +0.004 ns at the typical one.
