..
   ===========================================================================
   design_review.rst  -  review findings against the plan and their cover
   ===========================================================================

==============================
Carnarvon-CORR design review
==============================

1 Scope
=======

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below is a concrete case worked through the plan, with
its severity, the change it caused (or the reason for none) and the bench
run, planted fault or sign-off run that covers it. Bench runs are named by
their ``+test`` argument. A second pass over the plan added the findings
S1 to S3, and the first bench runs on the RTL added S4.

2 Findings
==========

The findings of the first pass are listed below.

.. list-table:: First-pass findings
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - A reference load for candidate 2 arrives while partition 0
       accumulates. Selecting the write by clock enable on the shared bus
       writes the word into partition 0 as well, and a load between
       repetitions changes a reference in mid-sum.
     - serious
     - Each partition has its own ``bc_ref_wr``. A load is held while any
       broadcast or readback runs and while its target accumulates, and
       products wait for a load in progress (interface, section 4).
     - ``refload``
   * - R2
     - With ``part_clk_en`` or the local reset synchronizer behind the root
       gate, a gated partition never wakes or loses beat 0 after reset, and
       in BIST 12 of 16 SRAMs would pass untested.
     - serious
     - The enable register and reset synchronizer run on the free clock.
       The top raises the enable four cycles ahead of the first beat, holds
       it 12 cycles after the last, and forces it during BIST.
     - ``reset_core``, and ``bist_fault`` with a stuck bit planted in
       partition 2's reference SRAM model
   * - R3
     - Capturing ``bc_addr`` and reading the reference SRAM on the same edge
       needs an unregistered path of about 1 mm from the port.
     - moderate
     - Control leads data by one cycle and is registered at the port. The
       top's read and every partition's write are nine edges apart
       (specification, section 3).
     - RTL assertions in ``fft`` and ``corr_part``, active in every bench
       run
   * - R4
     - Counting the pipeline into the product time gives 520 cycles, so
       bins per product would read 1,040 against the goal of 1,024.
     - moderate
     - ``accumulate_cycles`` counts from the first accepted beat to the
       last, inclusive, and the latency is stated apart.
     - ``workload`` prints the figures; sign-off goal ``accumulate_bins``
   * - R5
     - A partition draws about 25.9 mW during its product but 0.6 mW over
       the epoch, so a grid judged at the epoch average hides the drop of
       every product.
     - serious
     - Static drop is judged over the four-product window at both levels,
       and the workload prints the window's start and end.
     - Sign-off ``ir`` at both levels, power window from the ``workload``
       run's window figures
   * - R6
     - ``core_rst_n`` and ``scan_out`` matched only a catch-all budget of
       10 ns against an 8.695 ns period.
     - serious
     - The locked limits give the test access port 10 ns, every port 10 ns
       in ``shift`` and all others 4.0 ns in ``func`` and ``bist``.
     - ``signoff run --early`` at the top in every mode, in CI
   * - R7
     - A ``part_shift`` write in mid-epoch scales part of a product by one
       value and the rest by another.
     - moderate
     - Epoch configuration is copied into working registers at the start.
     - ``config_backpressure``
   * - R8
     - One repetition needs about 5,760 cycles but a sequence period is
       3,833, so back-to-back repetitions fall further behind each time.
     - moderate
     - Captures are spaced at least ``SPACING`` (5,800) cycles apart, and
       a capture due earlier is skipped and counted.
     - ``multirep``
   * - R9
     - At a realistic clock slew the SRAM read is 7.0 ns after derate, and
       gated branches cost about 0.25 ns, so the read path keeps about
       0.9 ns, not 1.2 ns.
     - minor
     - Figures corrected, and every read-data register is placed beside
       its SRAM.
     - Placed timing at the slow corner, SRAM read paths in the run records
   * - R10
     - Cell ceilings of twice the estimates let synthesis grow far past
       them before the size check fails.
     - moderate
     - No change. The ceiling is the specification's, and the planned size
       is set by ``BINS_PER_CYCLE`` at the first synthesis.
     - First synthesis counts, reported in the README
   * - R11
     - TopMetal2 runs east to west, so only TopMetal1 in the channels and
       margins carries current north to south over the partition rows.
     - moderate
     - Margins of at least 60 um with wide TopMetal1 straps, and the
       partitions' straps are not counted on.
     - Sign-off ``ir`` at the top with the five taps per rail as the only
       sources

