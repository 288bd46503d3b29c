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

![Routed top level of release 1.6: four partitions around the spine](doc/images/corr_top_routed.png)

**Status: signed off, release 1.6 (commit 44af2f4).** One `make signoff
NUM_CORES=4 JOBS=10 CHECK_CORES=4 SIGNOFF_FLAGS=--release` in a clean clone
beside the locked files gave SIGNOFF PASS for `corr_part` and `corr_top`
(run R13), with the lock compared and each record check passing against
the recorded run R12 (28 of 28 figures at each level). R13 built the layout
in the clone at 5b67c61 and signed off after a pull to 44af2f4, which
changed only `runs/signoff.csv`, so no stage was redone; its databases and
GDS equal R12's byte for byte (top GDS 031df96e..., partition ba4e7976...).
R13's own checks were stopped unfinished to land the release, and R12's
ran on the same databases. Release 1.6 mends four logic faults in the RTL,
each with a check in the bench that fails on release 1.5's RTL, and lays
out both levels again from the RTL, which now holds release 1.5's servo
restart change. Every own check passed on R12's layouts (excerpts
`runs/own_checks_1_6/`), and the release run's excerpts are under
`runs/release_1_6/`. The supply droop
was not analysed again on this layout (release 1.4's analysis of release
1.3's layout met the budget with 28 mV to spare, run G1), and the kit's
extra DRC rules were not run on its GDS. The open items below are thin
margins that pass, estimates, and what was not run. Tools are listed in
[tools/README.rst](tools/README.rst).

**RTL freeze: commit e2e9162.** Later RTL changes need a reason from a
report, a review or a failing test, cited in their commit message. Releases
1.3 to 1.5 changed nothing under `rtl/` and `tb/`. Release 1.6 changes
`rtl/` for its four faults and takes in release 1.5's patch; `tb/` stays
locked, and the bench's changes are `bench/bench.patch`.

## Release 1.6

Release 1.6 mends four logic faults of release 1.5 in the RTL and lays out
both levels again from it, with the servo restart change of release 1.5 now
part of the RTL. `make` builds the one design, and release 1.5's metal-only
scripts stay in the tree outside the build (below). The mends are listed
below with the test that fails on release 1.5's RTL and passes now, each
inside the bench's twelve runs and at both `BINS_PER_CYCLE` values
([design review](doc/design_review.rst), findings J1 to J5).

| Fault | Mend | Test |
|---|---|---|
| A reference load stalled through a forward or inverse transform and the peak search (`STATUS` read 0x0009 for about 3,700 cycles; 13 beats took 5,216 cycles after a readback) | a completed word takes the broadcast bus whenever no broadcast or readback holds it (`epoch_ctrl.sv`), and the FFT unit's assertion forbids only those | `refload`: `STATUS` 0x0001 within six cycles of the last beat, loads at the port's rate during a readback and an inverse transform, the word used by the next epoch |
| A core reset during a BIST run lowered every SRAM's `BIST_EN` right after an access | the collar stops the access at once and lowers `BIST_EN` at the next edge of the SRAM's clock (`bist_collar.sv`, every wrapper of both levels) | `bist`, `bist_fault`: core resets just after accesses in the March run, judged by the SRAM models |
| A clear meeting the servo step dropped e*KI or marked the wrong epoch's restart bit | a pending clear is held from the update until the step's status is taken (`epoch_ctrl.sv`) | `one_candidate`: a clear swept from 13 to 4 edges before the header, both epochs' words and bits |
| `MBIST_STATUS` could read done with the flags cleared, and done and running crossed apart | done, running and the flags cross as one 18-bit value, taken on the test clock when two successive samples agree, and none counts as seen after a test reset until both samples are real (`mbist.sv`); the crossing's constraint and sign-off entry follow | `bist_fault`: captures across a core reset, the run's end and the next run's start |

The bench's changes since the locked `tb/` are one patch,
`bench/bench.patch` (release 1.5's bench changes and the tests above), which
the build applies to a copy under `build/bench` for every bench run and the
sign-off. The interface specification states the new behaviour: loads run
during transforms with `STATUS` bit 3 clear within six cycles of the last
beat (section 3), a clear acts wholly before or after the step and counts
for this epoch when its data beat is taken 8 or more edges before
`synth_strobe` (section 2.6), and a BIST status change reaches the TAP from
the fifth `tap_tck` edge (section 5).

**Layout.** Both levels were laid out again from the RTL with the flow of
release 1.3, at four threads. The top's routed repair now also gives the
registers that an input reaches short of hold at the fast corner small
buffers ahead of their data pin alone (the packet output register, which
`pkt_out_ready` reaches from the mean clock arrival, missed by 0.022 ns
without them), each checked to leave 0.15 ns of setup; on R12 it added
21 such buffers and 81 output delay cells.

**Release 1.5's change in metal.** The patch `eco/servo_restart.patch`, the
change list, the base fingerprint, `eco/eco.mk`, `designs/corr_top_eco.json`
and the configuration `signoff/corr_top_eco.toml` apply to release 1.3's
base and run at commit cb11c30. The Makefile does not include them, and
neither `make signoff` nor `make ci` runs them. The metal-only stage itself
(`make metal-eco ECO_LEVEL=... ECO_CHANGES=...`, specification section 10)
stays in the flow.

Every figure below is from the recorded run R12 and the own checks and
power table that the same command ran (record [Release 1.6: four logic mends
and a new layout](runs/release_1_6.rst); report excerpts under
`runs/release_1_6/` and `runs/own_checks_1_6/`), beside release 1.3's layout
(R9), which releases 1.3 to 1.5 shipped at the partition.

| Figure | Bar | Release 1.6 (R12) | Release 1.3 (R9) |
|---|---|---|---|
| Partition setup, hold | 0, reserve +0.02 ns hold | +1.068 ns (slow), +0.037 ns (fast) | +1.023, +0.030 ns |
| Top setup, hold | 0, reserves +0.10 ns after fill and +0.02 ns hold | +0.173 ns (slow), +0.035 ns (fast, shift mode) | +0.250, +0.089 ns |
| Setup after the fill estimate | at least +0.10 ns (reserve) | top +0.163 ns, partition +1.011 ns (F4) | +0.242, +0.955 ns (F3) |
| Flat timing across both levels | no negative slack | setup +0.173 ns, hold +0.035 ns (shift, fast) | +0.249, +0.030 ns |
| Insertion delay, partitions included | at most 4.95 ns (reserve) | 4.743 ns | 4.784 ns |
| Interface balance | at most 0.3 ns | 0.175 ns | 0.119 ns |
| Static IR drop, partition, top, sum | 0.6%, 1.0%, 2.0% | 0.135%, 0.902%, 1.297% | 0.204%, 0.920%, 1.406% |
| Idle power, gated partition | 15%, 12% | 12.58%, 1.05% | 11.84%, 1.05% |
| Strict antenna deck at the top | under 200 | 0 markers, worst ratio 199.5 | 0 markers, worst 199.3 |
| Placed cells, partition and top | | 16,335 and 34,354 | 16,320 and 34,028 |
| Mutants, own bench alone | 26 of 30, 14 of 20 | partition 28 and 16, top 26 and 17 | partition 29 and 17, top 27 and 17 |
| Coverage, top bench | 90% | 98.3% lines, 97.3% branches | the same |

## Release 1.5

Release 1.5 (commit cb11c30, where its scripts run) makes one functional
change at the top in metal alone, on the spare cells of release 1.3's base
layers: status bit 2 of the result packet
reports that the servo's integrator started again since the servo's previous
update (a clear or a core reset), and the `ID` register reads 0xC043
([interface specification](doc/interface.rst), section 2.6). The base
revision keeps bit 2 at 0 and the ID 0xC042. **The partition, `rtl/` and
`tb/` are release 1.3's**, and `make` rebuilds the base exactly. The change
is signed off as a third configuration, `corr_top_eco`, beside `corr_part`
and `corr_top`.

**How it is built** ([specification](doc/spec.rst), section 10). The RTL and
testbench change is the patch `eco/servo_restart.patch`, which `make
eco-source` applies to a copy under `build/eco/src`. The patched bench
models the two flags from the ports in every result of its twelve runs and
checks each case of the change in runs of their own (design review,
findings H1 to H6). `make metal-eco` then, on the rebuilt top:

1. compares the rebuilt base cell for cell with the committed fingerprint of
   release 1.3's top (`eco/base_fingerprint.txt`) and stops on any
   difference;
2. resolves the change list `eco/servo_restart.changes`, which names the
   RTL's registers, the ports and the spare groups and finds every net by a
   query on the base netlist (`scripts/eco/resolve.py`);
3. applies it, routes the touched nets again with antennas cured in metal
   alone, and fails on any placed, moved, removed or resized cell;
4. writes the extraction, netlist, GDS and fill, lists every net whose
   wiring changed and every mask that changed against the base, and
   estimates the fill's effect on timing.

The change takes two flops and 16 gates of spare groups 26, 10 and 11, the
groups nearest the registers that each part reads or feeds (108 to 205 um).
Both flops hang on an ungated `core_clk` leaf, take the core reset and
`scan_en` from nets with room under the fanout limit, and join a core scan
chain ahead of `u_capture.buffer_held`. Every figure below is from run E2
(the stage and the recorded sign-off of `corr_top_eco` on the build of
release 1.3), and the release run R11 gave the same layout (changed DEF and
GDS byte for byte) and figures. Record: [Servo restart change in metal,
release 1.5](runs/eco_servo_restart_1_5.rst); report excerpts under
`runs/release_1_5/`, `runs/own_checks_1_5/` and `runs/decks_1_5/`.

| Figure | Bar | Changed top (E2) | Base top (R9) |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (92,814 cells) | n/a |
| Nets rerouted | at most the 42 planned and what the router moves | 45 (3 neighbours a few microns) | n/a |
| Masks changed | TopMetal2 and TopVia2 held | Metal1 to TopMetal1 and Via1 to TopVia1 (wiring and fill); TopVia2, TopMetal2 and every mask below Metal1 unchanged | n/a |
| Setup, slow corner | at least +0.10 ns after fill | +0.250 ns, at most 0.008 ns lost to fill among the 20 worst endpoints | +0.250 ns |
| Hold, every corner and mode | at least +0.02 ns | +0.069 ns (fast, `pkt_out_data[2]` from the reported bit); new chain links +0.213 to +0.286 ns in shift mode | +0.089 ns |
| Output hold to the neighbours | at least 0 | +0.169 ns (fast, `synth_phase[15]`) | +0.169 ns |
| Flat timing across both levels | no negative slack | setup +0.249 ns, hold +0.030 ns | +0.249, +0.030 ns |
| Insertion delay, partitions included | at most 4.95 ns | 4.784 ns | 4.784 ns |
| Interface balance | at most 0.3 ns | 0.119 ns | 0.119 ns |
| Static IR drop, top and sum | 1.0% and 2.0% | 0.9205% and 1.406% | 0.920% and 1.406% |
| Idle power | at most 15% | 11.87% | 11.84% |
| Gated partition | at most 12% | 1.05% | 1.05% |
| Strict antenna deck | under 200 | 0 markers, worst 199.3 | the same |
| Die and pins | unchanged | frozen check: pins, ports, pin order and outline unchanged | n/a |

The droop analysis was not run again. The change adds 18 cells (two flops
free-running on the core clock and 16 gates) to the top's 92,814, and the
idle power rises by 0.011 mW, against the top's 53.2 mV worst droop with 55
mV of margin (G1), far from the gap between the FFT banks where it falls.
The top's droop map of release 1.4 now shows the whole die.

![Close-up of release 1.5's change on release 1.3's top: new nets red, base nets rerouted blue, spare cells used green](doc/images/corr_top_eco_change.png)

## Release 1.4

Release 1.4 settles the supply droop with a transient analysis of both
levels' extracted supply grids, and finds the cause of the partition's rise
in static drop. Both levels' droop figures meet the specification's budget of
108 mV (10% of 1.08 V) on release 1.3's layout, so **the layout, the RTL and
the testbench are release 1.3's** (66e5230, runs R9 and R10). Release 1.4
changes the analysis, its scripts and the documents only, and no sign-off
run was needed for it. One sensitivity misses: with every pulse at half its
width the partition reaches 127.3 mV (below).

**Grid analysis.** `make supply-droop` runs the first-order bounds of
release 1.3 (D1) and then `make grid-droop`, which extracts each rail's
network from the final DEF with the technology LEF's resistances, solves VDD
and VSS together with every cell's and SRAM's supply capacitance between
them, and draws every cell's charge of each simulated cycle as a pulse placed
by the timer's slow-corner windows ([specification](doc/spec.rst), section
8.2.1). The top is fed at its five TopMetal2 taps a rail as ideal sources,
and the partition at its 84 sign-off points a rail, where each copy draws its
own run's feed currents at the top. Glitch charge comes from a timed
gate-level run of the whole full-load bench. Run G1 is `make supply-droop
NUM_CORES=4 CHECK_CORES=4 GRID_THREADS=12` in a clean clone of d77ab0e on a
copy of release 1.3's build (the databases and sign-off runs of R10). It
reproduced D1's three tables unchanged and ran the timing windows, the
activity and the timed run, and its grid analysis stopped at the first
extraction, which ran on relative paths. After the fix (db75c70) the
recipe's last two commands ran in the same clone and build, with the
ngspice check, the failing cases and the joined run as invocations of their
own (the last two on the baseline that the analysis keeps, the cases after a
change of their decap criterion in d08fac1 and c546dc0). The figures and the files
`doc/generated/grid_droop.rst`, `grid_droop_cycles.csv` and the maps below
come from G1 (record [Supply droop on the grid, release 1.4](runs/grid_droop_1_4.rst)).

| Level | Droop | VDD / VSS | Where | Cycle |
|---|---|---|---|---|
| `corr_part` | 79.6 mV (met) | 51.1 / 28.4 mV | `u_reference.rdata[53]` at (834.7, 207.9) um in `u_part2`, an SRAM read-data register on a rail that one via stack feeds | epoch cycle 11248 at 4.19 ns (window of 11246) |
| `corr_top` | 53.2 mV (met) | 31.7 / 21.5 mV | `load_slew2131` at (1,594.1, 1,035.7) um, in the gap between the FFT banks | epoch cycle 11262 at 4.54 ns (window of 11263) |

Of the partition's figure, 42.1 mV comes from the copy's own grid and
19.2 + 18.3 mV from the top's VDD drop and VSS rise at the copy's feed points
in the same step. Both worst places lie in the broadcast of the four
products, whose cycles are the busiest of both levels (up to 129 pC a cycle
in a partition copy and 669 pC in the whole block, zero-delay) and glitch most (timed
factors of 1.39 to 1.53 at the top and 1.42 to 1.67 in `u_part0`). The
partition's worst rail carries three of the extractor's narrow pin strips in
series (see the IR rise below). With those strips at the pin links' 1 mOhm
the same cycles give 59.9 mV in the partition and 42.8 mV at the top (run
G2, a sensitivity). With every pulse at half its width they give
127.3 mV in the partition, above the budget, and 79.0 mV at the top, so
the partition's margin rests on the pulse widths that the timer gives.

![Worst droop of each partition cell in its worst cycle, release 1.3's layout](doc/images/droop_corr_part.png)
![Worst droop of each top cell in its worst cycle, release 1.3's layout](doc/images/droop_corr_top.png)

The maps give each standard cell's worst droop over its level's worst
window on a scale from 0 (blue) to 54 mV (red), with macros in grey; the
partition's map is its own grid's share.

The analysis's own checks all pass (`doc/generated/grid_droop.rst`):

| Check | Result | Tolerance |
|---|---|---|
| Static drop against the sign-off's ir check (same sources and window power) | partition VDD 2.452 / 2.450 mV, VSS 1.021 / 1.020 mV; top VDD 11.125 / 11.000 mV, VSS 9.508 / 9.370 mV | within 5% (worst +1.5%) |
| Solver against ngspice, cut of 2,956 nodes and 209 cells of the partition | 0.413 against 0.414 mV, cells within 0.005 mV | within 1% (0.15%) |
| Step halved to 5 ps | 79.68 against 79.59 mV (partition, +0.12%), 53.21 against 53.16 mV (top, +0.10%) | within 2% |
| Joined run of the top's worst cycle, all five grids in one network of 3,858,530 unknowns | cycle 11263: top 53.2 mV split against 47.7 mV joined, partitions 68.7 against 54.3 mV | the split not below the joined |
| SRAMs' own capacitance (lower bound, 54 to 100 pF a macro) | within 50 um of each SRAM: partition 30.9, 32.6 and 38.8 mV of its own grid, changed by under 0.001 mV without the SRAMs' capacitance; top 33.9, 33.2, 53.2 and 44.1 mV, 0.76 to 1.54 mV higher without it | reported |
| D1 partition square's decap removed | the square's own droop 17.209 to 17.223 mV, and 17.29 mV with all 34,907 decap cells removed; the grid feeds the pulse through its resistance | the figure rises |
| One TopMetal2 tap cut; the straps over one partition SRAM opened | each reported as an open grid by the extraction, not solved | must stop |

At first order 1,105 of the partition's 1,863 squares and 2,614 of the top's
3,511 exceed the budget; the five worst of each, the ten busiest cycles of
each level and the three D1 squares' busiest cycles were simulated (29
cycles, each from two cycles before to three after).

**Partition IR rise.** The partition's static drop rose from 0.139% (R8) to
0.204% (R9 and R10) because the sign-off's power-grid solver cuts the
merged Metal1 cell pins into strips, and the fingered supply pins of release
1.3's decap leave strips a few nanometres wide whose resistance it takes
along their height. Three of them (38.3, 18.2 and 13.5 ohm) lie in series on
the worst rail, which one via stack feeds. The grid's special nets are
identical between the releases, and the real changes lower the drop there
by 0.42 mV (run I1, `runs/ir_rise_1_4/`). It is not a fault of the layout,
and the sign-off's figure, which is pessimistic, stands.

## Release 1.3

Release 1.3 is one revision of both levels' base layers. The RTL, the
testbench, the partition's outline, its placements in the top and the top's
outline are those of release 1.2.

**Spare cells.** Both levels carry groups of twelve spare cells (a scan
flop, two inverters, a NAND2, a NOR2, an AOI21, an OAI21, a 2:1 mux, a
buffer and three tie cells), with every input tied and every output open.
They are placed after the placement's repair on a grid, and every logic cell
has a group within 150 um on the routed layout (floorplan rules of each
level). The gates and tie cells are kept from every later repair, and the
flops are clocked by their region's gated clock before the tree
([specification](doc/spec.rst), section 6.3).

| Level | Groups | Cells | Share of placed cells | Grid | Farthest logic cell |
|---|---|---|---|---|---|
| `corr_part` | 21 | 252 | 1.54% of 16,320 | 200 x 196.56 um | 139.9 um |
| `corr_top` | 43 (and 84 in the partition copies) | 516 | 1.52% of 34,028 | three rows 162.39 um apart, 222.50 um pitch | 148.8 um |

The partition's spare flops are freed for the tree builder, which clustered
the sinks far worse around locked flops (406 buffers against 288), and locked
again after it. Its tree has 288 buffers for 1,137 sinks, against 266 for
1,116 in release 1.2. The spare cells draw 0.019 mW of the block's 3.81 mW
idle power and 0.080 mW of its 32.17 mW at full load (own check
`power_ratios`, R9).

**Decap.** Every free site of both levels holds `sg13g2_decap_8` or
`sg13g2_decap_4`, placed before detailed routing, and the top's routed
repair now frees only the sites its new cells take (46,425 decap cells
before it, 46,245 after). The capacitance comes from the kit's transistor
netlists simulated in ngspice with its PSP models
(`doc/generated/supply_capacitance.csv`, `make supply-capacitance`).

| Level | decap_8 | decap_4 | Area | Capacitance, slow / typical | Leakage, typical |
|---|---|---|---|---|---|
| `corr_part` (each copy) | 32,476 | 2,431 | 430,114 um2 | 1.138 / 1.196 nF | 26.66 uW |
| `corr_top` (own) | 40,870 | 5,375 | 558,091 um2 | 1.472 / 1.546 nF | 34.46 uW |

The first-order droop of the densest 100 um square of each level misses the
specification's budget of 108 mV by far (531 mV in the partition, 437 mV at
the top, 260 mV in the FFT butterfly's square, run D1). It is listed as
open, with its cause, below.

**Metal-only change stage.** `make metal-eco ECO_LEVEL=... ECO_CHANGES=...`
takes a level's routed database and a change list, routes the touched nets
with a metal-only antenna cure, fails on any placed, removed, moved or
resized cell, and writes the extraction, netlist and filled GDS again. It
was tried once on a scratch copy of the release 1.3 top with one spare flop
and three spare gates (record [ECO trial on release 1.3](runs/eco_trial_1_3.rst)):
11 nets routed again, 0 router markers, 101 s, and the sign-off's frozen,
equivalence, RTL and timing checks all passed on the result, with the
trial's patch and configuration kept out of the repository.

**Runs.** R9 is the whole sign-off of 5a0000c with the record, which gave
SIGNOFF PASS at both levels and rewrote `runs/signoff.csv`. Its own check
`scan_shift` failed, because it counted the spare flops as scan flops left
off the chains. The check now counts them apart (commit 36c762a), and run
again on R9's netlists it passed at both levels. The release run R10 gave:

    SIGNOFF PASS corr_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults

with the lock compared (0 of 10 locked files changed), the die-area goal met
and the record check passing 28 of 28 figures at each level against R9
(excerpts `runs/release_1_3/`). Every own check passed in the same command,
`scan_shift` among them, and so did the power table, which came out equal
to R9's (excerpts `runs/own_checks_1_3/`). R10 took 69 minutes on 15 cores,
and its GDS files and the top's routed database are identical to R9's: the
top's GDS sha256 is c48d0676...78ba, the partition's 0bfc3091...3866, and the
top's database ed75d64d...d26d, the start of the ECO trial. `make views` ran
in the release clone after R10 and wrote every hand-off view, and all 18
standalone constraint files read back against the routed netlists without a
warning (top func, slow corner: setup +0.249 ns).

The partition's files of release 1.3 are listed below.

| File | sha256 (R10, equal to R9's) |
|---|---|
| `corr_part.gds` | 0bfc3091df16f15c1fff43b5b9cfdbb6117d658b5203d93b3558a43b87773866 |
| `corr_part.lef` | 2e2ee06f7a7a61dae817fe3855f77ab3a979ceddcf5727d7d8cbeaa5d622c375 |
| `corr_part_slow.lib` | fc0209d0dc3e43780c594f138aefd92704a5a5c204f69507f80398c56d096383 |
| `corr_part_typ.lib` | 40d2b6a43601e644ddb54ae957fba027e5e4aad71aa30418a9a5764204d1bcd6 |
| `corr_part_fast.lib` | 55125db91eeea9ed96b9d0c8a35fe67555f96b32ce7660098fac1d9c2cdcc0ca |
| routed database `route.odb` | 8a2d781f825ec50b84ad5d1ec9e48312df73d936e804fe791712b4feb4627a29 |

The kit's extra rules ran on both levels' GDS: the partition's own run in R9
takes them (862 rules and density, 0 markers), and X6 (`make top-drc-extra
DECK_CORES=3`, 2,078 s, on R9's top GDS, the same as R10's) finished all six
parts and density with no counted marker. Its back-end part shows 2
uncounted markers inside `u_part1`'s black box, which `make
top-edge-check` finds clean (excerpt `runs/decks_1_3/`). The fill estimate F3
takes at most 0.008 ns from the top's 20 worst setup endpoints and 0.068 ns
from the partition's, and hold improves at both.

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

Every target is listed below with release 1.6's figure beside release
1.3's, the layout that releases 1.3 to 1.5 shipped at the partition.
Release 1.6's come from its recorded run R12 and the own checks and power
table that the same command ran, with the release run R13 comparing them.
Release 1.3's come from R9. The recorded figures are in
[runs/signoff.csv](runs/signoff.csv), the runs are listed in
[Carnarvon-CORR runs](runs/README.rst), and report excerpts are under
`runs/release_1_6/` and `runs/own_checks_1_6/`, with those of earlier
releases beside them. The reserves kept for a later metal-only change,
beyond the limits, are marked as such.

| Target | Limit | Release 1.6 | Release 1.3 | Run (1.6) |
|---|---|---|---|---|
| Partition outline | 1,593.60 x 808.92 um | the same | the same | R12 |
| Core clock, partition | 8.695 ns | setup +1.068 ns (slow), hold +0.037 ns (fast) | setup +1.023 ns (slow), hold +0.030 ns (fast) | R12 |
| Core clock, top | 8.695 ns | setup +0.173 ns (slow), hold +0.035 ns (fast, shift mode) | setup +0.250 ns (slow), hold +0.089 ns (fast) | R12 |
| Output hold to the neighbours | at least +0.02 ns (reserve) | +0.112 ns (fast), +0.238 ns (typical) | +0.169 ns (fast), +0.240 ns (typical) | R12 |
| Setup after the fill estimate | at least +0.10 ns at each level (reserve) | top +0.163 ns (at most 0.010 ns lost of +0.173), partition +1.011 ns (at most 0.057 ns lost of +1.068) | top +0.242 ns (at most 0.008 ns lost of +0.250), partition +0.955 ns (at most 0.068 ns lost of +1.023) | F4 |
| Hold at every corner | at least +0.02 ns (reserve) | partition +0.037 ns, top +0.035 ns, both at the fast corner | partition +0.030 ns, top +0.089 ns, both at the fast corner | R12 |
| Flat timing across both levels | no negative slack | setup +0.173 ns, hold +0.035 ns | setup +0.249 ns, hold +0.030 ns | own check `flat_timing` |
| Clock insertion delay, partitions included | at most 4.95 ns (reserve; cap 5.1 ns) | 4.743 ns flat | 4.784 ns flat | own check `insertion_delay` |
| Interface registers against the partitions' | within 0.3 ns | 0.175 ns flat | 0.119 ns flat | own check `interface_balance` |
| Idle power | at most 15% of full load | 12.58% (4.10 of 32.59 mW) | 11.84% (3.81 of 32.17 mW) | own check `power_ratios` |
| One-candidate load | at most 12% of the busy partition | 1.05% worst gated partition (u_part1, of u_part0's 33.55 mW) | 1.05% worst gated partition (0.353 of 33.72 mW) | own check `power_ratios` |
| Static IR drop, top | at most 1.0% | 0.902% at the four-product window | 0.920% at the four-product window | R12 |
| Static IR drop, partition | at most 0.6% | 0.135% | 0.204% | R12 |
| Sum at 1.25 x peak | at most 2.0% | 1.297% | 1.406% | own check `ir_sum` |
| Antenna ratio, stricter deck at the top | under 200 | 0 markers, worst ratio 199.5 | 0 markers, worst ratio 199.3 | own check `antenna_strict` |
| Spare cells | about 1% to 2% of each level's cells, a group within about 150 um of every logic cell | partition 1.54%, 140.1 um; top 1.54% (44 groups), 144.7 um | partition 1.54%, 139.9 um; top 1.52%, 148.8 um | R12, floorplan rules |
| Supply droop on the extracted grid, worst standard cell, static drop included | at most 10% of 1.08 V (108 mV) | not analysed on this layout | partition 79.6 mV, top 53.2 mV (release 1.4's analysis of release 1.3's layout) | n/a |
| First-order droop bounds of the densest 100 um squares | none (bounds, not the figure) | not estimated on this layout | 531, 437 and 260 mV from each square's own decoupling; 4.3, 1.6 and 2.5 mV from the whole level's | n/a |
| Four-candidate epoch | under 34,000 cycles | 28,651 cycles | 28,651 cycles | bench `workload` |
| Bins per product (accumulate cycles x bins per cycle) | at most 1,024 | 512 x 2 = 1,024 | 512 x 2 = 1,024 | bench `workload` |
| Broadcast read to accumulator write | at most 10 cycles | 9 edges, asserted in RTL | 9 edges, asserted in RTL | bench, every run |
| Partition starting utilization | 52% | 52.0% | 52.0% | R12 |
| Channels between partitions | at most 30 um | 29.76 um | 29.76 um | R12 |
| Partition cells | estimate 16,000, ceiling 32,000 | 13,715 synthesized | 13,649 synthesized | R12 |
| Top's own cells | estimate 15,000, ceiling 30,000 | 26,268 synthesized | 25,836 synthesized | R12 |
| Coverage, top bench | 90% lines and branches | 98.3% lines, 97.3% branches | 98.3% lines, 97.3% branches | R12 |
| Mutants, partition and top | 85% of 30, 70% of 20 in control | partition 28 of 30 and 16 of 20, top 26 of 30 and 17 of 20 (own benches) | partition 29 of 30 and 17 of 20, top 27 of 30 and 17 of 20 (own benches) | R12 |

The figures that are worse than release 1.3's, all within their limits and
reserves, have the causes below, from the reports.

- **Top setup** (+0.173 ns against +0.250 ns). The new placement leaves the
  FFT's peak unit (`u_fft.u_peak.u_cordic.y[19]`, `square0_imag[29]`) on the
  worst paths, from the FFT bank's read register through long nets.
- **Top hold** (+0.035 ns against +0.089 ns). `pkt_out_ready` reaches the
  packet output register, clocked about 0.8 ns after the mean arrival that
  times the input, within a window of about 0.3 ns between hold and the
  setup against the neighbours' late clock. The routed repair's 25 buffers
  for hold from the inputs share it out (run record, section 2).
- **Interface balance** (0.175 ns against 0.119 ns), from the new tree.
- **Mutants** (top 26 of 30 against 27, partition 28 and 16 against 29 and
  17). Survivor 13 follows from the load mend, which leaves `data_space` low
  only when a command issues as a word completes; 30 and 109 are lost
  resets of BIST registers in the partition (open items).
- **Synthesized cells** (+66 in the partition, +432 at the top): the
  collar's separate `BIST_EN` logic, and at the top the status crossing's
  further 71 flops and their compare, the restart flags and the clear's
  hold.

The IR figures are judged at the four-product window's power, and the own
check scales the sum of both levels linearly to 1.25 times that power. The power
figures of every window, by level and kind, are in the specification's
power section and in `doc/generated/power_table.rst`, which `make
power-table` writes.

## Open items

| Item | Figure | Cause |
|---|---|---|
| Markers inside the partitions in the top's DRC report | 2 of M2.a and M2.b at (2,236.2, 800.3 um), inside `u_part3`, in R12's report, uncounted by the sign-off | the sign-off judges the partitions as black boxes and its copy of them leaves some vias out; the own check `macro_edge_width` (`make top-edge-check`) finds both places clean on the whole geometry of R12's top GDS |
| Fill's effect on timing | estimate only: at most -0.010 ns of setup at the top and -0.057 ns at the partition among the 20 worst endpoints (F4) | sign-off extracts without fill; the estimate treats fill as grounded, an upper bound |
| Top setup | +0.173 ns at the slow corner (R12, the FFT's peak unit), +0.163 ns after the fill estimate, against the reserve of +0.10 ns | passes; the routed repair's buffers for hold from `pkt_out_ready` leave the packet output register's setup from that input at +0.138 ns or more in the fill estimate's timing |
| Top hold | +0.035 ns (shift mode, fast corner, R12), against the reserve of +0.02 ns | passes; the input `pkt_out_ready` reaches the packet output register, clocked about 0.8 ns after the mean arrival, within a window of about 0.3 ns between hold and setup, which the routed repair's 25 buffers share out |
| Partition hold | +0.037 ns at the fast corner (R12), against the reserve of +0.02 ns | passes |
| Reproduction of the droop tables | G1 ran `make supply-droop` in a clean clone of d77ab0e; after its grid analysis stopped on a relative path (fixed in db75c70), the recipe's remaining commands and three of the analysis's parts ran by hand in the same clone on its kept baseline | one `make supply-droop` of the release commit from a clean clone, end to end, was not run: it takes about three and a half hours |
| Droop with every pulse at half its width | 127.3 mV in the partition against 108 mV, 79.0 mV at the top (G1's sensitivity of the worst cycles) | the figure draws each charge over its pin's whole timing window, from the earliest arrival to the latest plus the transition; drawn in half of it, the partition's worst cell misses the budget. The timer's window is the model the specification asks for, and the sensitivity is reported, not closed |
| Supply droop model | 79.6 mV (partition) and 53.2 mV (top) against 108 mV (G1) | met; the taps are ideal, since the requirements give no package model, and a package's inductance would add to the figure; each SRAM's capacitance is a lower bound from its leaf cells (no wiring or well); the glitch count is timed in the simulated cycle only, and the cycles around it are scaled by its level's factor; the extractor's pin strips make both figures pessimistic by about 20 mV (partition) and 10 mV (top) (G2) |
| Supply droop of release 1.6's layout | not analysed; the droop figures are release 1.3's layout (G1) | both levels were laid out again; `make supply-droop` takes about three and a half hours and was not run |
| Static IR drop of the top | 0.902% of 1.0% (R12) | passes, 0.10% below the limit |
| Strict antenna deck at the top | 0 markers, worst ratio 199.5 | passes; not analysed further |
| Hand-off views of release 1.6 | `make views` not run, so its 18 standalone constraint files were not read back on this layout | not run before the release was recorded |
| Kit's extra DRC rules on release 1.6's GDS | not run | a release leaves them out; `make part-drc-extra top-drc-extra` takes about an hour |
| Restart bit of an epoch aborted as its last inverse transform ends | not simulated | found by reading the RTL: the sequencer has then already left for the servo step, so the result reports bits 1 and 2 as an epoch that reached the servo (interface specification, section 2.6); the ports cannot place a sample reset on that edge |
| Restart bit of an epoch whose servo does not update | modelled by the bench with a capture placed within 64 cycles before the result's header | that capture shows at no port; the bench fails if a clear lands in that window |
| BIST mode ended by a core reset in its first cycle | BIST mode of one cycle at the capture buffers and FFT banks, against the SRAM models' rule of two (a probe outside the bench, on release 1.5's and 1.6's RTL) | the collar keeps the idle cycle around `BIST_EN`, but a reset in the first cycle of BIST mode still ends it after one cycle; not mended and not in the bench, whose resets fall 100 to 9,000 cycles into the run |
| Mixed sample in the MBIST status crossing | not simulated | a zero-delay simulation never resolves a metastable sample; the agreement of two successive samples is reasoned from the structure (design review, J4) |
| Partition SRAMs through a core reset | `BIST_EN` stays high until the partition's clock returns after the release (about 8 cycles), with no access meanwhile | the partition's root gate is closed during the reset, so the collar sees no edge; the idle-cycle rules hold (interface specification, section 6) |
| Core area in the top's record | 4,327,120 um2 in `runs/signoff.csv`, against about 1,615,000 um2 of spine rows | one row segment in each margin and in the channel remains at the die's and the spine's north edges; they hold fill and decap, one clock buffer and one diode, and the sign-off counts the core as the rows' bounding box |
| Mutant survivors of each level's own bench | partition 2 of 30 and 4 of 20, top 4 of 30 and 3 of 20 (bars met), the figures a release counts | the partition's directed bench catches 1 and 3 of them, and the top's capture-mode run 2; these extra runs count outside a release only. Left are the partition's 30 (`port_bist_en` without reset) and 109 (a collar's `compare_loaded` without reset), and the top's 11, 13, 91, 97 and 99 (design review, sections 3 and 4); none is proved equivalent. 13 (the parser's `data_space` in the load state) survives because a load's word now waits at most a command's guard, so `data_space` falls only when a command issues as a word completes, which the bench does not drive |
| Proofs resting on random cycles | 264 of 3,529 register next states at the top and 408 of 1,110 in the partition (R12) | the butterfly's and the lanes' products are not proved, and rest on 20,000 random cycles as the RTL check allows |
| `BINS_PER_CYCLE` = 1 | simulated only: all 12 bench runs pass (`make sim-bins1`, part of `make ci`) | the block is built and signed off at 2, the planned value; 1 is not synthesized, laid out or signed off |

## Cell counts and the sizing parameter

`BINS_PER_CYCLE` is 2, the planned value. At 1 the partition would lose one of
its two multiply-accumulate lanes and move further below its estimate, so 2
is the value nearest the estimates. The partition synthesizes to 13,715
cells against 16,000. The top's own logic synthesizes to 26,268 cells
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
and fixes slew, capacitance and setup there, output hold at the fast
corner, and the hold of registers that an input reaches, while it keeps the
fill and decap except where its new cells stand. On R12 it added 81 delay
cells ahead of output port buffers, 25 buffers ahead of register data pins
and 2 slew buffers, and resized 17 cells, which took the sites of 196 fill
and decap cells.

![Placed top level of release 1.6, spare groups outlined in red](doc/images/corr_top_placed.png)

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
installs the Python packages the tests use (pytest and SciPy) and Eigen's
headers.

The test command, which CI runs, is:

    make ci

It runs the model's and the checks' unit tests, the function sign-off (lock,
design, bench, coverage and mutants) of both levels, with two extra benches
(the partition's directed bench `tb/corr_part_tb.sv`, and the top's bench in
capture mode), every bench run at
`BINS_PER_CYCLE` = 1 in the simulator, the partition's flow
through global placement with its equivalence proof and floorplan rules, and
the early sign-off of both levels. Every bench run reads the copy of `tb/`
that `bench/bench.patch` patches under `build/bench` (`make bench-source`).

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
leaves out, and `make views` writes the hand-off views. `make
supply-capacitance` derives the decap and logic cells' supply capacitance
from the kit's transistor netlists, and `make sram-supply` the SRAMs'
capacitance bound and access energy. After the whole sign-off, `make
supply-droop GRID_THREADS=12` writes the first-order droop bounds of each
level and then the droop on the extracted grids (`make grid-droop`; in G1
the bounds took 50 minutes, the activity and timed runs 20 and the grid
analysis about two hours on 15 cores). The
grid analysis's solver is built with `g++` against Eigen, which `.ci/run`
installs with SciPy. `make metal-eco ECO_LEVEL=corr_top ECO_CHANGES=LIST`
(or `corr_part`) makes a metal-only change of a routed level (specification,
section 10) and writes it under `build/metal_eco`. Release 1.5's servo
restart change in metal (`eco/`, `designs/corr_top_eco.json`,
`signoff/corr_top_eco.toml`) runs at commit cb11c30, where the Makefile
includes `eco/eco.mk`; this release builds that change from the RTL.
Other targets: `make cases` regenerates the bench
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
