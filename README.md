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

**Status: signed off, release 1.1 (commit 7e33348).** One `make signoff`
from a clean checkout of that commit, beside the locked files and with the
release bars, gave SIGNOFF PASS for `corr_part` and `corr_top` with the
kit's density rules on the filled GDS of both levels (run R4, which repeats
R3 with equal GDS files and figures). The kit's
extra DRC rules, which a release leaves out, finished all six parts on the
same GDS files of both levels with no marker (X3, X4, in the release
clone). Every own check and the power table passed in the same command. The open
items below are thin margins that pass, checks that rest on simulation,
and what was not run.

Later commits add verification, checks and records, and change no RTL,
constraint or layout setting (a comment in the top's fill settings aside). A
release run of 6302a42 in a clean clone beside the locked
files, on another machine (run R6: `make signoff NUM_CORES=4 JOBS=10
CHECK_CORES=4 SIGNOFF_FLAGS=--release`, 60 minutes), gave

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

(excerpts `runs/release_1_1_r6/`) with the lock compared, the record check
passing 28 of 28 figures, every
own check and the power table passing, and GDS files equal to R4's (sha256
540725c1...6221 and c5d81838...98e6f). Run R5, the whole sign-off of
5a51960 without the release bars, agreed and rewrote `runs/signoff.csv`
unchanged. Figures after the release are named with their run: the function
sign-off with the extra benches (`runs/function/`, the CI run of f6ca898)
and the simulation at `BINS_PER_CYCLE` = 1.

**RTL freeze: commit e2e9162.** Later RTL changes need a reason from a
report, a review or a failing test, cited in their commit message.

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

The figures below come from the release run R1 of release 1.0 (`make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 53b91cb), which
repeats the layouts of the recorded runs P07 (partition) and T15 (top), and
from the own checks and the power table that the same command ran. Release
1.1 keeps those databases: its run R4 found every recorded figure within 2%
of that record (the sign-off's record check), with the fill added to the
GDS alone. The
recorded figures are in [runs/signoff.csv](runs/signoff.csv), the runs are
listed in [Carnarvon-CORR runs](runs/README.rst), and report excerpts are under
`runs/corr_part_signoff/`, `runs/corr_top_signoff/`, `runs/own_checks/` and,
for the decks of release 1.1, `runs/decks_1_1/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, partition | 8.695 ns | setup +1.018 ns (slow), hold +0.051 ns (fast) | R1 |
| Core clock, top | 8.695 ns | setup +0.086 ns (slow), hold +0.004 ns (typical, output to the neighbours) | R1 |
| Flat timing across both levels | no negative slack | setup +0.084 ns, hold +0.013 ns | own check `flat_timing`, R1 |
| Four-candidate epoch | under 34,000 cycles | 28,651 cycles | bench `workload` |
| Bins per product (accumulate cycles x bins per cycle) | at most 1,024 | 512 x 2 = 1,024 | bench `workload` |
| Broadcast read to accumulator write | at most 10 cycles | 9 edges, asserted in RTL | bench, every run |
| Clock insertion delay, partitions included | at most 5.1 ns, 0.15 ns kept | 4.669 ns flat (0.431 ns below the cap) | own check `insertion_delay` |
| Interface registers against the partitions' | within 0.3 ns | 0.147 ns flat | own check `interface_balance` |
| Idle power | at most 15% of full load | 11.97% (3.81 of 31.84 mW) | own check `power_ratios` |
| One-candidate load | at most 12% of the busy partition | 0.89% worst gated partition (0.298 of 33.52 mW) | own check `power_ratios` |
| Static IR drop, top | at most 1.0% | 0.784% at the four-product window | R1 |
| Static IR drop, partition | at most 0.6% | 0.139% at the four-product window | R1 |
| Sum at 1.25 x peak | at most 2.0% | 1.154% | own check `ir_sum` |
| Antenna ratio, stricter deck at the top | under 200 | 0 markers, worst ratio 198.1 | own check `antenna_strict` |
| Partition starting utilization | 52% | 52.0% | P05 |
| Channels between partitions | at most 30 um | 29.76 um | T03 |
| Partition cells | estimate 16,000, ceiling 32,000 | 13,649 synthesized | R1 |
| Top's own cells | estimate 15,000, ceiling 30,000 | 25,816 synthesized | R1 |
| Coverage, top bench | 90% lines and branches | 98.3% lines, 97.1% branches | R1 |
| Mutants, partition and top | 85% of 30, 70% of 20 in control | partition 29 of 30 and 17 of 20, top 27 of 30 and 17 of 20 | R1 |
| Mutants with the extra benches (partition's directed bench, top's capture-mode run) | as above (a release counts the design's own bench alone) | partition 30 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | function sign-off in `make ci`, excerpts `runs/function/` |

The IR figures are judged at the four-product window's power, and the own
check scales the sum of both levels linearly to 1.25 times that power. The power
figures of every window, by level and kind, are in the specification's
power section and in `doc/generated/power_table.rst`, which `make
power-table` writes.

## Open items

| Item | Figure | Cause |
|---|---|---|
| Markers inside the partitions in the top's DRC report | 4 of M2.a and M2.b in R3's and R4's reports, uncounted by the sign-off (32 in the stopped run R2) | the sign-off judges the partitions as black boxes and its copy of them leaves some vias out; the own check `macro_edge_width` (`make top-edge-check`) finds every place clean on the whole geometry |
| Fill's effect on timing | estimate only: at most -0.044 ns of setup at the top (F1) | sign-off extracts without fill; the estimate treats fill as grounded, an upper bound |
| Output hold against the neighbours' clock | +0.004 ns (typical), +0.014 ns (fast) on `pkt_out_data` | passes; the port registers were moved 0.15 ns earlier to keep the insertion margin |
| Static IR drop of the top | 0.784% of 1.0% | passes; at 1.25 times the window's power the top's VDD drop is within 0.02% of its share |
| Mutant survivors of each level's own bench | partition 1 of 30 and 3 of 20, top 3 of 30 and 3 of 20 (bars met), the figures a release counts | the partition's directed bench (`tb/corr_part_tb.sv`) catches its four, and the top's capture-mode run catches two of the top's six; these extra runs count outside a release only. The top's four left (11, 91, 97, 99) change no port by the design's reasoning and are not proved equivalent (design review, sections 3 and 4) |
| Proofs resting on random cycles | 266 of 11,823 compare points at the top in R4 and R6 (212 in R5: the count varies from run to run), 408 of 4,298 in the partition | the butterfly's and the lanes' products are not proved, and rest on 20,000 random cycles as the RTL check allows |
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
| corr_top | 3,337.44 x 2,328.48 um | as the die, less one row at each edge | 700 um spine, 29.76 um channels, 60 um margins |

The top's last layout stage is a scripted routed repair on the routed
database (`flow/corr_top/eco.tcl`), which extracts the top as sign-off does
and fixes slew, capacitance and setup there. On T15 it buffered 7 nets and
resized one cell.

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
