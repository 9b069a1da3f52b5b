Build 2
=======

Build 2 lays the partition and the top out again from the mended RTL of
``f8cca4f`` (record rtl_repair), in an empty build, and signs every level
off with ``make release``. The flow, constraints and floorplan are those of
release 1.1, apart from the partition ECO's hold step below.

Partition
---------

``make signoff-layout-group`` started at 04:32 UTC at ``f8cca4f``
(build2-group-1).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (SS)
     - hold (FF)
     - notes
   * - synthesis
     -
     -
     - 23,366 cells, 8,311 flops (two more than release 1.1: ``ack_out_q`` and the drop phase's delayed copy)
   * - clock tree
     - +4.2 ps
     - +2.0 ps
     - 29,384 cells, 372 s and 147 s
   * - global route
     - +0.1 ps
     - +5.4 ps
     - 0 overflow, worst clock-pin slew 41.1 ps, 1,000 s
   * - detailed route, first stage
     -
     -
     - 10,762 s on 12 threads beside other runs; 20,116 violations after the first iteration, 0 after 17
   * - swaps on the routed block
     - +11.4 ps
     - −12.9 ps before, +1.2 ps after
     - see below
   * - final
     - +11.4 ps
     - +0.7 ps
     - 29,451 cells, utilization 84.6%, SLVT 0.5%

.. image:: ccm_group_build_2.png
   :alt: build 2's partition from its GDS, M7 and above hidden

Build 2's partition from its final GDS (build2-group-2, commit ``2386ec5``,
``scripts/gds_picture.py``, M7 and above hidden): the logic above, the five
SRAMs in a band near the south edge.

Hold at FF after detailed route
-------------------------------

The first final database missed hold at FF by 9.9 ps on one path, and
sign-off's slack check agreed (b2-group-slack-1):

.. code-block:: text

   fail hold/func/FF: -0.009889 ns (at least 0), scan_in[3] to u_prefetch.entries[2995]$_DFF_P_/SI; 1 of 16986 endpoints miss
   fail hold/shift/TT: -0.003995 ns (at least 0), scan_in[3] to u_prefetch.entries[2995]$_DFF_P_/SI

The scan input runs through two RVT buffers (31 ps at FF) to the first
register of its chain, a prefetch entry whose gated clock arrives at
198.7 ps, 39 ps after the register that the port's input delay refers to.
The global route's estimate had kept this path above zero, and the swap
stage could only move one buffer to RVT (−9.3 ps).

The swap stage now moves the capture leaf's driver to SLVT for any hold path
under margin at FF, as it did for SRAM reads alone (two leaves, −5.4 ps),
and where hold still misses, the two buffers between the clock gate and the
leaf to SLVT and the capture register to an RVT flop, whose hold time at FF
is 1.8 ps against 4.6 ps. Each is kept only while every register under the
gate keeps the setup margin and meets hold at every corner. A scratch
session on the swapped database showed the steps one at a time:

.. list-table::
   :header-rows: 1

   * - swap
     - scan_in[3] hold at FF
   * - leaf driver to SLVT
     - −5.4 ps
   * - buffer ahead of the leaf to SLVT
     - −2.9 ps
   * - buffer after the clock gate to SLVT
     - −1.6 ps
   * - clock gate to LVT
     - not taken: the flow's dont-use list holds every ICG master, so no swap is made
   * - capture register to an RVT flop
     - +1.2 ps

In the flow the stage reads setup +11.4 ps and hold +1.2 ps at FF (3 cells
of the gated tree moved), and the final database +0.7 ps.

Sign-off's slack check on the new final database passes (b2-group-slack-2):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 430 s
   figures: period_ns=0.941 setup_slack_ns=0.011362 hold_slack_ns=0.000593

Hold is met with 0.6 ps to spare at its worst corner, against 3.4 ps in
release 1.1.

Release steps
-------------

``make release`` started at 09:03 UTC at ``2386ec5`` in the same build. By
10:08 these steps had passed: group-bench, refill-model, bench-underflow,
group-eco (0 banned, setup +6.7 ps and hold +1.4 ps in its own session),
group-check, group-eco-banned, and the partition's record run
(b2-signoff-group-1):

.. code-block:: text

   SIGNOFF PASS ccm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=34.219 period_ns=0.941 setup_slack_ns=0.011362 hold_slack_ns=0.000593

The partition ECO's record run had passed its ``[frozen]`` check with the
placement kept (4 of 4 items), slack and every other check it had reached,
and was still running. The top's layout step was at its clock tree. The
formal and four-state steps had not ended. The session's stop ends these
runs, and the record of ``runs/signoff.csv`` that the partition's run wrote
is not committed, since the other three levels' rows are still release
1.1's.

Second call of the release
--------------------------

``make release SIGNOFF_KEEP_PASSED=1`` started again at 14:30 UTC at
``6998b9f`` (the partition's record row committed, no layout input
changed) in the same build. The passed steps were kept, the partition's
stages and views were found up to date, and the top's layout resumed at
its global route.

The partition ECO's record run (b2-signoff-group-eco-1) passed in 44
minutes, with the frozen placement kept:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 166 s
   PASS  macros       7 of 7 items passed, 980 s
   PASS  slack        36 of 36 items passed, 673 s
   SIGNOFF PASS ccm_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=34.318 period_ns=0.941 setup_slack_ns=0.006727 hold_slack_ns=0.001438

Its [frozen] items (placement, pins, pin order, outline) each read 0
changes: no cell was added, removed or moved, the five SRAMs among them, and
15 cells were resized. Setup is +6.7 ps at SS, hold +1.4 ps at FF (scan_in[3]
to u_prefetch.entries[2995], the path that the frozen partition's hold step
mended) and +3.3 ps at SS, clock-pin slew 31.9 ps at TT, port skew 31.4 ps
on core_clk and 44.3 ps on mac_clk at SS, IR drop 0.34% on VDD and 0.32% on
VSS.

The partition's release run (b2-release-group-1) passed at 15:20 UTC with 29
checks, its record compared with b2-signoff-group-1's (setup +11.4 ps, hold
+0.6 ps). The four-state step failed at 14:34, and not only on the netlist
run that ``signoff/pending`` lists: its RTL run left ``seg_valid`` unknown
for several cycles after a minimum reset (design review R56, record
rtl_repair, section Reset settle count). The RTL was mended in ``d382ae5``,
so build 2's layouts no longer match the frozen RTL. At 17:06 UTC the call
was stopped: the top's detailed route had run 1 h 49 min on 6 threads beside
the other steps and was in its first iteration (10,736 violations at 60%),
the formal step had been stopped at 15:33, and the partition ECO's release
run had been stopped unfinished. Build 3 lays both levels out from
``d382ae5``.
