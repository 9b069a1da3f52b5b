Kit update
==========

The late kit update bans every SLVT flip-flop, latch and clock gate and every
logic cell below x1, and raises the capacitance per unit length of M1 to M7
by 8%. It was taken by ECO on the frozen final databases of this pass: the
partition of group-route-6 (signed off in signoff-6) and the top of
top-eco-6. ``make kit-update`` built the updated kit in
``build/kit_update``; its don't-use list holds 216 cells (17 SLVT flip-flops,
6 SLVT latches, 10 SLVT clock gates and 183 cells below x1).

Banned instances
----------------

The frozen flow maps no cell of those classes, so the ECO found none to
replace. The project's count (``scripts/count_banned.py``) reads the final
netlists:

.. list-table::
   :header-rows: 1

   * - class
     - partition, frozen
     - partition, ECO
     - top, frozen
     - top, ECO
   * - SLVT flip-flop
     - 0
     - 0
     - 0
     - 0
   * - SLVT latch
     - 0
     - 0
     - 0
     - 0
   * - SLVT clock gate
     - 0
     - 0
     - 0
     - 0
   * - below x1
     - 0
     - 0
     - 0
     - 0

The count fails on its bad input (``make banned-cases``,
``tests/cases/banned_bad.v``).

Partition (group-kit-1)
-----------------------

``make ccm_group_eco`` on group-route-6 swapped no cell: with the updated
rules every margin of the stage held. The capacitance study on the same
database (``make whatif-cap``, run whatif-2) and the ECO's own table agree:

.. list-table::
   :header-rows: 1

   * - worst slack at SS, ps
     - frozen, installed kit
     - updated kit
     - after the ECO
     - what-if on group-eco-3
   * - core_clk setup
     - +15.5
     - +8.3
     - +8.3
     - +15.2 to +9.8
   * - deletion loop setup
     - +18.0
     - +10.3
     - +10.3
     - +23.8 to +12.5
   * - segment lanes setup
     - +34.5
     - +22.3
     - +22.3
     - +50.7 to +30.4
   * - core_clk hold (FF)
     - +3.6
     - +4.0
     - +4.0
     - 
   * - mac_clk hold (FF)
     - +3.1
     - +2.9
     - +2.9
     - 

Its sign-off, ``signoff run signoff/ccm_group_eco.toml --record -j 4``
(signoff-group-eco-1), is SIGNOFF PASS with 29 checks passed: setup +8.3 ps,
hold +2.9 ps, clock-pin slew 37.5 ps at TT (36.1 ps frozen), IR drop 0.34%
on both rails (as frozen), DRC 0, and the ``[frozen]`` table with 0 changes
of pins, pin order and outline.

Top (top-kit-1)
---------------

``make ccm_eco`` read top-eco-6 with the ECO partition's views (``make
ccm_group_eco-views``), found no banned instance, and swapped 225 cells
between threshold flavours: 92 to SLVT for setup, 196 swaps for slew and 3 to
RVT for hold, some cells twice. Its table, with the updated rules on both
sides:

.. code-block:: text

   worst slack (ps)                       before   estimate   change
   core_clk setup (SS)                     -50.8      -50.8     +0.0
   core_clk hold (SS)                       -0.7        4.2     +4.9
   core_clk hold (FF)                       -5.2       -5.2     +0.0
   mac_clk setup (SS)                     1088.2     1088.2     +0.0
   pins over 250 ps of slew                  860        362
   pins over the kit's slew limit             10         10
   cells                                   26380      26380
   banned instances                            0          0
   SLVT share (%)                           0.65       1.28

The update costs the top 39 ps of setup (−11.8 ps frozen, −50.8 ps with the
updated rules), all of it on the read-data path from u_group0 across the band
(u_group0/reg_rvalid to u_cfg_decoder.group_rdata[28] and [31]), whose wire
buffers are SLVT already. The ten pins over the kit's slew limit stayed over it after
the swaps. Both need cells: the buffered ECO (``ECO_BUFFER_LIMIT`` above zero) placed
clock buffers ahead of the two read-data registers and hold buffers on a
trial of top-eco-4, with an estimate of +7.0 ps setup at SS, but its detailed
route of the whole top was stopped each time for memory, so it has no routed
figure.

``signoff run signoff/ccm_eco.toml --record -j 4`` (signoff-top-eco-1)
passed the frozen table (6 of 6 items), IR drop, LVS, DRC (3 of 3), gate
simulation and the partition's ECO views, and ended SIGNOFF FAIL. Its routing
group's rule check could not run: one tile's openroad was killed (-9) while
two other sign-off runs and a flat timing run shared the machine's memory, so
it counts as a failure and must run again. Its misses, each now on a pending
row:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.050841 ns, u_group0/reg_rvalid to u_cfg_decoder.group_rdata[28]
                      hold/func/FF: -0.005213 ns, reg_valid[5] to u_group5/reg_valid; 8 endpoints
                      hold/shift/SS: -0.018181 ns, scan_in[9] to u_group1/scan_in[4]
   FAIL  electrical   slew/func/SS: 10 pins over; worst wire2173/A 0.4298 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.059971 ns (at most 0.04705), seg3_data[198]
                      slew/func/TT: 63.004 ps (at most 60), slot_index[15]$_DFF_P_/CLK

What was not done
-----------------

* The top's ECO is not signed off. Its misses are the setup and slew above
  and hold at FF.
