..
   ===========================================================================
   top_t16_outline.rst  -  top outline recovery, runs T16 to T30
   ===========================================================================

==============================================
Runs T16 to T30: recovery of the top's outline
==============================================

1 Cause
=======

The top of release 1.1 is 3,337.44 x 2,328.48 um (7,771,200 um2). Its 700 um
spine was set by the two FFT banks stacked on the centre line, with 140 um
between their pin rows and a 60 um port strip on each side, and the spine was
about 41% used. The die-area goal is now 7,150,000 um2, a spine of about
514 um at the same width. The partitions, their placements and outlines, the
30 um channels, the pin edges and the supply taps stay as they were, and so
does the partition's released layout.

2 Floorplan
===========

One macro row now sets the spine. The FFT banks stand side by side across
the die's centre line and are staggered: bank 0 west of the centre against
the north port strip with its pins facing south (R0), bank 1 east of it
against the south strip with its pins facing north (MX). Each bank's back
edge keeps the 60 um strip that the partitions' ports needed in release 1.1,
and each pin row faces open spine, in which the butterfly, the broadcast and
readback registers and the other row's ports lie. The capture SRAMs stay
stacked at the west end, where no partition port lies, 10 um from the
partitions.

Every trial ran from the same synthesized netlist and partition views, at
four threads, through placement, the clock tree and global route. The table
gives the spine, the port strip behind each bank, the gap between the banks,
the global-route overflow and hottest gcell, and the slow-corner worst slack
after detailed placement, the tree and global route on the flow's parasitics.
Insertion is the flow's estimate of the latest core clock pin after the tree.

.. list-table:: Floorplan trials
   :header-rows: 1

   * - Run
     - Spine, strip, gap (um)
     - Die (um2)
     - Overflow
     - Hottest gcell
     - WNS placed / tree / global route (ns)
     - Insertion (ns)
   * - T16
     - 514, 60, 80
     - 7,140,386
     - 192
     - 146% at the bank gap
     - +1.039 / +0.335 / +0.178
     - 4.757
   * - T17
     - 514, 40, 80
     - 7,140,386
     - 110
     - 134% at the bank gap
     - +1.019 / -0.267 / -0.025
     - 4.804
   * - T18
     - 490, 60, 80
     - 7,064,693
     - 245
     - 137% at the bank gap
     - +0.926 / +0.283 / +0.002
     - 4.769
   * - T19
     - 514, 60, 160
     - 7,140,386
     - 94
     - 123% west of the trunk
     - +0.453 / +0.423 / +0.206
     - 4.750
   * - T20
     - 514, 40, 160
     - 7,140,386
     - 106
     - 126% at u_part3's port row
     - +1.010 / +0.689 / -0.150
     - 4.743
   * - T21
     - 514, 40, 120
     - 7,140,386
     - 154
     - 137% at the bank gap
     - +0.964 / -0.365 / -0.644
     - 4.872
   * - T22
     - 480, 40, 160
     - 7,026,846
     - 149
     - 128% at u_part3's port row
     - +0.939 / +0.067 / -0.082
     - 4.729
   * - T23
     - 514, 60, 160, gap blocked to 40%
     - 7,140,386
     - 134
     - 134% at the channel's mouth
     - +0.948 / +0.054 / -0.240
     - 4.831
   * - T24
     - 514, 60, 160, gap blocked to 25%
     - 7,140,386
     - 108
     - 130% at the channel's mouth
     - +0.939 / +0.137 / +0.247
     - 4.713
   * - T25
     - 514, 60, 120, gap blocked to 30%
     - 7,140,386
     - 211
     - 121% at the channel's mouth
     - +1.023 / +0.179 / -0.414
     - 4.794
   * - T26
     - 480, 60, 160, gap blocked to 30%
     - 7,026,846
     - 73
     - 138% at the channel's mouth
     - +1.026 / +0.124 / -0.235
     - 4.787
   * - T27
     - 480, 60, 160
     - 7,026,846
     - 253
     - 121% west of the trunk
     - +0.934 / -0.174 / +0.297
     - 4.793
   * - T28
     - 460, 60, 160
     - 6,963,769
     - not run
     - not run
     - +1.027 / -0.556 (stage check fails below -0.43)
     - not run
   * - T29
     - 514, 60, 200
     - 7,140,386
     - 74
     - 117% at the channel's mouth
     - +0.944 / -0.006 / -0.109
     - 4.746
   * - T30
     - 487.18, 60, 160
     - 7,052,077
     - 165
     - 127% west of the trunk
     - +0.917 / +0.187 / -0.003
     - 4.766