The findings of the second pass are listed below.

.. list-table:: Second-pass findings
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - S1
     - A sample reset between two captures of a 64-repetition sum moves
       the capture grid, so later repetitions add a correlation about 100
       lags away and the epoch reports a good status.
     - serious
     - A sample-domain reset during an epoch aborts it. No further capture
       or broadcast starts, the servo is not updated and the result
       carries the aborted flag (interface, section 6).
     - ``reset_sample``
   * - S2
     - A product waiting for a reference load leaves its capture in the
       buffer, and a later capture that meets the spacing rule overwrites
       it before the transform has read it.
     - serious
     - A capture is taken only when the first forward stage has read the
       previous one, in addition to the spacing rule, and is otherwise
       skipped and counted (specification, section 2.2).
     - ``refload`` delays a product by a load and checks its start. In
       its last epoch a load paused by its sender holds the second capture
       of a four-repetition sum across two due points, and the result must
       be correct with four captures skipped.
   * - S3
     - The packet and synthesizer neighbours are balanced to 5.1 ns, while
       the block's own tree is planned at about 4.4 ns. Budgets taken from
       the block's own latency lose 0.7 ns of setup on inputs and of hold
       on outputs at chip level.
     - moderate
     - The port registers are clocked late, at a layout target of 4.65 ns
       that keeps them at most 4.95 ns when timed flat on sign-off's
       parasitics, 0.15 ns below the insertion cap, and the port budgets are
       also checked against a
       virtual clock with the neighbours' latency, 5.1 ns at the slow corner
       and scaled by the top's own corner ratio at the typical (0.62) and
       fast (0.41) corners (specification, section 7).
     - Top constraints in every mode, and the clock tree's port-register
       latency once the tree is built
   * - S4
     - A reference load to candidate 1 ends between two repetitions of an
       epoch with mask 0x5. The broadcast of the next repetition starts
       while candidate 1's enable is still held after the load, so its
       partition takes the shared beats into its own partial banks.
     - moderate
     - A broadcast starts only once the enable of every partition outside
       the mask is low (interface, section 1.2), and an assertion in the
       sequencer checks it.
     - ``refload``, with the partition's latency assertion sampling on the
       free clock

The plan of release 1.3, which adds spare cells and decap to both levels'
base layers, was checked against the cases below. Each names the test or
run that covers it.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - E1
     - The kit's LEF classes the decap cells as spacers, so the top's routed
       repair, which lifted every spacer for its legalizer and refilled with
       plain fill, would have stripped the decap from the signed-off top.
     - serious
     - The repair records every fill and decap cell and puts each back
       unless a new, resized or shifted cell now takes its sites (flow notes
       of the top, section 5).
     - Run R9: 46,425 decap cells placed before detailed routing, 46,245 in the final database after the routed repair took the sites of 195 fill and decap cells (its log and the final DEF)
   * - E2
     - A droop figure taken over the peak IR window sees the broadcast of the
       four products, in which the FFT computes no butterflies, and would
       miss the butterfly's busiest cycle.
     - moderate
     - The busiest cycle is taken from gate-level activity over the whole
       last epoch of the workload (specification, section 8.2).
     - Droop run D1: the butterfly's busiest cycle lies at 938,064.4 ns, outside the four-product window (845,888.7 to 850,410.1 ns)
   * - E3
     - A later metal-only change adds no cell, and its router moves
       neighbouring wires and the clock trunks, so margins at the limits
       would leave it nothing.
     - serious
     - Release 1.3 keeps setup of at least +0.10 ns after the fill estimate
       and hold of at least +0.02 ns at every corner at both levels, with
       the insertion delay at most 4.95 ns.
     - Runs R9 and F3, own checks flat_timing and insertion_delay: setup +0.250 ns (top) and +1.023 ns (partition) with at most 0.008 and 0.068 ns lost to fill, hold +0.089 and +0.030 ns, insertion 4.784 ns
   * - E4
     - A spare flop with a tied clock is an unconstrained endpoint, and a
       kept flop stops the tree builder.
     - serious
     - Each spare flop is clocked by its region's gated clock before the
       tree and is not kept. In the partition the flops are also freed for
       the tree builder, which clustered the sinks far worse around locked
       flops (406 buffers against 288).
     - Stage checks (no unconstrained endpoint), floorplan rules (spare
       groups), run R9 clocks check: the tree reaches every clock pin, the spare flops' among them, and the stage checks find no unconstrained endpoint
   * - E5
     - The repository holds one design and no demos, while the metal-only
       stage needs a trial before the release.
     - moderate
     - The trial ran on a scratch copy with its patch and configuration kept
       out of the repository. Only the stage and the run record land.
     - Run record: ECO trial on release 1.3, which quotes the change list.
       The repository has no ``eco/`` folder at release 1.3.
   * - E6
     - A core scan chain of the top came to end on an SRAM read-data register
       whose leaf is clocked 0.6 ns early. The functional mode times its
       path to the scan output as a port path, held to 0.5 ns of the mean.
     - moderate
     - The top delays the clock of a chain's last flop that is more than
       0.2 ns early to the branch target (flow notes of the top, section 6).
     - A timing run of the layout before R9 failed the clocks check
       (0.601 ns); run R9 clocks check passed, with no chain end early enough on its layout to need the delay

