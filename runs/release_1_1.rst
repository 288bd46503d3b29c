..
   ===========================================================================
   release_1_1.rst  -  release run of Carnarvon-CORR 1.1
   ===========================================================================

====================================================
Release 1.1: filled GDS at both levels, run R4
====================================================

1 Run
=====

Release 1.1 is commit 7e33348. It adds the density fill stage at both
levels (``flow/README.rst``, section 1) and the locked limits with density
on, and changes nothing else of the design: synthesis, floorplan, placement,
clock tree, routing and the top's routed repair give the databases of
release 1.0.

A clean clone of that commit, placed beside the locked files so that the
lock check compares them, with an empty build folder, was built and signed
off by one command::

    make signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL to the filled GDS, ran the whole
sign-off of ``corr_part`` and then ``corr_top`` with the release bars, the
project's own checks and the power table. Run R4 started at 08:24 and ended
at 10:45 on 2026-12-22 (2 h 20 min). It repeats R3, a release run of the
same commit whose own checks were cut off by a machine restart; R3's
sign-off verdicts, GDS files (SHA-256) and figures equal R4's.

2 Verdicts
==========

::

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults
    OWN PASS  insertion_delay
    OWN PASS  interface_balance
    OWN PASS  flat_timing
    power_table: PASS
    OWN PASS  power_ratios
    OWN PASS  ir_sum
    OWN PASS  scan_shift
    OWN PASS  reset_xcheck
    OWN PASS  antenna_strict

Top: DRC 3,326 s, LVS 2,276 s; partition: DRC 703 s, LVS 524 s. Own-check
excerpts: ``own_checks_1_1/``.

The lock check compared the locked limits (PASS at both levels). The
``record`` check found every figure of both levels within 2% of the record
of P07 and T15 in ``runs/signoff.csv``: the databases are those of release
1.0, so no figure moved and the record was not rewritten. At the top the DRC
ran 590 rules with density on the filled GDS and counted no marker; its
report lists 4 markers of M2.a and M2.b inside the partitions, which the
sign-off does not count (section 6). Excerpts: ``decks_1_1/``.

3 Density
=========

Both sign-off runs checked the kit's density rules on the filled GDS
(locked ``density = true``). The global densities below are those the kit's
density deck printed in the runs named.

.. list-table:: Global density by layer (%)
   :header-rows: 1

   * - Layer
     - Limits
     - corr_part before
     - corr_part after (R4)
     - corr_top before
     - corr_top after (R4)
   * - Activ
     - 35 to 55
     - 30.41
     - 38.77
     - 30.09
     - 37.39
   * - GatPoly
     - at least 15
     - 21.68
     - 21.68
     - 22.58
     - 22.58
   * - Metal1
     - 35 to 60
     - 23.95
     - 44.51
     - 22.82
     - 44.20
   * - Metal2
     - 35 to 60
     - 17.10
     - 39.22
     - 14.96
     - 40.74
   * - Metal3
     - 35 to 60
     - 19.48
     - 44.01
     - 17.60
     - 43.10
   * - Metal4
     - 35 to 60
     - 19.17
     - 45.17
     - 17.04
     - 43.88
   * - Metal5
     - 35 to 60
     - 9.53
     - 53.30
     - 10.32
     - 49.09
   * - TopMetal1
     - 25 to 70
     - 5.64
     - 43.93
     - 16.89
     - 46.77
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 26.50
     - 41.6
     - 59.15

Before: the partition's GDS without fill (the kit's deck run by hand on the
working build of release 1.0's layout); the top's release 1.0 GDS (the kit's
deck in the extra-rule run of release 1.0; TopMetal2 from the project's own
count of drawn area, which that run did not print).

4 The kit's extra rules
=======================

A release of over 10,000 cells leaves the kit's extra rules out, so each
level's final GDS ran them in a folder of its own, with the main rules and
density, in the release clone after R4: ``make part-drc-extra
DECK_CORES=3`` (X3) and then ``make top-drc-extra DECK_CORES=6`` (X4). The
top's run takes the partition as a black box backed by R4's passing run of
the partition on the same file.