With an 80 um gap the placer packed the gap between the banks, which is
where the two banks' logic meets and where the trunk's centre and the unit
gates stand, and the crossing wires overflowed there (T16 to T18). A 160 um
gap took the hottest gcell from 146% to 123% (T19). A 40 um port strip
moved the hot spot to u_part3's port row behind bank 1 (T20, T22). Partial
placement blockages over the gap moved it to the mouth of the central channel
and cost slack (T23 to T26), so none is used. Release 1.1 ended global route
with an overflow of 13 and a hottest gcell of 116%. Detailed routing of T19,
T24, T26, T27 and T29 finished with no router marker and no antenna
violation, so these overflows were within what the router absorbs. T28, at
460 um, missed setup after the tree by more than the stage allows and was
not taken further.

3 Port hold on the routed wires
===============================

T19 went on through the routed repair and sign-off's slack and electrical
checks. Setup passed at +0.072 ns, but output hold against the neighbours'
early clock failed on the synthesizer port:

::

    fail output_hold/func/fast_1p32V_m40C: -0.027945 ns (at least 0),
         u_servo.synth_fcw[9]$_DFFE_PP0P_/Q to synth_fcw[9]; 12 of 75 endpoints miss

The servo's port registers now sit beside the east edge, so their wires to
the pins are short. The flow repairs that hold on estimated wires after the
tree, with a 0.1 ns margin, and the routed wires at the fast corner
came out shorter. The routed repair stage (``flow/corr_top/eco.tcl``) now
reads both corners and sign-off's scaled parasitics, and puts delay cells
ahead of each output's port buffer until the port keeps 0.1 ns at the fast
corner. On T19 that gave output hold +0.151 ns at the fast corner and
+0.238 ns at the typical one. A first version that also delayed the inputs
behind their port buffers broke setup from ``pkt_out_ready`` (-0.074 ns) and
the load limit of the delay cells (360.6 fF against 300), so inputs are left
to the flow. T27, at 480 um, then read setup +0.422 ns and hold +0.064 ns in
the same checks.

4 The TopMetal2 pitch sets the spine
====================================

The first whole sign-off of the 514 um spine stopped in the top's fill:

::

    fill: corr_part m90 *1 3276960,1326780: 12 shapes of layer [134, 0]
          outside its reserved channels, first at (1683.36,1326.78;3276.96,2034.78)

The partition's fill keeps TopMetal2 free only in channels at a 107.95 um
pitch, where the top's strap pairs cross it. The top's grid spread 22 pairs
over the core's height, so a shorter die changed their pitch. The grid now
keeps the pitch at 107.95 um from the core's bottom edge, and the north
partitions stand a whole number of pitches above the south ones. Between
460 um, which missed setup, and the goal's 514 um that leaves one spine,
487.18 um (twelve pitches), and T30 took it. Its die is 3,337.44 x
2,113.02 um, 7,052,077 um2, 9.3% less than release 1.1's. In sign-off's
slack, electrical and ir checks T30 read setup +0.176 ns, hold +0.076 ns
(fast corner, ``pkt_in_valid`` to ``u_parser.port_valid``), output hold
+0.138 ns and top IR drop 0.865%. Run R7 repeated T30 in the whole sign-off with the record, with the same figures, and every own check passed.

5 Not done
==========

No spine between 460 and 480 um was tried, since none of them lets the
straps cross the north row in the partition's channels. The bank gap was not
tried above 200 um, and the banks were not tried unstaggered in one row.
