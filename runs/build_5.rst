Build 5
=======

Build 5 lays the partition and the top out again from the frozen RTL of
``e5fd435``, with the flow of build 4 and the views' mac_clk low bound of
20 ps at FF and TT (``7ac465c``), which the flat run of build 4 needed
(record build_4). It ran as one ``make release`` in one checkout and build,
in two calls: the first was cut short by a session's end after the top's
GDS, and the second went on from the steps that had not passed.

The machine was new: /var/cache was empty. ``make release`` started at
21:47 UTC at ``6c21b32`` in a fresh checkout that sees the locked limits,
with an empty build. A CI trial (ci-b5-0) ran beside it from 21:49 to 22:23.

This machine ran the flow's stages 1.6 to 1.9 times slower than build 4's:
the partition's clock tree took 264 s and 149 s against 169 s and 78 s, its global route 855 s against 445 s, its detailed route
5,662 s against 3,167 s (12 threads, beside the proofs and, for its first
minutes, the CI trial), and its views were written 2 h 25 min after the start
against 1 h 20 min. The stage figures are the same as build 4's to the
0.1 ps at every stage that both reached.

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
     - 23,443 cells, 8,313 flops
   * - detailed placement
     - +11.5 ps
     - −1.8 ps
     - 24,182 cells, utilization 54.9%
   * - clock tree
     -
     -
     - 264 s and 149 s
   * - global route
     - +0.06 ps
     - +5.1 ps
     - 0 overflow, worst clock-pin slew 43.1 ps, 855 s
   * - detailed route, first stage
     -
     -
     - 5,662 s on 12 threads
   * - swaps on the routed block
     - +14.3 ps before and after
     - −2.2 ps before, +2.2 ps after
     - 0 cells to SLVT for setup, 4 to RVT for hold, 1 capture clock buffer to SLVT; 231 s, shift 142 s
   * - final
     - +14.3 ps
     - +2.9 ps
     - 29,475 cells, SLVT 0.5%; views at 00:12 UTC

Partition sign-off
------------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b5-signoff-group-1 (``signoff/ccm_group.toml --record``, 00:12 to 01:01)
     - SIGNOFF PASS, 28 checks
     - setup +14.3 ps at SS, +267.1 ps at TT, +364.3 ps at FF; hold +2.9 ps at FF, +11.6 ps at SS, +11.9 ps at TT in both modes; shift setup +492.4 ps at SS; clock-pin slew 34.4 ps; IR drop 0.34%; 34.2 mW; 29,477 placed cells
   * - b5-signoff-group-eco-1 (``signoff/ccm_group_eco.toml --record``, 00:23 to 01:12)
     - SIGNOFF PASS, 29 checks
     - the kit-update ECO: 0 banned instances, 0 cells added, moved, removed or resized; hold +3.9 ps at FF and +8.9 ps at SS; clock-pin slew 35.8 ps

   * - b5-release-group-1 (``--release``, 01:01 to 02:34)
     - SIGNOFF PASS, 29 checks
     - the record's figures; record 17 of 17 items
   * - b5-release-group-eco-1 (``--release``, 01:12 to 02:49)
     - SIGNOFF PASS, 30 checks
     - the record's figures; record 17 of 17 items

Both record runs wrote figures equal to build 4's, so ``runs/signoff.csv``
is unchanged. The release runs ran at nice 15 beside the top's global and
detailed route, and took 93 and 97 minutes against 37 and 41 in build 4.

Other steps
-----------

- refill-model, bench-underflow and group-bench (with group-bench-frozen and
  group-bench-power-up-frozen) passed at 21:49 to 21:51.
- formal (21:47 to 22:49, formal-12): the outcome of formal-11, 7 of 12
  proved; rtl_checks, prefetch_ready, flush_clears, no_overflow and
  no_underflow time out at 1,801 to 1,802 s; all 12 broken copies fail.
- four-state (00:12 to 00:16, four-state-b5-1): the outcome of
  four-state-b4-1. The RTL run passes; the power-up run fails in
  ``scan_out`` alone (``11xxx`` against ``10xxx`` from core cycle 1, the
  all-one start and random starts 1, 2 and 4, both reset scenarios), and the
  run from unknown flops fails.
