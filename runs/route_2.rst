Second layout pass
==================

Both levels were taken from the frozen RTL to GDS in this pass. The partition
was routed from the global-route database of group-groute-3 (commit 49df5be),
and the top was built from synthesis on views of that same global-route
database, written into ``build/ccm_views_groute`` with
``make ccm_group-views GROUP_VIEWS=build/ccm_views_groute
VIEW_SOURCE=build/ccm_group/5_1_groute.odb``. The top could then be routed
while the partition was still in detailed routing. Sign-off of the top reads
the views of the partition's final database, as ``make signoff`` builds them.

Partition
---------

Run group-route-2 routed the partition in 3,242 s on 8 threads, with 0
violations after 14 iterations (20,327 after the first). Extracted at the
final stage, it missed setup by 6.6 ps on two aligner endpoints
(``u_aligner.shift[1]`` to ``u_aligner.carry_q[362]``), one more than at
global route, where core_clk had +1.3 ps. Run signoff-2 on this database
confirmed the setup miss and found 16 register clock pins with up to 100.7 ps
of slew at TT, against the 60 ps that the kit allows.

Most of the slow pins hang on one leaf net of a prefetch entry's gated clock
(``clknet_leaf_14``, channel 3 entry 1). Its wire climbs to M6 and back
through 100 vias, and its driver already sees 94 ps of slew from a long
upstream net. The clock tree stage does not load the typical corner, so the
tree's repair never saw the limit.

The first ECO, run group-eco-2, split the three slowest clock nets between
their driver and a copy of it, rerouted them with an incremental global route,
and handed the database to the detailed router. The router reported 543,633
violations at 30% of its first iteration, as in group-eco-1, so the run was
stopped and the clock nets were left as they are. The same run's second try
made only threshold swaps, but saved the database from the session that had
extracted it. Sign-off then failed ``lvs`` with 11 M2 shapes of the database
missing from the GDS, because the extraction drops the router's patch shapes.

The ECO stage (``make ccm_group-eco``) now decides the swaps on the extracted
wires and writes them to a list, which a second session applies to the routed
database as the router left it. The flavours of a cell differ only in their
implant layers, so no wire moves. Run group-eco-3 is this stage:

.. code-block:: text

   5_2_eco_before: core_clk setup WNS -6.647904 TNS -11.0 (slow)
   5_2_eco: 13 cells moved to SLVT for setup
   5_2_eco: 7 cells moved to RVT for hold
   5_2_eco: worst clock-pin slew 100.68 ps (typical), 3 clock nets over 55 ps
   6_final: core_clk setup WNS 15.175305 TNS 0.0 (slow), hold WNS 0.688741 TNS 0.0 (fast)
   6_final: mac_clk  setup WNS 707.192078 TNS 0.0 (slow), hold WNS 1.881162 TNS 0.0 (fast)

Run signoff-4 is ``signoff run signoff/ccm_group.toml --record -j 6`` on
group-eco-3, with the pending rows that no longer matched a failure removed
(signoff-3, the same run before that, failed only on those rows and on the
clock slew):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 497 s
           fail slew/func/TT: 100.68 ps (at most 60), u_prefetch.entries[792]$_DFF_P_/CLK; 16 of 8309 pins over [open: ...]
   SIGNOFF OPEN ccm_group (not signed off): 26 passed; open: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (group-route-1)
     - signoff-4 (group-eco-3)
   * - setup slack, func, SS
     - +14.4 ps
     - +15.2 ps
   * - hold slack, func, FF
     - +1.7 ps
     - +0.7 ps
   * - setup and hold slack, shift
     - +4,581 ps, +1.7 ps
     - +4,173 ps, +0.7 ps
   * - clock-pin slew at TT
     - within 60 ps
     - 100.7 ps on 16 pins
   * - scan_en slew at SS
     - 272 ns
     - within the limit
   * - placed cells, cell area, utilization
     - 26,033, 4,922 um², 56.3%
     - 29,164, 5,246 um², 59.3%
   * - wire length, vias
     - 217,521 um, 339,366
     - 242,425 um, 380,908
   * - power on the bench workload at TT
     - 33.5 mW
     - 34.1 mW, 28.0 mW of it in the SRAMs
   * - static IR drop
     - 0.34%
     - 0.34% (2.35 mV)
   * - DRC (kit deck), router violations
     - 0, 0
     - 0, 0

The cell count is 3,131 above group-route-1's. This build carries the 376
buffers of the scan_en tree and, under the corrected PCS hold budget, the hold
buffers on the PCS inputs (3,989 counted in group-groute-2;
``runs/pcs_hold.rst`` explains the budget). The difference was not broken down
further.

