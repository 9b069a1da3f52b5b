# turracher-ccm

turracher-ccm is the ingress MAC merger of an 800G switch pipeline. It takes
the eight 100G PCS group streams of one pipeline, each on its own mac_clk,
moves every channel into core_clk through an elastic FIFO that deletes and
inserts idle words to absorb ±100 ppm, paces the channels with a 32-entry
calendar and sends them out on four 256-bit segment lanes, with every frame's
start block on lane 0. It is built in ASAP7 at 1.0625 GHz as eight hardened
`ccm_group` partitions (five two-clock 64x64 SRAMs each) under the `ccm` top.

![Build 4's top ccm from its GDS (build4-top-1), M7 and above hidden: the band's logic gathered at the centre above eight partitions, each with its five SRAMs along its south edge](runs/ccm_build_4.png)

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
(fn-power-up-group, fn-power-up-top).

Build 4 lays both levels out from the frozen RTL with `make release` in an
empty build, with the flow of `17544fd` and the release's memory turns of
`f4c228b` (record `runs/build_4.rst`). Its partition is routed with 0
violations and is **SIGNOFF PASS** in its record and release runs
(b4-signoff-group-1, 28 checks: setup +14.3 ps at SS, hold +2.9 ps at FF,
34.2 mW; b4-release-group-1), and so is its kit-update ECO, with placement,
pins, pin order and outline frozen and no cell changed
(b4-signoff-group-eco-1, b4-release-group-eco-1). The top, laid out on the
partition's final views, is **SIGNOFF PASS** in its record run
(b4-signoff-top-1, 29 checks: setup +6.5 ps at SS, hold +0.71 ps at FF,
clock-pin slew 55.1 ps, IR drop 1.31%), and so is its kit-update ECO
(b4-signoff-top-eco-1, 30 checks: [frozen] 0 changes, 41 cells resized,
setup +9.5 ps, hold +2.7 ps). All four levels pass their release runs in
the same build (b4-release-group-1, b4-release-group-eco-1,
b4-release-top-1, b4-release-top-eco-1), and the IR sum, scan shift, the
banned counts and the hand-off pass on build 4. Its flat run fails: timing
passes at every corner and mode (func hold +0.7 ps at FF), but four
partition copies' mac_clk pins see 24.2 ps at FF, under the 25 ps at which
the views were taken, so the top's sign-off rests on views of a transition
that those pins do not see. The views of the next layout take 20 ps
(`7ac465c`). `make release` therefore fails on build 4, on the flat run and
on the proofs and four-state runs listed below, and build 4 is not released.

Release 1.1 is the last release, with its four levels and its flat run passed. It was
built from the RTL before the mends at commit `ffaba69` (layout, flow,
constraints and RTL), with the top's kit-update ECO stage of `51cf22f` and
its sign-off configuration of `421ef79` (section Release): every level passes
its release run, and the flat run, the IR sum, scan shift, the banned counts
and the hand-off pass in the same build. The table below gives its figures.

Three of the project's own checks fail on build 4, each on a row of
`signoff/pending` with its figure and cause: the flat run's budget miss
described above, seven of the twelve control
proofs pass and five stay undecided (formal-11), and the netlist run from
unknown flops fails on one flop's reset logic, while the run from known
power-up states fails on build 4's netlist in `scan_out[3]` alone, whose
chain ends on an unreset synchronizer flop (the RTL run passes,
four-state-b4-1). A deletion can wait when three channels of a group take
slots faster than their shares, and whether one can wait at a calendar that
paces all four has not been checked (R55). No test pattern generation has
been run for the scan chains.

## Targets and results