- group-check passed (chains 1,887, 1,887, 1,887, 1,887 and 765 flops), and
  group-eco-banned (0 banned instances).

Top
---

The top's layout started at 00:12 UTC on the partition's final views.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (SS)
     - hold (FF)
     - notes
   * - detailed placement
     - +60.7 ps
     - +5.6 ps
     - 25,723 cells
   * - clock tree
     -
     -
     - 27,420 cells
   * - global route
     - −58.7 ps
     - +15.1 ps
     - 29,054 cells, ended 01:14 UTC; the figures of build 4's global route
   * - detailed route
     -
     -
     - 1 h 44 min on 12 threads beside the partition's release runs, peak 28.9 GB; 19,200 violations at 10% of the first iteration, 0 after the last
   * - swaps on the routed top
     - −39.1 ps before, +16.0 ps after
     - −13.0 ps before, +2.0 ps after
     - 188 cells swapped: 161 to SLVT for setup, 16 to RVT for hold, 1 leaf clock buffer to SLVT; shift: none
   * - final
     - +16.0 ps
     - +2.0 ps
     - 29,054 cells, SLVT 1.8%; GDS at 03:11 UTC

The views' lower mac_clk bound left the top's stage figures unchanged to
the 0.1 ps through global route. After detailed route they differ from
build 4's (−39.1 against −36.8 ps before the swaps, +16.0 against +6.5 ps
after); whether the views or the router's run under a different load made
the difference was not examined.

.. image:: ccm_build_5.png
   :alt: build 5's top from its GDS, M7 and above hidden

Build 5's top from its GDS (build5-top-1, ``scripts/gds_picture.py``, M7
and above hidden): the floorplan of build 4.

The first call stopped at 03:28 UTC, after the top's GDS; top-check,
sub-x1, banned (0) and scan shift (every chain of both levels, 03:11 to
03:32) had passed on build5-top-1.

Second call
-----------

The machine and its build folder were kept between the sessions. The
second call, ``make release SIGNOFF_KEEP_PASSED=1`` in the same checkout
(``6c21b32``) and build, started at 05:29 UTC. Its layout step redid no
stage (no input had changed, 05:30), the steps that had passed kept their
outcome, and formal, four-state and every step that had not reported ran.

- four-state (05:30 to 05:34, four-state-b5-2): the outcome of
  four-state-b5-1.
- formal (05:29 to 06:44, formal-13): the outcome of formal-12, 7 of 12
  proved; rtl_checks, prefetch_ready, flush_clears, no_overflow and
  no_underflow time out at 1,802 to 1,803 s; all 12 broken copies fail.
- The top's kit-update ECO (build5-top-eco-1, 05:30 to 05:43): 0 banned
  instances found; the session read setup −1.0 ps at SS before and +5.3 ps
  estimated after 9 cells moved to SLVT for setup; hold +3.1 ps at FF and
  +12.5 ps at SS unchanged; SLVT share 1.84% to 1.88%. The register leaf
  ``clkbuf_leaf_57_core_clk_regs`` was widened from BUFx8 to BUFx10 in SLVT
  into the fill beside it (72.6 to 64.6 ps at SS), as in builds 3 and 4.
- top-eco-banned (0), views-early and the hand-off (15 files at each of the
  four levels, 05:43 to 05:47) passed.

Top sign-off
------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b5-signoff-top-1 (``signoff/ccm.toml -j 8 --record``, 05:30 to 06:52)
     - SIGNOFF PASS, 29 checks
     - setup +16.0 ps at SS, +185.7 ps at TT, +257.2 ps at FF; hold +0.97 ps at FF, +4.2 ps at TT, +7.6 ps at SS, in both modes; shift setup +432.2 ps at SS; clock-pin slew 55.1 ps at TT; port skew 40.0 ps on core_clk; partition pin slew 31.4 ps at worst (u_group7/pcs_data[33], 40 ps limit); IR drop 1.31% VDD and 1.22% VSS; 294.2 mW; 29,055 placed cells, 185,741 over both levels

