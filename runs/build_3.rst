Build 3
=======

Build 3 lays the partition and the top out from the RTL of ``d382ae5``,
which adds the settle count of twelve (design review R56, record
rtl_repair) to build 2's RTL, and signs every level off with
``make release``. The flow, constraints and floorplan are build 2's.

``make release`` started at 17:06 UTC at ``d382ae5`` in a fresh checkout with
an empty build (build3-group-1).

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (SS)
     - hold (FF)
     - notes
   * - synthesis
     -
     -
     - 23,469 cells, 8,312 flops (one more than build 2: the settle count's fourth bit)
   * - global placement
     - −35.1 ps
     - −1.8 ps
     - 23,830 cells, utilization 53.7%
   * - detailed placement
     - +4.9 ps
     - −2.4 ps
     - 24,206 cells
   * - clock tree
     - +2.4 ps
     - +1.0 ps
     - 29,476 cells, 299 s and 146 s
   * - global route
     - +0.2 ps
     - +5.1 ps
     - 0 overflow, worst clock-pin slew 43.9 ps, 872 s
   * - detailed route, first stage
     -
     -
     - 6,025 s on 12 threads beside the proofs and a CI trial; 19,825 violations after the first iteration, 0 after the last
   * - swaps on the routed block
     - +3.1 ps before, +10.7 ps after
     - −2.7 ps before, +2.0 ps after
     - 20 cells to SLVT for setup, 4 to RVT for hold, 4 capture clock buffers to SLVT; shift: 1 cell to RVT
   * - final
     - +10.7 ps
     - +3.1 ps
     - 29,518 cells, utilization 84.6%, SLVT 0.6%; worst clock-pin slew 34.9 ps at TT in the swap stage

.. image:: ccm_group_build_3.png
   :alt: build 3's partition from its GDS, M7 and above hidden

The flow's final session (log excerpt):

.. code-block:: text

   5_route: 0 routing violations
   5_2_eco_before: core_clk setup WNS 3.098188 TNS 0.0 (slow), hold WNS -2.726569 TNS -7.7 (fast)
   5_2_eco_swapped: core_clk setup WNS 10.661694 TNS 0.0 (slow), hold WNS 1.986203 TNS 0.0 (fast)
   6_final: core_clk setup WNS 10.661694 TNS 0.0 (slow), hold WNS 3.136227 TNS 0.0 (fast)
   6_final: mac_clk  setup WNS 793.870056 TNS 0.0 (slow), hold WNS 4.785297 TNS 0.0 (fast)
   6_final: 29518 cells, 9205.5 um2 with macros and taps, utilization 84.6%, SLVT 0.6%

Build 3's partition from its final GDS (build3-group-1, commit ``d382ae5``,
``scripts/gds_picture.py``, M7 and above hidden): the logic above, the five
SRAMs in a band near the south edge, as in build 2.

The global route reads setup +0.2 ps, against +0.1 ps in build 2 at the same
stage, and hold +5.1 ps against +5.4 ps. The flow's final session reads hold
+3.1 ps at FF, against +0.7 ps in build 2, with no gated-tree step taken.

Steps of the release that ended by 18:45 UTC: group-bench (its frozen half
fails every test on ``1b4b325`` as it must), refill-model and bench-underflow
pass. The formal step was stopped at 17:33, since the harness's depth was to
change (record formal, run formal-8); a later call runs it again.

The release's four-state step on build 3's netlist (19:37 to 19:42 UTC) ran
all three of its runs. The RTL run passes (0 of 15,300 samples unknown in
both reset scenarios), as does the run from known power-up states (12 of 12).
The run from unknown flops fails, as ``signoff/pending`` lists, with 1,405
and 1,390 of 2,400 samples unknown, so the step fails.

.. code-block:: text

   four-state: PASS, no control signal unknown after reset in 2 scenarios (8 s)
   four-state: PASS, 6 power-up starts, no control signal unknown after reset and the same outputs and SRAM enables in every cycle, in 2 scenarios
   four-state: FAIL, 2 of 2 reset scenarios leave a control signal unknown (41 s)
   four-state: FAIL, four-state-netlist

The settle count covers resets asserted together, which is what the
four-state bench drives. A ``mac_rst_n`` that comes from power-up long after
the core side's count has ended would still leave the acknowledge unknown in
a four-state simulation until the write side's reset; no run covers that
order, and in two-valued logic either value of a stale acknowledge leads to
a chained flush (reasoned from the RTL, not simulated).

Sign-off steps
--------------