The plan of release 1.4, which replaces the first-order droop with a
transient analysis of both levels' extracted supply grids, was checked
against the cases below. Each names the test or run that covers it.

.. list-table:: Release 1.4 findings
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - G1
     - Ten supply taps a rail (five on each edge) in place of the five a rail
       in total that the top's sign-off configuration holds would make the
       top's drop, and every partition figure that adds it, come out low.
     - serious
     - The sources are read from the sign-off configuration of each level,
       five TopMetal2 taps a rail at the top.
     - Run G1, static check: the model gives the top's sign-off drops within
       1.5% (11.125 against 11.000 mV on VDD, 9.508 against 9.370 mV on VSS)
   * - G2
     - Each partition copy drawn at the top as a bare current puts its whole
       pulse, unfiltered by its own decap, on the top's grid, and ideal
       sources along whole partition straps also drop the strap between the
       feed points.
     - serious
     - The partition is fed at its own sign-off source points, and the top's
       run draws there, for each copy, the currents that those points carry
       in the copy's own run of the same cycle (specification, section 8.2).
     - Run G1, joined run of the top's worst cycle with the top's and the
       four copies' grids in one network (table in
       ``doc/generated/grid_droop.rst``)
   * - G3
     - SRAM access current injected with no SRAM capacitance would set the
       worst figure beside the read-data registers by a modelling choice.
     - serious
     - Each access draws its Liberty energy over its access time, and each
       macro carries a lower bound of its own capacitance from the PDK's
       SRAM netlists (``doc/generated/sram_supply.csv``).
     - Run G1: the droop within 50 um of each SRAM with and without that
       capacitance (table in ``doc/generated/grid_droop.rst``)
   * - G4
     - Vias taken at the flow's scaled resistance, a tenth of the technology
       LEF's, would make a static check against the router's own analysis
       agree with the error.
     - serious
     - The extraction runs in a session of its own with the technology LEF's
       resistances, which the analysis compares with the LEF's text, and the
       static check is against the sign-off's drops.
     - Run G1, static check (within 1.5% at both levels); the extraction
       log's layer table
   * - G5
     - Activity from a zero-delay simulation leaves out glitch charge, and
       the partition's busiest cycles are in the broadcast, where the
       multipliers glitch.
     - moderate
     - A timed gate-level simulation of the whole full-load bench with the
       timer's slow-corner SDF counts every output's transitions in each
       simulated cycle, and the analysis draws the timed count.
     - Run G1: glitch factor of each simulated cycle
       (``doc/generated/grid_droop.rst``)
   * - G6
     - A reduced mesh checked at DC alone tests resistance, while the droop
       is charge sharing through it within a pulse.
     - moderate
     - The mesh is not reduced: every node of the extracted deck is solved.
       The solver itself is checked against ngspice in transient on a cut of
       the partition's grid.
     - Run G1, ngspice check on a cut of 2,956 nodes

