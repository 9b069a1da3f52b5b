Partition views against the flat run: earliest arrivals and clock-pin transitions
===================================================================================

Release 1.0's flat run (rel-flat-1) failed hold on two boundary paths that
the top's sign-off run passed. This record traces both to the partition's
timing views, and gives the change to the views, the top's constraints and
the checks. All sessions below read release 1.0's databases (commit 996d44d)
and were run by hand outside ``make``; the figures are from their logs.

Sessions
--------

group-views-0
   ``sta`` on the partition's final netlist and SPEF alone at SS and FF,
   clocks propagated, no derates, as the view session times it: the earliest
   and latest arrival at ``reg_rdata[28]``, and hold at ``scan_in[4]``
   against ``mac_clk`` with the clock pin at 0, 30 and 50 ps.
top-views-0
   ``sta`` on the top's final netlist and SPEF with release 1.0's partition
   views and the top's constraints, one corner a session (SS func, FF shift),
   and the transitions at every partition pin.
views-early-1
   ``flow/ccm_group/views.tcl`` after this change, on release 1.0's partition
   final database, one session a corner (SS, TT, FF; 2 min 48 s at SS).
top-views-1
   top-views-0 again on the views of views-early-1, with the top's
   constraints after this change.

These ``sta`` sessions differ from the top's sign-off run in one way that
matters for ``scan_in[4]``: in ``sta`` the port budgets' reference search
counts a partition's clock pin as a register, so ``mac_clk_0``'s input
budget counts from ``u_group0/mac_clk`` (30.6 ps at FF in shift); in the
sign-off run and in the flat run it counts from the clock's edge. Figures
below are given with the flat run's reference.

