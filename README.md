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

**Status: not signed off.** Both levels are routed to GDS and have had a
whole sign-off run. Every layout, timing and deck check passes at both
levels (setup and hold in all three modes at the slow, typical and fast
corners, DRC, LVS, antennas, IR drop), and the power ratios and the clock
insertion cap are met. The open items are function checks (mutant scores of
the partition, gate-level runs and the equivalence of the scan inputs of
`u_part0` at the top), the levels check, and the project's own flat timing
check, which finds hold misses that the top's view-based sign-off does not
report.
They are listed in `signoff/pending` and below.

**RTL freeze: commit e2e9162.** Later RTL changes need a reason from a
report, a review or a failing test, cited in their commit message.

## Targets and results

The layout and sign-off figures come from the whole sign-off runs of both
levels on the RTL of commit 074d2fe with the layout scripts of commit
5a2522c. Commits e2e9162 and c3a2638 change the form of two RTL writes (not
their logic) and the bench, and were not laid out again. The own checks'
outputs are under `runs/own_checks/`. Runs are listed in
[runs/README.rst](runs/README.rst), and report excerpts are under
`runs/corr_part_signoff/` and `runs/corr_top_signoff/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner, partition | 8.695 ns | setup +1.018 ns, hold +0.051 ns (fast) | P06, whole sign-off |
| Core clock, slow corner, top | 8.695 ns | setup +0.436 ns, hold +0.081 ns (fast) | T10, whole sign-off |
| Flat timing across both levels | no negative slack | setup +0.043 ns, hold -2.93 ns at the fast corner (open) | own check `flat_timing`, T10 and P06 netlists |
| Four-candidate epoch | under 34,000 cycles | 28,651 cycles | bench `workload` |
| Bins per product (accumulate cycles x bins per cycle) | at most 1,024 | 512 x 2 = 1,024 | bench `workload` |
| Broadcast read to accumulator write | at most 10 cycles | 9 edges, asserted in RTL | bench, every run |
| Clock insertion delay, partitions included | at most 5.1 ns | 4.90 ns (flow report), 5.05 ns (own flat check, partition wires not annotated) | T10, own check `insertion_delay` |
| Idle power | at most 15% of full load | 11.4% (3.53 of 31.1 mW) | own check `power_ratios`, T09 netlists |
| One-candidate load | at most 12% of the busy partition | 0.89% worst gated partition | own check `power_ratios`, T09 netlists |
| Static IR drop, top | at most 1.0% | 0.586% at the four-product window | T10, whole sign-off |
| Static IR drop, partition | at most 0.6% | 0.139% at the four-product window | P06, whole sign-off |
| Sum at 1.25 x peak | at most 2.0% | 0.91% (1.25 x (0.586 + 0.139)) | own check `ir_sum` |
| Partition starting utilization | 52% | 52.0% | P05 |
| Channels between partitions | at most 30 um | 29.76 um | T03 |
| Partition cells | estimate 16,000, ceiling 32,000 | 13,652 synthesized | P05 |
| Top's own cells | estimate 15,000, ceiling 30,000 | 25,797 synthesized | T10 |
| Coverage, top bench | 90% lines and branches | 98.3% lines, 97.0% branches | T10, whole sign-off |

The IR figures are judged at the four-product window's power; the own check
scales the sum of both levels linearly to 1.25 times that power.

## Open items

| Item | Figure | Cause |
|---|---|---|
| Partition mutants | 24 of 30 caught (85% needed), control 13 of 20 | survivors change nothing visible at the ports: unreset synchronizer and port flops, a clock gate's test pin, enables that only save power |
| Top equivalence and RTL check | 4 of 1,396 partition inputs differ | the layout stitches the top's chains ahead of `u_part0`'s scan inputs, and the sign-off's list of inserted scan ports takes top ports only |
| Top gate-level runs | all runs stopped at 4 ns on a partition assertion | a netlist from random values saw no reset edge before the first clock edge; the bench now gives one, not yet rerun |
| Levels | the partition's whole run predates RTL edits of the top | the partition must run again on the committed RTL, then the top |
| Flat timing | hold -2.93 ns at the fast corner in func and bist | on the capture FIFO's reset-synchronizer paths, which the top's sign-off reports as met; the flat run did not annotate the partition copies' wires, so the cause is not settled |
| Flat insertion delay | 5.05 ns, within 5.1 ns | the flat run did not annotate the partition copies' wires, so the figure is not complete |

## Cell counts and the sizing parameter

`BINS_PER_CYCLE` is 2, the planned value. At 1 the partition would lose one of
its two multiply-accumulate lanes and move further below its estimate, so 2
is the value nearest the estimates. The partition synthesizes to 13,652 cells
against 16,000. The top's own logic synthesizes to 25,797 cells against
15,000. Its excess is in the FFT butterfly (about 5,900 cells, four 16x16
products over two stages), the peak unit (about 5,000 cells: two squares for
the power, the serial divider and the CORDIC) and the twiddle ROM (about
1,100 cells). Nothing was padded or cut to approach the estimates.

## Layout

| Level | Die | Core | Notes |
|---|---|---|---|
| corr_part | 1,593.60 x 808.92 um | 1,573.44 x 786.24 um | ports on Metal4, south edge, eastern half |
| corr_top | 3,337.44 x 2,328.48 um | as the die, less one row at each edge | 700 um spine, 29.76 um channels, 60 um margins |

## Building and testing

The project needs the installed sign-off command `signoff`, and the
synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions, together with
OpenROAD-flow-scripts and the IHP SG13G2 kit. `.ci/run` installs the Python
packages the tests use.

The test command, which CI runs, is:

    make ci

It runs the model's and the checks' unit tests, the function sign-off (lock,
design, bench, coverage and mutants) of both levels, the partition's flow through
global placement with its equivalence proof and floorplan rules, and the
early sign-off of both levels.

Other targets: `make cases` regenerates the bench vectors from the reference
model, `make sim` runs every bench run in the simulator, `make part-place` and
`make top-place` build each level through placement, and `make signoff`
rebuilds every level and runs the whole sign-off and the project's own
checks.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan,
  clocking and derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and the
  outcome of every conflict.
- [doc/design_review.rst](doc/design_review.rst): review findings and what
  covers them.
- [flow/corr_part/README.rst](flow/corr_part/README.rst): the partition's
  physical design.
