..
   ===========================================================================
   grid_droop_1_4.rst  -  supply droop on the grid, release 1.4
   ===========================================================================

==========================================
Supply droop on the grid, release 1.4
==========================================

1 Runs
======

The runs below analysed the final databases and sign-off runs of release
1.3 (66e5230, the build of run R10). None of them changed the layout.

.. list-table:: Runs of release 1.4
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - What ran
     - Result
   * - G1
     - ``make supply-droop NUM_CORES=4 CHECK_CORES=4 GRID_THREADS=12`` in a clean
       clone of d77ab0e with a copy of R10's build: the first-order bounds
       (D1's tables came out unchanged), the timing windows, the activity of
       every cell (29 cycles chosen), the timed gate-level run (29 cycles) and
       the grid analysis. The analysis stopped at its first extraction, which
       ran in the deck's folder on relative paths. After the fix (db75c70)
       the make recipe's last two commands ran in the same clone and build:
       the grid analysis (its static check, baseline and checks), with the
       ngspice cut check, the failing cases (at c546dc0) and the joined run
       as invocations of their own on the baseline that it kept
       (``--resume``), and the report
     - Partition 79.6 mV and top 53.2 mV against 108 mV; every check passed (tables in ``doc/generated/grid_droop.rst``)
   * - G2
     - Sensitivity: the grid analysis of the partition's and the top's worst
       cycles of G1 (epoch cycles 11246 and 11263) with the extractor's
       narrow Metal1 pin strips at the pin links' 1 mOhm
       (``droop.py --short-strips --only base --cycles 11246,11263``)
     - Partition 59.9 mV (own grid 28.6 mV) and top 42.8 mV for the same cycles.
       A first invocation with the static check stopped on it, as it must:
       the partition's VDD drop is 0.994 mV there against the sign-off's
       2.450 mV
   * - I1
     - The partition's static drop of R8 against R10:
       ``scripts/grid_droop/ir_compare.py`` on both sign-off runs
       (``ir_rise_1_4/``), and OpenROAD's power-grid analysis run again with
       each release's layout and the other's instance power, with the decap
       or spare cells deleted, and with the cells' supply pins cut to the
       rail, in a scratch folder with the sign-off's resistances and source
       boxes
     - The strips of the decap cells' pins cause the rise (table below)

2 Cause of the partition's IR rise (I1)
=======================================

The grid's special nets, the 84 source boxes, the layer resistances and the
1.2 V supply of the sign-off's ir check are the same in R8 and R10, and the
solver finds every shape connected in both. The worst VDD point lies at the
same place in both runs, on the Metal1 rail at y = 211.68 um that one via
stack at x = 893.08 um feeds. The solver merges the cells' supply pins with
the rail and cuts the union into upright strips, and where two pins' edges
lie a few nanometres apart it takes a strip's resistance along its height.
Release 1.3's decap pins have several fingers, and the number of such
resistors narrower than 50 nm on VDD rose from 1,648 to 6,251. Three of them
(38.3, 18.2 and 13.5 ohm) lie in series on the worst rail in R10 and none in
R8. The experiments are listed below (worst VDD drop in mV).

.. list-table:: Partition's static drop, experiments of I1
   :header-rows: 1
   :widths: 60 20 20

   * - Run
     - VDD worst
     - VDD at the worst place
   * - R8 layout and powers (the sign-off's figure)
     - 1.664
     - 1.664
   * - R10 layout and powers (the sign-off's figure)
     - 2.451
     - 2.451
   * - R10 with the decap cells deleted
     - 1.684
     - 1.241
   * - R10 with the spare cells deleted
     - 2.451
     - 2.451
   * - R10 layout, R8 powers
     - 2.403
     - 2.403
   * - R8 layout, R10 powers
     - 1.410
     - 0.990
   * - R8, cells' supply pins cut to the rail
     - 1.820
     - 1.820
   * - R10, cells' supply pins cut to the rail
     - 1.468
     - 1.387

The decap pins' strips add 1.21 mV at the worst place (R10 against R10
without decap). The real changes of release 1.3 (clock tree, spare cells and
0.6% more power to the solver) lower the drop there by 0.42 mV with the
sign-off's pin model and by 0.43 mV with the pins cut to the rail. The rise
is not a fault of the layout, and nothing was changed for it. The top's
static drop rose from 0.865% to 0.920% with the same pattern (its network
grew from 315,342 to 572,868 resistors on VDD, and its worst point now lies
on a decap cell), which was not analysed further. The rail-only pins of the
last two rows are a diagnosis only: they leave out the current that the
cells' own Metal1 carries along the rail.

3 Grid analysis (G1)
====================

The analysis extracted each rail of both levels from the final DEFs
(665,098 unknowns in the partition's pair of rails, 1,193,246 at the top, no
reduction), simulated 29 cycles of the full-load epoch (the ten busiest of
each level, the three D1 squares' busiest and the five worst other squares'
of each level) with every partition copy in every cycle, and wrote the tables
and maps of ``doc/generated/grid_droop.rst``. Its figures are listed below.

.. list-table:: Worst droop of each level (G1)
   :header-rows: 1

   * - Level
     - Droop
     - VDD / VSS
     - Place
     - Cycle
   * - ``corr_part``
     - 79.6 mV
     - 51.1 / 28.4 mV
     - ``u_reference.rdata[53]`` (834.7, 207.9) um, ``u_part2``
     - 11248 (window of 11246)
   * - ``corr_top``
     - 53.2 mV
     - 31.7 / 21.5 mV
     - ``load_slew2131`` (1,594.1, 1,035.7) um
     - 11262 (window of 11263)

Of the partition's figure, 42.1 mV is its own grid's and 37.5 mV the top's
drop at the copy's feed points. The report's lines are quoted below.

::

    PASS  budget corr_part         79.6 mV against 108 mV
    PASS  budget corr_top          53.2 mV against 108 mV
    PASS  static drop              corr_part VDD +0.1%, corr_part VSS +0.1%, corr_top VDD +1.1%, corr_top VSS +1.5%
    PASS  half step                corr_part +0.12%, corr_top +0.10%
    PASS  ngspice cut              2956 nodes, 0.15%
    PASS  joined run               top 53.16 split against 47.74 joined, partitions 68.73 against 54.34
    PASS  case decap_removed       the figure rises
    PASS  case tap_cut             the corr_top VDD grid is open: 2 unconnected shapes or pins
    PASS  case open_rail           the corr_part VDD grid is open: 73 unconnected shapes or pins
    grid_droop: PASS

Halving the step changed the worst figures by +0.12% (partition) and +0.10%
(top). With every pulse at half its width they rose to 127.3 and 79.0 mV,
which is the analysis's largest sensitivity and leaves the partition above
the budget. The joined run of cycle 11263 (3,858,530 unknowns) gave 47.7 mV
at the top and 54.3 mV in the partitions against the split's 53.2 and
68.7 mV. Within 50 um of each SRAM the worst droop of the level's own grid is 30.9,
32.6 and 38.8 mV in the partition and 33.9, 33.2, 53.2 and 44.1 mV at the top.
Without the SRAMs' capacitance the partition's figures change by under
0.001 mV and the top's rise by 0.76 to 1.54 mV. The decap case behaves the
same way: the partition's grid, fed at 84 points a rail, carries each pulse
through its resistance, so capacitance moves its figures little.


4 Not run or left out
=====================

No sign-off run was made for release 1.4, since the layout is release
1.3's and every droop figure meets its budget on it. The grid analysis of
G1 did not finish as one make command: the first extraction stopped on a
relative path, and the rest of the recipe, with three of the analysis's
parts as separate invocations on its kept baseline, ran in the same clone
and build afterwards (section 1).

The analysis leaves out, and says so in its tables:

* the package, bumps and pad ring: the five taps a rail are ideal sources;
* the SRAMs' wiring and well capacitance (each macro's capacitance is the
  sum of its leaf cells, a lower bound) and any SRAM current beyond its
  Liberty energy per access;
* the decap cells' leakage (9 uW at the top and 7 uW a copy at the slow
  corner), which the netlists do not hold;
* glitches outside the chosen cycle of each window: the timed count is
  drawn in the chosen cycle, and the five cycles around it are scaled by
  their level's load-weighted factor of that cycle;
* temperature's effect on the metal's resistance, and a transition's own
  shape within its timing window (each charge is a rectangular pulse over
  the window, which includes the constraints' 0.95 and 1.05 derates).

The pins of the ``sample_clk`` and ``tap_tck`` domains take windows from
their own clock's edge, which the analysis places from the core clock's
edge. Only the partition copy ``u_part0`` ranks the partition's busiest and
worst cycles, while every copy is simulated in every chosen cycle. The
extractor's narrow Metal1 pin strips are kept in the figures, which makes
them pessimistic (G2).


A later invocation of the analysis without ``--resume``, started by mistake
in the same clone before the report, ran the static check, the ngspice cut
and the baseline again (the same figures) and was stopped in its checks. The
report (``report.py``) then ran as the recipe gives it.
