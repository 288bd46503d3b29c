..
   ===========================================================================
   part_p02_lane_split.rst  -  partition lane timing at placement
   ===========================================================================

==========================================
Run P02 to P04: partition multiply timing
==========================================

1 Cause
=======

The first placement of the partition at its 52% outline (run P02) missed the
slow corner by 0.579 ns, all of it on the first multiply stage of the lanes.
The worst path ran from the lane's received-data register through two 16x8
byte products and their sum into one register, 39 levels deep.

.. code-block:: text

   Startpoint: g_lane[0].u_lane.received_re[12]$_DFF_PP0_
   Endpoint: g_lane[0].u_lane.product_im_high[23]$_DFF_PP0_
                                       -0.579   slack (VIOLATED)

The RTL was changed to register the eight byte products alone at edge 5,
sum, shift and round them at edge 6, and saturate with the accumulation at
edge 7, which keeps the latency of the broadcast pipeline. Run P03 then
missed by 0.770 ns on a single byte product. The path showed a ripple carry
of about 20 ``a21o``/``a21oi`` cells, and synthesis itself already reported
-1.04 ns, so the cause was the adder form that synthesis chose for the
balanced goal, not the placement.

2 Fix
=====

Synthesis now builds for speed. The same RTL then meets 8.695 ns by 0.78 ns
in synthesis, for 6% more cell area. The larger cell area raised the
starting utilization to 54.3%, so the core was resized to 1,573.44 x
786.24 um for 52.0% (run P05).

3 Results
=========

The runs are compared below. All figures are at the slow corner with ideal
clocks, 5% derate and 0.26 ns setup uncertainty, after placement and repair.

.. list-table:: Partition placement runs
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Starting utilization
     - WNS (ns)
     - TNS (ns)
   * - P02
     - outline 1,538.88 x 771.12 um
     - 13,808
     - 51.9%
     - -0.579
     - -4.437
   * - P03
     - products registered alone
     - 14,425
     - 53.5%
     - -0.770
     - -2.615
   * - P04
     - synthesis for speed
     - 15,518
     - 54.3%
     - +0.342
     - 0
   * - P05
     - outline 1,573.44 x 786.24 um
     - 15,556
     - 52.0%
     - +0.334
     - 0

Hold, clock skew and routing were not run at this stage.