* The buffered top ECO has not run to its end.
* Release 1.0 was not built: ``make signoff`` from a clean checkout was not
  run in this pass.

The ECO on the rebuilt top
--------------------------

The top was rebuilt in closure pass 3 (top-route-8, top-eco-8). The partition's
ECO ran again on signoff-7's database (group-kit-2: no banned cell, no swap,
the same figures as group-kit-1) and signed off again (signoff-group-eco-2,
SIGNOFF PASS, 29 checks). Its views were written again with the partition's
new view script. ``make ccm_eco`` then took the kit update on top-eco-8
(top-kit-2), with swaps only (67). The ECO stage's own table, on the wires
extracted with the updated rules:

.. code-block:: text

   worst slack (ps)                       before      final   change
   core_clk setup (SS)                     -11.7        6.5    +18.3
   core_clk hold (SS)                        0.2        7.9     +7.7
   core_clk hold (FF)                        4.7        4.7     +0.0
   pins over the kit's slew limit              0          0
   banned instances                            0          0
   SLVT share (%)                           1.19       1.41

``make ccm_eco-banned``: 0 of 435,765 instances banned. The useful skew that
the rebuilt top carries on the band's read-data registers leaves the kit
update's 8% more capacitance within reach of threshold swaps, where top-kit-1
ended at -50.8 ps.

Its first sign-off run (signoff-top-eco-2) was killed by the kernel's
out-of-memory handler (18 GB) while signoff-top-7 ran beside it, after 15
checks had passed, slack and electrical among them. It was started again
alone (signoff-top-eco-3, ``signoff run signoff/ccm_eco.toml --record -j 4``).
Every check that reported passed except clocks: slack (setup and hold at
every corner in both modes), electrical, frozen, IR, LVS, routing, gate
simulation, the bench and the mutants. The frozen top's port skew miss is
carried into the ECO level, which moves no clock buffer:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 936 s
         fail port_skew/func/SS/core_clk: 0.069189 ns (at most 0.04705), seg1_err[0]$_DFF_P_/CLK at 0.6877, mean 0.6185; 9 of 1326 port registers over
         fail port_skew/func/TT/core_clk: 0.052756 ns (at most 0.04705), seg0_ctrl[21]$_DFF_P_/CLK at 0.4988, mean 0.4461; 4 of 1326 port registers over

Its DRC passed too, and the run ended SIGNOFF FAIL with 29 checks passed and
clocks failed, setup +6.5 ps and hold +2.3 ps in its figures.

The ECO on top-eco-10
---------------------

The top was rebuilt in closure pass 4 (top-route-9, top-eco-10, signed off in
signoff-top-8). ``make ccm_eco`` took the kit update on it with group-kit-2's
views (top-kit-3), with swaps only (49). The ECO stage's own table:

.. code-block:: text

   worst slack (ps)                       before      final   change
   core_clk setup (SS)                      -3.0        9.8    +12.8
   core_clk hold (SS)                        7.5        7.5     +0.0
   core_clk hold (FF)                        2.7        2.7     +0.0
   pins over the kit's slew limit              0          0
   banned instances                            0          0
   SLVT share (%)                           1.34       1.51

``count_banned.py`` on its netlist: 0 of 435,435 instances banned. The
partition's ECO level was signed off again under the new shift constraints
(signoff-group-eco-3, SIGNOFF PASS, 29 checks).

signoff-top-eco-4 (``signoff run signoff/ccm_eco.toml --record -j 4``) on
top-kit-3 passed slack at every corner in both modes and the port skew that
failed signoff-top-eco-3, and failed clock-pin slew on one pin:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1226 s
         fail slew/func/TT: 62.698 ps (at most 60), slot_index[15]$_DFF_P_/CLK; 1 of 1815 pins over
         fail slew/shift/TT: 62.698 ps (at most 60), slot_index[15]$_DFF_P_/CLK; 1 of 1815 pins over

Every other check passed, DRC (109 minutes) and IR (1.311%) among them, so
the run ended SIGNOFF FAIL with 29 checks passed and clocks failed (setup
+9.8 ps, hold +2.3 ps in its figures). The frozen top reads that pin at
58.6 ps. It ends a leaf of five port
registers with 32.2 fF of wire behind a BUFx8, and the update's 8% more
capacitance takes it over the limit. A scratch timing of that leaf in sta on
top-kit-3's netlist and SPEF read the same 62.7 ps at TT (79.4 ps at SS), and
with the driver changed:

.. code-block:: text

   BUFx8_ASAP7_75t_L      62.7 ps   (as built)
   BUFx8_ASAP7_75t_SL     59.6 ps   (same layout)
   BUFx12f_ASAP7_75t_L    54.0 ps   (another outline, needs placement and routing)
   BUFx16f_ASAP7_75t_L    51.1 ps

The ECO stage now moves the driver of every register leaf over 72 ps at the
slow corner, and the buffer ahead of it, to SLVT (the session has no typical
corner; on top-kit-3's leaves the typical slew was 0.79 to 0.82 of the slow
one). top-kit-4, the same ECO with that step, moved one clock buffer and made
50 swaps, with the same table otherwise. ``signoff run signoff/ccm_eco.toml
--only clocks,slack -D eco=build/ccm_eco_v4`` on it passed both: the pin at
59.6 ps, port skew 39.8 ps at SS, setup +9.8 ps, hold +2.6 ps. That run is no
sign-off, and the full run on top-kit-4 has not been made, so the ECO level
stays open on this item.
