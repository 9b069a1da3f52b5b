Closure pass 2
==============

This pass rebuilt the partition from synthesis with the committed RTL, and
the top from synthesis on views of the new partition. The partition was built
with ``make ccm_group-groute THREADS=8``, then ``make ccm_group-final
ccm_group-views THREADS=8`` (run group-route-6). The top was started on a copy
of the partition's global-route database with ``make ccm-route
EARLY_SOURCE=build/ccm_group_groute/5_1_groute.odb
EARLY_VIEWS=build/ccm_group_groute/views`` and finished with ``make ccm-gds``
on the views of the partition's final database (runs top-route-5, top-eco-5
and top-eco-6).

Partition clock slew
--------------------

The tree of group-route-5 still reached 89 ps at TT at global route. A
query of that database on every register clock pin over 50 ps showed the same
shape each time:

.. code-block:: text

   clknet_1_0__leaf_u_prefetch.g_channel[3].g_entry[2].entry_clk  1 register  max 89.1 ps  BUFx12f  fan 13  span 50.7 x 56.4 um
   clknet_1_0__leaf_u_prefetch.g_channel[0].g_entry[2].entry_clk  1 register  max 87.9 ps  BUFx12f  fan 12  span 50.9 x 54.3 um
   clknet_2_2_0_core_clk_regs                                     1 register  max 70.0 ps  BUFx12f  fan 9   span 47.3 x 42.7 um

Each slow pin is a register that the tree builder hung straight on a trunk
net between leaf buffers. For a gated clock of about 25 flops the builder
makes two levels whatever the cluster limit, and its first level spans
the whole entry. The clock tree stage now splits every clock net that spans
more than 40 um at its register clock pins: the pins are halved along the
longer side until a group spans 24 um, and each group gets a BUFx4 at its
middle. In group-route-6 that took 11 nets and 18 buffers.

With short leaves the clock nets no longer need M4 to M6, and group-route-5's
detailed route had not converged with them there (3 spacing violations on M3
after 53 iterations). Clock nets are routed on M2 to M6 again. A trial of the
new clock tree stage and global route on group-route-5's placement, with 25%
of every layer held back, left 10 overflows on M3 and M5, so M4 to M6 hold
back 15%. The detailed route now stops after 40 iterations and
routes the nets still in violation once more, which group-route-6 did not
need.

.. list-table::
   :header-rows: 1

   * - figure
     - group-eco-3
     - group-route-5
     - group-route-6
   * - worst clock-pin slew at TT
     - 100.7 ps extracted (signoff-4)
     - 89.1 ps at global route
     - 32.4 ps at global route, 36.1 ps extracted
   * - register clock pins over 60 ps at TT
     - 16
     - 7 at SS
     - 0
   * - global route overflow
     - 0
     - 0
     - 0
   * - detailed route
     - 0 violations, 54 min
     - 3 violations left, stopped after 3 h 10 min
     - 0 violations after 20 iterations, 60 min on 8 threads
   * - core_clk setup / hold at the final stage
     - +15.2 / +0.7 ps
     - not finished
     - +15.5 / +3.6 ps
   * - cells
     - 29,164
     - 29,520
     - 29,464

Partition shift hold
--------------------

The first sign-off of group-route-6 failed one item, shift hold at FF:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.004514 ns (at least 0), overflow_toggle[2]$_SDFFE_PP0P_/QN to u_overflow_sync.meta_q[2]$_DFF_P_/D

In functional mode the two clocks are asynchronous, so only the shift mode
times the synchronizer's first stage, and the ECO stage read the functional
constraints alone. The ECO stage now has a second session in shift mode,
which moves the cells of shift hold paths under 2 ps, their launching
register included, to RVT. On group-route-6 it moved 2 cells and took the
path from −4.5 to +3.5 ps, and the final stage read core_clk setup +15.5 ps
unchanged.

Partition sign-off
------------------

``signoff run signoff/ccm_group.toml --record -j 6`` on group-route-6 before
the shift session (signoff-5) failed the shift hold item above and the
pending row of the clock slew, which nothing failed any more. After the shift
session and with the row removed, the same command (signoff-6) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ccm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +15.5 ps, hold +3.1 ps, 34.1 mW, 239,474 um of wire.

Top grid
--------

The top's drop was split into its parts by analyses on copies of top-eco-4's
final database. Each copy had the upper layers' resistance set near zero in
turn, with the sign-off run's instance powers and bump points. On the VSS
side at u_group3, M9 and V8 took 5.6 mV of the 11.7 mV, M8 and V7 2.5 mV, M7
and V6 1.0 mV, and the M6 pins and the rest 2.7 mV. Two changes follow:

* M8 straps in pairs at the 5.4 um pitch of the partitions' supply pins,
  VSS 1.3 um below and VDD 1.3 um above each pin pair, so that V7 lands
  beside V6 on every pin.
* Two M9 straps of each net every 25 um, 2 um wide, the deck's maximum
  width. The bumps stay where they were, on the first of them.

.. list-table::
   :header-rows: 1

   * - grid, on copies of top-eco-4
     - VDD
     - VSS
   * - top-eco-4 as built (the copy reproduces signoff-top-3)
     - 1.447%
     - 1.676%
   * - M8 and M9 at 2 um
     - 1.328%
     - 1.489%
   * - M8 pairs
     - 1.441%
     - 1.350%
   * - M8 pairs, M9 at 2 um
     - 1.400%
     - 1.312%
   * - M8 pairs, two M9 straps of 2 um per net (in the flow)
     - 1.345%
     - 1.256%

Top build
---------

