..
   ===========================================================================
   top_t01_spine.rst  -  top spine width and global-route overflow
   ===========================================================================

====================================
Runs T01 to T03: top spine and ports
====================================

1 Cause
=======

The first top floorplan gave the spine the planned 540 um and 10 um register
strips beside the partitions' ports. Global routing overflowed on 7,220
gcells, with 108 nets forced through a channel of 40 tracks. The rows in the
channels and margins had also taken Metal2 and Metal4 tracks with their rail
via stacks.

2 Fix
=====

The rows in the channels and margins were removed, the spine was widened to
660 um with 40 um strips, and the global-route capacity cut on Metal2 and
Metal3 was reduced from 65% and 50% to 30%. The overflow fell in steps, as
listed below.

.. list-table:: Top global-route overflow
   :header-rows: 1

   * - Step
     - Overflow
   * - Spine 540 um, 10 um strips
     - 7,220
   * - Rows removed in the channels and margins
     - 2,024
   * - Spine 660 um, 40 um strips
     - 1,352
   * - Metal2 and Metal3 capacity cut at 30%
     - 347
   * - Real partition views and constraints
     - 120 (hottest gcell 108%)

The scan swap rebuilds every flop and dropped the twelve crossing
exceptions from the constraints the flow writes back, so the FIFO storage to
read-data path showed -1.676 ns. Each top stage now reads the project's
constraints again, and that path has 6.73 ns of slack.

Placement then failed at -1.918 ns, all on scan_en and test_mode reaching the
sample and test clock domains with a 15 ps window, an artefact of the flow
constraints' zero delay on the core clock. Those paths are now excluded from
the flow constraints only, with the reason beside the exception, and run T03
reads +0.794 ns with no failing path. Hold, the clock tree and detailed
routing were not run at this stage.
