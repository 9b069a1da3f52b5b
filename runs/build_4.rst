Build 4
=======

Build 4 lays the partition and the top out from the RTL of ``e5fd435``,
which adds the counters' mask from a core reset to the end of its first
flush (design review R57, record rtl_repair) to build 3's RTL, and signs
every level off with ``make release``. The flow, constraints and floorplan
are build 3's, except that the top's detailed route runs on 12 threads
(``17544fd``).

The machine was new: /var/cache was empty. ``make release`` started at
16:13 UTC at ``e5fd435`` in a fresh checkout that sees the locked limits,
with an empty build, and the checkout was moved to ``17544fd`` at 16:31,
before the top's layout began; no partition stage input changed in between.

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
     - 23,443 cells, 8,313 flops (one more than build 3: ``first_q``)
   * - global placement
     - −7.0 ps
     - −1.5 ps
     - 23,799 cells, utilization 53.7%
   * - detailed placement
     - +11.5 ps
     - −1.8 ps
     - 24,182 cells
   * - clock tree
     - +4.9 ps
     - +4.2 ps
     - 29,380 cells, 169 s and 78 s
   * - global route
     - +0.06 ps
     - +5.1 ps
     - 0 overflow, worst clock-pin slew 43.1 ps, 445 s
   * - detailed route, first stage
     -
     -
     - 3,167 s on 12 threads beside the proofs and a CI trial; 19,902 violations after the first iteration, 0 after the last
   * - swaps on the routed block
     - +14.3 ps before and after
     - −2.2 ps before, +2.2 ps after
     - 0 cells to SLVT for setup, 4 to RVT for hold, 1 capture clock buffer to SLVT; shift: none
   * - final
     - +14.3 ps
     - +2.9 ps
     - 29,475 cells, utilization 84.6%, SLVT 0.5%; worst clock-pin slew 34.4 ps at TT

.. image:: ccm_group_build_4.png
   :alt: build 4's partition from its GDS, M7 and above hidden

Build 4's partition from its final GDS (build4-group-1,
``scripts/gds_picture.py``, M7 and above hidden): the logic above, the five
SRAMs in a band near the south edge, as in build 3. The views were written
at 17:33 UTC.

Partition sign-off
------------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b4-signoff-group-1 (``signoff/ccm_group.toml --record``, 17:33 to 17:58)
     - SIGNOFF PASS, 28 checks
     - setup +14.3 ps at SS, +267.1 ps at TT, +364.3 ps at FF; hold +2.9 ps at FF, +11.6 ps at SS, +11.9 ps at TT in both modes; shift setup +492.4 ps at SS; clock-pin slew 34.4 ps; IR drop 0.34%; 34.2 mW; 29,477 placed cells
   * - b4-signoff-group-eco-1 (``signoff/ccm_group_eco.toml --record``, 17:40 to 18:05)
     - SIGNOFF PASS, 29 checks
     - the kit-update ECO (build4-group-eco-1): 0 banned instances found, 0 cells swapped, so 0 cells added, moved, removed or resized; setup +7.3 ps at SS, hold +3.9 ps at FF and +8.9 ps at SS; clock-pin slew 35.8 ps; IR drop 0.34%
   * - b4-release-group-1 (``--release``, 17:58 to 18:35)
     - SIGNOFF PASS, 29 checks
     - the record's figures
   * - b4-release-group-eco-1 (``--release``, 18:05 to 18:46)
     - SIGNOFF PASS, 30 checks
     - the record's figures

The partition's kit-update ECO found none of the 216 masters that the kit
update bans in build 4's partition, and its session left setup at +7.3 ps
and hold at +3.9 ps, inside the stage's margins, so it swapped nothing; in
build 3 it resized 24 cells.

Other steps of the release
--------------------------

- group-bench, refill-model and bench-underflow passed at 16:14 to 16:16, at
  ``e5fd435``: this call's group-bench step ran the bench before
  power_up_overflow was added (``ddc1e9a``), which ran by hand and in CI
  (power-up-bench-1, ci-b4-1).
- formal (16:13 to 17:23, formal-11, and again in the second call, 19:03 to
  20:03, with the same outcome): 7 of 12 properties proved, the same seven
  as formal-10; rtl_checks, prefetch_ready, flush_clears, no_overflow
  and no_underflow time out at 1,801 to 1,885 s; all 12 broken copies fail.
