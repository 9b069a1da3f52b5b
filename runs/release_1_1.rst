Release 1.1
===========

Release 1.1 is ``make release`` in a fresh checkout with an empty build, as
release 1.0 was (record release_1). It takes three changes of the flow over
release 1.0:

- the frozen partition's swap stage mends SRAM read hold at SS on the capture
  clock (an SLVT leaf driver, kept only while setup into and hold out of the
  leaf's registers keep their margins), which left release 1.0's partition
  0.4 ps short;
- the partition views give hold at the top the partition's earliest
  clock-to-output through the top's early derate on the copies, and take
  their checks at the worst bound of the clock-pin transition budgets (run
  record views_early);
- the top's swap stage gives an SLVT driver to any register leaf over 72 ps
  at SS, where release 1.0's top kept 1.0 ps of the clock-pin slew limit.

First session
-------------

The partition's layout started at 17:13 UTC (``make signoff-layout-group``)
at ``4193258``, beside release 1.0's last runs. The checkout was moved to
``b8829f8`` while the partition was in detailed route, before its swap stage
read the flow's common ECO file. ``make release`` followed at 19:33, and the
checkout was moved twice more during the run, to ``28c2287`` (two pending rows
removed) and ``34557e9`` (the flat check's budget rule, docs). None of these
moves touched an input of a stage that had run.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (SS)
     - hold
     - notes
   * - synthesis
     -
     -
     - 23,354 cells, 8,309 flops
   * - clock tree
     - −0.8 ps
     - +3.8 ps FF
     - 29,253 cells
   * - detailed route, first stage
     -
     -
     - 6,201 s; 1 violation after the first pass, 3 after two mending rounds
   * - swaps on the routed block
     - +16.3 ps
     - +2.0 ps FF, −3.7 ps SS on ``scan_in[2]``
     - one capture clock leaf to SLVT for the SRAM read, one cell to RVT
   * - detailed route, mending stage
     -
     -
     - 662 s; the same M3 gap to a supply as in release 1.0, 0 violations after one round
   * - final
     - +16.3 ps
     - +3.4 ps FF
     - 29,295 cells, utilization 84.6%, SLVT 0.5%

The −3.7 ps at SS is the flow's own session, whose port references read the
scan inputs short (the stage says so); the sign-off run below reads hold
+5.4 ps at SS. The views state early ratios of 0.9322 (SS), 0.9341 (TT) and
0.9457 (FF), as views-early-1 did on release 1.0's partition.

Steps
~~~~~

.. code-block:: text

   signoff: group-eco-signoff pass 20:10: SIGNOFF PASS ccm_group_eco: 28 passed; ...
   signoff: formal fail 20:17
   signoff: release-group fail 20:25: SIGNOFF FAIL ccm_group (not signed off): 27 passed; failed: slack; ...

- The partition's record run (rel11-signoff-group-1) failed on one item
  alone: ``nothing fails under the pending row ccm_group:slack:hold/*/SS``.
  Setup +16.3 ps, hold +5.4 ps at SS and +3.4 ps at FF. The row, and the
  top's levels row that rested on it, were removed (``28c2287``), and the
  run was started again by hand with the step's command (rel11-signoff-group-2,
  20:09 to 20:31 UTC), its step status written:

  .. code-block:: text

     SIGNOFF PASS ccm_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  Setup +16.3 ps at SS, hold +5.4 ps at SS and +3.4 ps at FF in both modes,
  clock-pin slew 34.1 ps at TT, port skew 38.1 ps, IR drop 0.34%, DRC 0, LVS
  pass, 34.1 mW. The frozen partition is signed off in this build. Its
  release run (rel11-release-group-1) had started before the change and failed
  on the same item; it was started again by hand with the step's command
  (rel11-release-group-2, 20:37 to 20:56 UTC), its step status written:

  .. code-block:: text

     SIGNOFF PASS ccm_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  Both partition levels of release 1.1 pass the release bars.
- The partition ECO was built (0 banned). Its record run
  (rel11-signoff-group-eco-1) and its release run (rel11-release-group-eco-1)
  are SIGNOFF PASS, 28 and 29 checks: setup +11.8 ps, hold +4.2 ps at SS and
  +3.9 ps at FF, clock-pin slew 35.5 ps.
- formal: 8 of 12 prove, no_overflow, no_underflow, flush_clears and
  prefetch_ready time out at 1,800 s, as listed; every bad input fails.
- four-state and bench-underflow fail as listed.
- The top (rel11-top-1): synthesis to global route in 41 minutes, global
  route with setup +10.2 ps and hold +15.1 ps in the flow's session, 29,006
  cells. Detailed route from 20:14 took 1 h 08 min (6 threads, peak 28.1 GB)
  and left 0 violations (19,115 after the first iteration). The swap stage
  moved 10 register tree cells to RVT (top registers 60.0 ps behind the
  partitions' at SS and 23.7 ps ahead at FF), one register leaf over 72 ps to
  SLVT, 87 cells to SLVT for setup and 22 to RVT for hold, and ended at setup
  +7.6 ps and hold +1.2 ps in the flow's session. The GDS was written at
  21:28, and the top's floorplan and scan check, the sub-x1 count and the
  banned count pass.

.. image:: ccm_release_1_1.png
   :alt: release 1.1's top from its GDS, M7 and above hidden

Release 1.1's top from its GDS (rel11-top-1, ``scripts/gds_picture.py``, M7
and above hidden): as in release 1.0, the band's logic gathers at the centre
above the eight partitions.

Steps after the top's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff: top-eco pass 21:43: SLVT share (%)                           1.52       1.67
   signoff: views-early pass 21:43: views-early: PASS
   signoff: scan-shift pass 21:44: scan-shift: PASS, every chain of ccm_group and ccm shifts
   signoff: handoff pass 21:44: handoff: build/handoff/ccm_eco, 12 files

- The top ECO (rel11-top-eco-1) listed 51 swaps, 0 banned, and took setup at
  SS from −31.8 ps to +5.4 ps and hold at FF from −0.1 ps to +3.0 ps (+12.9 ps
  at SS) in its own session.
- ``make views-early`` passes on the frozen and ECO views.
- The top's record run (rel11-signoff-top-1, 21:28 to 22:16 UTC) fails on
  one check:

  .. code-block:: text

     SIGNOFF FAIL ccm (not signed off): 27 passed; failed: electrical; ...
     slew/func/SS: 1 pins over; worst u_group3/reg_wdata[15] 0.05082 ns (at most 0.04)

  Everything else passes, levels included: setup +7.6 ps at SS, hold +7.3 ps
  at SS, +5.1 ps at TT and +1.2 ps at FF in both modes on the corrected views,
  clock-pin slew 57.1 ps at TT, port skew 43.1 ps, IR drop 1.31% (IR sum
  1.544% VSS, PASS), DRC 0, 293.9 mW, 185,061 cells. The one pin over its
  transition limit at SS is
  ``u_group3/reg_wdata[15]`` at 50.8 ps against the partition data pins'
  40 ps (38.8 ps at TT, 33.6 ps at FF). The top's swap stage had left it
  there, and the ECO's slew swaps brought it to 48.2 ps, so both top levels
  will fail the electrical check on it. The pin is driven by a repeater whose
  own input sits at 267 ps. A trial on a copy of the routed top moved the
  repeater and the cell ahead of it to SLVT in the swap stage: 45.6 ps, still
  over, so the change was not kept. The repair of the global-route stage meets
  40 ps on estimated wires, and extraction adds 11 ps here; a margin at the
  partition pins in that repair, or a stronger repeater, needs the top again
  from global route.

Second session
--------------

The checkout was moved to ``3cb1456`` (the top's global-route repair of slew
and capacitance) and ``make release SIGNOFF_KEEP_PASSED=1`` was called again
at 23:01 UTC, with the status of every step that rested on the old top
removed by hand. The partition levels kept their passed runs, the views were
written again byte for byte as before, and only the top's global route ran
again (rel11-top-2, 23:07 to 23:35). Its stage report, read from the log at the time,
gave setup +9.6 ps and hold +15.1 ps in the flow's session, 29,054 cells and
no partition pin over its transition limit. Detailed route started at 23:36
(16,965 violations after the first iteration, 25 GB). The machine was
replaced before the route ended, and the build went with it, so nothing of
this session's top was signed off and no report of it is kept.

Third session
-------------

``make release`` started again at 00:37 UTC in a fresh checkout at
``ffaba69`` with an empty build. Over ``3cb1456`` that commit carries the
top's hand-off early ratio and the views' derates read from the partition's
constraints, neither of which changes a partition database or view.

The partition was built again from synthesis and came out exactly as in the
first session: core_clk setup +16.3 ps at SS and hold +3.4 ps at FF in the
flow's final session, 29,295 cells, utilization 84.6%, SLVT 0.5%, early
ratios 0.9322 (SS) and 0.9457 (FF). Detailed route took 10,912 s in its first
stage (6,201 s in the first session), beside the proofs, a CI trial and a
trial of the refill order (record refill_trial) with 15 to 16 threads busy
on 15 cores, and left 3 violations after two mending rounds and 0 after the
mending stage, as before. The views were written at 04:42.

.. image:: ccm_group_release_1_1.png
   :alt: release 1.1's partition from its GDS, M7 and above hidden

The partition of rel11-group-2 from its GDS (``scripts/gds_picture.py``, M7
and above hidden): the logic fills the rows above the five SRAMs, which stand
in one row near the south edge.

.. code-block:: text

   signoff: bench-underflow fail 00:39: make[3]: *** [flow/bench.mk:29: bench-underflow] Error 1
   signoff: formal fail 01:28: make[3]: *** [Makefile:250: formal] Error 2
   signoff: four-state fail 04:47: make[3]: *** [flow/checks.mk:44: four-state] Error 1
   signoff: group-check pass 04:48: check: all passed
   signoff: group-eco pass 04:57: SLVT share (%)                       0.45       0.46
   signoff: group-eco-banned pass 04:58: banned: PASS, 0 banned instances (flip-flop 0, latch 0, clock gate 0, below x1 0)

- formal: 8 of 12 prove as in the first session, and every broken copy
  fails; four-state and bench-underflow fail as listed.
- The partition's record run (rel11-signoff-group-3, 04:42 to 05:33 UTC) is
  SIGNOFF PASS with the figures of rel11-signoff-group-2: setup +16.3 ps at
  SS, hold +5.4 ps at SS and +3.4 ps at FF in both modes, clock-pin slew
  34.1 ps at TT, port skew 38.1 ps, IR drop 0.34%, 34.1 mW.

  .. code-block:: text

     SIGNOFF PASS ccm_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- The partition ECO (0 banned instances) is SIGNOFF PASS in its record run
  (rel11-signoff-group-eco-2, 04:57 to 05:45), 28 checks: setup +11.8 ps,
  hold +4.2 ps at SS and +3.9 ps at FF, clock-pin slew 35.5 ps, port skew
  39.2 ps, IR drop 0.34%, as in rel11-signoff-group-eco-1.
- The release runs of both partition levels started at 05:33 and 05:45 and
  had not ended when this record was written.

The top (rel11-top-3, flow of ``ffaba69``) started at 04:42 and reached
global route at 05:50 with the figures that the second session's log had
shown: setup +9.6 ps and hold +15.1 ps in the flow's session, 29,054 cells,
SLVT 1.2%. The stage's list of pins over their limits holds 50 pins, every
one against the flow's own 250 ps design limit (the constant drivers of the
configuration outputs and the scan outputs, as the sign-off passed before),
and none at a partition pin, where rel11-top-1 had left
``u_group3/reg_wdata[15]`` at 65.4 ps estimated. Detailed route started at
05:50 and was still running when this record was written, so the top's
layout, its record run and every step after it are not run in this session.

Fourth session
--------------

The build of the third session was still on the machine. ``make release
SIGNOFF_KEEP_PASSED=1`` was called again in the same checkout at 06:44 UTC.
The partition levels kept their passed record runs; the proofs, four-state and
bench-underflow ran again and fail as listed (formal 8 of 12, as before).

- The partition's release runs passed: rel11-release-group-3 (06:44 to 07:42,
  beside the top's detailed route), SIGNOFF PASS, 28 checks, setup +16.3 ps,
  hold +3.4 ps, 34.1 mW; rel11-release-group-eco-2 (06:49 to 07:49), SIGNOFF
  PASS, 29 checks, setup +11.8 ps, hold +3.9 ps. Both record comparisons
  passed.
- The top (rel11-top-3) went on from its global route database. Detailed
  route took 3 h 03 min on 6 threads (peak 26.9 GB; 19,142 violations after
  the first iteration, 0 at the end). The swap stage read setup −38.5 ps and
  hold −17.4 ps on the extracted routed top, moved 10 register tree cells to
  RVT (top registers 56.3 ps behind the partitions' registers at SS and
  26.5 ps ahead at FF), one leaf driver over 72 ps and 94 cells to SLVT, and
  19 cells to RVT for hold, and ended at setup +5.9 ps and hold +0.3 ps in the
  flow's session, 29,054 cells, SLVT 1.6%. The GDS was written at 10:01.
- The top's floorplan and scan check, the sub-x1 count, the banned count
  (0), scan shift, views-early, the top ECO's banned count (0) and the hand-off
  pass. The top ECO (rel11-top-eco-3) ends at setup +5.5 ps at SS and hold
  +2.1 ps at FF, 0 banned instances, SLVT 1.65%.
- The top's record run (rel11-signoff-top-3, 10:01 to 11:27) is
  **SIGNOFF PASS**, 28 checks, levels included: setup +5.9 ps, hold +0.1 ps
  at the worst corner, 293.9 mW. The IR sum passes (make ir-total, 11:27).

  .. code-block:: text

     SIGNOFF PASS ccm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

- The top ECO's record run (rel11-signoff-top-eco-3, 11:27 to 12:50) is
  SIGNOFF FAIL on the clocks check alone (28 passed): setup +5.5 ps, hold
  +2.1 ps. The failing item of the clocks check is not yet read out of its
  report.
- The flat run passes (12:50 to 13:10): shift hold at FF +6.3 ps, boundary
  hold +10.3 ps, scan_en hold +4,663.3 ps.
- The top's release run started at 13:10 and had not ended when this record
  was written; the top ECO's release run cannot pass until its clocks check
  does.

.. image:: ccm_release_1_1_build2.png
   :alt: release 1.1's top of the second build from its GDS, M7 and above hidden

The top of rel11-top-3 from its GDS (``scripts/gds_picture.py``, M7 and
above hidden): as in the first build, the band's logic gathers at the centre
above the eight partitions.

Fifth session
-------------

The build of the fourth session was still on the machine.

Where the fourth session stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's release run (rel11-release-top-1, at ``ffaba69``, 13:10 to 14:39)
  had ended before the stop: **SIGNOFF PASS**, 29 checks, record comparison
  passed (17 items), setup +5.9 ps at SS, hold +0.1 ps at FF, +2.5 ps at SS,
  +4.9 ps at TT, clock-pin slew 57.3 ps, port skew 40.6 ps, IR drop 1.31%.
  The top ECO's release run had started at 14:39 and was cut off.

  .. code-block:: text

     SIGNOFF PASS ccm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

- The top ECO's record run (rel11-signoff-top-eco-3) fails on one item of
  its clocks check:

  .. code-block:: text

     FAIL  clocks       8 of 10 items passed, 1223 s
             fail slew/func/TT: 61.255 ps (at most 60), slot_index[15]$_DFF_P_/CLK; 1 of 1815 pins over
             fail slew/shift/TT: 61.255 ps (at most 60), slot_index[15]$_DFF_P_/CLK; 1 of 1815 pins over

The top ECO's clock pin
~~~~~~~~~~~~~~~~~~~~~~~

Read in a timing session on the ECO's final database at TT with its SPEF
(updated extraction rules): the pin's leaf, clknet_leaf_57_core_clk_regs, is
driven by clkbuf_leaf_57_core_clk_regs, a BUFx8 that the frozen top's swap
stage had already made SLVT, and its five registers lie from x = 599 to
705 um, so the leaf carries 33.3 fF of wire and 2.5 fF of pins (M2 to M7).
The ECO stage's own repair of slow leaves (an SLVT driver for any register
leaf over 72 ps at SS) found this leaf (74.5 ps at SS) and could swap
nothing, since the driver and the buffer ahead of it were SLVT already. On
the frozen top the worst clock pin reads 57.3 ps at TT (rel11-release-top-1);
with the kit update's 8% more capacitance this one reads 61.3 ps.

The same session with the driver replaced, wires unchanged: BUFx10 SLVT
56.6 ps, BUFx12 54.5 ps, BUFx12f 53.3 ps. The next worst clock pin is
u_group5/mac_clk at 50.0 ps.

Fix (commits ``40cdc24`` and ``51cf22f``): the top ECO widens a leaf's driver
in place when no threshold swap is left (``eco/widen.tcl``). A wider drive of
the same buffer keeps the input pin and the output's rails where the smaller
cell had them, so the cell may take the fill or decap cells beside it and
keep its routed wires, provided that every via that lands on one of its pins
still lands on the new pin metal. The stage reads each via of the driver's
nets from the routed wires and checks it against the wider cell's pin shapes
at its new place; a driver whose vias do not all land is left as it is. It
takes the smallest drive that brings the leaf's loads under 68 ps at SS
(about 55 ps at TT, by the TT-to-SS ratio of 0.79 to 0.82 measured on
top-kit-3's leaves). A separate ECO step (``eco/apply_widened.tcl``) applies it
to the swapped copy: it removes the fill, places the driver and fills the rest
of the gap; it stops if the new fill does not cover exactly the width that is
left. ``signoff/ccm_eco.toml`` excepts fill cells from the [frozen] placement
check, with that reason; no other cell moves. Two bad inputs under
``tests/cases/eco_widen`` stop the step (``make eco-widen-cases``: the fill left
in place, and a master that the swaps did not give the driver); both stopped
in this session.

A first trial put the step into the flow's swap script, which the frozen
stages also read, and the release's make redid the partition's swap stage
because of it; the step was moved into its own script at once, and the flow's
swap script is again as at ``ffaba69``.

eco-widen-1, the top ECO at ``40cdc24`` on rel11-top-3 into a scratch folder:

.. code-block:: text

   eco: 0 clock buffers moved to SLVT on 1 leaves over 72 ps (slow)
   eco: widen: clkbuf_leaf_57_core_clk_regs BUFx8_ASAP7_75t_SL -> BUFx10_ASAP7_75t_SL over 1 fill cells, load slew 74.5 -> 66.7 ps (slow)
   eco: estimate: core_clk setup 5.5 ps (SS), hold 12.8 ps (SS) and 2.1 ps (FF), 17 pins over 250 ps of slew
   swaps: 1 clock drivers widened, 2 fill cells placed

The DECAPx10 beside the driver gave way to a DECAPx6 and a DECAPx2.
``check_placement`` on the final database reports nothing, and a TT session on
it reads slot_index[15]'s clock pin at 56.6 ps; setup and hold are as in
rel11-top-eco-3.

Runs at the new commit
~~~~~~~~~~~~~~~~~~~~~~

The checkout was moved to ``51cf22f`` and the statuses of the top ECO's
steps were removed by hand (top-eco, top-eco-banned, top-eco-signoff,
handoff, release-top-eco). ``make release SIGNOFF_KEEP_PASSED=1`` ran from
16:21 UTC. The partition's swap stage was redone once, because the first
trial had touched the flow's swap script (above), and its database came out
byte for byte as before: the final stage's stamp, which hashes that database,
did not change, so nothing after it was redone. Every other passed step kept
its outcome.

- rel11-top-eco-4 (16:28 to 16:42): as eco-widen-1. 36 threshold swaps
  (31 to SLVT for setup, 5 to RVT for hold) and the one widened driver, 0
  banned instances, SLVT 1.65%, setup +5.5 ps at SS and hold +2.1 ps at FF in
  the stage's own session. The hand-off collected 15 files for each level.
- rel11-signoff-top-eco-4 (16:42 to 18:08): clocks now pass (worst clock
  pin 56.6 ps at TT), setup +5.5 ps, hold +2.0 ps at FF, IR drop 1.31%, DRC
  and LVS clean, 37 cells resized and none added, removed or moved. It fails
  on one item alone, the fill exception that ``40cdc24`` had added to the
  [frozen] table:

  .. code-block:: text

     FAIL  frozen       6 of 7 items passed, 415 s
             fail listed: 1 frozen.except names that match no change: FILLER_*
     PASS  clocks       10 of 10 items passed, 1261 s

  Sign-off's placement check does not count fill cells, so the exception
  was never needed. ``421ef79`` removes it, and the checkout was moved there.
  The figures that this run recorded in ``runs/signoff.csv`` do not depend on
  the exception.
- The proofs, four-state and bench-underflow ran again and fail as listed
  (formal 8 of 12).
- The top ECO's release run (rel11-release-top-eco-1) ran at ``421ef79``
  by hand with the release's own command, ``signoff run signoff/ccm_eco.toml
  --release -j 8 --out build/signoff/release_ccm_eco``, from 18:29 to 19:50:
  **SIGNOFF PASS**, 30 checks, frozen 6 of 6, record comparison 17 of 17.

  .. code-block:: text

     PASS  frozen       6 of 6 items passed, 386 s
     PASS  clocks       10 of 10 items passed, 1108 s
     PASS  record       17 of 17 items passed, 0 s
     SIGNOFF PASS ccm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Release 1.1 at the end of the fifth session:

.. list-table::
   :header-rows: 1

   * - level
     - record run
     - release run
     - setup (SS)
     - hold (worst corner)
     - clock-pin slew (TT)
   * - ccm_group
     - PASS (rel11-signoff-group-3)
     - PASS (rel11-release-group-3)
     - +16.3 ps
     - +3.4 ps
     - 34.1 ps
   * - ccm_group_eco
     - PASS (rel11-signoff-group-eco-2)
     - PASS (rel11-release-group-eco-2)
     - +11.8 ps
     - +3.9 ps
     - 35.5 ps
   * - ccm
     - PASS (rel11-signoff-top-3)
     - PASS (rel11-release-top-1)
     - +5.9 ps
     - +0.1 ps
     - 57.3 ps
   * - ccm_eco
     - FAIL on the fill exception alone (rel11-signoff-top-eco-4)
     - PASS (rel11-release-top-eco-1)
     - +5.5 ps
     - +2.0 ps
     - 56.6 ps

The top ECO's record run was started again at 19:58 on ``421ef79`` so that
its record run also stands without the exception; it had not ended when this
record was written. The proofs, four-state and bench-underflow fail as listed.

.. image:: ccm_eco_release_1_1.png
   :alt: release 1.1's ECO top from its GDS, M7 and above hidden

The ECO top of rel11-top-eco-4 from its GDS (``scripts/gds_picture.py``, M7
and above hidden). It matches the frozen top, since the ECO resizes 37 cells
in place and moves none.

The widening mends the leaf at its driver because the frozen flow stays as
it is. The leaf's cause lies in the frozen top's clock tree, which gave five
registers spread over 106 um one BUFx8. A later build of the frozen top
would do better to cap a leaf's span at the tree stage.
