Build 6
=======

Build 6 is ``make signoff`` from a clean checkout of ``6f97946`` on a new
machine (/var/cache empty, an empty build), started at 02:29 UTC, with the
two commits that the run itself called for pulled into the same checkout
before the stages that they change had run:

- ``f20f5b3``, the stamp files of the stage rules written through a
  temporary file of each shell's own. The first call's top layout step
  stopped at 04:35 on ``build/ccm_group/synth.stamp`` (``mv: cannot stat
  'build/ccm_group/synth.stamp.new'``): the steps that start together ran
  several makes on the same stamps, and one removed the temporary file that
  another was about to rename.
- ``a1bdeee``, the top's swap stage with a hold target of 5 ps and the
  capture-side mends, for the top's hold misses at FF that ``make signoff``
  on ``6f97946`` gave elsewhere (``cfg_in_data[52]`` to
  ``u_cfg_skid.skid_beat_q[52]``, −0.88 ps, 5 of 6,225 endpoints, in both
  modes). It was pulled at 05:02, while the top was in global route.

Neither commit changes the partition's stages: the partition was laid out
from ``6f97946`` in the first call, and its figures equal build 5's at every
stage.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (SS)
     - hold (FF)
     - notes
   * - clock tree
     -
     -
     - 221 s and 113 s (shift repair)
   * - global route
     -
     -
     - 681 s
   * - detailed route
     -
     -
     - 4,999 s on 12 threads beside the proofs; 0 violations after the mend (30 s)
   * - swaps on the routed partition
     -
     -
     - 5 cells swapped; shift session: none
   * - final
     - +14.3 ps
     - +2.9 ps
     - 29,475 cells, SLVT 0.5%, views written 04:28 to 04:35 UTC

Partition sign-off
------------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b6-signoff-group-1 (``signoff/ccm_group.toml -j 4``, the step of ``make signoff``, 04:35 to 05:17 UTC)
     - SIGNOFF PASS, 29 checks
     - setup +14.3 ps at SS, +267.1 ps at TT, +364.3 ps at FF; hold +2.9 ps at FF, +11.6 ps at SS, +11.9 ps at TT; shift setup +492.4 ps; clock-pin slew 34.4 ps; port skew 54.8 ps on mac_clk; IR drop 0.335%; 34.2 mW; 29,477 placed cells, utilisation 59.7%
   * - b6-signoff-group-eco-1 (``signoff/ccm_group_eco.toml -j 4``, 04:46 to 05:28 UTC)
     - SIGNOFF PASS, 30 checks
     - 0 cells added, removed, resized or moved; setup +7.3 ps at SS; hold +3.9 ps at FF, +8.9 ps at SS; clock-pin slew 35.8 ps; port skew 56.3 ps on mac_clk; IR drop 0.336%; 34.3 mW

Both runs gave the figures of b5-signoff-group-1 and b5-signoff-group-eco-1.

Other steps of the first call
-----------------------------

- refill-model, bench-underflow and group-bench (with group-bench-frozen and
  group-bench-power-up-frozen) pass (02:29 to 02:32).
- formal fails (02:29 to 03:30), run formal-14: 7 of 12 properties proved
  (gray_step, delete_rule, insert_rule, occupancy_tracks, pointer_lemmas,
  pop_order, fifo_bounds); rtl_checks, prefetch_ready, flush_clears,
  no_overflow and no_underflow undecided at 1,801 to 1,802 s; all 12 broken
  copies fail. As formal-13.
- four-state fails (04:35 to 04:39), run four-state-b6-1: the RTL run passes;
  the power-up run differs from the all-zero start in ``scan_out[3]`` alone
  (``11xxx`` against ``10xxx`` from core cycle 1) in both reset scenarios;
  the run from unknown flops leaves 1,405 and 1,390 of 2,400 samples
  unknown. As four-state-b5-2.
- group-check, group-eco (0 cells changed), group-eco-banned (0),
  views-early and top-check pass. The steps that read the top's layout
  failed for want of it.

Top
---

The top's layout was started by hand at 04:43 (``make ccm-gds LEVEL=ccm``
in the same checkout, after ``f20f5b3``), once the top-check step had
placed the top globally.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (SS)
     - hold (FF)
     - notes
   * - detailed placement
     - +60.7 ps
     - +5.6 ps
     - 25,723 cells, as in build 5
   * - clock tree
     -
     -
     - 27,420 cells
   * - global route
     - +8.7 ps
     - +15.1 ps
     - 29,077 cells (build 5: 29,054), 39 min beside the partition's sign-off runs
   * - detailed route
     -
     -
     - 1 h 33 min on 12 threads (05:32 to 07:08 UTC), peak 29.0 GB; 18,981 violations at 10% of the second iteration, 0 after the last
   * - swaps on the routed top
     - −34.5 ps before, +5.8 ps after
     - −9.2 ps before, +5.0 ps after
     - 9 register tree cells to RVT, 1 leaf clock driver to SLVT, 106 cells to SLVT for setup, 25 to RVT for hold, 5 capture clock drivers to SLVT and 3 capture registers to RVT for hold; 0 endpoints left under 5 ps at FF; shift session: none
   * - final
     - +5.8 ps
     - +5.0 ps
     - 29,077 cells, SLVT 1.7%; GDS at 07:16 UTC