- four-state (17:33 to 17:35, four-state-b4-1): the RTL run passes. The run
  from known power-up states fails, where it passed on build 3's netlist:
  the all-one start and three of the four random starts differ from the
  all-zero start in ``scan_out`` from the first core cycle after reset, in
  both reset scenarios (``11xxx`` against ``10xxx``), and in nothing else; no
  control signal is unknown in any start. With ``scan_en`` low, ``scan_out`` is the output of the last
  flop of each chain. In build 4's netlist ``scan_out[3]`` is driven,
  through two buffers, by ``overflow_toggle_sync[2]``, the core-side flop of
  the overflow toggle's synchronizer: it follows the write side's
  ``overflow_toggle[2]``, which no reset sets and which holds its power-up
  value until the first handshake clears it (read from the netlist; the
  trace comparison stops at the first differing cycle, so whether the starts
  agree after the handshake was not seen). In build 3 the chains ended on
  other flops. The run from unknown flops fails as
  before (1,405 and 1,390 of 2,400 samples unknown).
- group-check passed, and group-eco-banned (0 banned instances).

Top
---

The top's layout (build4-top-1) started at 17:33 UTC on the partition's
final views and wrote its GDS at 18:56: 1 h 23 min, against 2 h 08 min in
build 3, since detailed route ran on 12 threads.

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
     - +3.4 ps
     - +4.6 ps
     - 26,624 cells
   * - global route, before repair
     - −36.6 ps
     - −2.7 ps
     - 27,420 cells
   * - global route
     - −58.7 ps
     - +15.1 ps
     - 0 overflow, 29,054 cells; 923 slew violations mended by 1,445 buffers, setup repair to +10.2 ps, 143 hold buffers, then 33 more buffers for slew
   * - detailed route
     -
     -
     - 41 min 42 s on 12 threads, peak 29.2 GB; 19,369 violations after the first iteration, 0 after the last
   * - swaps on the routed top
     - −36.8 ps before, +6.5 ps after
     - −13.0 ps before, +1.7 ps after
     - 176 cells swapped: 149 to SLVT for setup, 16 to RVT for hold, 10 register tree cells to RVT, 1 leaf driver to SLVT; shift: none
   * - final
     - +6.5 ps
     - +1.7 ps
     - 29,054 cells, SLVT 1.8%

The worst path at global route runs from the top's register
``reg_addr[5]`` to ``u_group7/reg_addr[5]``, the farthest partition, through
a hold buffer (``hold12703``) that the hold repair put on the register's
output, ahead of the branches to all eight partitions, and eight wire
buffers across the band: 58.7 ps short at SS. Global route had reached
+10.2 ps before the hold repair. A session on the global-route database
that moved the cells of the paths under 5 ps to SLVT, as the swap stage
does, read +6.0 ps after 16 swaps, so detailed route went ahead; the swap
stage on the routed top then read +6.5 ps.

.. image:: ccm_build_4.png
   :alt: build 4's top from its GDS, M7 and above hidden

Build 4's top from its GDS (build4-top-1, ``scripts/gds_picture.py``, M7
and above hidden): the band's logic gathered at the centre above the eight
partitions, as in build 3.

Top sign-off
------------

The call at ``e5fd435`` was stopped at 18:57 UTC, once the top's layout
step had passed, and started again with ``SIGNOFF_KEEP_PASSED=1`` at
``f4c228b``, whose release takes the top-level runs in memory turns
(``scripts/wait_turn.sh``). The stop ended the top's record run, the top
ECO stage and scan shift, which had just started; every layout stage was
kept, since none of its inputs changed, and the steps that had passed were
kept. The group-bench step ran again at ``f4c228b`` with power_up_overflow
(pass, 19:03 to 19:05), and the formal and four-state steps, which had
failed as listed, ran again.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - b4-signoff-top-1 (``signoff/ccm.toml --record``, 19:03 to 19:45)
     - SIGNOFF PASS, 29 checks
     - setup +6.5 ps at SS, +187.3 ps at TT, +258.4 ps at FF; hold +0.71 ps at FF, +4.2 ps at TT, +7.5 ps at SS, in both modes; shift setup +434.5 ps at SS; clock-pin slew 55.1 ps at TT; port skew 40.0 ps on core_clk; partition pin slew 31.4 ps at worst (u_group7/pcs_data[33], 40 ps limit); IR drop 1.31% VDD and 1.22% VSS; 294.2 mW; 29,055 placed cells, 185,741 over both levels

Its checks reported in this order (seconds from the start): timing
(parasitics, electrical, slack, corners) by 263 s, gatesim 333 s, lvs 492 s,
clocks, constrained and sdc by 592 s, ir 925 s, routing and mutants by 1,587 s, and drc
last at 2,496 s. The top ECO's record run started at 19:30, when
routing had reported and 31 GB were free.

