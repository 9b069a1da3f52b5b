# turracher-ccm

turracher-ccm is the ingress MAC merger of an 800G switch pipeline. It takes
the eight 100G PCS group streams of one pipeline, each on its own mac_clk,
moves every channel into core_clk through an elastic FIFO that deletes and
inserts idle words to absorb ±100 ppm, paces the channels with a 32-entry
calendar and sends them out on four 256-bit segment lanes, with every frame's
start block on lane 0. It is built in ASAP7 at 1.0625 GHz as eight hardened
`ccm_group` partitions (five two-clock 64x64 SRAMs each) under the `ccm` top.

![Build 6's top ccm from its GDS (build6-top-1), M7 and above hidden: the band's logic gathered at the centre above eight partitions, each with its five SRAMs along its south edge](runs/ccm_build_6.png)

The RTL is frozen at `e5fd435`, which mends four faults of the RTL that
release 1.1 was built from (record `runs/rtl_repair.rst`, design review R27,
R52, R53 and R57). A channel whose slots came two cycles apart could delete twice
and find no head at its third slot inside a frame. A deletion now waits until
the prefetch holds a third entry of the channel, and the refill order serves
a nearly empty channel with three words or more first. Overflow drops just
before a FLUSH write went uncounted, and after power-up a drop made from the
write side's state before its reset could be counted. The counters now
ignore overflow toggles in the drop phase of each handshake, and from the
core side's reset until the first flush after it has ended. A `mac_rst_n` late in a
flush could end the flush for a cycle, so the write side now drops its
acknowledge a mac edge after it raises its request, and the core side takes
the acknowledge twelve cycles after its own reset, once that later
acknowledge has crossed (R56). Each mend has a test that fails on the RTL
before it (`make group-bench-frozen`; for R57 `make group-bench-power-up-frozen`;
for R56 the run from unknown flops,
`make four-state-rtl`), the refill model finds no slot without a head at
prefetch depths 3 and 4 (`make refill-model`), and the sign-off bench's
twelve runs, its coverage and its mutants pass at both levels
(b5-signoff-group-1, b5-signoff-top-1).

Build 6 is the layout of the current flow (record `runs/build_6.rst`):
`make signoff` on a clean checkout of `6f97946` in an empty build on a new
machine, with two commits taken into the same checkout before the stages
that they change ran: stamp files written without a race between the makes
that sign-off's steps start together (`f20f5b3`), and the top's swap stage
with a hold target of 5 ps and mends on the capture side (`a1bdeee`), then
carried on in the same build with `SIGNOFF_KEEP_PASSED=1`. Its partition
repeats build 5's figures at every stage and is **SIGNOFF PASS**, and so is
its kit-update ECO, with no cell changed (b6-signoff-group-1, 29 checks:
setup +14.3 ps at SS, hold +2.9 ps at FF, 34.2 mW; b6-signoff-group-eco-1,
30 checks). The top is **SIGNOFF PASS** (b6-signoff-top-1, 30 checks:
setup +5.8 ps at SS, hold +4.1 ps at FF and +12.3 ps at SS in both modes,
clock-pin slew 56.5 ps, port skew 40.1 ps, IR drop 1.31%, 294.2 mW), and so
is its kit-update ECO (b6-signoff-top-eco-2, 31 checks: [frozen] 0
changes, setup +7.6 ps, hold +4.4 ps at FF). The IR sum and the flat run
(flat-b6-1) pass on them. `make signoff` ends failed on the two steps that
`signoff/pending` lists, the proofs and the four-state runs, and on no
other.

The top's layout does not repeat from one machine to another: build 6's
global route differs from build 5's (29,077 against 29,054 cells), so the
hold left at FF on the configuration inputs differs between machines too.
The swap stage moves every hold path under 5 ps at FF or SS to RVT cells,
gives endpoints still under 5 ps at FF an SLVT driver on their clock leaf,
and last an RVT capture register. In build 6 its own session reads +5.0 ps
of hold at FF and sign-off +4.1 ps (`cfg_in_data[60]` to `beat_data[60]`);
the margin that it leaves on another machine's route is known only from a
run there.