Every top port that reached logic with no buffer now gets one BUFx4 beside
its pin at the placement stage: 1,289 ports in top-route-5, besides the
2,344 south ports with their buffers under the partitions. The top was
routed on the partition's global-route views: global route left 0 overflow
at core_clk setup +19.4 ps and hold +5.1 ps, and detailed route reached 0
violations after 7 iterations in 69 min on 6 threads (peak 25.7 GB).

On the final views and extracted wires the threshold-swap ECO (top-eco-5)
started from −87.7 ps setup and −31.6 ps hold. The top's registers ran
29.2 ps (SS) and 54.7 ps (FF) ahead of the partitions'. Ten register tree
cells in RVT took that to 56.6 ps behind at SS and 28.6 ps ahead at FF, and
39 swaps in all left −11.8 ps setup and −3.5 ps hold at the final stage. The
setup miss is a partition's register read response crossing the band:

.. code-block:: text

   Startpoint: u_group0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_cfg_decoder.group_rdata[28]$_DFF_P_
      380.7  clock network delay (propagated)
      417.9  798.6 v u_group0/reg_rvalid (ccm_group)
      ...    12 SLVT wire buffers, an AO22 and an OR3
     1478.8   data arrival time
      571.0 1512.0   clock network delay (propagated)
      -11.8   slack (VIOLATED)

Every cell on the path is SLVT already, so threshold swaps cannot mend it.

Top sign-off
------------

``signoff run signoff/ccm.toml --record -j 8`` on top-eco-5 (signoff-top-5)
passed the grid, IR drop, DRC, LVS, gate simulation, the partition's views
and the port buffers, and failed two slew pins besides the open setup, hold
and port skew:

.. code-block:: text

   PASS  ir           drop/VDD 1.3071 % (at most 1.4), 9.15 mV at u_group2 (259.86, 68.964)
                      drop/VSS 1.2227 % (at most 1.4), 8.56 mV at u_group3 (360.504, 68.58)
   FAIL  electrical   slew/func/SS: 2 pins over; worst wire2173/A 0.4378 ns (at most 0.32), wire2177/A 0.3711 ns
   OPEN  slack        setup/func/SS: -0.011831 ns, u_group0/reg_rvalid to u_cfg_decoder.group_rdata[28]
                      hold/shift/SS: -0.022366 ns, scan_in[9] to u_group1/scan_in[4]
   OPEN  clocks       port_skew/func/SS/core_clk: 0.059579 ns (at most 0.04705), seg3_data[198]

The two slew pins are the inputs of two wire buffers 65 um apart on
reg_wdata[24], driven by one INVx4 over a detoured net of 46 fF. The swap
stage now moves the driver of every pin over 300 ps to SLVT and refuses a
hold swap that pushes a load past 250 ps (top-eco-6). That moved this one
inverter, and signoff-top-6 read the pin at 401.3 ps: a swap is not enough,
and the net needs a stronger driver or a split, which need a reroute. Every
other figure of signoff-top-6 equals signoff-top-5's. Its verdict is SIGNOFF
FAIL because the slew row was added to the pending list after the run had
started.

Repair on the routed top
------------------------

The top's last setup and hold misses need cells, not swaps, so a repair
stage on the routed database was written and run on top-eco-6. It is not in
the flow: its detailed route costs as much as the top's own, and this pass
had no time left for it and a sign-off after it. It worked in four sessions,
all reading the swap stage's extraction, since swaps keep every pin and wire:

#. Skew (functional mode): a top register that misses setup gets a BUFx2 ahead
   of its clock pin, where its outputs keep 20 ps of setup slack and its data
   pin 13 ps of hold slack. A port register clocked more than 42 ps ahead of
   the port registers' mean at SS gets one too.
#. Shift: the hold endpoints under 3 ps in shift mode are listed.
#. Functional: the hold endpoints of both modes get BUFx2 chains at their pins,
   about 8 ps each at FF, where the setup slack covers twice their delay.
#. Still in the functional session, the fill within 8 um along the row and
   3 um across it of each new cell is taken out, only the new cells are
   legalized, their nets are routed globally in incremental mode, the gaps
   are filled, and detailed route takes up the nets without wires.

On top-eco-6 the skew session put 2 buffers ahead of the read-data
registers' clocks and 1 ahead of the early port register (1 of 1,232), which
took setup from −11.8 to +2.0 ps before routing. The other two sessions put
26 buffers at 25 hold endpoints (worst −0.9 ps func FF, −4.9 ps shift FF).
Detailed route then ended its first pass after 26.7 min with 183 violations
(163 metal spacing on M1 and M2), and its second pass walked the whole die
again at the same rate, so it was stopped.

Three earlier attempts failed, and each shaped the stage:

* ``repair_timing -hold`` on the extracted top stopped on an assertion in
  ``GlobalRouter::removeWireUsage``, reached through the parasitics update of
  each net that it changed, with and without ``global_route
  -start_incremental``. After ``estimate_parasitics -placement`` and
  ``read_spef`` it stopped with EST-0104. The buffers now go in by odb.
* Detailed route counted 73,502 violations at a tenth of its first pass, and
  1,015,961 at a fifth, whether the fill was replaced everywhere or only
  around the new cells. The sessions had extracted the wires themselves and
  then saved the database, which drops the router's patch shapes. Reading the
  swap stage's SPEF instead, the same route had 0 violations at a tenth.
* With the fill cleared within 3 um and 1 um of each new cell, 27 of 100 hold
  buffers found no site (DPL-0036).

The buffers therefore belong ahead of detailed routing: the top's global
route stage can take the partition's final views, when they exist, and
repair hold and clock skew against them, at the cost of routing the top only
after the partition is final.
