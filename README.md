# turracher-ccm

turracher-ccm is the ingress MAC merger of an 800G switch pipeline. It takes
the eight 100G PCS group streams of one pipeline, each on its own mac_clk,
moves every channel into core_clk through an elastic FIFO that deletes and
inserts idle words to absorb ±100 ppm, paces the channels with a 32-entry
calendar and sends them out on four 256-bit segment lanes, with every frame's
start block on lane 0. It is built in ASAP7 at 1.0625 GHz as eight hardened
`ccm_group` partitions (five two-clock 64x64 SRAMs each) under the `ccm` top.

![The top ccm of top-eco-10 from its GDS, M7 and above hidden: the band's logic gathered at the centre above eight partitions, each with its five SRAMs along its south edge](runs/ccm_final.png)

Release 1.0 is not released (section Release): in its clean build both ECO
levels pass their release runs, while the frozen partition misses hold by
0.4 ps at SS on one SRAM read and the top fails on it. After those runs the
partition's timing views were found kind to hold at the top (design review
R38, `runs/views_early.rst`): each clock-to-output arc held the partition's
latest arrival, and the input checks were taken at an ideal clock edge. Every
top-level hold figure below, release 1.0's included, was signed off on such
views. The views and the top's constraints are corrected, and on the
corrected views release 1.0's top misses hold at two endpoints at FF (worst
−2.6 ps) and one at SS (−7.1 ps, where the flat run reads −3.5 ps), in the
timing session top-views-1, and its ECO top at five (worst −8.9 ps,
top-eco-views-1). Release 1.1 takes the partition's SRAM read hold
fix and the corrected views; its second build, at `ffaba69` from an empty
build, has signed off both partition levels in their record and release
runs and the top in its record run (rel11-signoff-top-3: SIGNOFF PASS,
setup +5.9 ps, hold +0.1 ps); the top ECO's record run fails on its clocks
check alone, the flat run passes, and the top release runs are not finished
(`runs/release_1_1.rst`, section Fourth session). Earlier builds of the same frozen flow are signed off,
as follows, on the views of their time.

Both frozen levels are **signed off** by the sign-off command. The partition `ccm_group` is SIGNOFF PASS in
signoff-8 (group-route-6's database, with the shift constraints of this
pass), and the top `ccm` is SIGNOFF PASS in signoff-top-8 on top-eco-10: 29
checks, setup +5.2 ps and hold +0.5 ps at the worst corner, port skew 39.6 ps
against 47.05 ps. The top was built again from synthesis with port registers
left out of the useful-skew step and hold searched at both corners in its
swap stage (top-route-9). The partition's kit-update ECO `ccm_group_eco` is
SIGNOFF PASS (signoff-group-eco-3). The top's kit-update ECO `ccm_eco` is
not signed off: signoff-top-eco-4 on top-kit-3 failed clock-pin slew on one
pin (62.7 ps against 60 at TT), which the ECO stage now mends (top-kit-4,
59.6 ps in a partial run) without a full sign-off run yet.

The RTL has one known functional fault, open at high severity in the design
review (R27): in 4x25G a channel that deletes in two slots in a row can find
its prefetch empty at its third slot, when the refill of the cycle after the
first deletion went to another channel, and an idle block then goes out inside
a frame. Every input of the case is within the interface specification. The
bench's `refill_underflow` run (`make bench-underflow`) shows it on every seed
tried and stays in as a listed miss. A trial refill rule, not taken into the
RTL, passes that run on every seed but costs 60 ps of core_clk setup at
placement and one proof, and a cycle model of the refill finds a case with
three channels of a group that no refill order covers at the accepted depth
of 4 (record `runs/refill_trial.rst`). Closing the finding needs a prefetch
depth of 5 or an interface rule that spaces a group's slots further, both
outside the specification as it stands. The control proofs do not see it because
their environment paces each channel's slots at its nominal share of the
group's, which the interface specification does not require: with the
interface's own rule a bounded search breaks the decision's check at step 64
(`runs/formal.rst`). Run again without that pacing, seven proofs still
pass, prefetch_ready fails and rtl_checks is undecided (formal-relax-1).

Three more of the project's own checks stay open, each on a row of
`signoff/pending` with its figure and cause. The flat timing run misses setup
by 5.4 ps on one request path, which the partition's views read kinder for
lack of the partition's own on-chip variation (the view script now adds it,
for the next build). Its hold miss on 64 top output ports came from the
check's own port reference, which now takes the top's registers as the top's
sign-off does (func hold +0.5 ps at FF, flat-9ff). Four of the twelve control proofs stay
undecided, and the netlist run from unknown flops fails on one flop's reset
logic. Release 1.0 is under way and not signed off (`runs/release_1.rst`).
`runs/route_6.rst` records the last closure pass.