After the views (19:37 UTC) the release started the partition's sign-off
run, the partition ECO (29 cells swapped, 0 banned instances, 19:51) and
its sign-off run, and the top's layout. The checkout of this call did not
see the locked limits, so its sign-off runs reported the lock check as not
applicable and compared nothing with it; they are not record runs. The
partition's run had passed placement, grid, size, structure, design, lvs,
equiv, macros, routing, electrical, parasitics, corners, slack (36 of 36
items) and crossings by 20:00. Both sign-off runs, and the top's layout at
its global route, were still running at the stop, and a later call runs
them again from a checkout that sees the lock.

Third call on a new machine
---------------------------

The machine was replaced after the second call, and build 3's folder went
with it. ``make release`` started again at 20:38 UTC on the new machine at
``922d3d5`` (no layout input changed since ``d382ae5``) in a fresh checkout
that sees the locked limits, with an empty build. At the same thread counts
the partition's stages repeat the second call's figures: global placement
−35.1 ps and −1.8 ps, global route +0.2 ps and +5.1 ps with 0 overflow and
a worst clock-pin slew of 43.9 ps (863 s), and 19,825 violations after the
first iteration of detailed route.

The steps that ended by 22:00 UTC: bench-underflow, group-bench (its frozen
half fails every test on ``1b4b325``) and refill-model pass; the proofs fail
as listed, with the figures of formal-8 (record formal, run formal-9). A CI
trial on a clean clone of ``922d3d5`` with an empty HOME passed beside the
layout (ci-b3-3, 34 min 9 s).

The partition's detailed route took 7,092 s on 12 threads (19,825
violations after the first iteration, 0 after the last), and its swap stage
chose the same cells as in the second call: the final session reads setup
+10.7 ps at SS and hold +3.1 ps at FF, 29,518 cells (build3-group-2). The
GDS was written at 23:25 UTC and the views at 23:36. The picture drawn from
this GDS by ``scripts/gds_picture.py`` is byte for byte the committed
``ccm_group_build_3.png`` of the second call.

The four-state step (23:37 to 23:42) fails on the listed netlist run alone
(1,390 of 2,400 samples unknown); its RTL run and the run from known
power-up states pass. The partition's floorplan and scan check passes.

The partition ECO (23:37 to 23:52) decided its swaps on the final database
with the updated kit: 20 cells to SLVT for setup and 24 swapped in all, 0
banned instances, SLVT 0.73%.

.. code-block:: text

   worst slack (ps)                   before      after   change
   core_clk setup (SS)                  -3.8        6.9    +10.6
   core_clk hold (FF)                    2.9        2.9     +0.0
   core_clk hold (SS)                   -1.7        3.3     +5.0
   clock-pin slew (TT, ps)              36.3       36.3

Record runs of the partition levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs compared the locked limits (lock 2 of 2 and 1 of 1 items).