Build 5 (record `runs/build_5.rst`, `make release` at `6c21b32` on another
machine) passed at all four levels in its record runs and at three in its
release runs; the top ECO's release run had not ended when that machine was
replaced. Its flat run passed (flat-b5-1).

The design is not signed off as a whole: two of the project's own checks
fail, each on a row of `signoff/pending` with its figure and cause, so
`make signoff` ends failed on those two steps. Seven of the twelve control
proofs pass and five stay undecided at the time limit (formal-14 to formal-16). The
netlist run from unknown flops fails on one flop's reset logic, and the run
from known power-up states fails on the partition's netlist in
`scan_out[3]` alone, whose chain ends on an unreset synchronizer flop (the
RTL run passes, four-state-b6-1 to four-state-b6-3). A deletion can wait when three channels of
a group take slots faster than their shares, and whether one can wait at a
calendar that paces all four has not been checked (R55). No test pattern
generation has been run for the scan chains.

## Targets and results

Figures are from builds 5 and 6 (records `runs/build_5.rst` and
`runs/build_6.rst`), whose runs `runs/index.rst` lists, all on the RTL of
`e5fd435`. Build 6 is the current flow's layout (the layout, flow and
constraints of `a1bdeee`; figures recorded at `2c10cd0` and, for the top
ECO and the flat run, at `ae4fa5f`): its partition's figures equal build
5's, so partition rows name both builds' runs, and the top's rows give
build 6's top (build6-top-1, runs b6-signoff-top-1 and b6-signoff-top-eco-2
and flat-b6-1 of `make signoff`). Rows that
name only build 5's runs (build5-*, b5-signoff-* record runs and
b5-release-* release runs, from `make release` at `6c21b32`) have no build
6 figure yet. The own checks (flat, IR sum, scan shift, banned counts,
hand-off) ran as steps of the same `make` call as the runs they name. Rows naming top-route-5 come from the floorplan check of an
earlier layout, whose floorplan script is unchanged. Every figure that
depends on the SRAMs rests on their typical-only Liberty, so it is an
estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core_clk setup, partition | 941 ps, 30 ps uncertainty, 5% OCV, SS | +14.3 ps at SS, +267.1 ps at TT, +364.3 ps at FF | b5-signoff-group-1, b5-release-group-1, b6-signoff-group-1 |
| mac_clk setup, partition | 2,560 ps, 75 ps uncertainty, SS | +780.2 ps, extracted | build5-group-1, build6-group-1 (final stage) |
| hold, partition | 10 ps uncertainty, every corner | +2.9 ps at FF, +11.6 ps at SS, +11.9 ps at TT, in both modes | b5-signoff-group-1, b6-signoff-group-1 |
| shift mode, partition | 100 MHz | setup +492.4 ps at SS, hold as above | b5-signoff-group-1, b6-signoff-group-1 |
| clock-pin slew, partition | 60 ps at TT | 34.4 ps | b5-signoff-group-1, b6-signoff-group-1 |
| port skew, partition | 47.05 ps core_clk, 128 ps mac_clk | 31.8 ps core_clk, 54.8 ps mac_clk | b5-signoff-group-1, b6-signoff-group-1 |
| core_clk setup, top | 941 ps, SS | +5.8 ps, +205.9 ps at TT, +272.4 ps at FF | b6-signoff-top-1 |
| hold, top | 10 ps uncertainty, every corner | +4.1 ps at FF, +12.3 ps at SS, +8.9 ps at TT, in both modes | b6-signoff-top-1 |
| shift mode, top | 100 MHz | setup +406.5 ps at SS, hold as above | b6-signoff-top-1 |
| clock-pin slew, top | 60 ps at TT | 56.5 ps | b6-signoff-top-1 |
| slew, top | the kit's 320 ps, 40 ps at partition inputs | 0 pins over; partition pins 31.4 ps at worst (`u_group7/pcs_data[33]`, SS) | b5-signoff-top-1, b6-signoff-top-1 |
| port skew, top | 47.05 ps core_clk | 40.1 ps at SS; 44.9 ps in shift mode, whose limit is 500 ps | b6-signoff-top-1 |
| PCS input delay | 1,000 ps | met in both modes inside the partition; one BUFx4 on each PCS bit and on mac_clk at the top | b5-signoff-group-1, b5-signoff-top-1 |
| port buffers, top | a buffer between each port and logic | 2,344 of 2,344 south ports buffered once below their partition; the electrical check passes | top-check step, b5-signoff-top-1 |
| SLVT share | at most 35% of cells | 0.5% partition, 1.66% top; ECO top 1.93% | build6-group-1, build6-top-1, build6-top-eco-1 |
| SLVT flip-flops, latches and clock gates | none, ahead of the kit update | 0 at both levels | banned step on the final netlists |
| partition starting utilization | 53% | 53.0% at the floorplan, 59.7% routed (sign-off's utilisation) | build5-group-1, b5-signoff-group-1, build6-group-1, b6-signoff-group-1 |
| plain channels | at most 10 um | 4.32 um, no cells | top-check step on build5-top-1 |
| band above the partitions | at least 60 um | 143.10 um | top-check step on build5-top-1 |
| M7 reserved for chip routes | one third | 4,279 of 12,839 tracks | top-check step on build5-top-1 |
| outline | about 3:1, at most the freeze's area | 821.718 x 273.780 um, 3.00:1 (224,970 um²); partition 96.336 x 117.720 um (11,340.7 um²) | b5-signoff-top-1, b5-signoff-group-1 |
| logic cells below x1 | 0 | 0 at both levels | sub-x1 and banned steps |
| static IR drop | 2% over both levels (0.6% partition, 1.4% top) | partition 0.335% VDD, 0.321% VSS; top 1.308% VDD, 1.224% VSS; sums 1.644% and 1.545% | b5-signoff-group-1, b5-signoff-top-1, ir-total step |
| DRC and LVS | kit deck clean | 0 violations and LVS pass at all four levels | b5-release-group-1, b5-release-group-eco-1, b5-release-top-1, b5-signoff-top-eco-1 |
| throughput | 800 Gb/s | 800.000 Gb/s | bench workload, b5-signoff-top-1 |
| refill underflow | no idle block inside a frame | the sign-off bench's `refill_underflow` run and `make bench-underflow` pass, and `make group-bench` at depths 3 and 4; the RTL before the mends fails `make group-bench-frozen` | b5-signoff-top-1, bench-underflow and group-bench steps of build 5 |
| bench, coverage | every run passes, 90% lines and branches | 12 runs: 98.96% and 99.40% (partition), 99.28% and 99.61% (top) | b5-signoff-group-1, b5-signoff-top-1 |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30 and 17 of 20 in control (partition), 30 of 30 and 18 of 20 (top) | b5-signoff-group-1, b5-signoff-top-1 |
| gate-level simulation, top | every run from random and all-one starts | passes | b5-signoff-top-1 |
| scan_en change | settles within the shift period (plan: changed half a period after an edge) | setup +2,097.3 ps at SS, hold +4,422.8 ps at SS and +4,631.6 ps at FF | flat-b6-1 |
| scan shift | every chain shifts | 42 chains of the top and 5 of the partition | scan-shift step |
| flat timing | the levels agree, every copy's clock pins within the views' budgets | passes at every corner and mode: func setup +12.4 ps, func hold +12.3 ps at SS and +2.9 ps at FF, shift hold +18.8 ps at SS and +4.1 ps at FF, boundary hold +14.4 ps at FF; core_clk pins 18.5 to 22.5 ps and mac_clk pins 24.2 to 32.8 ps at FF, within 15 to 30 and 20 to 45 ps | flat-b6-1 |
| partition cells | about 23,000 | 23,438 synthesized, 29,477 placed | b5-signoff-group-1, b6-signoff-group-1 |
| top cells | about 17,000 | 11,447 synthesized, 29,055 placed, without the partitions; 185,741 logic cells over both levels | b5-signoff-top-1 |
| kit update, banned instances | 0 after the ECO | 0 at both ECO levels | group-eco-banned and top-eco-banned steps |
| kit update, partition | every target, outline, pins and macros unmoved | SIGNOFF PASS, 29 checks: placement, pins, pin order and outline 0 changes, 0 cells added, moved, removed or resized (none banned, none needed); setup +7.3 ps at SS, hold +3.9 ps at FF and +8.9 ps at SS, clock-pin slew 35.8 ps, port skew 32.4 ps core_clk and 56.3 ps mac_clk, IR drop 0.34% VDD | b5-signoff-group-eco-1, b5-release-group-eco-1, b6-signoff-group-eco-1 |
| kit update, top | every target, ports, logic, placement, pins and outline unmoved | SIGNOFF PASS, 31 checks: [frozen] 6 of 6 with 0 changes (79 cells resized, none added, moved or removed); 77 cells to SLVT for setup, 1 for slew and one register leaf driver widened from BUFx8 to BUFx10 (74.3 to 66.2 ps), 0 banned; setup +7.6 ps at SS, +187.5 ps at TT; hold +4.4 ps at FF, +12.6 ps at TT, +18.0 ps at SS; clock-pin slew 55.5 ps; port skew 40.4 ps at SS; partition pin slew 32.8 ps; IR drop 1.31% VDD and 1.23% VSS; 295.7 mW | build6-top-eco-1, b6-signoff-top-eco-2 |
| hand-off | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen and ECO | `make handoff`, 15 files at each of the four levels | handoff step |

## Release

A release is `make release` from a clean checkout at the release commit:
`make signoff`, whose four sign-off runs (`ccm_group`, `ccm`, `ccm_group_eco`
and `ccm_eco`) record their figures in `runs/signoff.csv`, then `signoff run
--release` on each of the four, which compares its figures with that record
(the command refuses `--release` and `--record` in one run). A call cut
short may be made again in the same checkout and build with
`SIGNOFF_KEEP_PASSED=1`: layout stages are redone only where their inputs
changed, and steps that passed keep their outcome. The record that the
release compares with is then committed.

Build 5's call ran at `6c21b32` from an empty build in two calls on one
machine, whose stages ran 1.6 to 1.9 times slower than build 4's. The first
(21:47 to 03:28 UTC) took the partition to its views in 2 h 25 min (detailed
route 1 h 34 min on 12 threads), ran its record and release runs at both
levels, and took the top to GDS by 03:11 (detailed route 1 h 44 min on 12
threads). The second (from 05:29 UTC) redid no layout stage and ran the
top's ECO (13 minutes), the top's record run (82 minutes) and the top ECO's
(91 minutes, started beside the first's DRC), the flat run (21 minutes) and
the two top release runs: the top's from 08:12 to 09:32 UTC, and the top
ECO's from 08:57 UTC, whose outcome was not seen because the machine was
replaced before it ended. Build 4's call, on a faster
machine, took 5 h 19 min from an empty build to its last release run.

| level | record run | release run | setup (SS) | hold | clock-pin slew (TT) | IR drop |
|---|---|---|---|---|---|---|
| `ccm_group` | **PASS** (b5-signoff-group-1) | **PASS** (b5-release-group-1) | +14.3 ps | +2.9 ps FF, +11.6 ps SS | 34.4 ps | 0.34% |
| `ccm_group_eco` | **PASS** (b5-signoff-group-eco-1) | **PASS** (b5-release-group-eco-1) | +7.3 ps | +3.9 ps FF, +8.9 ps SS | 35.8 ps | 0.34% |
| `ccm` | **PASS** (b5-signoff-top-1) | **PASS** (b5-release-top-1) | +16.0 ps | +0.97 ps FF, +7.6 ps SS | 55.1 ps | 1.31% |
| `ccm_eco` | **PASS** (b5-signoff-top-eco-1) | not seen (b5-release-top-eco-1, started, machine replaced) | +5.3 ps | +3.1 ps FF, +12.5 ps SS | 54.0 ps | 1.31% |
| flat | **PASS** (flat-b5-1): func setup +14.3 ps, hold +1.0 ps FF, shift hold +12.1 ps SS and +4.1 ps FF, clock pins within the views' budgets | | | | | |

In the same call the IR sum, scan shift, the banned counts (0 at every
level), views-early and the hand-off (15 files at each level) pass; the
proofs (formal-13) and the four-state runs (four-state-b5-2) fail as listed
in `signoff/pending`.

Build 6 ran `make signoff`, not a release, so it wrote no record and has
no release runs; `runs/signoff.csv` holds build 5's record, and a release of
build 6 needs `make release`. Its first call (02:29 to 05:37 UTC) laid out
the partition and ran its steps; its top was laid out by hand in the same
checkout after the first call's layout step had stopped on the stamp race
(04:43 to 07:16 UTC). A second call with `SIGNOFF_KEEP_PASSED=1` (07:16 UTC
until the session's stop) ran the top's steps, and a third (09:53 to 11:47
UTC, next session, same build) redid no layout stage and ran the steps that
had not passed: the top ECO's sign-off run, whose first run the stop had cut
short, the flat run, the proofs and the four-state runs.

| level | sign-off run | setup (SS) | hold | clock-pin slew (TT) | IR drop |
|---|---|---|---|---|---|
| `ccm_group` | **PASS** (b6-signoff-group-1) | +14.3 ps | +2.9 ps FF, +11.6 ps SS | 34.4 ps | 0.34% |
| `ccm_group_eco` | **PASS** (b6-signoff-group-eco-1) | +7.3 ps | +3.9 ps FF, +8.9 ps SS | 35.8 ps | 0.34% |
| `ccm` | **PASS** (b6-signoff-top-1) | +5.8 ps | +4.1 ps FF, +12.3 ps SS | 56.5 ps | 1.31% |
| `ccm_eco` | **PASS** (b6-signoff-top-eco-2) | +7.6 ps | +4.4 ps FF, +18.0 ps SS | 55.5 ps | 1.31% |
| flat | **PASS** (flat-b6-1): func setup +12.4 ps, hold +2.9 ps FF, shift hold +18.8 ps SS and +4.1 ps FF, clock pins within the views' budgets | | | | |

In build 6's calls the top's layout checks, sub-x1, the banned counts (0),
the IR sum, scan shift, views-early and the hand-off (15 files at each
level) pass; the proofs (formal-14 to formal-16) and the four-state runs
(four-state-b6-1 to four-state-b6-3) fail as listed in `signoff/pending`,
and no other step fails.

Every ECO script of `eco/` runs in build 5's flow: the top's swaps and the
clock leaf widening (`eco/widen.tcl`, `eco/apply_widened.tcl`) and the
partition's ECO, which changed no cell. No metal-change script exists.

Release 1.1 (record `runs/release_1_1.rst`) was built from the RTL before
the mends at commit `ffaba69`, with the top's kit-update ECO stage of
`51cf22f` and its sign-off configuration of `421ef79`; its four levels
passed their release runs and its flat run passed (rel11-release-group-3,
rel11-release-group-eco-2, rel11-release-top-1, rel11-release-top-eco-1,
rel11-flat-1). Build 4 (record `runs/build_4.rst`), from the frozen RTL,
passed at all four levels and failed its flat run on the views' mac_clk
budget (24.2 ps at FF against 25 ps, flat-b4-1), which build 5's views
take at 20 ps. Release 1.0 (checkout `996d44d`, record `runs/release_1.rst`)
was not released: its frozen partition missed hold by 0.4 ps at SS on one
SRAM read, and on corrected partition views its top missed hold at three
endpoints (worst −7.1 ps at SS, top-views-1) and its ECO top at five (worst
−8.9 ps, top-eco-views-1).

## RTL freeze

The RTL is frozen at commit `e5fd435`, which mends the refill underflow, the
overflow counts lost before a flush, the one-cycle exit from a flush on a
mac reset and the overflow counted from the write side's power-up state, and
sets the core side's settle count to twelve (`runs/rtl_repair.rst`).
Any later change to the RTL needs a reason from a report, a review or a
failing test. Release 1.1's layouts were built from the RTL before these
mends (`1b4b325`, the same as at `ffaba69`), build 3's from the RTL of
`d382ae5`, before the power-up mend, and builds 4 and 5 from the frozen RTL.

The outlines join the specification's limits at the freeze: the partition's
die is 96.336 x 117.720 um (11,340.7 um²) and the top's is 821.718 x
273.780 um (224,970 um²).

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
with Yosys (read_slang built in), OpenROAD, Verilator, Icarus Verilog, sby,
KLayout and Python 3 with pytest. The ASAP7 kit is read from
OpenROAD-flow-scripts at `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its floorplan and scan check and `signoff run
--early`, the top's synthesis with `signoff run --early`, the sub-x1 cell
count, and the check of the top's early derate against the partition views
that CI writes, with its bad inputs (`make views-early`, `views-early-cases`),
the partition's directed bench on the current RTL, on the RTL before the
refill, overflow and flush mends and on the RTL before the power-up overflow
mend (`make group-bench`, `group-bench-frozen`, `group-bench-power-up-frozen`),
and the refill model (`make refill-model`).

The layout, level by level, and the whole sign-off:

    make ccm_group-final              # ccm_group to its final database and GDS
    make ccm_group-views              # its LEF and Liberty at SS, TT and FF, one session each
    make ccm-gds LEVEL=ccm            # the top, to GDS
    make signoff                      # all of the above, both sign-off runs and the own checks
    make release                      # make signoff with its runs recorded, then signoff run --release on all four
    make formal                       # the partition's control proofs, outside CI

Every stage of the top reads the views of the partition's final database
(`build/ccm_group/views`), so the top starts once the partition is finished.
`make ccm-rc-correlation` compares the top's wire estimate with extraction on
a routed top; the flow's factors come from its run rc-correlation-1.

`make signoff` runs `signoff run` on both levels, then the project's own
checks: the floorplan and scan checks, the sub-x1 count on the final
netlists, the scan shift simulation through every chain (`make scan-shift`),
the four-state reset simulation in Icarus, from unknown flops and from known
power-up states (`make four-state`), flat timing of both netlists with each
partition copy's parasitics at every corner and mode, scan_en's own change
included in shift (`make flat-timing`),
the two levels' IR drops added against 2% (`make ir-total`), the proofs,
the refill underflow run (`make bench-underflow`), the partition's directed
bench on the current RTL and on the RTLs before the mends (`make group-bench`,
`group-bench-frozen`, `group-bench-power-up-frozen`), the refill model (`make refill-model`), and the top's early derate
on the partition copies against the frozen and ECO views (`make views-early`).
The flat run also checks every copy's clock pins against the transition
budgets that the views are taken at (`flow/common/view_budgets.tcl`).
It also builds both ECO levels, counts their banned instances, signs them
off, and collects the hand-off. Each of these steps is a make target of its own,
and `make signoff` runs five at a time (`SIGNOFF_PARALLEL`): the partition's
steps start once its layout and views are built, beside the top's layout,
which is a step too. Every step runs even when another fails, each writes its
outcome and log to `build/signoff/steps`, and the target fails at the end if
any step did. The top's run waits for the partition's, whose result its
`levels` check reads, and the top's run, the top ECO's run, the flat run and
the two top release runs take turns, for memory: each starts once the run
before it has reported the checks that hold the whole design in timing
sessions and enough memory is free (`scripts/wait_turn.sh`, 26 GB, 40 GB for
the flat run), or once that run has ended. `make release` is the same call
with the runs recorded, followed by the four release runs.
Each of these checks fails on the bad inputs kept under `tests/cases`
(`make scan-shift-cases`, `four-state-cases`, `flat-timing-cases`,
`banned-cases`, `pin-order-cases`, `handoff-cases`, `views-early-cases`,
and `eco-widen-cases` on the top ECO's build).

Both levels end their back end with threshold swaps on the routed database,
decided on its extracted wires (`make ccm_group-eco`, `make ccm-eco`). The
partition takes them in each mode. The top's swaps move the cells of every
hold path under 5 ps at either corner to RVT, skipping a swap that would push
a load past 250 ps or take setup under 5 ps; endpoints still under 5 ps at FF
then get an SLVT driver on their register's clock leaf (only registers
clocked after the top's mean, with the setup and hold of the leaf's
registers kept) and last an RVT capture register. They also give an SLVT
driver to every pin over 300 ps of slew and to every partition pin over 38
ps at the slow corner (the views allow 40 ps). A second session in shift
mode, on the same extracted wires, moves the cells of every shift hold path
under 2 ps to RVT. A repair
stage with buffers on the routed top was tried and is not in the flow (`runs/route_4.rst`).

`make handoff` collects, for the partition and the top, frozen and ECO, the
GDS, the abstract LEF, Liberty at SS, TT and FF, the scan-inserted netlist,
SPEF for each corner and the SDC of each mode into `build/handoff/`, with the
top's own timing views (`flow/ccm/views.tcl`). Each level can be collected
alone (`handoff-ccm_group`, `handoff-ccm`, `handoff-ccm_group_eco`,
`handoff-ccm_eco`).

The kit update of the requirements is taken on the frozen final databases:

    make kit-update                   # the updated kit, built at run time in build/kit_update
    make whatif-cap                   # the frozen partition timed with the raised capacitance, changing nothing
    make ccm_group_eco                # the partition's ECO into build/ccm_group_eco
    make ccm_group_eco-banned         # the banned-cell count on its netlist
    make ccm_group_eco-views          # the ECO partition's views, one corner a session
    make ccm_eco                      # the top's ECO on those views into build/ccm_eco
    make ccm_eco-banned               # the banned-cell count on the top's ECO netlist

`signoff/ccm_group_eco.toml` and `signoff/ccm_eco.toml` sign the ECO levels
off with the updated extraction rules at every corner and a `[frozen]` table
on the frozen databases. The top's ECO swaps cells between threshold flavours
by default, and where a register clock leaf stays over 72 ps at SS with an
SLVT driver, it widens the driver in place into the fill beside it, checking
that every routed via still lands on the wider cell's pins
(`eco/widen.tcl`, `eco/apply_widened.tcl`). With `ECO_BUFFER_LIMIT` above zero it also places clock and hold
buffers and routes their nets, which has not yet run to its end (its detailed
route needs about 25 GB).
`make pin-order` writes the pin tables of `doc/pin_order.rst` from the final
DEFs, and `make pin-order-check` compares them with the layout.

Build products go to `build/`, which is best a link to a folder outside the
checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `ccm` and `ccm_group`, one module per file |
| `tb/` | the top-level testbench and the SRAM model |
| `model/` | the Python reference model |
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), integration notes and the design review table |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | Yosys and OpenROAD stage scripts of both levels |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and the layout picture |
| `formal/` | SVA properties and their proofs |
| `runs/` | the runs table and the run records |