Path 1: ``u_group4/reg_rdata[28]`` into ``u_cfg_decoder.group_rdata[28]``, hold at SS
---------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - slack (ps)
     - arrival at the partition pin
   * - rel-flat-1 (flat netlists, every copy's SPEF)
     - −3.5
     - 681.2 ps at ``output2751/Y``
   * - rel-signoff-top-1 (top sign-off, release views)
     - +6.9
     -
   * - top-views-0 (release views)
     - +11.1
     - 695.9 ps (model arc 359.4 ps after the 0.95 early derate)
   * - top-views-1 (views-early-1, copies derated 0.88 early)
     - −7.1
     - 677.7 ps (model arc 341.2 ps)

Cause. ``write_timing_model`` (OpenSTA's timing model maker) gives each
register-to-output arc one value, taken at the latest arrival; the top then
times hold on that value too. In group-views-0 the partition's own earliest
arrival at ``reg_rdata[28]`` is 354.6 ps (falling) and its latest 373.8 ps
(rising); its capture clock pin alone sees 253.4 ps early and 266.7 ps late.
The view held 376.65 ps at 1.44 fF. Its clock pin was also taken at an ideal
edge, where the top's tree brings 30 to 36 ps (core_clk) and 54 to 72 ps
(mac_clk) at SS.

Tried in top-views-0's session, each on the same path:

- a second timing group with the earliest values on the same pins and kind:
  OpenSTA keeps one of the two (slack +11.1 ps, unchanged);
- an ``ocv_derate`` group in the model's library: not applied (+11.1 ps);
- an early instance derate on ``u_group4`` in the top's constraints
  (0.92 as a trial): applied to the model's delay arcs only, the check arcs
  untouched (−0.2 ps).

The signoff configuration takes one library per corner for a macro, so the
model cannot carry a separate early library. The third form is the fix.

Path 2: ``scan_in[4]`` into ``u_group0/u_flush_request_sync.meta_q`` SI, shift hold at FF
-------------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - slack (ps)
     - model's hold value
   * - rel-flat-1
     - −7.8
     -
   * - rel-signoff-top-1
     - +1.1
     - 65.5 ps
   * - top-views-1
     - −13.3 (+17.3 in the session's own reference)
     - 81.7 ps

Cause. The model's hold value is a scalar, taken in the view session with
the data pin at 40 ps and the clock pin at an ideal edge. A sharper data
edge and a slower clock both raise the hold that the pin needs: in
group-views-0 the margin without derates is 57.7 ps with the clock pin at
0 ps, 61.8 ps at 30 ps and 63.2 ps at 50 ps. The top drives partition data
pins at 0 to 33 ps at SS and 0 to 19 ps at FF (top-views-0).

The change
----------

- ``flow/common/view_budgets.tcl`` holds a low and a high transition budget
  for each partition clock pin and corner: core_clk 25 to 45 ps at SS, 15 to
  30 ps at FF; mac_clk 45 to 90 ps at SS, 25 to 45 ps at FF; TT from FF's low
  to SS's high bound.
- ``flow/ccm_group/views.tcl`` writes the model with the clock pins at their
  high bound. Each setup value is raised by the slack that the partition's
  derates cost with the data at 40 ps and the clock at its low bound; each
  hold value by the slack they cost with the data at 0 ps and the clock at
  its high bound.
- The views write each corner's early ratio (``ccm_group_CORNER.early``): the
  earliest arrival at each clocked output with the clocks at their low bound
  over its latest with the clocks at their high bound, worst over 331 outputs
  and both edges.
- The top's constraints (both modes) derate every partition copy's delay
  arcs early by 0.88, at most the partition's own early derate times the
  smallest ratio (0.95 x 0.9322 = 0.886). ``make views-early`` checks the
  factor against the frozen and ECO views in ``make signoff`` and against
  CI's early views; ``make views-early-cases`` sees it fail on a low ratio,
  a missing corner and constraints without the derate.
- The flat run checks every copy's clock pins against the budgets at SS and
  FF and fails on a pin outside them; its bad input
  ``tests/cases/flat_timing/budget_narrow.case`` puts core_clk at 1 to 2 ps.

views-early-1 against release 1.0's views
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - early ratio (worst output)
     - hold values
     - setup values
     - clock-to-output
   * - SS
     - 0.9322 (``seg_data[20]`` rising, 340.6 / 365.4 ps)
     - +14.2 to +23.7 ps (core_clk), +26.8 to +29.5 ps (mac_clk)
     - −4.3 to −5.9 ps (core_clk), −7.8 to −9.3 ps (mac_clk)
     - +7.2 to +9.4 ps (core_clk), +15.1 ps (mac_clk)
   * - TT
     - 0.9341
     - +11.2 to +20.4, +20.4 to +24.4 ps
     - −2.0 to −3.0, −3.6 to −4.6 ps
     - +4.9 to +6.9, +10.7 ps
   * - FF
     - 0.9457
     - +6.1 to +15.1, +14.2 to +16.2 ps
     - −1.4 to −2.3, −2.5 to −3.4 ps
     - +2.3 to +3.9, +5.1 ps

On the new views both paths read harsher at the top than flat (−7.1 against
−3.5 ps, −13.3 against −7.8 ps), and top-views-1 finds two more shift hold
misses at FF, ``u_group3/slot_index[0]`` −2.6 ps and ``u_group2/slot_index[0]``
−0.7 ps (+4.2 ps flat on ``u_group2``). Release 1.0's top therefore does not
meet hold on the corrected views: its hold repair ran on the kinder ones. The
top is rebuilt on the new views for the next release. The PCS inputs keep
ample hold at the top (about +158 ps in top-views-0), so the raised mac_clk
hold values cost no repair there.

The ECO levels
--------------

views-eco-early-1 wrote the corrected views from release 1.0's partition ECO
database at SS and FF (early ratio 0.9334 at SS, 0.9465 at FF, so the top's
0.88 holds there too). top-eco-views-1 timed release 1.0's top ECO on them
with the corrected constraints, as top-views-1 did. Both ECO levels passed
their release runs on the old views; on the corrected ones the top ECO
misses hold at five endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - corner
     - slack (ps)
   * - ``u_cfg_decoder.group_rdata[31]`` D
     - SS
     - −8.9
   * - ``u_group3/slot_index[0]``
     - FF
     - −8.8
   * - ``u_group5/reg_valid``
     - FF
     - −7.6
   * - ``u_group2/slot_index[0]``
     - FF
     - −7.5
   * - ``u_group5/slot_index[0]``
     - FF
     - −5.5

The same session on the old views finds no hold miss, as the release run did.

The flat run's budget check
---------------------------

flat-11 is ``make flat-timing`` (func at SS) of this change on release 1.0's
databases. The first form of the check took every load of a copy's clock pin
and failed on core_clk's second tree root inside each copy (46 to 55 ps at
SS), which the views take from the partition's own wires; the check now takes
the load nearest to the pin. flat-11 then reads core_clk at 29.4 to 37.3 ps
and mac_clk at 52.7 to 75.4 ps against the SS budgets, and its timing is
rel-flat-1's to the digit (setup +16.3 ps, hold −3.5 ps). The derate line on
the copies does not act in the flat run, where the copies are hierarchical
(an estimate session on release 1.0's routed netlists gave the same report
with and without it).
Its bad input (``make flat-timing-cases`` with ``budget_narrow.case``, run
flat-11-narrow) fails as it should: all eight copies' core_clk pins lie
outside a budget of 1 to 2 ps.

The top's own early ratio
-------------------------

The top's hand-off views (``flow/ccm/views.tcl``) gave the chip one
clock-to-output value per arc, the latest arrival, like the partition's. They
now write the same ratio beside each model (``ccm_CORNER.early``), and the
hand-off copies every level's ratio files with its models (15 files a level).
The procedures that find the clocked outputs, their arrivals and the ratio
are shared by both view scripts (``flow/common/view_early.tcl``). In the top's
session every partition copy is derated early by the partition's own ratio
of the same corner, read from the file beside the partition's model; a
missing file, or one for another corner or with a ratio outside 0 to 1,
stops the session.

top-early-1 is ``make handoff-ccm handoff-ccm_group`` of this change into a
scratch folder, on release 1.1's first top (rel11-top-1) and its partition
(rel11-group-1's final database, views as the release wrote them):

.. code-block:: text

   views: early ratio 0.9441 over 1274 outputs, worst scan_out[39] rise (531.9 ps earliest, 563.4 ps latest)
   views: early ratio 0.9453 over 1274 outputs, worst scan_out[39] rise (387.2 ps earliest, 409.6 ps latest)
   views: early ratio 0.9543 over 1274 outputs, worst scan_out[39] fall (308.4 ps earliest, 323.2 ps latest)
   handoff: .../ccm, 15 files
   handoff: .../ccm_group, 15 files

The partition's views written by the changed script on the same database
(SS and FF) are byte for byte those of the release's checkout, model,
abstract and ratio file. ``make handoff-cases`` on the same builds stops the
hand-off on all five cases, two of them new: the partition's TT ratio file
dropped (``handoff: missing .../views/ccm_group_TT.early``) and its SS ratio
raised to 1.2 (``views: no early ratio between 0 and 1 in
.../views/ccm_group_SS.early``).
