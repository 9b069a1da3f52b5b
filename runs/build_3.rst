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