The plan of release 1.5, which makes the servo restart change in metal on
release 1.3's base layers, was checked against the cases below. Each names
the test or run that covers it.

.. list-table:: Release 1.5 findings
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - H1
     - A clear written with the formatter's gate closed is lost when the
       flags sit on a gated leaf.
     - serious
     - Both flops hang on an ungated ``core_clk`` leaf, which the change
       list finds by tracing the leaf to the clock port through no clock
       gate.
     - Bench run ``config_backpressure``, clear written while idle (check
       "clear written while idle"); a hand-made RTL variant with the flops
       on a gate closed while idle fails it; run E2 gate-level simulation
       of every run on the changed netlist
   * - H2
     - A flag cleared at the status beat's load is charged to the wrong
       epoch when a read response or backpressure delays the beat.
     - serious
     - The reported bit is taken, and the pending flag cleared, in the cycle
       in which the epoch controller takes the servo's status, before the
       result is formatted.
     - Bench run ``config_backpressure``, clear between the capture and a
       status beat delayed by a held read response and backpressure; a
       variant that takes the bit at the beat's load fails it
   * - H3
     - Backpressure reloads a held beat, so the bit of a held status beat
       changes while it waits.
     - moderate
     - The bit enters output register bit 2 through a term qualified by the
       beat's own load, found by query as the formatter's load of the
       status beat.
     - Bench run ``config_backpressure``, status beat held on the port across
       two clears; run E2 equivalence of the changed netlist with the
       patched RTL
   * - H4
     - A core reset restarts the integral but reads as not restarted.
     - moderate
     - The pending flag is stored inverted in a flop whose reset clears it,
       so a core reset leaves it pending.
     - Bench run ``reset_core``, a core reset alone in traffic and the first
       result after it; every run's first result; the four-state reset
       check on the changed top
   * - H5
     - Unscanned flops break full scan and leave the output bit unknown to a
       tester.
     - moderate
     - Both flops take the local ``scan_en`` net and join a core chain by
       metal ahead of ``u_capture.buffer_held``.
     - Own check ``scan_shift`` on the changed top (chain 2 now 1,890 flops,
       every bit shifted through); sign-off's shift-mode hold on the new
       links (+0.213 to +0.286 ns)
   * - H6
     - A frozen check against the same run's rebuild cannot see a base that
       differs from release 1.3, and a configuration without held layers
       lets any mask change.
     - serious
     - The stage first compares the rebuilt base with the committed
       fingerprint of release 1.3's top, and the configuration holds
       TopMetal2 and TopVia2. The other masks are listed as changed.
     - Fault ``moved_base_cell`` of ``corr_top_eco`` (a release run), the
       base check's tests, and the frozen check's layer items in run E2

The logic of release 1.6, which mends four faults of release 1.5 in the
RTL and lays out both levels again, was checked against the cases below.
Each names the test or run that covers it.