- b3-signoff-group-1 (23:37 to 00:28 UTC): **SIGNOFF PASS**, 28 checks.
  Setup +10.7 ps at SS (``u_aligner.shift[1]`` to ``u_aligner.carry_q[392]``),
  hold +2.0 ps at SS (SRAM 3's read data to a prefetch entry) and +3.1 ps at
  FF (a scan shift between prefetch entries), clock-pin slew 34.9 ps at TT,
  port skew 26.8 ps on core_clk and 35.5 ps on mac_clk, IR drop 0.34% on VDD
  and 0.32% on VSS, 34.2 mW, DRC and LVS clean.
- b3-signoff-group-eco-1 (23:52 to 00:44 UTC): **SIGNOFF PASS**, 29 checks,
  with ``placement`` in the [frozen] keep list. Each of its four items
  (placement, pins, pin order, outline) reads 0 changes: no cell was added,
  removed or moved, the five SRAMs among them, and 24 cells were resized.
  Setup +6.9 ps at SS, hold +2.95 ps at FF and +3.3 ps at SS, clock-pin slew
  36.3 ps, port skew 26.9 ps on core_clk and 36.0 ps on mac_clk, IR drop
  0.34% on VDD and 0.32% on VSS, 34.3 mW, DRC and LVS clean.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 224 s
   PASS  macros       7 of 7 items passed, 830 s
   PASS  slack        36 of 36 items passed, 933 s
   PASS  drc          3 of 3 items passed, 2787 s
   SIGNOFF PASS ccm_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release runs of both partition levels, which compare their figures with
that record, pass:

- b3-release-group-1 (00:28 to 01:18 UTC): **SIGNOFF PASS**, 29 checks,
  lock 2 of 2, record 17 of 17.
- b3-release-group-eco-1 (00:44 to 01:32 UTC): **SIGNOFF PASS**, 30 checks,
  lock 1 of 1, frozen 4 of 4 (placement kept), record 17 of 17.

Their figures replace build 2's rows of the two partition levels in
``runs/signoff.csv``; the top levels' rows are still release 1.1's.

Top
~~~

The top's layout (build3-top-1) started at 23:36 UTC on the partition's final views:

.. code-block:: text

   3_place   core_clk setup +47.3 ps, hold +5.6 ps; 25,723 cells, SLVT 0.6%
   4_1_cts   core_clk setup −95.6 ps, hold −79.8 ps before repair; +3.4 ps and +4.2 ps after, 26,636 cells
   4_cts     shift mode core_clk hold +15.0 ps; 27,433 cells
   5_1_groute core_clk setup +10.5 ps, hold +15.1 ps; 29,048 cells, SLVT 1.5%; 0 overflow

Detailed route started at 00:44 UTC on 6 threads, beside the partitions'
sign-off runs; it was in its first iteration at 01:40 (14,624 violations at
80%), and the session's stop ends it. The top ECO, the top levels' sign-off
and release runs, flat, the IR sum, scan shift, views-early and the hand-off
are still to run on build 3.

Fourth call on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine was replaced again, and ``make release`` started at 02:46 UTC at
``45ab642`` (no layout input changed since ``d382ae5``) in a fresh checkout
that sees the locked limits, with an empty build. This machine ran the
stages about twice as fast as the last one.

Partition (build3-group-3). Every stage gave the third call's figures:
global route +0.2 ps and +5.1 ps with 0 overflow (380 s), detailed route
19,825 violations after the first iteration and 0 after the last (2,923 s on
12 threads), the same 20 SLVT, 4 RVT and 4 capture-buffer swaps, and a final
session at setup +10.7 ps (SS), hold +3.1 ps (FF), 29,518 cells. The views
were written at 04:01 UTC. The partition ECO swapped 24 cells with 0 banned
instances (04:08).

Its four sign-off runs pass, and the two record runs wrote into
``runs/signoff.csv`` exactly the figures that it already held:

.. code-block:: text

   signoff: group pass 04:27: SIGNOFF PASS ccm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: group-eco-signoff pass 04:34: SIGNOFF PASS ccm_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: release-group pass 04:54: SIGNOFF PASS ccm_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: release-group-eco pass 05:02: SIGNOFF PASS ccm_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are b3-signoff-group-2 (04:01 to 04:27), b3-signoff-group-eco-2
(04:08 to 04:34), b3-release-group-2 (04:27 to 04:54) and
b3-release-group-eco-2 (04:34 to 05:02). Their figures equal those of the
third call's runs: setup +10.7 ps, hold +2.0 ps at SS and +3.1 ps at FF,
clock-pin slew 34.9 ps, port skew 35.5 ps, IR drop 0.34%, 34.2 mW for the
partition; setup +6.9 ps, hold +2.95 ps at FF and +3.3 ps at SS, slew
36.3 ps, 24 cells resized for its ECO.

Other steps: bench-underflow, group-bench (with its frozen half),
refill-model and group-check pass. The proofs fail as listed (formal-10:
7 proved, rtl_checks, prefetch_ready, flush_clears, no_overflow and
no_underflow undecided at 1,801 to 1,802 s, all 12 broken copies fail), and
four-state fails on the listed netlist run alone (1,405 and 1,390 of 2,400
samples unknown).

Top (build3-top-2), on the partition's final views from 04:01 UTC:

.. code-block:: text

   3_place      core_clk setup +47.3 ps, hold +5.6 ps; 25,723 cells
   4_1_cts      −95.6 ps and −79.8 ps before repair, +3.4 ps and +4.2 ps after; 26,636 cells
   4_cts        shift mode hold +15.0 ps; 27,433 cells
   5_1_groute   setup +7.1 ps, hold +15.1 ps; 29,056 cells, SLVT 1.5%; 0 overflow (04:37)
   5_route      0 violations (19,498 after the first iteration), 1 h 25 min on 6 threads, peak 28.2 GB
   5_2_eco      12 register tree cells to RVT, 1 leaf driver, 134 cells to SLVT for setup, 22 to RVT for hold
   6_final      setup +8.1 ps, hold +0.2 ps; 29,056 cells, SLVT 1.9% (GDS 06:09)

The placed and clock-tree figures equal build3-top-1's, and the global
route's differ from what was recorded for it (+10.5 ps, 29,048 cells), so
the top's repair at global route did not repeat exactly between the two
calls. The top's floorplan and scan check, the sub-x1 count and the banned
count passed on this database.

Its record run (b3-signoff-top-1, 06:12 to about 06:57 UTC) failed two
checks. Its report was overwritten by the next run before the remaining
checks were read; the 21 that had reported by 06:29 had passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 324 s
           fail slew/func/SS: 8 pins over; worst u_group4/scan_en 0.04376 ns (at most 0.04), u_group3/scan_en 0.04281 ns (at most 0.04)
   FAIL  slack        29 of 30 items passed, 324 s
           fail hold/shift/FF: -0.002363 ns (at least 0), scan_in[4] to u_group0/scan_in[4]; 1 of 6267 endpoints miss, by 0.002363 ns in all

Each partition's scan_en pin is driven by a BUFx16f in RVT that repair had
placed on the long wire from the band, and the view limits every partition
data pin to 40 ps. The swap stage took only pins over 300 ps, so the pins
between 40 and 44 ps went through. The shift hold miss is on the scan input
port's path to partition 0, whose last buffer but one (wire10207) was LVT.
The swap stage times the functional mode only, where the scan ports are
false. Timed on the sign-off run's own parasitics, SLVT drivers take the
worst scan_en pin to 34.4 ps, and wire10207 in RVT brings the hold path back
above zero.

The top ECO built on that database (0 banned, SLVT 2.13%) had its record run
started at 06:57, and all 23 checks that had reported by 07:08, slack and
electrical among them, had passed: the kit-update ECO's own slew step takes
the pins over the updated kit's limit. The call was stopped at 07:14.

Commit ``43e6cbd`` adds both to the top's swap stage: an SLVT driver for
every partition pin over 38 ps at the slow corner, and a second session in
shift mode on the same extracted wires that moves the cells of every hold
path under 2 ps to RVT while the shift setup keeps 5 ps. (Its commit message
puts the scan input's hold above 4 ps; the flow's session reads +1.0 ps.)
The steps that read the top were cleared, and ``make release
SIGNOFF_KEEP_PASSED=1`` was called again at 07:15, which redid the swap
stage, the final stage and the GDS (build3-top-3):

.. code-block:: text

   5_2_eco: 8 drivers of partition pins moved to SLVT for slew
   5_2_eco_shift_before: mac_clk_0 hold -2.4 ps
   5_2_eco_shift: 1 cells moved to RVT for shift hold
   5_2_eco_shift: mac_clk_0 hold +1.0 ps, core_clk hold +2.4 ps

The top's record run on build3-top-3 (b3-signoff-top-2, ``signoff run
signoff/ccm.toml -j 8 --record``, 07:20 to 08:04 UTC) passes:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  clocks       10 of 10 items passed, 495 s
   PASS  ir           2 of 2 items passed, 947 s
   PASS  drc          3 of 3 items passed, 2604 s
   SIGNOFF PASS ccm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - b3-signoff-top-1
     - b3-signoff-top-2
   * - setup at SS (func)
     - passed
     - +8.1 ps (``reg_wdata[18]`` to ``u_group7/reg_wdata[18]``)
   * - hold at FF (func)
     - passed
     - +0.35 ps (``cfg_in_data[52]`` to ``u_cfg_skid.skid_beat_q[52]``)
   * - hold at FF (shift)
     - −2.4 ps
     - +0.35 ps
   * - worst partition pin slew at SS
     - 43.8 ps (8 pins over 40 ps)
     - 34.4 ps (``u_group4/scan_en``)