.. image:: ccm_group_final.png
   :width: 400

Top
---

Run top-route-2 built the top from synthesis on the frozen RTL (commit
0763674, which also buffers ``scan_en`` in placement as the partition does).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup WNS / TNS
     - hold (FF)
     - mac_clk hold (FF)
     - cells
   * - placement
     - +81.7 / 0
     - −11.0
     - +242.9
     - 21,848
   * - clock tree, repaired
     - +22.3 / 0
     - +4.0
     - +29.8
     - 22,687
   * - global route, repaired, 0 overflow
     - +14.3 / 0
     - +5.1
     - +30.0
     - 22,899
   * - final, extracted, before the ECO
     - −120.8 / −9,369.8
     - −49.2
     - +30.1
     - 22,899
   * - final after top-eco-2
     - +6.5 / 0
     - −3.5 (TNS −15.0)
     - +30.1
     - 22,899

The PCS hold miss of top-route-1 is gone (mac_clk hold +30 ps), as the
partition's corrected budget intended. Detailed routing left 0 violations
after 8 iterations (15,518 after the first) in 70 minutes on 6 threads, with
a peak of 28 GB.

Extraction moved the clock arrivals far from the global-route estimate. The
H-tree to the partitions' pins came out about 50 ps slower (333 to 386 ps at
SS), and the register tree about 60 ps faster (mean 601 to 541 ps), so the
top's registers ran 95 ps ahead of the partitions' registers at SS and 107 ps
at FF. The responses from the partitions then missed setup by 121 ps, and the
requests into them missed hold by 49 ps.

The top's ECO stage (``make ccm-eco``) slows the register tree by swapping
its buffers to RVT, level by level from the delay chain down, until the top's
registers are no more than 15 ps ahead of the partitions' at FF or 50 ps
behind them at SS. RVT slows the tree about three times more at SS than at
FF, so the stage stopped on the SS bound. SLVT swaps then mend the setup paths
left, and RVT swaps on the hold paths that keep 5 ps of setup margin.

.. code-block:: text

   5_2_eco: 0 register tree cells in RVT, top registers 94.7 ps (SS) and 106.5 ps (FF) before the partitions' registers
   5_2_eco: 20 register tree cells in RVT, top registers -50.4 ps (SS) and 53.7 ps (FF) before the partitions' registers
   5_2_eco: 5 cells moved to SLVT for setup
   5_2_eco: 14 cells moved to RVT for hold

Run top-eco-1, the first run of this stage, was judged on parasitics in which
the delay chain's nets had no wires: ``insert_buffer`` names the chain's
buffers and their output nets alike (``register_clk_delay10407``), and the
SPEF reader looked for such a net's nodes on the cell. Its result was −14.8 ps
setup and −1.1 ps hold. The same clash made the top's netlist illegal
Verilog, which stopped the scan-shift simulation. The ECO and final stages
now rename those nets, and top-eco-2 is the run above. The tree stage still
names them alike, and renaming them there is left for the next build.

The remaining hold misses are requests from the top's registers into the
partitions (``slot_index``), where one RVT inverter is all the path holds, and
the partitions require about 126 ps of hold at FF against their pin.

.. image:: ccm_final.png
   :width: 700

The picture of the top shows mostly its fill, which covers the sparse logic
of the band above the eight partitions.

Sign-off of the top
-------------------

Run signoff-top-1 is ``signoff run signoff/ccm.toml --record -j 8`` on the
final database and GDS of top-eco-2, whose GDS merges the partition's GDS of
group-eco-3. It took 41 minutes, most of it in ``drc``. A first start of the
run showed crossings and structure items that the configuration lacked: the
partitions' reset and scan input pins, which the partitions synchronize or
ignore in functional mode, and the configuration bits that the packet format
fixes. Those entries were added with their reasons and the run was started
again.