.. list-table:: Release 1.6 findings
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - J1
     - A reference load stalls through a whole forward or inverse transform
       and the peak search, with ``STATUS`` bit 3 set and ``pkt_in_ready``
       held low inside the load, so a core reset meanwhile loses the words.
     - serious
     - A completed word goes to the broadcast bus whenever no broadcast or
       readback holds it, with the guard against a following command kept.
       The FFT unit asserts that no reference write meets a broadcast or
       readback.
     - Bench run ``refload``: loads during a forward transform, at the
       forward start, during a readback and during an inverse transform,
       each read back in ``STATUS`` and timed at the port
   * - J2
     - A core reset during a BIST run lowers every SRAM's ``BIST_EN`` in the
       cycle of an access.
     - serious
     - The collar stops the access at once and lowers ``BIST_EN`` at the
       next edge of the SRAM's clock.
     - Bench runs ``bist`` and ``bist_fault``: core resets just after
       accesses at points of the March run, judged by the SRAM models'
       idle-cycle rules
   * - J3
     - A clear that meets the servo's step drops e*KI from the step, or
       restarts the next epoch's integral while this epoch reports bit 2.
     - serious
     - The epoch controller holds a pending clear from the update until it
       has taken the step's status, and asserts that no clear reaches the
       servo inside the step.
     - Bench run ``one_candidate``: a clear swept from 13 to 4 edges before
       the result header, with both epochs' words and bits checked
   * - J4
     - ``MBIST_STATUS`` reads done with the fail flags cleared when a core
       reset or a run's start falls near its capture, and done and running
       can cross apart.
     - serious
     - Done, running and the flags cross as one value, taken on the test
       clock only when two successive synchronized samples agree.
     - Bench runs ``bist_fault``: captures across a core reset, the run's
       end and the next run's start
   * - J5
     - With J4's agreement stage, a test reset leaves the compared samples
       at their reset value for four edges, which reads as done low and
       shows an earlier result again when the TAP leaves Test-Logic-Reset
       early.
     - moderate
     - No result counts as seen after a test reset until both compared
       samples are real.
     - Not covered by the bench. A probe simulation outside the repository
       read done and the flags as 0 for exits from Test-Logic-Reset 0 to 5
       edges after the synchronizer's two, where the previous RTL showed the
       earlier result at 1 to 3

3 Partition mutants
===================

The partition's mutant check left survivors whose only effect is on an
SRAM's pins or clock, or on the partition's own reset timing, with every
port of the top unchanged. The SRAM models now check, at every edge of the
SRAM clock of every macro in every run, the wrapper rules of the
specification (section 4) and the two idle BIST cycles of the interface
specification (section 1.2). The ``bist`` run also asserts the core reset
in the middle of the last read element of a memory BIST run, where a
compare is in flight in every cycle. The former survivors are listed below
with the rule and the run that now catch them. The numbers are those of the
sign-off draw with seed 0.

.. list-table:: Former partition survivors
   :header-rows: 1
   :widths: 8 42 50

   * - No.
     - Change
     - Caught by
   * - 1
     - Reference SRAM's read-pending flag inverted in BIST
     - ``bist``: an SRAM clock edge after BIST mode ends, with no access
       and no read data to load
   * - 6
     - Reference SRAM's clock gate with its test pin stuck at 1
     - ``bist_fault``: SRAM clock edges with no access while the partition
       is awake
   * - 18
     - Partial bank 0's BIST read enable held high
     - ``bist_fault``: an enable on the pin set that ``BIST_EN`` does not
       select
   * - 29
     - BIST port register left out of the partition's reset
     - ``bist``: after the core reset in mid-run, the stale ``bist_en``
       puts the SRAMs into BIST mode for one cycle, where the top gives at
       least two
   * - 30
     - Partial bank 1's write enable held high
     - ``bist_fault``: port A enabled with neither a read nor a write
   * - 96, 100
     - Reference SRAM's clock gate held open by a stuck BIST term of its
       enable or by the collar's busy flag
     - ``bist_fault``: SRAM clock edges with no access
   * - 102
     - Partial bank 1's read-pending flag stuck at 1 in BIST
     - ``bist_fault``: an SRAM clock edge after BIST mode ends
   * - 110
     - Reference collar's compare register left out of the reset
     - ``bist``: after the core reset in mid-run, the stale compare flag
       opens the SRAM clock for an edge with no access