The swap stage times its own extraction of the routed wires; sign-off's
hold at FF came out 0.9 ps below that session's (below).

.. image:: ccm_build_6.png
   :alt: build 6's top from its GDS, M7 and above hidden

Build 6's top from its GDS (build6-top-1, ``scripts/gds_picture.py``, M7
and above hidden): the floorplan of builds 4 and 5.

Second call
-----------

``make signoff SIGNOFF_KEEP_PASSED=1`` in the same checkout and build at
``a1bdeee``, from 07:16 UTC. The steps that passed in the first call kept
their outcome; their inputs were not changed by ``f20f5b3`` or ``a1bdeee``.
The top's layout step redid no stage.

- sub-x1 (0 below x1) and banned (0) pass at 07:17, scan shift (every chain
  of both levels) at 07:39.
- The top's kit-update ECO (build6-top-eco-1, 07:17 to 07:31): the kit
  update bans 216 library cells, of which the top uses none; setup −9.6 ps before and
  +7.6 ps after in the stage's session, hold +4.4 ps at FF and +18.0 ps at
  SS, by 77 cells to SLVT for setup, 1 for slew and the leaf driver
  ``clkbuf_leaf_57_core_clk_regs`` widened from BUFx8 to BUFx10 into the
  fill beside it (74.3 to 66.2 ps at SS); SLVT 1.66% to 1.93%, 0 banned
  instances (top-eco-banned, 07:32). The hand-off collected 15 files at each
  of the four levels (07:39).
- four-state fails again (07:16 to 07:21, four-state-b6-2), with the figures
  of four-state-b6-1.
- formal fails again (07:16 to 08:21, formal-15): the same 7 of 12 proved,
  the same 5 undecided at 1,802 to 1,803 s, all 12 broken copies fail.

Top sign-off
------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b6-signoff-top-1 (``signoff/ccm.toml -j 8``, the step of the second call, from 07:17 UTC)
     - SIGNOFF PASS, 30 checks
     - setup +5.8 ps at SS (``calendar_entry[1]`` to ``u_group7``), +205.9 ps at TT, +272.4 ps at FF; hold +4.1 ps at FF (``cfg_in_data[60]`` to ``beat_data[60]``), +8.9 ps at TT, +12.3 ps at SS, in both modes; shift setup +406.5 ps at SS; clock-pin slew 56.5 ps at TT; port skew 40.1 ps on core_clk at SS (44.9 ps in shift mode, whose limit is 500 ps); IR drop 1.31%; 294.2 mW; 29,078 placed cells, 185,741 logic cells over both levels; coverage 99.28% of lines and 99.61% of branches; mutants 30 of 30, 18 of 20 in control

Its checks reported in this order (seconds from the start): slack,
electrical and corners at 508 s, gatesim 618 s, power 1,023 s, lvs 1,122 s,
mutants 1,199 s, clocks, constrained, exceptions and sdc by 1,262 s, ir
2,303 s, routing 3,294 s and drc last at 5,637 s (08:51 UTC). Its
record check compared its figures with build 5's record in
``runs/signoff.csv`` and passed 17 of 17. The IR sum passed on it and
b6-signoff-group-1 (08:51).

The top ECO's first sign-off run (b6-signoff-top-eco-1) started at 08:12,
once the top's run had reported routing, and was cut short by the session's
stop before its routing and drc checks had reported; every check that had
reported by then passed. Its second run, in the third call below, is SIGNOFF
PASS.

On the configuration inputs, sign-off reads +4.1 to +4.8 ps at FF into the
skid buffer and ``beat_data`` (``cfg_in_data[60]``, ``[54]`` and ``[63]``),
where the swap stage's own session read at least +5.0 ps. The swap stage of
``6f97946``, run by hand on the same routed database (run
swap-6f97946-b6, ``flow/ccm/eco.tcl`` of ``6f97946`` in a scratch folder, 2
threads; not signed off), moved 16 cells to RVT for hold and left +2.2 ps of
hold at FF in its own session, with the same +5.8 ps of setup.

Third call
----------