## Targets and results

Figures are from the runs named in the table, which `runs/index.rst` lists.
The partition's come from group-route-6 and signoff-8 (flow of commit
`47d1e46`, RTL of `1b4b325`, its ECO stage run again at `bcdf569` with the same
swaps; signed off with the constraints of `a8ba6a0`). The top's come from
top-route-9, top-eco-10 and signoff-top-8 (flow of commit `19147b7`, on the
partition views that commit writes). flat-8 and the scan shift run used the
checks of `8cf56cb`, flat-9ff the flat check of `9f36ade`, flat-10se the one of `4e0bf53`, the
refill underflow run (bench-underflow-1) the bench of `c211475`, top-kit-3 the ECO scripts of `19147b7` and top-kit-4
those of `8759c14`. Release 1.0's runs (rel-*) come from its checkout at `996d44d`; top-views-1 and
top-eco-views-1 time its final databases on views written by the view script of `4193258`
(record `runs/views_early.rst`). Every figure that depends on the SRAMs rests on their
typical-only Liberty, so it is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core_clk setup, partition | 941 ps, 30 ps uncertainty, 5% OCV, SS | +15.5 ps, extracted | signoff-8 |
| mac_clk setup, partition | 2,560 ps, 75 ps uncertainty, SS | +807.6 ps, extracted | group-route-6 |
| hold, partition | 10 ps uncertainty, every corner | +3.1 ps at FF, +6.4 ps at SS | signoff-8 |
| shift mode, partition | 100 MHz | setup +465.7 ps against the crossings' 800 ps bound, hold +3.1 ps | signoff-8 |
| clock-pin slew, partition | 60 ps at TT | 36.1 ps, 0 of 8,309 pins over | signoff-6 |
| port skew, partition | 47.05 ps core_clk, 128 ps mac_clk | 26.2 ps and 38.1 ps at SS | signoff-6 |
| core_clk setup, top | 941 ps, SS | +5.2 ps, +202.6 ps at TT, +266.9 ps at FF | signoff-top-8 |
| hold, top | 10 ps uncertainty, every corner | +0.5 ps at FF, +2.2 ps at SS, +4.2 ps at TT, in both modes | signoff-top-8 |
| clock-pin slew, top | 60 ps at TT | 58.6 ps (slot_index[15]) | signoff-top-8 |
| slew, top | the kit's 320 ps, 40 ps at partition inputs | 0 pins over | signoff-top-8 |
| port skew, top | 47.05 ps core_clk | 39.6 ps at SS, 29.5 ps at TT, 24.2 ps at FF | signoff-top-8 |
| PCS input delay | 1,000 ps | met in both modes inside the partition; one BUFx4 on each PCS bit and on mac_clk at the top | signoff-8, signoff-top-8 |
| port buffers, top | a buffer between each port and logic | every port: 2,344 south ports under the partitions, 1,289 more at their pins | signoff-top-8 |
| SLVT share | at most 35% of cells | 0.4% partition, 1.3% top | group-route-6, top-eco-10 |
| SLVT flip-flops, latches and clock gates | none, ahead of the kit update | 0 at both levels | banned count on the final netlists |
| partition starting utilization | 53% | 53.06% at the floorplan, 59.6% routed | group-route-1, signoff-6 |
| plain channels | at most 10 um | 4.32 um, no cells | top-route-5 |
| band above the partitions | at least 60 um | 143.10 um | top-route-5 |
| M7 reserved for chip routes | one third | 4,280 of 12,840 tracks | top-route-5 |
| outline | about 3:1, at most the freeze's area | 821.718 x 273.780 um, 3.00:1; partition 96.336 x 117.720 um | signoff-top-8, signoff-8 |
| logic cells below x1 | 0 | 0 at both levels | banned count on the final netlists |
| static IR drop | 2% over both levels (0.6% partition, 1.4% top) | partition 0.34% VDD, 0.32% VSS; top 1.31% VDD, 1.22% VSS; sums 1.64% and 1.54% | signoff-8, signoff-top-8, make ir-total |
| DRC and LVS | kit deck clean | 0 violations and LVS pass at both levels | signoff-8, signoff-top-8 |
| throughput | 800 Gb/s | 800.000 Gb/s | bench workload, signoff-6 |
| refill underflow | no idle block inside a frame | fails: the `refill_underflow` run stops on the decision's assertion for seeds 1 to 24 (open, R27) | `make bench-underflow` |
| bench, coverage | every run passes, 90% lines and branches | 98.9% and 99.4% (partition), 99.3% and 99.6% (top) | signoff-8, signoff-top-8 |
| mutants | 26 of 30, and 14 of 20 in control | 100% and 90% in control (partition, mutants-6), 100% and 90% (top) | mutants-6, signoff-top-8 |
| gate-level simulation, top | every run from random and all-one starts | passes | signoff-top-8 |
| scan_en change | settles within the shift period (plan: changed half a period after an edge) | setup +1,965.6 ps at SS, hold +4,433.8 ps, at 68,749 of 68,749 SE pins | flat-10se |
| scan shift | every chain shifts | 42 chains of the top and 5 of the partition at their traced lengths, 68,287 flops | make scan-shift on top-eco-10 |
| flat timing | the levels agree | release 1.0: setup +16.3 ps at SS; hold fails on two boundary paths that the top passed (−3.5 ps SS, −7.8 ps FF shift), traced to the partition views (R38); on the corrected views the top reads both harsher than flat (−7.1 and −13.3 ps) | rel-flat-1, top-views-1 |
| partition cells | about 23,000 | 23,349 synthesized, 29,464 routed | signoff-6 |
| top cells | about 17,000 | 11,447 synthesized, 28,962 routed, without the partitions | top-eco-10 |
| kit update, banned instances | 0 after the ECO | 0 of 60,121 (partition ECO) and 0 of 435,435 (top ECO) | group-kit-2, top-kit-3 |
| kit update, partition | every target | SIGNOFF PASS: setup +8.3 ps, hold +2.9 ps, clock-pin slew 37.5 ps | signoff-group-eco-3 |
| kit update, top | every target | 49 threshold swaps (top-kit-3): setup +9.8 ps at SS, hold +7.5 ps at SS and +2.7 ps at FF, 0 banned; signoff-top-eco-4 passes slack and port skew and fails clock-pin slew on one pin, 62.7 ps at TT (open); top-kit-4 adds one SLVT clock buffer, and a partial run passes clocks (59.6 ps) and slack, with no full sign-off yet | top-kit-3, signoff-top-eco-4, top-kit-4 |
| hand-off | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, frozen and ECO | `make handoff`, 12 files at each of the four levels, from signoff-8's partition, top-eco-10, group-kit-2 and top-kit-3 | this pass |

