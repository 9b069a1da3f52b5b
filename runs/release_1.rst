Release 1.0
===========

Release 1.0 is ``make release`` in a clean checkout: ``make signoff``, whose
four sign-off runs record their figures, then ``signoff run --release`` on each
of the four configurations. This record keeps what each session of it ran, in
one checkout and one build folder that started empty. A later session goes on
in the same checkout and build with ``SIGNOFF_KEEP_PASSED=1``, which redoes a
stage only where its inputs changed and a step only where it had not passed.

First session
-------------

Schedule
~~~~~~~~

``make signoff`` was reordered for the release (commit ``6b826ba``): the
partition's steps (its sign-off run, its ECO, the proofs, the four-state run
and its own checks) start once its layout and views are built, beside the
top's layout, which is a step of its own; the top's run, the top ECO's run and
the flat run still take turns, for memory. The partition's back end moved
from 8 to 12 threads. Measured on this machine, the whole call is longer than
one session: about two hours for the partition, two and a half for the top
(102 minutes of detailed route in top-route-9), 81 minutes for the top's
sign-off run (signoff-top-8) and about 100 for the top ECO's.

Partition layout (release build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition was built from synthesis with the shift constraints of
``2527b36`` on 12 threads. Figures from the stage logs:

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup WNS (SS)
     - hold WNS (FF)
     - notes
   * - clock tree (4_1_cts)
     - -0.8 ps
     - +3.8 ps (core), +5.5 ps (mac)
     - shift hold +5.1 ps
   * - global route (5_1_groute)
     - +0.1 ps
     - +5.3 ps (core), +7.3 ps (mac)
     - 29,295 cells, worst clock-pin slew 43.4 ps (slow), 510 s
   * - swaps on the routed block (5_2_eco)
     - +16.3 ps
     - +2.0 ps (core), +4.5 ps (mac)
     - worst clock-pin slew 34.1 ps (TT)

Detailed route
^^^^^^^^^^^^^^

The router on 12 threads did not finish clean. Its 40 iterations took
73.6 minutes (peak 15.7 GB) and went from 19,996 violations to one, which it
kept from iteration 21 on:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD net:net7133
   	bbox = (28.3170, 6.2260) - (28.3320, 6.2270) on Layer M3

net7133 joins hold7133 (Y) to hold5131 (A) across an M5 VDD strap. The
router left its M2 leg on the first track above the VDD rail and climbed to
M3 through a VIA23 at (28.341, 6.255), on the first M3 track beside the
strap's via stack, with a patch of M3 below the via that comes to 15 nm of the
stack's M3 landing (28.227 to 28.317 um). Three tries followed:

#. The stage as it stood: the net's wires destroyed and the net routed again
   (20 iterations). The same marker came back. The stage stopped, and make
   deleted its database.
#. ``c29a3c6``: the gap itself blocked on M3 while the net was routed again,
   two rounds. A rerun of the whole stage matched the first run at every
   count compared (19,996 and 4,795 after the first two iterations, 215 and
   151 after the eighth and ninth, one at the end of the pass) and ended
   with the same marker in both rounds, about 95 minutes. The first run's
   log was overwritten by the rerun, so the other iterations were not
   compared.
#. ``f338be6`` split the stage: ``route.tcl`` keeps what the router's passes
   leave (``5_route_first.odb``), and ``route_mend.tcl`` blocks the signal
   side of such a gap one wire width wide and stops the flow on any violation
   left. The first database of this build is the one that c29a3c6's stage
   wrote before it stopped, taken from the build folder before make deleted
   it. ``route.tcl`` of f338be6 takes the same steps in the same order; only
   its report and database names differ. Its first mending run read 153
   violations at once: a new router session holds the pins of the 128 nets
   with a non-default rule (the clock nets) to the rule's doubled spacing
   against the rails, which the routing session had not reported, and no pass
   could clear them. ``0bd5925`` takes the rules off for the mending session
   and puts them back before the save; the wires were laid under them. The
   mending then ended at 0 violations after its first round (663 s).

The mending stage's log (release build):

.. code-block:: text

   5_route: 128 nets' non-default rules taken off for this session
   5_route: 3 routing violations left by the first stage
   5_route: gap on M3 at (28317 6226) (28350 6245) DBU blocked, supply on its bottom left side
   5_route: mending round 1, 1 nets routed again, 1 gaps to a supply blocked one wire width wide
   5_route: 0 routing violations after mending round 1

The three markers left by the first stage are the same marker, reported once
by each of its passes.

.. image:: ccm_group_release.png

The partition of the release build from its GDS (release-group-1), M7 and
above hidden (``scripts/gds_picture.py``).

Both route stages read the router's report through one procedure
(``flow/common/violations.tcl``), which stops the stage when it parses fewer
markers than the report counts; a scratch session on a report with a garbled
bbox line stopped with "read 0 of the 1 violations".

The mending round in ``route_mend.tcl`` repeats eight lines of the round in
``route.tcl`` (destroy the nets' wires, route, remove the blockages, read the
report), as the ``duplicates`` tool lists. They stay apart while the release
build holds databases made by both scripts, since a change to either reruns
its stage and every stage after it.

Other steps
~~~~~~~~~~~

- The partition's sign-off step stopped at once: ``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own``.
  The command refuses ``--release`` with ``--record``. ``make release`` now
  records the figures in the four sign-off runs of ``make signoff`` and then
  runs ``signoff run --release`` on each configuration into
  ``build/signoff/release_NAME`` (commit after ``8d200ad``). The calls made
  in this session still carried both flags, so their sign-off steps fail at
  once and run again in the next call.
- four-state (``make four-state``): fails, as listed (the run from unknown
  flops on the partition's netlist).
- group-check (the partition's floorplan and scan check on its final
  database): passes.
- group-eco (run release-group-eco-1, ``make ccm_group_eco`` on the release
  partition, updated kit): setup +11.8 ps at SS, hold +3.9 ps at FF, the
  deletion loop +13.1 ps and the segment lanes +35.7 ps at SS, clock-pin
  slew 35.5 ps at TT; the stage listed no swap (an empty swap list, 0 cells
  moved in each class); group-eco-banned: 0 banned instances in every class.

  .. code-block:: text

     eco: banned flip-flop      0 found,     0 replaced
     eco: 0 cells moved to SLVT for setup
     eco: 0 cells moved to RVT for hold
     5_2_eco_after: core_clk setup WNS 11.842083 TNS 0.0 (slow), hold WNS 3.856277 TNS 0.0 (fast)
- layout-top: the top's synthesis, floorplan and placement (1,290 ports
  buffered at their pins) and clock tree (535 hold buffers, 26,622 cells)
  ran on the release partition's views; its global route was running when the
  session ended.

- formal (``make formal``): 8 of 12 prove, as in formal-5; prefetch_ready,
  flush_clears, no_overflow and no_underflow reach the 1,800 s limit. All 12
  broken copies fail as they must. The step fails (listed).

What the next session runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same checkout and build: ``make release SIGNOFF_KEEP_PASSED=1``. The
stages that this session finished are kept where their inputs did not change;
the top's layout, the four sign-off runs and the project's own checks follow.

Second session
--------------

The checkout was brought to ``9207a1d`` (no flow or constraint file changed
after ``0bd5925``), and ``make release SIGNOFF_KEEP_PASSED=1`` went on at
10:30 UTC. The stages built in the first session were kept; the top's global
route ran again from its clock tree database, since the first session had
ended inside it.

Partition sign-off
~~~~~~~~~~~~~~~~~~

Both partition levels failed their record runs and their release runs on one
check, slack, and on one path:

.. code-block:: text

   hold/func/SS fail -0.000355 ns (at least 0), u_fifo_ram.u_ram2/rdata_out[45] to u_prefetch.entries[2891]$_DFF_P_/D; 1 of 16982 endpoints miss, by 0.000355 ns in all
   SIGNOFF FAIL ccm_group (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - configuration, command
     - verdict
     - setup SS
     - hold SS
     - hold FF
     - clock-pin slew (TT)
     - IR drop
   * - rel-signoff-group-1
     - ccm_group, ``--record``, 40 min
     - FAIL (slack)
     - +16.3 ps
     - -0.4 ps
     - +3.4 ps
     - 34.1 ps
     - 0.34%
   * - rel-release-group-1
     - ccm_group, ``--release``, 43 min
     - FAIL (slack), record check passes
     - +16.3 ps
     - -0.4 ps
     - +3.4 ps
     - 34.1 ps
     - 0.34%
   * - rel-signoff-group-eco-1
     - ccm_group_eco, ``--record``, 40 min
     - FAIL (slack)
     - +11.8 ps
     - -4.2 ps
     - +3.9 ps
     - 35.5 ps
     - 0.34%
   * - rel-release-group-eco-1
     - ccm_group_eco, ``--release``, 41 min
     - FAIL (slack), record check passes
     - +11.8 ps
     - -4.2 ps
     - +3.9 ps
     - 35.5 ps
     - 0.34%

Every other check passed: DRC 0, LVS, router violations 0, port skew 38.1 ps,
29,297 placed cells, coverage 98.9% of lines and 99.4% of branches, mutants
100% and 90% in control. The lock check is not applicable in this checkout,
which stands outside the folder that holds the locked limits.

The SRAM read from ``u_ram2`` reaches the prefetch register's D pin with no
cell between, so it is the SRAM's clock-to-output (196 ps, from its
typical-only view at every corner) against the register's clock, which comes
through the entry's clock gate and three buffers. At SS the register's hold
time and its clock grow while the SRAM's view does not, so these reads hold
worst at SS. The swap stage of the partition and that of its kit-update ECO
searched hold at FF only, where the stage read +2.0 ps. The flow's own timing
of the path at SS equals sign-off's (-0.355 ps), so the fixes below were
judged in scratch sessions on the release's routed database.

Three fixes were tried there, each a threshold swap that leaves the wires as
they are:

#. Hold searched at both corners with the stage's existing rule: the path has
   no data cell to slow down, so nothing changed on it; the search at SS also
   took a scan input buffer, whose port the sign-off run passes at SS
   (+5.5 ps) while the stage reads -3.7 ps against its SDC's port reference.
#. The SRAM's own clock buffer (``sram_clkbuf_core_clk_2``) moved to RVT:
   +5.4 ps at SS. The partition's earliest clock latency in its timing views
   moved from 125.7 to 129.1 ps at SS, which would rebuild the top.
#. The capture register's clock leaf driver moved to SLVT, only while setup
   into the leaf's ten registers keeps 5 ps and hold out of them keeps 2 ps at
   both corners: +11.4 ps at SS. The views moved by 0.05 ps (the latest clock
   latency and one output arc).

The third stands. It goes into the kit-update ECO at once (commit
``c211475``), whose database no top of the release had yet used: the ECO
level was built again in the release build by hand with the step's commands
(``make ccm_group_eco``, ``make ccm_group_eco-banned``), with two leaf drivers
moved to SLVT. Its table:

.. code-block:: text

   core_clk hold (FF)                    3.9        3.9     +0.0
   core_clk hold (SS)                   -4.2        4.2     +8.4
   SLVT share (%)                       0.45       0.46
   banned: PASS, 0 banned instances (flip-flop 0, latch 0, clock gate 0, below x1 0)

and ``signoff run signoff/ccm_group_eco.toml --only slack`` on it
(rel-check-group-eco-slack): ``PASS slack 36 of 36 items passed``, setup
+11.8 ps, hold +3.9 ps. Its record run was then made by hand with the
step's command, ``signoff run signoff/ccm_group_eco.toml -j 4 --record``
(rel-signoff-group-eco-2, 14:23 to 14:53 UTC), and its outcome written to the
step's status, so that the next call keeps it:

.. code-block:: text

   SIGNOFF PASS ccm_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +11.8 ps at SS, hold +4.2 ps at SS and +3.9 ps at FF in both
modes, clock-pin slew 35.5 ps, port skew 39.2 ps, IR drop 0.34%, DRC 0,
29,297 cells. Its release run follows in the next call.

With the miss listed in ``signoff/pending``, the partition's record run was
made again by hand with the step's command (rel-signoff-group-2, 14:44 to
15:07 UTC): ``SIGNOFF OPEN ccm_group (not signed off): 26 passed; open:
slack``, its step status now pass.