``make signoff SIGNOFF_KEEP_PASSED=1`` in the same checkout and build at
``a1bdeee``, in the next session on the same machine, from 09:53 to 11:47
UTC. The top's layout step redid no stage; every step that had passed kept
its outcome, and the steps that had not passed ran.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b6-signoff-top-eco-2 (``signoff/ccm_eco.toml -j 8``, 09:54 to 11:27 UTC)
     - SIGNOFF PASS, 31 checks
     - [frozen] 6 of 6 with 0 changes (0 cells added, moved or removed, 79 resized); setup +7.6 ps at SS (``u_group7/seg_data[122]`` to ``seg3_data[122]``), +187.5 ps at TT, +266.2 ps at FF; hold +4.4 ps at FF (``slot_index[6]`` to ``u_group3/slot_index[0]``), +12.6 ps at TT, +18.0 ps at SS, in both modes; shift setup +389.6 ps at SS; clock-pin slew 55.5 ps at TT; port skew 40.4 ps on core_clk at SS (46.8 ps in shift mode, whose limit is 500 ps); partition pin slew 32.8 ps at SS; IR drop 1.31% VDD, 1.23% VSS; 295.7 mW; 0 routing violations, 0 opens and shorts; record 17 of 17
   * - flat-b6-1 (``make flat-timing``, 11:27 to 11:47 UTC)
     - PASS at every corner and mode
     - func slow: setup +12.4 ps, hold +12.3 ps, boundary hold +18.8 ps (703 s); shift slow: scan_en setup +2,097.3 ps and hold +4,422.8 ps, setup +165.7 ps, hold +18.8 ps (605 s); func fast: hold +2.9 ps, boundary hold +14.9 ps (504 s); shift fast: scan_en hold +4,631.6 ps, hold +4.1 ps, boundary hold +14.4 ps (467 s); core_clk pins of the copies 18.5 to 22.5 ps at FF and 29.6 to 37.8 ps at SS, mac_clk pins 24.2 to 32.8 ps at FF and 45.3 to 63.8 ps at SS, within the views' budgets of 15 to 30, 25 to 45, 20 to 45 and 45 to 90 ps
   * - four-state-b6-3 (``make four-state``, 09:54 to 09:59 UTC)
     - FAIL, as in four-state-b6-1
     - power-up: the all-one start and the random starts 1, 2 and 4 differ from the all-zero start in ``scan_out[3]`` alone (``11xxx`` against ``10xxx``) from core cycle 1, in both reset scenarios; the run from unknown flops leaves 1,405 and 1,390 of 2,400 samples unknown
   * - formal-16 (``make formal``, 09:53 to 10:59 UTC)
     - FAIL, as in formal-14
     - 7 of 12 proved; rtl_checks, prefetch_ready, flush_clears, no_overflow and no_underflow undecided at 1,801 to 1,802 s; all 12 broken copies fail

The top ECO's checks reported in this order (seconds from the start): slack,
electrical and corners at 390 s, power 676 s, gatesim 693 s, macros 988 s,
clocks, constrained, exceptions and sdc by 1,303 s, lvs and mutants
1,406 s, ir 2,039 s, routing 3,572 s and drc last at 5,572 s. Its record
check compared its figures with build 5's record in ``runs/signoff.csv``
and passed 17 of 17.

.. image:: ccm_eco_build_6.png
   :alt: build 6's top after the kit update, from its GDS, M7 and above hidden

The top after the kit update, from its GDS (build6-top-eco-1, the GDS that
b6-signoff-top-eco-2 signed off; ``scripts/gds_picture.py``, M7 and above
hidden): the ECO changes threshold flavours and one buffer's drive, so the
picture is build6-top-1's.

With this call every step of build 6's ``make signoff`` has ended: all
pass but the proofs and the four-state runs, the two rows of
``signoff/pending``.

Excerpts
--------

The swap stage's lines in the top's layout log (``make ccm-gds LEVEL=ccm``):

.. code-block:: text

   5_2_eco: 106 cells moved to SLVT for setup
   5_2_eco: 25 cells moved to RVT for hold
   5_2_eco: 5 capture clock buffers moved to SLVT for hold
   5_2_eco: 3 capture registers moved to RVT for hold
   5_2_eco: 0 endpoints under the hold target at FF

The tool's own lines of b6-signoff-top-1 (``build/signoff/steps/top.log``):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 508 s
   PASS  clocks       10 of 10 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 5637 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ccm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tool's own lines of b6-signoff-top-eco-2
(``build/signoff/steps/top-eco-signoff.log``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 379 s
   PASS  slack        30 of 30 items passed, 390 s
   PASS  routing      6 of 6 items passed, 3572 s
   PASS  drc          3 of 3 items passed, 5572 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ccm_eco: 31 passed; not applicable: antenna, rebuilt, faults

The steps of the second call:

.. code-block:: text

   signoff: layout-top pass 07:17
   signoff: top-eco pass 07:31
   signoff: scan-shift pass 07:39: scan-shift: PASS, every chain of ccm_group and ccm shifts
   signoff: handoff pass 07:39: handoff: build/handoff/ccm_eco, 15 files
   signoff: formal fail 08:21
   signoff: top pass 08:51: SIGNOFF PASS ccm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: ir-total pass 08:51: ir_total: PASS

The steps of the third call (``make signoff SIGNOFF_KEEP_PASSED=1``; the
kept steps' lines left out):

.. code-block:: text

   signoff: layout-top pass 09:54:
   signoff: four-state fail 09:59: make[2]: *** [flow/checks.mk:44: four-state] Error 1
   signoff: formal fail 10:59: make[2]: *** [Makefile:259: formal] Error 2
   signoff: top-eco-signoff pass 11:27: SIGNOFF PASS ccm_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: flat pass 11:47: flat: shift fast PASS scan_en hold 4631.6, hold WNS 4.1 TNS 0.0, boundary hold 14.4 ps, 467 s
   signoff: failed: formal four-state (logs in build/signoff/steps)
