..
   ===========================================================================
   top_antenna_drc.rst  -  strict antenna deck and extra DRC rules, T10
   ===========================================================================

==================================================
Run T10: strict antenna deck and extra DRC rules
==================================================

1 Strict antenna deck
=====================

The partition's abstract carries no antenna values, so the router's own
antenna check cannot see a gate behind a partition pin or a driver behind a
partition output. The kit's KLayout antenna deck does see the whole net in
the top's GDS, but it takes any diffusion on the net as a protection diode,
even one that only a higher metal joins, and then holds the net to the
Ant.e ratio of 20,000. A top net that reaches a partition output on Metal4
is therefore passed, although its Metal1 to Metal3 wiring was etched with
no diode joined.

The own check ``antenna_strict`` derives a stricter copy of the deck from
the installed kit on every run. The copy holds every net to Ant.b (200 for
the cumulative metal ratio) and Ant.d (20 for the cumulative via ratio), and
counts a layer's area only where no diode is joined yet at that layer.
Each of the three edits must match the kit's deck exactly once, or the check
stops, because a changed deck would leave the copy equal to the kit's own.
The copy also writes every gate at half a limit or more to a category of
its own, so that the worst ratio is known when nothing fails. Any marker of
rules Ant.a to Ant.i fails the check, with no allowance above 200. Each
gate is named by its cell in the sign-off run's export of the layout, and
where a net on one of that cell's gate pins reaches a partition pin, the
pin and its direction are given.

On a test layout of three gates, a gate of 0.25 um2 with 60 um2 of Metal1
and a diode joined only through Metal2 was reported at a ratio of 399.6 on
Metal1, and a gate of the same size with its diode on Metal1 was clean. A gate with
a diode on Metal1 and 197 um2 of Metal3 was clean as well.

1.1 Result
----------

The check ran twice on the T10 GDS, once by itself and once through
``make own-antenna_strict``, on one thread in 25 and 22 minutes at a peak
of 2.6 GB. Both runs gave the figures listed below.

.. list-table:: Strict antenna deck on T10
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Markers (Ant.a to Ant.i)
     - 0
     - 0
   * - Worst cumulative metal ratio
     - 197.9
     - 200
   * - Worst cumulative via ratio
     - 2.94
     - 20
   * - Gate shapes at 100 or more
     - 612 (268 cells)
     - 
   * - Gate shapes between 180 and 200
     - 40 (20 cells), 34 in the top cell and 6 in the partition cell
     - 

No net is over the limit, so the run asks for no further diode at the
partition edges. Nets wholly inside the partition are reported once, in the
partition cell, and stand for all four copies. Nets that cross a partition
edge are reported in the top cell. The check's lines for the worst cells are
listed below.

::

    FIGURE antenna_worst_metal_ratio 197.91
    FIGURE antenna_markers 0
    NEAR      ratio 197.9, most area on Metal4; hold7507 (sg13g2_buf_1); pins none
    NEAR      ratio 194.8, most area on Metal4; u_part1/u_reference.u_collar.sram_addr\[3\]$_DFF_PP0_ (sg13g2_sdfrbpq_1); pins none; reported in corr_part, so in each of its copies
    NEAR      ratio 183.1, most area on Metal3; hold7948 (sg13g2_dlygate4sd1_1); pins u_part1/rb_data[7] (output)
    NEAR      ratio 181.8, most area on Metal4; u_part0/input1172 (sg13g2_buf_1); pins u_part0/part_shift[1] (input)
    PASS  markers                      0 markers on 0 gates; worst metal ratio 197.9 at gate (541.57, 1080.06), worst via ratio 2.9 at gate (1691.15, 1493.90)

The nets that cross a partition edge and come nearest the limit are listed
below. Of the 268 cells at 100 or more, 31 are on such nets (29 behind a
partition input, 2 behind a partition output).

.. list-table:: Partition-edge nets nearest the limit
   :header-rows: 1

   * - Pin
     - Gate
     - Ratio
     - Most area on
   * - ``u_part1/rb_data[7]``, output
     - ``hold7948`` in the top
     - 183.1
     - Metal3
   * - ``part_shift[1]`` of every copy, input
     - ``input1172`` in each copy
     - 181.8
     - Metal4
   * - ``u_part1/rb_data[59]``, output
     - ``hold7418`` in the top
     - 150.4
     - Metal3
   * - ``bist_addr[2]`` of every copy, input
     - ``input1155`` in each copy
     - 141.7
     - Metal4