## Release

Release 1.0 is `make release` from a clean checkout at the release commit:
`make signoff`, whose four sign-off runs (`ccm_group`, `ccm`, `ccm_group_eco`
and `ccm_eco`) record their figures in `runs/signoff.csv`, then `signoff run
--release` on each of the four, which compares its figures with that record
(the command refuses `--release` and `--record` in one run). On this machine
the layout takes about four hours and each top-level run one and a half,
longer than one session, so the call may be made again in the same checkout
and build with `SIGNOFF_KEEP_PASSED=1`: layout stages are redone only where
their inputs changed, and steps that passed keep their outcome. The record
that the release compares with is then committed.

State: release 1.0 is not released. Its checkout stands at commit `996d44d`
(no flow, constraint or RTL file changed after `0bd5925`), and three sessions
of `make release` ran in it (record `runs/release_1.rst`). Figures of the
release build:

| level | record run | release run | setup (SS) | hold | clock-pin slew (TT) | IR drop |
|---|---|---|---|---|---|---|
| `ccm_group` | OPEN (rel-signoff-group-2): hold −0.4 ps at SS on one SRAM read, listed | FAIL on slack (rel-release-group-2) | +16.3 ps | −0.4 ps SS, +3.4 ps FF | 34.1 ps | 0.34% |
| `ccm_group_eco` | **PASS** (rel-signoff-group-eco-2) | **PASS** (rel-release-group-eco-2) | +11.8 ps | +4.2 ps SS, +3.9 ps FF | 35.5 ps | 0.34% |
| `ccm` | OPEN on levels (rel-signoff-top-2) | FAIL on levels (rel-release-top-1) | +11.7 ps | +1.1 ps FF, +6.9 ps SS | 59.0 ps | 1.31% |
| `ccm_eco` | **PASS** (rel-signoff-top-eco-2) | **PASS** (rel-release-top-eco-1) | +5.7 ps | +3.1 ps FF, +9.1 ps SS | 59.9 ps | 1.31% |
| flat | FAIL (rel-flat-1): hold −3.5 ps SS and −7.8 ps FF shift on two boundary paths; setup +16.3 ps | | | | | |

Both ECO levels pass the release bars. The frozen levels do not: the
partition misses hold by 0.4 ps at SS on an SRAM read, because the SRAM's
typical-only view leaves its reads worst at SS while the frozen swap stage
searched FF only, and a release run admits nothing open. The IR sum passes
(1.643% VDD, 1.544% VSS), scan shift passes, and the hand-off holds 12 files
at each level.