.. code-block:: text

   FAIL  macros       6 of 7 items passed, 424 s
   FAIL  clocks       8 of 10 items passed, 606 s
   FAIL  ir           0 of 2 items passed, 881 s
           fail drop/VDD: 3.7706 % (at most 1.4), 26.4 mV at u_group4 (461.172, 60.324)
           fail drop/VSS: 31.005 % (at most 1.4), 217 mV at wire5491 (575.316, 122.04)
   PASS  drc          3 of 3 items passed, 2470 s
   FAIL  slack        25 of 30 items passed, 201 s
           fail setup/func/SS: -0.016528 ns (at least 0), calendar_entry[2]$_DFF_P_/QN to u_group7/reg_wdata[2]
   FAIL  gatesim      0 of 22 items passed, 233 s
   SIGNOFF FAIL ccm (not signed off): 22 passed; failed: gatesim, macros, ir, slack, clocks, electrical; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-1
   * - setup slack, func, SS
     - −16.5 ps on 2 endpoints
   * - hold slack
     - −3.0 ps func FF, −63.0 ps shift SS on one scan input
   * - clock-pin slew at TT
     - 62.5 ps on 1 of 1,815 pins
   * - static IR drop
     - 3.77% VDD, 31.0% VSS
   * - DRC (kit deck), LVS
     - 0, pass
   * - power on the bench workload at TT
     - 291.5 mW for the whole die
   * - lines and branches covered, mutants caught
     - 99.3%, 99.6%, 100% and 85% in control
   * - placed cells without the partitions, utilization
     - 22,900, 43.8%

Each failure has its row in ``signoff/pending``, written after this run, so
the run itself still reads FAIL. Run signoff-top-2, the same command without
``--record`` on the same database and those rows, ended SIGNOFF OPEN with 23
checks passed and gatesim, macros, ir, slack, clocks, electrical and levels
open, so every row matches a failure and no failure is left without one. The largest are the grid and the gate-level
simulation. The VSS drop sits on the band's lowest row near x = 575 um, and an
odb query found no supply wire of either net in the window x 565 to 585 um, y
119 to 126 um, although that row holds cells there. The partitions' macro
grid, with its 2.16 um halo, appears to cut that row's followpins above each
partition. The VDD drop at the partitions' pins is not explained yet. The
gate-level simulation stops at time 0 under a random initial state on an
assertion inside a partition. ``macros`` fails because the recorded top was
built on the partition's global-route views, whose implant obstructions differ
after the partition's threshold swaps.

The two ECO scripts were later moved onto shared procedures
(``flow/common/eco.tcl``). Both stages were run again with them, and their
swap lists, final DEFs, GDS and the partition's views came out byte for byte
as before, so the runs above stand for the committed flow.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift`` on both final netlists
     - PASS, partition 5 chains (1,886, 1,886, 1,886, 1,887, 764) and top 42
       chains adding up to 68,287 scan flops, 3,840 shift cycles, 888 s of
       simulation for the top
   * - ``make four-state-rtl``
     - PASS, 0 unknown of 15,300 samples in both reset scenarios
   * - ``make four-state-netlist``
     - FAIL, read enables of the five SRAMs unknown from core cycle 20 after
       reset, 1,400 unknown of 2,400 samples, on the final netlist and on the
       synthesized netlist of the frozen RTL alike

   * - ``make flat-timing`` on both final netlists with every copy's SPEF
     - FAIL: func setup −59.5 ps and hold −10.3 ps at SS, hold −12.1 ps at
       FF; shift hold −306.5 ps at SS and −239.6 ps at FF
   * - ``make ir-total``
     - FAIL: VDD 3.771% + 0.335% = 4.106%, VSS 31.005% + 0.321% = 31.326%,
       against 2%

Flat timing first stopped on the fill cells of the other threshold
flavours, which had no Liberty and were not on its list of physical cells,
then on the outputs that drive nothing (the clock trees' dummy loads), and
then on the partition's new constraint that reads the fast corner's mean
clock arrival. All three were mended in ``scripts/flat_timing.tcl``. The
shift misses are paths from mac_clk to core_clk registers inside the
partitions (``u_write_gray_sync.d`` to ``meta_q``), which the shift SDC times
together. At the top, core_clk reaches the partitions through the H-tree
while each mac_clk port drives its pin directly, so the two clocks are about
250 ps apart at FF there and in phase at the partition's own pins.

The four-state failure was traced in a dumped simulation of the synthesized
netlist. One flop, bit 6 of channel 0's refill pointer
(``u_prefetch.fetch_q[0][6]``), powers up unknown, and ABC built its reset
logic as an AND-OR in which the flop's own output selects between two inputs
that are both 1 during reset. The cell models cannot resolve that, so the
flop stays unknown through reset, and once the flush ends its unknown reaches
the refill grant and the SRAM read enable. Forcing the flop to 0 or to 1
during the first reset edge clears it in both cases, and the RTL resets the
pointer explicitly, so this is the simulator's pessimism, not a state that
silicon keeps. The check still fails as it stands and is listed in
``signoff/pending``. A netlist mode with known power-up values (all 0, all 1
and random), failing on any unknown or on any difference between the runs,
was tried outside the repository and is not yet part of the check.