Figures are from release 1.1's build (record `runs/release_1_1.rst`), whose
runs `runs/index.rst` lists: the layout, flow, constraints and RTL of commit
`ffaba69`, the top ECO's stage of `51cf22f` and its configuration of
`421ef79`, except in the rows that name the RTL of `f8cca4f` or `d382ae5`.
rel11-group-2 and rel11-top-3 are the partition's and the top's layouts, rel11-signoff-* the record runs
and rel11-release-* the release runs of `signoff run`; both kinds judge the
same databases. The own checks (flat, IR sum, scan shift, banned counts,
hand-off) ran as steps of the same `make release`. Every figure that depends
on the SRAMs rests on their typical-only Liberty, so it is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| setup and hold, partition, build 4 | 941 ps core_clk at SS, hold at every corner | SIGNOFF PASS, 28 checks: setup +14.3 ps at SS, hold +2.9 ps at FF and +11.6 ps at SS, clock-pin slew 34.4 ps, port skew 31.8 ps core_clk and 54.8 ps mac_clk, IR drop 0.34% VDD and 0.32% VSS; layout of commit `17544fd` on the RTL of `e5fd435` (picture `runs/ccm_group_build_4.png`) | b4-signoff-group-1, b4-release-group-1 |
| setup and hold, top, build 4 | 941 ps core_clk at SS, hold at every corner | SIGNOFF PASS, 29 checks: setup +6.5 ps at SS, +187.3 ps at TT, +258.4 ps at FF; hold +0.71 ps at FF, +4.2 ps at TT, +7.5 ps at SS in both modes; clock-pin slew 55.1 ps; port skew 40.0 ps core_clk; partition pin slew 31.4 ps at worst (40 ps limit); IR drop 1.31% VDD and 1.22% VSS (sums with the partition 1.64% and 1.55%); 294.2 mW; 29,055 placed cells, 185,741 over both levels; layout of commit `17544fd` (picture `runs/ccm_build_4.png`) | b4-signoff-top-1, ir-total step |
| core_clk setup, partition | 941 ps, 30 ps uncertainty, 5% OCV, SS | +16.3 ps at SS, +262.8 ps at TT, +364.9 ps at FF | rel11-release-group-3 |
| mac_clk setup, partition | 2,560 ps, 75 ps uncertainty, SS | +811.2 ps, extracted | rel11-group-2 (final stage) |
| hold, partition | 10 ps uncertainty, every corner | +3.4 ps at FF, +5.4 ps at SS, +9.7 ps at TT, in both modes | rel11-release-group-3 |
| shift mode, partition | 100 MHz | setup +539.6 ps at SS, hold as above | rel11-release-group-3 |
| clock-pin slew, partition | 60 ps at TT | 34.1 ps | rel11-release-group-3 |
| port skew, partition | 47.05 ps core_clk, 128 ps mac_clk | 38.1 ps at worst | rel11-release-group-3 |
| core_clk setup, top | 941 ps, SS | +5.9 ps, +202.2 ps at TT, +267.6 ps at FF | rel11-release-top-1 |
| hold, top | 10 ps uncertainty, every corner | +0.1 ps at FF, +2.5 ps at SS, +4.9 ps at TT, in both modes | rel11-release-top-1 |
| clock-pin slew, top | 60 ps at TT | 57.3 ps | rel11-release-top-1 |
| slew, top | the kit's 320 ps, 40 ps at partition inputs | 0 pins over (electrical check) | rel11-release-top-1 |
| port skew, top | 47.05 ps core_clk | 40.6 ps | rel11-release-top-1 |
| PCS input delay | 1,000 ps | met in both modes inside the partition; one BUFx4 on each PCS bit and on mac_clk at the top | rel11-release-group-3, rel11-release-top-1 |
| port buffers, top | a buffer between each port and logic | 2,344 of 2,344 south ports buffered once below their partition; the electrical check passes | top-check step, rel11-release-top-1 |
| SLVT share | at most 35% of cells | 0.5% partition, 1.6% top; ECO top 1.65% | rel11-group-2, rel11-top-3, rel11-top-eco-3 |
| SLVT flip-flops, latches and clock gates | none, ahead of the kit update | 0 at both levels | banned step on the final netlists |
| partition starting utilization | 53% | 53.06% at the floorplan, 59.5% routed (sign-off's utilisation) | group-route-1, rel11-release-group-3 |
| plain channels | at most 10 um | 4.32 um, no cells | top-route-5 (floorplan script unchanged since) |
| band above the partitions | at least 60 um | 143.10 um | top-route-5 (floorplan script unchanged since) |
| M7 reserved for chip routes | one third | 4,280 of 12,840 tracks | top-route-5 (floorplan script unchanged since) |
| outline | about 3:1, at most the freeze's area | 821.718 x 273.780 um, 3.00:1 (224,970 um²); partition 96.336 x 117.720 um (11,340.7 um²) | rel11-release-top-1, rel11-release-group-3 |
| logic cells below x1 | 0 | 0 at both levels | sub-x1 and banned steps |
| static IR drop | 2% over both levels (0.6% partition, 1.4% top) | partition 0.336% VDD, 0.321% VSS; top 1.307% VDD, 1.223% VSS; sums 1.643% and 1.544% | rel11-signoff-group-3, rel11-signoff-top-3, ir-total step |
| DRC and LVS | kit deck clean | 0 violations and LVS pass at all four levels | rel11-release-group-3, rel11-release-group-eco-2, rel11-release-top-1, rel11-release-top-eco-1 |
| throughput | 800 Gb/s | 800.000 Gb/s | bench workload, rel11-release-top-1 |
| refill underflow | no idle block inside a frame | RTL of `f8cca4f`: the sign-off bench's `refill_underflow` run and `make bench-underflow` pass for seeds 1 to 24, and `make group-bench` at depths 3 and 4; release 1.1's RTL fails all three | bench12-group, bench12-top, rtl-repair-1 |
| bench, coverage | every run passes, 90% lines and branches | RTL of `e5fd435`, 12 runs: 98.96% and 99.41% (partition), 99.28% and 99.61% (top) | fn-power-up-group, fn-power-up-top |
| mutants | 26 of 30, and 14 of 20 in control | RTL of `e5fd435`: 28 of 30 and 17 of 20 in control (partition), 30 of 30 and 18 of 20 (top) | fn-power-up-group, fn-power-up-top |
| gate-level simulation, top | every run from random and all-one starts | passes | rel11-release-top-1 |
| scan_en change | settles within the shift period (plan: changed half a period after an edge) | setup +1,933.8 ps at SS, hold +4,400.2 ps at SS and +4,663.3 ps at FF | rel11-flat-1 |
| scan shift | every chain shifts | 42 chains of the top and 5 of the partition | scan-shift step |
| flat timing, build 4 | the levels agree, every copy's clock pins within the views' budgets | FAIL: timing passes at every corner and mode (func setup +11.4 ps, func hold +7.5 ps at SS and +0.7 ps at FF, shift hold +4.1 ps at FF, boundary hold +12.1 ps), but the mac_clk pins of u_group1 to u_group4 see 24.2 ps at FF against the views' 25 ps; the next layout's views take 20 ps (`7ac465c`) | flat-b4-1 |
| flat timing | the levels agree | passes at every corner and mode: func setup +11.7 ps, func hold +0.1 ps at FF, shift hold +6.0 ps at SS and +6.3 ps at FF, boundary hold +6.0 ps | rel11-flat-1 |
| partition cells | about 23,000 | 23,349 synthesized, 29,297 placed | rel11-release-group-3 |
| top cells | about 17,000 | 11,447 synthesized, 29,055 placed, without the partitions; 185,061 logic cells over both levels | rel11-release-top-1 |
| kit update, banned instances | 0 after the ECO | 0 at both ECO levels | group-eco-banned and top-eco-banned steps |
| kit update, partition, build 4 | every target, outline, pins and macros unmoved | SIGNOFF PASS, 29 checks: placement, pins, pin order and outline 0 changes, 0 cells resized (none banned, none needed); setup +7.3 ps at SS, hold +3.9 ps at FF and +8.9 ps at SS, clock-pin slew 35.8 ps, port skew 32.4 ps core_clk and 56.3 ps mac_clk, IR drop 0.34% VDD; ECO of commit `17544fd` on the layout above | b4-signoff-group-eco-1, b4-release-group-eco-1 |
| kit update, partition | every target | SIGNOFF PASS: setup +11.8 ps, hold +3.9 ps at FF and +4.2 ps at SS, clock-pin slew 35.5 ps | rel11-release-group-eco-2 |
| kit update, top, build 4 | every target, ports, logic, placement, pins and outline unmoved | SIGNOFF PASS, 30 checks: [frozen] 6 of 6 with 0 changes, 41 cells resized (40 to SLVT for setup, one register leaf driver widened from BUFx8 to BUFx10 into the fill beside it, 72.6 to 64.6 ps), 0 banned; setup +9.5 ps at SS, +182.7 ps at TT; hold +2.7 ps at FF, +7.8 ps at TT, +12.5 ps at SS; clock-pin slew 54.0 ps; port skew 40.2 ps; partition pin slew 32.8 ps; IR drop 1.31% VDD and 1.23% VSS; 295.7 mW | b4-signoff-top-eco-1 |
| kit update, top | every target | SIGNOFF PASS: setup +5.5 ps at SS, hold +2.0 ps at FF and +12.8 ps at SS, clock-pin slew 56.6 ps (one leaf driver widened from BUFx8 to BUFx10), port skew 42.4 ps, IR drop 1.31%, 37 cells resized and none added, moved or removed | rel11-release-top-eco-1, rel11-top-eco-4 |
| hand-off | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen and ECO | `make handoff`, 15 files at each of the four levels | handoff step |

## Release

A release is `make release` from a clean checkout at the release commit:
`make signoff`, whose four sign-off runs (`ccm_group`, `ccm`, `ccm_group_eco`
and `ccm_eco`) record their figures in `runs/signoff.csv`, then `signoff run
--release` on each of the four, which compares its figures with that record
(the command refuses `--release` and `--record` in one run). In build 4's
call the partition took 1 h 20 min from synthesis to its views (53 min of
it detailed route on 12 threads), the top 1 h 23 min from synthesis to GDS
(42 min of it detailed route on 12 threads), each partition sign-off run
25 to 41 minutes beside the top's layout, the top's record run 42 minutes
and the top ECO's 44, the second starting beside the first's DRC, and the
flat run 10 minutes.The top's release run
started after the flat run and the top ECO's beside its DRC. The whole call,
from an empty build to the last release run, took 5 h 19 min (16:13 to
21:32 UTC, with a stop of six minutes at 18:57 to take up the memory turns,
after which the call went on with `SIGNOFF_KEEP_PASSED=1`).
The call may then be made again in the same
checkout and build with `SIGNOFF_KEEP_PASSED=1`: layout stages are
redone only where their inputs changed, and steps that passed keep their
outcome. The record that the release compares with is then committed.

Release 1.1 ran in one checkout with one build over five sessions (record
`runs/release_1_1.rst`). The checkout stood at `ffaba69` until the top's
release run had passed, and was then moved to `51cf22f` and `421ef79`,
whose changes from `ffaba69` are the top ECO's clock driver widening
(`eco/`, `flow/eco.mk`, a test case), one line of `signoff/ccm_eco.toml`,
the removal of the flat timing pending row, and documents. No layout, flow,
constraint or RTL input of the frozen levels changed, so their layouts and
passed steps stand.

| level | record run | release run | setup (SS) | hold | clock-pin slew (TT) | IR drop |
|---|---|---|---|---|---|---|
| `ccm_group` | **PASS** (rel11-signoff-group-3) | **PASS** (rel11-release-group-3) | +16.3 ps | +3.4 ps FF, +5.4 ps SS | 34.1 ps | 0.34% |
| `ccm_group_eco` | **PASS** (rel11-signoff-group-eco-2) | **PASS** (rel11-release-group-eco-2) | +11.8 ps | +3.9 ps FF, +4.2 ps SS | 35.5 ps | 0.34% |
| `ccm` | **PASS** (rel11-signoff-top-3) | **PASS** (rel11-release-top-1) | +5.9 ps | +0.1 ps FF, +2.5 ps SS | 57.3 ps | 1.31% |
| `ccm_eco` | FAIL on one configuration line (rel11-signoff-top-eco-4), see below | **PASS** (rel11-release-top-eco-1) | +5.5 ps | +2.0 ps FF, +12.8 ps SS | 56.6 ps | 1.31% |
| flat | **PASS** (rel11-flat-1): func setup +11.7 ps, hold +0.1 ps FF, shift hold +6.0 ps SS and +6.3 ps FF | | | | | |

Every level of release 1.1 passes its release run, which compares its
figures with the record in `runs/signoff.csv`. The top ECO's first record
run (rel11-signoff-top-eco-3) failed clock-pin slew on one pin (61.3 ps), and
its second (rel11-signoff-top-eco-4, on the widened leaf) failed only because
the [frozen] table carried a fill exception that matched no change. Its
figures, which the release run compared with, do not depend on that line.
The flat run, the IR sum, scan shift, the banned counts (0 at every level)
and the hand-off (15 files at each level) pass in the same build. On that
RTL the proofs (8 of 12), the run from unknown flops and the refill
underflow run failed. One `make release` from an empty build
does not fit in one session on this machine: the partition alone took
4 h 05 min to its views and the top's detailed route 3 h 03 min (rel11-group-2,
rel11-top-3).

Release 1.0 (checkout `996d44d`, record `runs/release_1.rst`) was not
released: its frozen partition missed hold by 0.4 ps at SS on one SRAM read,
and on corrected partition views its top missed hold at three endpoints
(worst −7.1 ps at SS, top-views-1) and its ECO top at five (worst −8.9 ps,
top-eco-views-1).

## RTL freeze

The RTL is frozen at commit `e5fd435`, which mends the refill underflow, the
overflow counts lost before a flush, the one-cycle exit from a flush on a
mac reset and the overflow counted from the write side's power-up state, and
sets the core side's settle count to twelve (`runs/rtl_repair.rst`).
Any later change to the RTL needs a reason from a report, a review or a
failing test. Release 1.1's layouts were built from the RTL before these
mends (`1b4b325`, the same as at `ffaba69`), build 3's from the RTL of
`d382ae5`, before the power-up mend, and build 4's from the frozen RTL.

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
partition takes them in each mode. The top's swaps also give an SLVT driver
to every pin over 300 ps of slew and to every partition pin over 38 ps at the
slow corner (the views allow 40 ps), and skip a hold swap that would push a
load past 250 ps. A second session in shift mode, on the same extracted
wires, moves the cells of every shift hold path under 2 ps to RVT. A repair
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