Four survivors of the top's bench remain, and the bars allow for them.
Mutant 5 leaves the first stage of the partition's reset synchronizer out of
the reset, so the partition leaves reset at the fifth core clock edge after
``core_rst_n`` rises instead of the sixth (two stages at the top, two in the
top's partition reset and two in the partition). The first beat that can
reach a partition after a reset is a word of a reference load whose header
is taken when ``pkt_in_ready`` first rises, two cycles after the top's
synchronized release, and it arrives several cycles after the sixth edge. No
port of the top can therefore see the difference. Mutants 95, 101 and 103
ignore ``scan_en`` in an SRAM enable (the reference SRAM's BIST enable and
the partial banks' write enables). They act only while ``scan_en`` is high
with an access pending, which in the final netlists is a scan shift, so no
run of the top can hold ``scan_en`` high during traffic and still pass at
gate level.

The partition's directed bench (``tb/corr_part_tb.sv``, an extra bench of
the partition's sign-off) answers all four at the partition's ports. Its run
``reset_latency`` offers a readback request for the second, third and fourth
edge after the release and expects only the last to be answered, at the
seventh edge (interface specification, section 1.2); mutant 5 answers the
third. Its run ``scan_hold`` raises ``scan_en`` over a product's bank write,
over a reference write and over a BIST write of the reference SRAM, and
finds the old contents afterwards by a product and by a BIST compare; each
window ends with a reset while ``scan_en`` is still high, so that a netlist,
whose flip-flops shift meanwhile, continues as the RTL does. With it the
partition's function sign-off caught 30 of 30 and 20 of 20 on release
1.3's RTL. On release 1.6's RTL (run R12) the own bench alone catches 28 of
30 and 16 of 20, the figures a release counts, and with the directed bench
29 of 30 and 19 of 20. Two survive both: 30 (``port_bist_en`` left out of
the reset) and 109 (a collar's ``compare_loaded`` left out of the reset).
Neither was analysed further or proved equivalent.

4 Top mutants
=============

The top's mutant check on release 1.3's RTL left six survivors of its own
bench (27 of 30 and 17 of 20 with the draw of seed 0, the figures a release
counts), and on release 1.6's RTL seven (26 of 30 and 17 of 20, run R12). A
second bench entry of the top's sign-off runs the ``workload`` run in
capture mode (``+capture_mode``: ``test_mode`` high and ``scan_en`` low once
the resets are released, so every clock gate is open and every reset
synchronizer is bypassed) and catches two of them. The others are listed
below with the reasoning; none is proved equivalent. On release 1.3's RTL
they were 11, 91, 97 and 99, and release 1.6's adds 13.

.. list-table:: Top survivors of the top's bench
   :header-rows: 1
   :widths: 8 42 50

   * - No.
     - Change
     - Outcome
   * - 19
     - The march engine's running flag inverted in its hold path while
       idle
     - Caught by the capture-mode run, in which the engine's gate is open
       while idle, where the mutated hold path acts
   * - 28
     - Partition 0's reset held low in test mode (the synchronizer's bypass
       operand)
     - Caught by the capture-mode run: partition 0 stays in reset and the
       epoch never reports
   * - 11
     - A reference load's open phase wakes partition c xor 1 instead of c
     - Survives. Partition c still wakes from the pending-word term before
       its first reference write reaches its port register, so the loaded
       words are unchanged; only the four-cycle lead of the enable
       (interface specification, section 1.2) and the power of a needless
       wake differ, which no port shows
   * - 91
     - The peak unit's pair-valid register left out of the reset
     - Survives. It follows the power stream at every edge of the peak's
       clock, and a stale value behind a closed gate meets a best pair that
       the reset has cleared to power 0 at lag 0, which leaves the search's
       result unchanged
   * - 97
     - The divider's done flag inverted
     - Survives. The fine delay is then taken as ready early, but a peak
       finishes only with the CORDIC's phase, which starts at the first
       probe's return and takes 14 steps, against the division's 8 steps
       from the third probe's power. Neither latency depends on the data,
       and in every run the quotient is final by then
   * - 99
     - The broadcast address reloaded with the reference-launch address in
       every cycle without a beat
     - Survives. A partition reads ``bc_addr`` only with ``bc_valid`` or
       ``bc_ref_wr``, so only the bus's toggling (power) changes
   * - 13
     - The parser's load-data state decoded as another state, so that
       ``pkt_in_ready`` ignores ``data_space`` inside a load
     - Survives on release 1.6's RTL. A completed word now waits at most the
       guard of a command issued as it completes, so ``data_space`` falls
       only in that case, which the bench does not drive. A test that
       completes a word as a command issues would catch it

On release 1.6's RTL (run R12) the top's own bench catches 26 of 30 and 17
of 20, the figures a release counts, and with the capture-mode run 28 of 30
and 17 of 20.