For the frozen partition the same fix waits on a branch of its own
(``sram-read-hold``, commit ``afba8d4``) until the release is done: the
release's top was in detailed routing on the partition's views, and any change
to them reruns the top from synthesis, about three and a half hours. Release
1.0's partition therefore misses hold at SS by 0.4 ps, listed in
``signoff/pending`` with its cause.

Top layout (release build)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built on the release partition's views (run release-top-1), its
synthesis to its clock tree in the first session and the rest in this one.
Figures from the stage logs, core_clk at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - notes
   * - clock tree (4_1_cts, before repair)
     - -87.3 ps
     - -79.8 ps
     - 535 hold buffers in the repair that follows, 26,622 cells
   * - global route (5_1_groute)
     - +10.2 ps
     - +14.7 ps
     - from -35.7 / -2.2 ps before repair; 147 hold buffers, 29,000 cells,
       no overflow, 46 min beside the partition's sign-off runs
   * - detailed route (5_route)
     - 
     - 
     - 0 violations, 1 h 55 min on 6 threads, peak 26.9 GB
   * - swaps on the routed top (5_2_eco)
     - +11.7 ps
     - +2.1 ps
     - from -47.8 / -13.8 ps extracted; 13 register tree cells to RVT (top
       registers 41.9 ps ahead of the partitions' at SS before, 53.8 ps behind
       after; 30.7 ps ahead at FF), 128 cells to SLVT for setup, 22 to RVT for
       hold
   * - final (6_final)
     - +11.7 ps
     - +1.3 ps
     - GDS written at 13:19 UTC

