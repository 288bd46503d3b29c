..
   ===========================================================================
   top_t04_clock.rst  -  top clock tree, port strips and routing
   ===========================================================================

======================================
Runs T04 to T09: top tree and routing
======================================

1 Clock tree
============

The top's tree runs from the ``core_clk`` pin through the central channel to
a tap at the spine centre. In the first run (T04) every sink hung from that
one tap and the tree builder balanced the tap against the unit gates with a
25-level root. Registers arrived between 3.5 and 5.3 ns, past the 5.1 ns
cap, the interface registers stood 1.19 ns off the partitions', and hold
missed by 0.89 ns. The next runs split the tap into a free branch and a
partition branch, built the gates before the tap, put the FFT bank gates
ahead of the FFT registers and built each branch without insertion delay,
with delay chains to a common target. With the unit gates at both spine ends
the wire to them took over 1 ns, so they were moved beside the tap (T06). The
common branch target was then set as late as the partitions' pin budget
allows, 1.9 ns at the pin plus the latency of the partition's view.

2 Routing
=========

With 40 um port strips the global route overflowed on 1,316 edges, mostly on
Metal3 and Metal5 at the mouth of the channel, because the FFT banks block
the port rows up to Metal4. The strips were widened to 60 um and the
capacity cuts set to 0.15, 0.10, 0.05 and 0 from Metal2 up, which left 12 to
21 overflowing edges at 117 to 119%, and detailed routing cleared them. The
first detailed route (T08) then had 334 markers, all TopVia1 cut spacing on
the supplies where the rail via stacks and the SRAMs' Metal5 straps both
dropped TopVia1 on the TopMetal1 straps over the FFT bank edges. Removing
the rail stacks there (T09) left no marker and no antenna fault.

3 Results
=========

The tree's figures after routing (T09) are listed below, at the slow corner
with extracted parasitics.

.. list-table:: Top clock tree after routing
   :header-rows: 1

   * - Figure
     - Value
     - Budget
   * - Trunk, pin to spine centre
     - 0.484 ns
     - 0.9 ns
   * - Partition clock pins
     - 1.68 to 1.69 ns
     - 2.0 ns
   * - Partition registers, through the view's latency
     - 3.43 ns
     - 
   * - Top registers
     - 3.02 to 3.69 ns
     - 
   * - SRAM clock pins
     - 3.02 to 3.52 ns
     - 
   * - Packet and synthesizer port registers
     - 4.69 to 4.82 ns
     - clocked late, toward the neighbours' 5.1 ns
   * - Interface registers against the partitions'
     - 0.254 ns apart
     - 0.3 ns
   * - Worst insertion delay
     - 4.820 ns
     - 5.1 ns

Setup after routing is +0.042 ns. Hold and the other corners are judged by
the whole sign-off run, whose excerpts are under ``corr_top_signoff/``.