.. list-table:: Extra-rule runs on the release GDS
   :header-rows: 1

   * - Run
     - GDS (SHA-256)
     - Verdict of drc
     - Time of each part (s): extra0 to extra5; density; front, back, wells
     - Markers
   * - X3, ``make part-drc-extra DECK_CORES=3``
     - ``corr_part.gds`` 540725c1...6221
     - PASS, 862 rules and density, 1,221 s
     - 555, 196, 205, 226, 413, 223; 349; 150, 188, 127
     - 0 in every part
   * - X4, ``make top-drc-extra DECK_CORES=6``
     - ``corr_top.gds`` c5d81838...98e6f
     - PASS, 862 rules and density, 3,495 s
     - 2,132, 802, 653, 537, 1,569, 586; 1,287; 279, 336, 390
     - 0 in every extra part, density, front and wells; back's report
       lists the same 4 uncounted markers inside the partitions as R4

All six parts of the extra rules finished at both levels with no marker.
The same GDS files (equal SHA-256) passed the same runs earlier in the
working copy (X1: 1,298 s; X2: 5,150 s at DECK_CORES=4). The own check
``macro_edge_width`` (``make top-edge-check`` on R4's GDS and report) found
4 of 4 listed places clean. Excerpts: ``decks_1_1/corr_part_extra.txt`` and
``corr_top_extra.txt``.

5 Fill's effect on timing
=========================

Run F1 (``make part-fill-timing top-fill-timing`` on the working build of
7e33348) extracted each routed database with and without the metal fill,
the fill as a grounded conductor, and timed setup at the slow corner and
hold at the fast corner. The figures and what they rest on are in the
specification's margin section:

- corr_part: worst setup and recovery +1.008 ns without fill, +0.989 ns with
  it; at most 0.032 ns lost on the 20 worst endpoints; hold improves
  (worst +0.054 to +0.081 ns).
- corr_top: worst setup +0.143 ns to +0.117 ns (the sign-off's worst path,
  +0.086 ns at sign-off); at most 0.044 ns lost on the 20 worst endpoints;
  hold improves at all 20 worst endpoints (+0.007 to +0.038 ns).

6 Runs before R3
================

R2, a release run of commit 1d60e16 (first fill stage) in a clean clone beside the locked
files, gave SIGNOFF PASS for ``corr_part`` (30 passed, the lock compared)
and was stopped in the top's sign-off once two findings of the fill had
shown:

- The kit's density deck (in the extra-rule run of the same GDS) found one
  800 um window of Metal2 at 24.36% against 25% (M2Fil.h), from (1,999.76,
  400) to (2,799.76, 1,200) um. The top's Metal2 fill keeps 0.6 um from
  wires in place of 1.0 um since 7e33348, which gives that window 25.86%
  by the project's own count.
- The top's deck report listed 32 markers of M2.a and M2.b inside the
  partitions, 12.3 um from their edges, four in each copy. The partition's
  own runs, which check the same wires with their vias, pass them. The
  sign-off's copy of the checked layout held some partition wires there
  without the vias that join them, so a 5 nm router patch between two via
  pads stood alone; this happened where the top's new Metal2 fill came
  within 1.9 um of such a wire. Whether R2's verdict would have counted
  them is not known, since R2 was stopped first. Since 7e33348 the top's
  fill keeps 4 um from the partitions; R3's report still lists 4 such
  markers, which R3's DRC did not count (the partitions are black boxes
  backed by their own passing runs). The own check ``macro_edge_width``
  (``make top-edge-check``) checked every listed place on the whole
  geometry, partitions and vias included: 32 of 32 (R2) and 4 of 4 (R3)
  clean.

7 Not run
=========

- The fill's effect on timing is an estimate with grounded fill (F1); no
  sign-off extraction of the filled layout was run, since sign-off
  extracts from the database.
- GatPoly takes no fill: the cells alone meet its global minimum.
- ``BINS_PER_CYCLE`` = 1 is not simulated (as in release 1.0).
- No complete CI dry run on a clean clone was made for release 1.1: the
  one started beside R4 shared its folder with an earlier start and is not
  counted. Its unit tests passed (195).