2 Extra DRC rules and density
=============================

Every run of the top leaves the kit's extra rules out, as a release of a
design of this size does, because they take over an hour on this die. They
must still run once on the final GDS, since the kit allows no waiver. The
sign-off command refuses a second configuration that includes the top's and
sets the deck keys again::

    SIGNOFF ERROR: signoff/corr_top_drc.toml: decks.extra_rules is already set, to another value, by an included file

The top's configuration therefore takes its deck settings from one of two
files, chosen by its variable ``decks``. The release set is the default.
``make top-drc-extra`` runs ``--only drc`` with ``-D decks=extra``, which
turns on the extra rules and density and triples the time-outs, into
``build/signoff/corr_top_drc_extra``.

2.1 Result
----------

The extra set ran once on the T10 GDS, by the command that
``make top-drc-extra`` runs, on three threads and into an output folder of
its own. It took 1 h 45 min. Exporting the database and comparing it with
the GDS took 21 minutes, the six parts of the extra rules 70 minutes, and
density 85 minutes on one core. The run found 218 markers, listed below.
Every other rule of the 862 that ran, extra rules included, found nothing.

.. list-table:: Extra rules and density on T10
   :header-rows: 1

   * - Rule
     - Markers
     - Cause
   * - Slt.c.TM2, TopMetal2 wider than 30 um without a slit
     - 22
     - every TopMetal2 supply strap, 50 um wide across the die
   * - AFil.g, M1.j to M5.j, TM1.c, global density
     - 7
     - no fill in the top
   * - M1Fil.h to M5Fil.h, density in 800 um windows
     - 189
     - no fill in the top

The global densities that the density deck printed are listed below.

.. list-table:: Global density of T10
   :header-rows: 1

   * - Layer
     - Density
     - Bounds
   * - Activ
     - 30.08%
     - 35 to 55%
   * - GatPoly
     - 22.58%
     - at least 15%
   * - Metal1
     - 22.81%
     - 35 to 60%
   * - Metal2
     - 14.96%
     - 35 to 60%
   * - Metal3
     - 17.63%
     - 35 to 60%
   * - Metal4
     - 17.05%
     - 35 to 60%
   * - Metal5
     - 10.19%
     - 35 to 60%
   * - TopMetal1
     - 16.84%
     - 25 to 70%
   * - TopMetal2
     - 47.23%
     - 25 to 70%

Some lines of the run's report follow.

::

    fail rule/Slt.c.TM2 | 22 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1668.72, 30.78) in corr_top, (1668.72, 138.73) in corr_top, (1668.72, 246.68) in corr_top and 19 more
    fail rule/M2Fil.h | 40 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (399.76, 1928.48) in corr_top, (2799.76, 800.00) in corr_top, (2399.76, 800.00) in corr_top and 37 more

2.2 Fixes
---------

The TopMetal2 straps of the top's grid must be 30 um wide or less, or be
slit. Narrower straps raise the static drop, which stood at 0.586% of the
1.0% allowed at T10, so the drop must be judged again. The top also needs
fill on Activ, Metal1 to Metal5 and TopMetal1 before its final GDS is
taken, because none of these layers meets its global minimum without it.

3 Not checked
=============

The copy of T10's build folder that was checked holds a database
(``route.def``) from a later layout run than its GDS. Only 23,094 of 123,244 cell placements agree, so the
extra run's comparison of GDS and database failed (items ``gds/wires`` and
``gds/cells``). The deck itself reads only the GDS, and T10's whole
sign-off passed both comparisons on the same GDS file. The antenna check
names gates from T10's sign-off export, which matches the GDS in every
placement. With the snapshot's ``route.def`` it stops, as it must.

The strict deck judges the top's GDS with the partition's layout merged in,
so the partition's internal nets are judged here too, but only at the top's
run. The partition's own run leaves density out, and the top's density
run covers the whole die with the partitions' layout in it. No fill was
tried, so the figures after fill are not known.
