# Carnarvon-CORR

Carnarvon-CORR is the over-the-air synchronization correlator of a radio
unit's timing chip, in IHP SG13G2 at 115 MHz. It captures the received 12-bit
I/Q stream at 30.72 Msps, transforms one 1,024-sample window per repetition,
correlates it against four candidate reference spectra with coherent
accumulation over up to 64 repetitions, finds each candidate's peak with
parabolic fine delay and CORDIC carrier phase, and closes a PI timing servo
that drives the clock synthesizer's frequency word and the local NCO's phase
word. It is built in two levels: the partition `corr_part`, hardened once and
placed four times as `u_part0` to `u_part3`, and the top `corr_top`.

![Routed top level: four partitions around the spine](doc/images/corr_top_routed.png)

**Status: signed off, release 1.2 (commit 2a9dd09).** One `make
signoff NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release` from a
clean checkout of that commit, beside the locked files, gave SIGNOFF PASS for
`corr_part` and `corr_top` (run R8), with the top's die-area goal of at most
7,150,000 um2 met at 7,052,077 um2. Every own check and the power table
passed in the same command. The kit's extra DRC rules finished all six parts
on the same top GDS with no counted marker (X5), and the partition's GDS is
byte-equal to release 1.1's, whose extra-rule run X3 therefore carries over.
The open items below are thin margins that pass, checks that rest on
simulation, and what was not run.

**RTL freeze: commit e2e9162.** Later RTL changes need a reason from a
report, a review or a failing test, cited in their commit message. Release
1.2 changes no RTL and no testbench.

## Release 1.2