The top's record run ran beside the top ECO's stage and the proofs. Its
checks reported in this order (seconds from the start): timing (parasitics,
electrical, slack, corners) by 560 s, lvs 1,035 s, clocks, constrained and
sdc by 1,351 s, ir 1,793 s, routing 2,981 s and drc last at 4,927 s, about
twice build 4's times. Its worst setup path is ``reg_wdata[11]`` into
``u_group7``, its worst hold path ``cfg_in_data[61]`` into the
configuration skid buffer at FF. The IR sum passed on it: 1.644% VDD and
1.545% VSS against 2% (06:52).

The top ECO's sign-off and the flat run
---------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b5-signoff-top-eco-1 (``signoff/ccm_eco.toml -j 8 --record``, 06:20 to 07:51)
     - SIGNOFF PASS, 30 checks
     - [frozen] ports, logic, placement, pins, pin order and outline: 0 changes; setup +5.3 ps at SS, +175.1 ps at TT, +249.4 ps at FF; hold +3.1 ps at FF, +7.9 ps at TT, +12.5 ps at SS; shift setup +417.7 ps at SS; clock-pin slew 54.0 ps at TT; port skew 40.2 ps on core_clk; partition pin slew 32.8 ps at worst; IR drop 1.31% VDD and 1.23% VSS; 295.7 mW

The top ECO's record run started at 06:20, when the top's run had reported
its routing check (2,981 s) and 26 GB were free, and ended at 07:51
with drc last at 5,433 s.

The flat run (flat-b5-1, 07:51 to 08:12 UTC) started when the top ECO's
record run ended, and passes at every corner and mode, on the views'
clock budgets too:

.. code-block:: text

   flat: func slow PASS setup WNS 14.3 TNS 0.0, boundary setup 19.9, hold WNS 7.6 TNS 0.0, boundary hold 12.1 ps, 709 s
   flat: shift slow PASS scan_en setup 2102.4, scan_en hold 4408.1, setup WNS 189.4 TNS 0.0, boundary setup 189.4, hold WNS 12.1 TNS 0.0, boundary hold 12.1 ps, 605 s
   flat: func fast PASS hold WNS 1.0 TNS 0.0, boundary hold 14.9 ps, 514 s
   flat: shift fast PASS scan_en hold 4628.1, hold WNS 4.1 TNS 0.0, boundary hold 12.6 ps, 494 s
   Clock pins of the copies against the views' transition budgets (ps)
   core_clk   18.3   22.4   budget 15 to 30 ps
   mac_clk    24.2   32.8   budget 20 to 45 ps

The fast corner's mac_clk pins read 24.2 ps, as in build 4, and now lie
inside the views' budget of 20 to 45 ps (at TT 45.3 to 63.8 ps against 45
to 90 ps).

Release runs of the top
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b5-release-top-1 (``signoff/ccm.toml --release -j 8``, 08:12 to 09:32)
     - SIGNOFF PASS, 30 checks
     - the record's figures; record 17 of 17 items

The top's release run started when the flat run ended. Its checks reported
timing by 468 s, lvs 1,120 s, ir 1,986 s, routing 2,709 s and drc last at
4,813 s. The top ECO's release run started at 08:57, once the top's had
reported its routing check and 26 GB were free.

Excerpts
--------

The release's step lines for the partition, from the call's output:

.. code-block:: text

   signoff: formal fail 22:49: make[3]: *** [Makefile:258: formal] Error 2
   signoff: four-state fail 00:16: make[3]: *** [flow/checks.mk:44: four-state] Error 1
   signoff: group pass 01:01: SIGNOFF PASS ccm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: group-eco-signoff pass 01:12: SIGNOFF PASS ccm_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: release-group pass 02:34: SIGNOFF PASS ccm_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: release-group-eco pass 02:49: SIGNOFF PASS ccm_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's detailed route and final stage (build5-top-1):

.. code-block:: text

   [INFO DRT-0267] cpu time = 17:36:51, elapsed time = 01:44:14, memory = 23447.64 (MB), peak = 28851.56 (MB)
   route: 0 violations left
   swaps: 188 cells swapped
   clock         setup_wns    setup_tns   hold_wns     hold_tns
   core_clk           16.0          0.0        2.0          0.0
   mac_clk_0        1030.8          0.0       19.1          0.0