Clock-pin slew is 56.3 ps at TT, port skew 39.9 ps on core_clk at SS, IR
drop 1.31% on VDD and 1.23% on VSS, 294.7 mW. Its record replaces release
1.1's top rows in ``runs/signoff.csv``. The IR sum on this run and
b3-signoff-group-2 passes (08:04): 1.646% on VDD and 1.547% on VSS against
2%. Scan shift (every chain of both levels), the top's floorplan and scan
check, the sub-x1 and banned counts, the top ECO (0 banned, SLVT 2.13%),
views-early and the hand-off (15 files) pass on build3-top-3.

The top ECO on build3-top-3 (build3-top-eco-1) swapped 72 cells (64 to SLVT
for setup, 7 to RVT for hold) with 0 banned instances, and widened one
register leaf driver into the fill beside it (``clkbuf_leaf_57_core_clk_regs``,
BUFx8 to BUFx10 in SLVT, load slew 73.8 to 65.8 ps at SS), so
``eco/widen.tcl`` is still needed. Its session reads setup −33.7 ps before
and +11.4 ps after at SS, hold −0.4 ps before and +3.3 ps after at FF.
The top ECO's record run (b3-signoff-top-eco-1, ``signoff run
signoff/ccm_eco.toml -j 8 --record``) started at 08:04. At 08:35 UTC, 27 of its
checks had reported and passed, frozen, slack, electrical, clocks, ir, lvs
and routing among them, and drc was still running. The session's stop ends
it, so it has no verdict. The flat run and the top levels' release runs wait
for it and have not run.

.. image:: ccm_build_3.png
   :alt: build 3's top from its GDS, M7 and above hidden

Build 3's top from its GDS (build3-top-3, commit ``43e6cbd``,
``scripts/gds_picture.py``, M7 and above hidden).