.. image:: ccm_release.png

The top of the release build from its GDS (release-top-1), M7 and above hidden
(``scripts/gds_picture.py``): the band's logic gathers at the centre of the
north edge above the eight partitions.

The register tree's balance stopped on its SS bound (-50 ps) with the FF gap
at 30.7 ps, over its 15 ps aim, so the swap stage's setup and hold searches
did the rest, as in top-eco-10. The top's floorplan check (top-check), the
sub-x1 count and the banned count on the final netlists passed.

Top ECO, scan shift and hand-off (release build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- top-eco (run release-top-eco-1, ``make ccm_eco`` on the release top, on the
  views of the rebuilt partition ECO, 15 min): 0 banned cells found, 24 cells
  listed (23 to SLVT for setup, one clock buffer to SLVT on a leaf over
  72 ps at SS), no buffer. Its table:

  .. code-block:: text

     worst slack (ps)                       before      final   change
     core_clk setup (SS)                       1.5        5.7     +4.2
     core_clk hold (SS)                       12.4        9.1     -3.3
     core_clk hold (FF)                        3.5        3.5     +0.0
     pins over the kit's slew limit              0          0
     banned instances                            0          0
     SLVT share (%)                           1.95       2.03

  top-eco-banned: 0 banned instances in every class.
- scan-shift (``make scan-shift`` on the release's final netlists): PASS, the
  partition's 5 chains (8,309 flops) and the top's 42 chains (68,287 flops)
  shift at their traced lengths; 3,840 shift cycles, 1,161 s of simulation.
- handoff (``make handoff``): 12 files for each of ``ccm_group``,
  ``ccm_group_eco``, ``ccm`` and ``ccm_eco`` in ``build/handoff``.

Top sign-off (release build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel-signoff-top-1 (``signoff run signoff/ccm.toml -j 8 --record``, 13:19 to
14:18 UTC) passed 27 checks and failed one, levels, whose only item reads the
partition's last run:

.. code-block:: text

   ccm_group fail .../signoff/release_ccm_group/report.json says FAIL
   SIGNOFF FAIL ccm (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's own figures: setup +11.7 ps at SS, hold +1.1 ps at FF and +6.9 ps
at SS in both modes, clock-pin slew 59.0 ps at TT against 60, port skew
43.4 ps against 47.05, IR drop 1.31%, DRC 0 and LVS pass, 29,000 placed
cells, 293.9 mW. The clock-pin slew keeps only 1.0 ps, as in signoff-top-8
(58.6 ps), and is the first figure to watch in a later build. The IR sum of
the two levels (ir-total) passes: VDD 1.307% + 0.336% = 1.643%, VSS 1.223% +
0.321% = 1.544%, against 2%.

Top ECO sign-off and flat timing (release build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel-signoff-top-eco-1 (``signoff run signoff/ccm_eco.toml -j 8 --record``,
14:18 to 15:08 UTC) passed 28 checks and failed levels alone:

.. code-block:: text

   ccm_group fail no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL ccm_eco (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

The partition ECO's GDS had been rebuilt with the SRAM read fix at 12:25, and
its own run (rel-signoff-group-eco-2) ended at 14:53, after the top's run had
judged its levels. The top ECO's own figures: setup +5.7 ps at SS, hold
+3.1 ps at FF and +9.1 ps at SS, clock-pin slew 59.9 ps at TT against 60,
port skew 45.2 ps against 47.05, DRC 0, 29,000 cells. Its power (21.6 mW) and
IR drop (0.90%) left out the partition copies, which had no run of their own
then.

flat (``make flat-timing`` on the release top's and partition's final
netlists with every copy's SPEF, 15:08 to 15:18 UTC, run rel-flat-1) fails in
three of its four sessions, on one path each:

.. list-table::
   :header-rows: 1

   * - session
     - verdict
     - setup
     - hold
     - worst hold path
   * - func SS
     - FAIL
     - +16.3 ps (boundary +22.4)
     - -3.5 ps
     - u_group4/reg_rdata[28] to u_cfg_decoder.group_rdata[28]
   * - func FF
     - PASS
     - 
     - +1.1 ps (boundary +2.3)
     - 
   * - shift SS
     - FAIL
     - +181.6 ps; scan_en +1,970.5 ps
     - -3.5 ps; scan_en +4,437.5 ps
     - the same reg_rdata[28] path
   * - shift FF
     - FAIL
     - 
     - -7.8 ps; scan_en +4,657.2 ps
     - scan_in[4] to u_group0/u_flush_request_sync.meta_q (SI)

The setup miss of flat-8 (-5.4 ps) is gone: the views' check arcs now carry
the partition's on-chip variation, and flat setup passes with +16.3 ps. Hold
disagrees with the top's sign-off on two paths. The partition's output
reg_rdata[28] into the top's configuration decoder reads +6.9 ps at SS in
rel-signoff-top-1 and -3.5 ps flat; the views' delay arcs have no separate
early value for hold, which may explain the difference but was not traced.
The scan input of group 0's mac_clk chain reads +1.1 ps at FF in the top's
sign-off and -7.8 ps flat. mac_clk_N has no register at the top, so since the
flat check leaves the partition copies out of the port reference (commit
``9f36ade``), the budget of that input counts from a reference other than the
top's sign-off's, which was not traced either. Inside the copies every path
passes: the SRAM read that the partition's own run fails reads +4.6 ps at SS
flat. scan_en reaches all 68,749 SE pins in both shift sessions.

The release step for the top (``signoff run signoff/ccm.toml --release``)
started after flat and was stopped at once: with the partition open, it must
fail, and the top ECO's record run was more use in the time left. That run
was started again by hand with the step's command (15:20 UTC), now that the
partition ECO's GDS has its own run.

The top ECO's record run again (rel-signoff-top-eco-2, by hand with the step's
command, 15:20 to 16:03 UTC, its step status written):

.. code-block:: text

   SIGNOFF PASS ccm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Setup +5.7 ps at SS, hold +3.1 ps at FF and +9.1 ps at SS in both modes,
clock-pin slew 59.9 ps at TT against 60 (0.1 ps to spare), port skew 45.2 ps
against 47.05, IR drop 1.31%, DRC 0, LVS pass, 295.4 mW, 185,061 cells in all
levels. Both ECO levels of the release build are signed off by their record
runs; their ``--release`` runs have not run yet. ``runs/signoff.csv`` now holds
the figures of rel-signoff-group-2, rel-signoff-group-eco-2, rel-signoff-top-1
and rel-signoff-top-eco-2.

What the next session runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same checkout and build, without the branch ``sram-read-hold``:
``make release SIGNOFF_KEEP_PASSED=1``. It reruns the steps that did not
pass: the top's record run (OPEN expected, with the partition's miss listed),
the release runs of all four levels (the ECO levels' can pass; the frozen
levels' cannot while anything is open), the proofs, the four-state run and
flat timing (listed).

Third session
-------------

The same checkout (``996d44d``) and build, ``make release
SIGNOFF_KEEP_PASSED=1`` from 16:41 UTC. Every step that had passed kept its
outcome, the top's layout step found no stage to redo, and the other steps
ran again:

.. code-block:: text

   signoff: release-group fail 17:20: SIGNOFF FAIL ccm_group (not signed off): 27 passed; failed: slack; ...
   signoff: release-group-eco pass 17:21: SIGNOFF PASS ccm_group_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: formal fail 17:40
   signoff: top pass 17:41: SIGNOFF OPEN ccm (not signed off): 27 passed; open: levels; ...

- ``ccm_group_eco`` passes its release run (rel-release-group-eco-2), 29
  checks and the record comparison (17 of 17 figures): setup +11.8 ps, hold
  +3.9 ps, port skew 39.2 ps, IR drop 0.34%.
- ``ccm_group`` fails its release run (rel-release-group-2) on slack alone,
  hold −0.355 ps at SS on the listed SRAM read; a release run admits nothing
  open, so the pending row cannot carry it. Setup +16.3 ps, record comparison
  17 of 17.
- The top's record run (rel-signoff-top-2) is OPEN on levels alone, as
  expected with the partition's miss listed. Its figures are those of
  rel-signoff-top-1 to the digit (setup +11.7 ps, hold +1.1 ps, port skew
  43.4 ps, IR drop 1.31%, 293.9 mW), and ``runs/signoff.csv`` is unchanged.
- formal, four-state and bench-underflow fail as listed.
- The flat step was stopped at 18:00 after its first two sessions had been
  held for 17 minutes: two sessions take about 38 GB, and release 1.1's
  partition was in detailed route beside them (14 GB). Its inputs are those
  of rel-flat-1, whose figures stand; the step's status reads fail.

Then the top levels' release runs, one after the other:

.. code-block:: text

   signoff: release-top fail 18:43: SIGNOFF FAIL ccm (not signed off): 28 passed; failed: levels; ...
   signoff: release-top-eco pass 19:27: SIGNOFF PASS ccm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   signoff: failed: formal four-state flat bench-underflow release-group release-top

- ``ccm`` fails its release run (rel-release-top-1) on levels alone, the
  partition's release-level miss. Its own figures repeat rel-signoff-top-1.
- ``ccm_eco`` passes its release run (rel-release-top-eco-1), 30 checks and
  the record comparison: setup +5.7 ps at SS, hold +3.1 ps at FF and +9.1 ps
  at SS, clock-pin slew 59.9 ps against 60, port skew 45.2 ps against 47.05,
  IR drop 1.31%, DRC 0, 295.4 mW, 185,061 cells in all levels.

Release 1.0 in sum
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - record run
     - release run
   * - ``ccm_group``
     - OPEN (rel-signoff-group-2), hold −0.4 ps at SS listed
     - FAIL on slack (rel-release-group-2)
   * - ``ccm_group_eco``
     - PASS (rel-signoff-group-eco-2)
     - **PASS** (rel-release-group-eco-2)
   * - ``ccm``
     - OPEN on levels (rel-signoff-top-2)
     - FAIL on levels (rel-release-top-1)
   * - ``ccm_eco``
     - PASS (rel-signoff-top-eco-2)
     - **PASS** (rel-release-top-eco-1)

Both ECO levels pass the release bars; the frozen levels do not, on the
partition's 0.4 ps SS hold miss. After these runs the partition's views were
found kind to hold at the top (run record views_early): every top-level hold
figure above was taken on views that gave hold the partition's latest
clock-to-output and ideal clock edges at its pins, and on corrected views
release 1.0's top misses hold at three endpoints (top-views-1, worst −7.1 ps
at SS). The ECO top was built and signed off on the ECO partition's views of
the same kind; timed on corrected ECO views it misses hold at five endpoints
(top-eco-views-1, worst −8.9 ps at SS, −8.8 ps at FF). Release 1.0 therefore
stands as built and run, with that finding against its top levels; the fix
goes into release 1.1.