The top levels' hold figures in this table rest on partition views that were
later found kind to hold (design review R38, `runs/views_early.rst`). On
corrected views release 1.0's top misses hold at three endpoints, worst
−7.1 ps at SS (top-views-1, a timing session on its final database), and the
ECO top at five, worst −8.9 ps at SS and −8.8 ps at FF (top-eco-views-1). So
neither top level of release 1.0 meets hold on corrected views, although
`ccm_eco` passed its release run. The two flat-only misses are the same
finding.

Release 1.1 is `make release` in a fresh checkout with an empty build. Its
first build ran from commit `b8829f8` to `34557e9` (no layout input changed
between them). It takes the frozen partition's SRAM
read hold fix (one capture clock leaf to SLVT), the corrected views with the
top's early derate on the partition copies, and an SLVT driver for any top
register leaf over 72 ps at SS (record `runs/release_1_1.rst`). Both of its
partition levels pass their record and release runs: `ccm_group` is
**SIGNOFF PASS** in rel11-signoff-group-2 and rel11-release-group-2 (setup
+16.3 ps, hold +5.4 ps at SS and +3.4 ps at FF, clock-pin slew 34.1 ps), and
`ccm_group_eco` in rel11-signoff-group-eco-1 and rel11-release-group-eco-1
(setup +11.8 ps, hold +4.2 ps at SS and +3.9 ps at FF). The top's record
run (rel11-signoff-top-1) fails on one check alone: one partition data pin,
`u_group3/reg_wdata[15]`, reaches 50.8 ps against 40 ps at SS. Everything
else passes on the corrected views, levels included: setup +7.6 ps, hold
+7.3 ps at SS and +1.2 ps at FF, clock-pin slew 57.1 ps, port skew 43.1 ps,
IR drop 1.31%. The top ECO leaves the same pin at 48.2 ps, so both top levels
must fix it before they can pass. The top's global-route stage now repairs
slew and capacitance once more after its timing repair (`3cb1456`).

The first build of release 1.1 was lost with its machine while the top, on
that fix, was in detailed route. Release 1.1 was then started again with
`make release` at `ffaba69` in a fresh checkout with an empty build. The
partition came out as in the first build, and both partition levels are
**SIGNOFF PASS** in their record runs, rel11-signoff-group-3 (setup
+16.3 ps, hold +5.4 ps at SS and +3.4 ps at FF) and rel11-signoff-group-eco-2
(setup +11.8 ps, hold +4.2 ps at SS and +3.9 ps at FF). The top reached global
route with setup +9.6 ps and hold +15.1 ps in the flow's session and no
partition pin over its transition limit (rel11-top-3). Its detailed route,
the top levels' sign-off, the flat run, the IR sum and the release runs were
not reached in that session: the partition alone took four hours to its
views on this machine, so a release from an empty build takes more than one
session. `make release SIGNOFF_KEEP_PASSED=1` in the same build goes on from
there (record `runs/release_1_1.rst`).

## RTL freeze

The RTL is frozen at commit `5dc1476`. That commit carries the two fixes that
the partition's control proofs called for (`runs/rtl_fixes.rst`), together
with the partition's corrected PCS hold budget and its scan_en buffer tree.
Any later change to the RTL needs a reason from a report, a review or a
failing test. Both layouts in the table were built from the frozen RTL.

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
that CI writes, with its bad inputs (`make views-early`, `views-early-cases`).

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
the refill underflow run (`make bench-underflow`), and the top's early derate
on the partition copies against the frozen and ECO views (`make views-early`).
The flat run also checks every copy's clock pins against the transition
budgets that the views are taken at (`flow/common/view_budgets.tcl`).
It also builds both ECO levels, counts their banned instances, signs them
off, and collects the hand-off. Each of these steps is a make target of its own,
and `make signoff` runs four at a time (`SIGNOFF_PARALLEL`): the partition's
steps start once its layout and views are built, beside the top's layout,
which is a step too. Every step runs even when another fails, each writes its
outcome and log to `build/signoff/steps`, and the target fails at the end if
any step did. The top's run waits for the partition's, whose result its
`levels` check reads, and the top's run, the top ECO's run and the flat run
take turns, for memory. `make release` is the same call with the runs
recorded, followed by the four release runs.
Each of these checks fails on the bad inputs kept under `tests/cases`
(`make scan-shift-cases`, `four-state-cases`, `flat-timing-cases`,
`banned-cases`, `pin-order-cases`, `handoff-cases`, `views-early-cases`).

Both levels end their back end with threshold swaps on the routed database,
decided on its extracted wires (`make ccm_group-eco`, `make ccm-eco`). The
partition takes them in each mode. The top's swaps also give an SLVT driver
to every pin over 300 ps of slew, and skip a hold swap that would push a load
past 250 ps. A repair stage with buffers on the routed top was tried and is
not in the flow (`runs/route_4.rst`).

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
by default. With `ECO_BUFFER_LIMIT` above zero it also places clock and hold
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