Other steps on build4-top-1 that passed: the IR sum (1.644% VDD and 1.545%
VSS against 2%), scan shift (every chain of both levels), the top's
floorplan and scan check, sub-x1, banned (0), views-early, and the
hand-off (15 files at each level).

The top's kit-update ECO (build4-top-eco-1): 0 banned instances found;
the session read setup −2.0 ps at SS before and +9.5 ps estimated after 40
cells moved to SLVT for setup; hold +2.8 ps at FF unchanged; SLVT share
1.80% to 1.94%. The register leaf ``clkbuf_leaf_57_core_clk_regs`` was
again widened from BUFx8 to BUFx10 in SLVT into the fill beside it (72.6 to
64.6 ps at SS, two fill cells placed), so ``eco/widen.tcl`` is still needed.
   * - b4-signoff-top-eco-1 (``signoff/ccm_eco.toml --record``, 19:30 to 20:14)
     - SIGNOFF PASS, 30 checks
     - [frozen] ports, logic, placement, pins, pin order and outline: 0 changes; 41 cells resized, none added, moved or removed; setup +9.5 ps at SS, +182.7 ps at TT, +260.8 ps at FF; hold +2.7 ps at FF, +7.8 ps at TT, +12.5 ps at SS; clock-pin slew 54.0 ps at TT; port skew 40.2 ps; partition pin slew 32.8 ps at worst; IR drop 1.31% VDD and 1.23% VSS; 295.7 mW

The top ECO's record run ran beside the tail of the top's (DRC, 19:30 to
19:45) and ended at 20:14 with drc last at 2,643 s. The flat run waited
for 40 GB to be free, which came only when that run ended (20:14).

The record runs of all four levels wrote their figures to
``runs/signoff.csv``, which is committed from the release checkout.

Flat run and release runs
-------------------------

The flat run (flat-b4-1, 20:14 to 20:24 UTC) waited for 40 GB to be free and
started when the top ECO's record run ended. Its timing passes at every
corner and mode: func setup +11.4 ps and hold +7.5 ps at SS, func hold
+0.7 ps at FF, shift hold +12.1 ps at SS and +4.1 ps at FF, boundary hold
+12.1 ps, scan_en setup +2,102.7 ps and hold +4,408.4 ps at SS. It fails on
the views' clock budgets at FF:

.. code-block:: text

   flat: mac_clk pins of the copies at 24.2 to 32.8 ps, budget 25 to 45 ps
   flat: clock pin outside the views' budget: u_group1/mac_clk 24.2 to 29.5 ps
   flat: clock pin outside the views' budget: u_group2/mac_clk 24.3 to 29.5 ps
   flat: clock pin outside the views' budget: u_group3/mac_clk 24.2 to 29.5 ps
   flat: clock pin outside the views' budget: u_group4/mac_clk 24.4 to 29.6 ps
   flat: func fast FAIL hold WNS 0.7 TNS 0.0, boundary hold 14.9 ps

Each copy's mac_clk is driven by its port's BUFx4 in RVT; the four middle
copies have the shortest wires. A session on build4-top-1's final database
and extraction read 25.1 ps at those pins at FF (block pins, against 24.2 ps
at the nearest load inside the copy in the flat run), and 22.7 ps with the
port buffers in LVT, so a threshold swap goes the wrong way: the kit has no
flavour slower than RVT. The views' low bound for mac_clk at FF and TT is
20 ps from ``7ac465c``, which changes the views and so takes effect in the
next layout. Build 4's flat run stays failed.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - b4-release-top-1 (``signoff/ccm.toml --release``, 20:24 to 21:07)
     - SIGNOFF PASS, 30 checks; the record's 17 items equal
   * - b4-release-top-eco-1 (``signoff/ccm_eco.toml --release``, 20:51 to 21:32)
     - SIGNOFF PASS, 31 checks

The top ECO's release run started at 20:51, when the top's release run had
reported its routing check and 35 GB were free. The call ended at 21:32
UTC with every level's release run passed and three own steps failed, as
listed: formal, four-state and flat.

.. code-block:: text

   signoff: release-top pass 21:07: SIGNOFF PASS ccm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: release-top-eco pass 21:32: SIGNOFF PASS ccm_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: failed: formal four-state flat (logs in build/signoff/steps)

From an empty build to the last release run the call took 5 h 19 min,
against the seven hours estimated from build 3's times.