Release 1.2 recovers the top's outline. The die is 3,337.44 x 2,113.02 um
(7,052,077 um2), 9.3% less than release 1.1's 3,337.44 x 2,328.48 um
(7,771,200 um2). One macro row now sets the spine: the FFT banks stand side
by side across the centre line, staggered, each against one partition row
with a 60 um strip for that row's ports, and the capture SRAMs are stacked
at the west end. The spine is 487.18 um, twelve pitches of the TopMetal2
channels that the partition's own fill keeps free, so that the top's supply
straps cross both partition rows inside them (record
[Runs T16 to T30: recovery of the top's outline](runs/top_t16_outline.rst),
with the floorplan trials). The partitions, their placements, outlines and
the 30 um channels, the pin edges and the five TopMetal2 taps per rail on the
north and south edges are kept. The partition's files are those of release
1.1:

| File | sha256 (R8, equal to release 1.1's run R6) |
|---|---|
| `corr_part.gds` | 540725c175ad0cf8a8d4c6a65aca090043567ad816c27715d6cce919089a6221 |
| `corr_part.lef` | 13a2500928737d9309e3a1d7330dce35690be2f79b1d563dc1d4fcfd4cd602f4 |
| `corr_part_slow.lib` | a92c69e8952df9a19384935b2705850269109c1c79266e9a8b4025981f682268 |
| `corr_part_typ.lib` | 56b1951a6047cc434c8c590dd7c142b4bc123693af24b8422e92e0de7199253b |
| `corr_part_fast.lib` | 6bdebe6cc565b078de268af87bd56a3f0c926508d8ca5363ddc8ff789f82ff85 |
| routed database `route.odb` | 546dd3d8fef93bbdc4202f3ed28ffe5b57373ce989281ae0e1f8cbf8f2c2aeac |

The routed repair stage of the top now also delays output ports that come
out short of the neighbours' early clock on the routed wires at the fast
corner ([corr_top physical design](flow/corr_top/README.rst), section 5). The
whole sign-off with the record (run R7, `make signoff NUM_CORES=4 JOBS=10
CHECK_CORES=4` of 65521b3) gave SIGNOFF PASS at both levels and rewrote the
top's rows of `runs/signoff.csv`. The release run R8 gave:

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared, the die-area goal met (7.0521e+06 against at most
7.15e+06 um2) and the record check passing 28 of 28 figures at each level,
every one equal to R7's (excerpts `runs/release_1_2/`). The GDS files of
R7 and R8 are identical: the top's sha256 is 20677c54...e119, the
partition's 540725c1...6221, as in release 1.1. R8 took 58 minutes on 15 cores.

Every own check passed in the same command (excerpts `runs/own_checks_1_2/`),
and so did the power table, which came out equal to R7's:

    OWN PASS  insertion_delay
    OWN PASS  interface_balance
    OWN PASS  flat_timing
    OWN PASS  power_ratios
    OWN PASS  ir_sum
    OWN PASS  scan_shift
    OWN PASS  reset_xcheck
    OWN PASS  antenna_strict

The kit's extra rules on R7's top GDS (X5, `make top-drc-extra DECK_CORES=3`,
1,919 s, the same GDS as R8's, sha256 20677c54...e119) passed all six parts
with no counted marker; the back-end part shows the 4 uncounted markers inside
the partitions that release 1.1 had too. Global density after fill at the
top (X5): Activ 38.28%, GatPoly 21.22%, Metal1 43.90%, Metal2 38.28%, Metal3
41.87%, Metal4 43.13%, Metal5 48.44%, TopMetal1 45.47%, TopMetal2 61.01%
(excerpt `runs/decks_1_2/`). `make views` ran in the release clone after
R8 and wrote every hand-off view, and each of its 18 standalone constraint
files read back against the routed netlist without a warning (top func, slow
corner: setup +0.176 ns). The fill estimate F2 (grounded fill, `make
top-fill-timing` on R7's layout) takes at most 0.013 ns from the 20 worst
setup endpoints at the top, against +0.176 ns at sign-off, and fast-corner
hold improves.

## Release 1.1

Release 1.1 is commit 7e33348 (record
[Release 1.1: filled GDS at both levels, run R4](runs/release_1_1.rst)). It adds the density fill at
both levels, a layout stage on the GDS alone after each level's last
database stage ([Shared layout stages](flow/README.rst), section 1), and the
locked limits with density on; the databases, and so every timing, power and
IR figure, are those of release 1.0. The release run R4 (`make signoff
NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release` in a clean clone
beside the locked files) gave:

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed in the same command (excerpts `runs/own_checks_1_1/`),
with the figures of release 1.0, and so did the power table:

    OWN PASS  insertion_delay
    OWN PASS  interface_balance
    OWN PASS  flat_timing
    OWN PASS  power_ratios
    OWN PASS  ir_sum
    OWN PASS  scan_shift
    OWN PASS  reset_xcheck
    OWN PASS  antenna_strict

The lock check compared the locked limits, and the record check found every
figure within 2% of P07 and T15, so `runs/signoff.csv` was not rewritten.
LVS and the routing check passed with the fill at both levels.

| Layer | Minimum | corr_part before | corr_part after | corr_top before | corr_top after |
|---|---|---|---|---|---|
| Activ | 35% | 30.41 | 38.77 | 30.09 | 37.39 |
| Metal1 | 35% | 23.95 | 44.51 | 22.82 | 44.20 |
| Metal2 | 35% | 17.10 | 39.22 | 14.96 | 40.74 |
| Metal3 | 35% | 19.48 | 44.01 | 17.60 | 43.10 |
| Metal4 | 35% | 19.17 | 45.17 | 17.04 | 43.88 |
| Metal5 | 35% | 9.53 | 53.30 | 10.32 | 49.09 |
| TopMetal1 | 25% | 5.64 | 43.93 | 16.89 | 46.77 |
| TopMetal2 | 25% | 0.00 | 26.50 | 41.6 | 59.15 |

"After" is R4's density check; no 800 um window is below its minimum.
The kit's extra rules ran in the release clone after the sign-off, by `make
part-drc-extra DECK_CORES=3` (X3: 862 rules and density, 1,221 s, 0 markers)
and `make top-drc-extra DECK_CORES=6` (X4: 862 rules and density, 3,495 s, 0
markers in all six parts, the longest 2,132 s). Sign-off extracts from the database, which holds no fill; the
estimate F1 (grounded fill, [Carnarvon-CORR specification](doc/spec.rst), section 9.1) takes
at most 0.044 ns of the top's setup slack (+0.086 ns at sign-off) and 0.032
ns of the partition's (+1.018 ns), and hold improves. `make views` ran in
the release clone after the sign-off and wrote every hand-off view; each of
its 18 standalone constraint checks passed (top func, slow corner: setup
+0.084 ns).

![Fill at u_part0's south edge, Metal4 drawn and fill](doc/images/fill_detail.png)

## Release 1.0

Release 1.0 is commit 53b91cb. Its release run R1 (record
[Release 1.0: run R1 from a clean copy](runs/release_1_0.rst)) rebuilt both levels from a clean
clone of that commit and ran the whole sign-off with the release bars, which
compare every figure with the record of the runs P07 and T15 in
`runs/signoff.csv` and fail on any open item:

    SIGNOFF PASS corr_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every own check passed in the same command:

    OWN PASS  insertion_delay
    OWN PASS  interface_balance
    OWN PASS  flat_timing
    OWN PASS  power_ratios
    OWN PASS  ir_sum
    OWN PASS  scan_shift
    OWN PASS  reset_xcheck
    OWN PASS  antenna_strict

Signed off are both levels in every check of the sign-off command, at the
slow, typical and fast corners and in the func, shift and bist modes, and
every target of the table below. The lock check had nothing to compare in a
clone outside the project's folder. Release 1.0's GDS has no fill, so the
kit's density rules, which its limits did not yet ask for, fail on it;
release 1.1 adds the fill and changes nothing else. `make views`, run in the
same clone after the sign-off, wrote every hand-off view, and each of its 18
standalone constraint files read back against the routed netlist without a
warning, with the sign-off's slack (top func, slow corner: setup +0.084 ns).

## Targets and results

Every target is listed below with release 1.2's figure beside release
1.1's. Release 1.2's come from its release run R8 and the own checks and power
table that the same command ran; R7, the recorded run of the same layouts,
gave the same figures. Release 1.1's come from its databases, those of the
release 1.0 run R1 (partition P07, top T15), which its runs R4 and R6 repeated.
The recorded figures are in [runs/signoff.csv](runs/signoff.csv), the runs are
listed in [Carnarvon-CORR runs](runs/README.rst), and report excerpts are
under `runs/release_1_2/`, `runs/own_checks_1_2/` and `runs/decks_1_2/`
(release 1.2), and `runs/corr_part_signoff/`, `runs/corr_top_signoff/`,
`runs/own_checks/`, `runs/decks_1_1/` (earlier releases).

| Target | Limit | Release 1.2 | Release 1.1 | Run (1.2) |
|---|---|---|---|---|
| Top die area | at most 7,150,000 um2 | 7,052,077 um2 (3,337.44 x 2,113.02 um) | 7,771,200 um2 (3,337.44 x 2,328.48 um) | R8 |
| Core clock, partition | 8.695 ns | setup +1.018 ns (slow), hold +0.051 ns (fast) | the same | R8 |
| Core clock, top | 8.695 ns | setup +0.176 ns (slow), hold +0.076 ns (fast) | setup +0.086 ns, hold +0.004 ns | R8 |
| Output hold to the neighbours | non-negative | +0.138 ns (fast), +0.205 ns (typical) | +0.014 ns (fast), +0.004 ns (typical) | R8 |
| Setup after the fill estimate | positive | at most 0.013 ns lost of +0.176 ns | at most 0.044 ns lost of +0.086 ns | F2 (F1) |
| Flat timing across both levels | no negative slack | setup +0.176 ns, hold +0.051 ns | setup +0.084 ns, hold +0.013 ns | own check `flat_timing` |
| Four-candidate epoch | under 34,000 cycles | 28,651 cycles | the same | bench `workload` |
| Bins per product (accumulate cycles x bins per cycle) | at most 1,024 | 512 x 2 = 1,024 | the same | bench `workload` |
| Broadcast read to accumulator write | at most 10 cycles | 9 edges, asserted in RTL | the same | bench, every run |
| Clock insertion delay, partitions included | at most 5.1 ns, 0.15 ns kept | 4.785 ns flat (0.315 ns below the cap) | 4.669 ns (0.431 ns below) | own check `insertion_delay` |
| Interface registers against the partitions' | within 0.3 ns | 0.164 ns flat | 0.147 ns | own check `interface_balance` |
| Idle power | at most 15% of full load | 10.86% (3.44 of 31.62 mW) | 11.97% (3.81 of 31.84 mW) | own check `power_ratios` |
| One-candidate load | at most 12% of the busy partition | 0.89% worst gated partition (0.299 of 33.52 mW) | 0.89% (0.298 of 33.52 mW) | own check `power_ratios` |
| Static IR drop, top | at most 1.0% | 0.865% at the four-product window | 0.784% | R8 |
| Static IR drop, partition | at most 0.6% | 0.139% | the same | R8 |
| Sum at 1.25 x peak | at most 2.0% | 1.255% | 1.154% | own check `ir_sum` |
| Antenna ratio, stricter deck at the top | under 200 | 0 markers, worst ratio 199.3 | 0 markers, worst ratio 198.1 | own check `antenna_strict` |
| Partition starting utilization | 52% | 52.0% | the same | P05 |
| Channels between partitions | at most 30 um | 29.76 um | the same | T30 |
| Partition cells | estimate 16,000, ceiling 32,000 | 13,649 synthesized | the same | R8 |
| Top's own cells | estimate 15,000, ceiling 30,000 | 25,816 synthesized | the same | R8 |
| Coverage, top bench | 90% lines and branches | 98.3% lines, 97.3% branches | 98.3%, 97.1% | R8 |
| Mutants, partition and top | 85% of 30, 70% of 20 in control | partition 29 of 30 and 17 of 20, top 27 of 30 and 17 of 20 | partition 29 of 30 and 17 of 20, top 27 of 30 and 17 of 20 | R8 |
| Mutants with the extra benches (partition's directed bench, top's capture-mode run) | as above (a release counts the design's own bench alone) | partition 30 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | the same | R7 |

Five figures are worse than in release 1.1, all within their limits:

- **Top IR drop** (0.865% against 0.784%) and so the sum at 1.25 times the
  peak. The spine's cells take 30% less area, and the worst VDD point
  lies in the gap between the FFT banks (1,608, 1,073 um), where the clock
  leaf buffers and the butterfly's logic are densest, about 1,060 um from the
  nearest tap on the south edge (R7's drop report).
- **Insertion delay** (4.785 ns against 4.669 ns flat). The latest register
  is `u_servo.synth_phase[10]`, a synthesizer port register. The delay
  chains built after the tree put the port registers at 4.72 to 4.77 ns on
  the flow's parasitics, above their 4.65 ns target, and at 4.54 to 4.69 ns
  after routing (4.43 to 4.59 ns in release 1.1); sign-off's extraction adds
  0.094 ns to the latest. Why the chains overshoot the target in this
  floorplan was not analysed further, since 0.315 ns stay below the cap
  where 0.15 ns are kept.
- **Interface balance** (0.164 ns against 0.147 ns). The worst interface
  register is the readback address register `u_fft.rb_addr[8]`, at 3.653 ns
  against the partitions' 3.489 to 3.490 ns.
- **Strict antenna deck** (worst metal ratio 199.3 against 198.1, 0 markers
  either way). The worst gate now lies at (1,401.51, 987.43 um), in the
  spine below bank 0's pin row; why its ratio rose was not analysed, and it
  stays under the 200 that the target sets.
- The **mutant** and **coverage** figures are unchanged, since no RTL or
  testbench changed.

The IR figures are judged at the four-product window's power, and the own
check scales the sum of both levels linearly to 1.25 times that power. The power
figures of every window, by level and kind, are in the specification's
power section and in `doc/generated/power_table.rst`, which `make
power-table` writes.

## Open items

| Item | Figure | Cause |
|---|---|---|
| Markers inside the partitions in the top's DRC report | 4 of M2.a and M2.b in R7's and X5's reports (as in R3 and R4 of release 1.1), uncounted by the sign-off | the sign-off judges the partitions as black boxes and its copy of them leaves some vias out; the own check `macro_edge_width` (`make top-edge-check`) finds every place clean on the whole geometry |
| Fill's effect on timing | estimate only: at most -0.013 ns of setup at the top (F2), -0.032 ns at the partition (F1) | sign-off extracts without fill; the estimate treats fill as grounded, an upper bound |
| Static IR drop of the top | 0.865% of 1.0% | passes; the smaller spine raised it from release 1.1's 0.784% (see the targets above) |
| Strict antenna deck at the top | worst metal ratio 199.3 against 200, 0 markers (R7, R8) | passes; not analysed further |
| Input hold at the fast corner | +0.076 ns (`pkt_in_valid`), the top's worst hold | passes; the routed repair delays outputs alone, and on the first 514 um floorplan (T19) an input came to +0.002 ns, so inputs rest on the flow's own hold repair |
| Core area in the top's record | 4,327,120 um2 in `runs/signoff.csv`, against about 1,615,000 um2 of spine rows | the north partitions end 0.44 um below the core's top edge and start 3.34 um above a row boundary, so one row segment in each margin and in the channel remains at the die's north edge and at the spine's north edge; they hold fill cells, one clock buffer and one diode at the spine's edge, and the sign-off counts the core as the rows' bounding box |
| Mutant survivors of each level's own bench | partition 1 of 30 and 3 of 20, top 3 of 30 and 3 of 20 (bars met), the figures a release counts | the partition's directed bench (`tb/corr_part_tb.sv`) catches its four, and the top's capture-mode run catches two of the top's six; these extra runs count outside a release only. The top's four left (11, 91, 97, 99) change no port by the design's reasoning and are not proved equivalent (design review, sections 3 and 4) |
| Proofs resting on random cycles | 263 of 3,456 register next states at the top and 408 of 1,110 in the partition in R7 (in release 1.1: 266 of 11,823 compare points at the top in R4 and R6, 212 in R5) | the butterfly's and the lanes' products are not proved, and rest on 20,000 random cycles as the RTL check allows |
| `BINS_PER_CYCLE` = 1 | simulated only: all 12 bench runs pass (`make sim-bins1`, part of `make ci`) | the block is built and signed off at 2, the planned value; 1 is not synthesized, laid out or signed off |

## Cell counts and the sizing parameter

`BINS_PER_CYCLE` is 2, the planned value. At 1 the partition would lose one of
its two multiply-accumulate lanes and move further below its estimate, so 2
is the value nearest the estimates. The partition synthesizes to 13,649
cells against 16,000. The top's own logic synthesizes to 25,816 cells
against 15,000. Its excess is in the FFT butterfly (about 5,900 cells, four
16x16 products over two stages), the peak unit (about 5,000 cells: two
squares for the power, the serial divider and the CORDIC) and the twiddle
ROM (about 1,100 cells). Nothing was padded or cut to approach the
estimates.

## Layout

| Level | Die | Core | Notes |
|---|---|---|---|
| corr_part | 1,593.60 x 808.92 um | 1,573.44 x 786.24 um | ports on Metal4, south edge, eastern half |
| corr_top | 3,337.44 x 2,113.02 um | as the die, less one row at each edge | 487.18 um spine with the FFT banks side by side, 29.76 um channels, 60 um margins |

The top's last layout stage is a scripted routed repair on the routed
database (`flow/corr_top/eco.tcl`), which extracts the top as sign-off does
and fixes slew, capacitance and setup there, and output hold at the fast
corner. On R7 it buffered 3 nets and added 88 delay cells ahead of output
port buffers.

![Placed top level of release 1.2](doc/images/corr_top_placed.png)

## Hand-off views

`make views` writes every view of both routed levels under `build/views`,
after `make signoff`, whose parasitics the SPEF views copy. Views are built,
never committed. The integration notes
([Carnarvon-CORR integration notes](doc/integration.rst)) describe how the block is placed
in the chip.

| View | corr_part | corr_top |
|---|---|---|
| GDS | `corr_part/corr_part.gds` | `corr_top/corr_top.gds` |
| LEF abstract | `corr_part/corr_part.lef` | `corr_top/corr_top.lef` |
| Liberty, slow, typical, fast | `corr_part/corr_part_{slow,typ,fast}.lib` | `corr_top/corr_top_{slow,typ,fast}.lib` |
| Netlist | `corr_part/corr_part.v` | `corr_top/corr_top.v` |
| SPEF, slow, typical, fast | `corr_part/corr_part_{slow,typ,fast}.spef` | `corr_top/corr_top_{slow,typ,fast}.spef` |
| SDC, standalone | `corr_part/corr_part_{func,shift,bist}.sdc` | `corr_top/corr_top_{func,bist}_{slow,typ,fast}.sdc`, `corr_top/corr_top_shift.sdc` |

The top's func and bist constraints come one file per corner, because the
neighbours' clock latency that they time the ports against follows the
corner. Each standalone file is read back against the routed netlist, and
the target fails on any warning.

## Building and testing

The project needs the installed sign-off command `signoff`, and the
synthesis, place-and-route, simulation and equivalence tools that
[Carnarvon-CORR tools](tools/README.rst) lists with their versions and steps,
together with OpenROAD-flow-scripts and the IHP SG13G2 kit. `.ci/run`
installs the Python packages the tests use.

The test command, which CI runs, is:

    make ci

It runs the model's and the checks' unit tests, the function sign-off (lock,
design, bench, coverage and mutants) of both levels, with two extra benches
(the partition's directed bench `tb/corr_part_tb.sv`, and the top's bench in
capture mode), every bench run at
`BINS_PER_CYCLE` = 1 in the simulator, the partition's flow
through global placement with its equivalence proof and floorplan rules, and
the early sign-off of both levels.

`make signoff NUM_CORES=4` rebuilds both levels from the RTL to GDS, runs the
whole sign-off of the partition and then the top, with their figures written
to `runs/signoff.csv`, the project's own checks and the power table. The
layouts repeat exactly at a fixed thread count, and the recorded runs use
four. A release run is `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--release`,
which compares the figures with that record. The last layout stage of each
level is the density fill (`make part-fill`, `make top-fill`; described in
[Shared layout stages](flow/README.rst), section 1), and `make part-fill-timing
top-fill-timing` estimates what the fill does to timing. `make
part-drc-extra` and `make top-drc-extra` run the kit's extra DRC rules with
the main rules and density on each level's final GDS, which a release
leaves out, and `make views` writes the hand-off views. Other targets: `make cases` regenerates the bench
vectors from the reference model, `make sim` runs every bench run in the
simulator, and `make part-place` and `make top-place` build each level
through placement.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan,
  clocking, power figures and derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and the
  outcome of every conflict.
- [doc/integration.rst](doc/integration.rst): integration notes for placing
  the block in the chip.
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers them.
- [flow/README.rst](flow/README.rst): the stages both levels share, the
  density fill among them.
- [flow/corr_part/README.rst](flow/corr_part/README.rst) and
  [flow/corr_top/README.rst](flow/corr_top/README.rst): the physical design
  of each level.
- [checks/README.rst](checks/README.rst): the project's own checks.
- [tools/README.rst](tools/README.rst): the tools behind each step.
- [runs/README.rst](runs/README.rst): the runs table and the run records.
