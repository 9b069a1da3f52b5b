Closure pass 4
==============

This pass built the top again from synthesis with the flow that closure
pass 3 left (commit ``19147b7``: port registers out of the useful-skew step,
hold searched at both corners in the swap stage), settled the shift mode's
crossings, found the cause of the views' remaining gap to the flat run, and
traced the top's scan shift failure to the check's own simulation. The
partition was not rebuilt.

Shift mode across the clocks
----------------------------

flat-7 read shift hold at -279.6 ps (SS) and -231.2 ps (FF) on 272
endpoints, every one the D pin of a synchronizer's first stage inside a
partition (``u_write_gray_sync.meta_q[17]`` the worst). The partition's shift
constraints timed mac_clk and core_clk in phase, and at the top core_clk
reaches the partitions' flops through the H-tree a few hundred ps after each
mac_clk. The plan (section Clocks and modes) now settles test capture: one
clock domain a capture, launch on capture only, the crossings' first stages,
the mode register and the SRAMs' read data masked as unknown. In shift every
crossing D pin is held off by ``scan_en``, so the shift constraints give the
crossings the functional bound with no hold check, on the D pins alone. No
chain mixes clocks, so every scan hop keeps its hold check.

.. list-table::
   :header-rows: 1

   * - run
     - shift hold inside the partitions, SS
     - FF
     - boundary, FF
   * - flat-7
     - -279.6 ps, 272 endpoints
     - -231.2 ps
     - -4.2 ps
   * - flat-8s
     - +6.2 ps
     - +5.1 ps
     - -4.2 ps

The partition's sign-off passed again with the new constraints (signoff-8,
SIGNOFF PASS, 28 checks; its first try failed the exceptions check on a
two-word reason, since mended).

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 717 s
         fail reasons: 2 of 34 exceptions have no reason (...): set_max_delay at constraints/ccm_group.shift.sdc:69, set_false_path at constraints/ccm_group.shift.sdc:70
   SIGNOFF PASS ccm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift constraints repeat the functional mode's crossing lines rather than
sourcing a shared file, because the flat run reads each partition SDC in an
interpreter of its own that passes over ``source``. The changed plan was reviewed once more by a
reviewer given only the requirements and the plan: R29 to R36 in the design
review.

Partition views and on-chip variation
-------------------------------------

flat-7 read the top's request paths 10 ps worse in setup than the views did
(-1.6 ps against +8.4 ps in signoff-top-7) and the boundary hold from
``slot_index[5]`` to ``u_group2`` at -4.2 ps at FF. In the flat path the
capture clock runs 165 ps inside the partition with the 5% late derate
applied. The views are written without derates, since ``write_timing_model``
ignores them (a view written with the derates set came out byte for byte the
same at ``slot_index[1]``), and the top derates the model's delay arcs but
never its setup and hold arcs. So the partition's own clock and data paths
behind every input pin went underated.

A scratch session on the final partition database timed each input pin to
its related clock with and without the partition's derates:

.. list-table::
   :header-rows: 1

   * - pin
     - hold lost, FF
     - hold lost, SS
     - setup lost, FF
     - setup lost, SS
   * - ``slot_index[1]``
     - 12.1 ps
     - 20.2 ps
     - 11.7 ps
     - 19.4 ps
   * - ``pcs_data[103]``
     - 19.5 ps
     - 36.9 ps
     - 19.5 ps
     - 38.2 ps

``flow/ccm_group/views.tcl`` now adds to each setup and hold arc of an input
pin the slack that the derates cost on that pin's worst path (commit
``f34c25e``). To judge the change before it reaches a build, top-route-10 ran
the committed top flow to global route on views written so
(``GROUP_VIEWS=build/ccm_group/views_ocv``):

.. code-block:: text

   run            after the tree        global route, before repair   global route
   top-route-9    +3.4 / +4.6 ps        -36.6 / -2.3 ps               +10.5 / +14.6 ps
   top-route-10   +3.4 / +4.6 ps        -25.1 / -2.3 ps               +10.9 / +14.7 ps

(setup at SS / hold at FF, core_clk). The top closes global route on the new
views as it did on the old ones. top-route-9, the build signed off in this
pass, was built on the old views, so its figures do not include this change.

Scan shift check
----------------

``make scan-shift-ccm`` on top-eco-8 failed: chains 40 and 41 shifted 905 and
893 flops where the netlist traces 907 and 908. A probe of the top alone
recorded every flop of both chains after each edge. 17 hops passed their bit
in the same edge, each from a flop on the ungated tree (19 clock cells) to a
flop behind a clock gate (24 or 25), and a bit was lost wherever the capture
flop had at least five more clock cells than the launch flop. No useful-skew
buffer was involved. It is a delta-cycle race of the zero-delay cell models,
which the simulation of a clock tree needs to avoid: with 50 ps from clock to
output in every flop and latch model, every hop of both chains took one edge.
The check now writes its models so (and fails if the kit's models already
carry delays), and a new case clocks one partition flop on the falling edge.

.. code-block:: text

   scan: PASS, ccm_group: 5 chains shift
   scan: PASS, ccm: 42 chains shift
   scan-shift-cases: PASS, every case fails

The simulation says nothing about hold. Static timing of the 17 hops on
top-eco-8 read them within hold at FF (+1.5 to +26.9 ps) and at SS except
``beat_valid`` to ``beat_data[31]`` (-4.9 ps, the miss of signoff-top-7).

top-route-9 and top-eco-10
--------------------------

The top from synthesis with the flow of ``19147b7``, on the partition's final
views as closure pass 3 left them. The skew step now leaves port registers to
the port skew limit: after the tree it clocked 4 registers later by 12
buffers and left 14 port registers, and after global route 9 registers by 12
buffers and left 86 (top-route-8: 85 registers by 110 buffers).

.. code-block:: text

   4_cts:       core_clk setup +3.4 ps, hold +4.6 ps; 524 hold buffers, 779 more in shift mode
   5_1_groute:  core_clk setup +10.5 ps, hold +14.6 ps; cells 28962, 4182.3 um2, SLVT 1.1%
   route:       0 violations after 8 iterations (19,037, 3,559, 2,683, 31, 6, 2, 1, 1, 0),
                102 min on 6 threads, 27.2 GB peak
   5_2_eco:     before -26.8 / -6.3 ps, after +5.2 / +0.8 ps; 85 swaps
                (9 register-tree cells to RVT, 60 cells to SLVT for setup, 16 to RVT for hold)

The detailed route ran beside the partition's two sign-off runs and took 10
minutes longer than top-route-8's. ``make scan-shift`` on top-eco-10 passes:
42 chains at their traced lengths (compile 60 s, simulation 1,362 s).

flat-8
------

``make flat-timing`` on top-eco-10's and the partition's netlists:

.. code-block:: text

   flat: func slow FAIL setup WNS -5.4 TNS -5.4, boundary setup -5.4, hold WNS 2.2 TNS 0.0, boundary hold 3.1 ps, 851 s
   flat: shift slow PASS setup WNS 213.3 TNS 0.0, boundary setup 213.3, hold WNS 3.1 TNS 0.0, boundary hold 3.1 ps, 468 s
   flat: func fast FAIL hold WNS -6.5 TNS -148.4, boundary hold 3.3 ps, 742 s
   flat: shift fast PASS hold WNS 0.2 TNS 0.0, boundary hold 3.3 ps, 376 s

Shift passes at both corners. The setup miss is ``calendar_index[1]`` to
``u_group7/counter_index[1]``, the request path that the views read kinder
for lack of the partition's on-chip variation. The 64 hold misses at FF are
the top's output ports (``seg2_data[164]`` the worst). The flat run reads the
top's port budgets against the mean clock arrival of every register in the
chip, which the partitions' registers dominate (390 to 408 ps at FF, against
a mean of 369 ps for the top's own registers), where the top's sign-off
takes the top's own registers. They are not misses of the top's constraints,
but the check cannot yet take the top's reference, so it stays failing and
listed.

signoff-top-8
-------------

``signoff run signoff/ccm.toml --record -j 6`` on top-eco-10: SIGNOFF PASS,
29 checks, in 81 minutes (beside the ECO level's own sign-off for its last 50).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 375 s
   PASS  clocks       10 of 10 items passed, 1042 s
   PASS  ir           2 of 2 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 4847 s
   SIGNOFF PASS ccm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-7 (top-eco-8)
     - signoff-top-8 (top-eco-10)
   * - setup, SS / TT / FF
     - +8.4 / +196.5 / +274.5 ps
     - +5.2 / +202.6 / +266.9 ps
   * - hold, SS / TT / FF (both modes)
     - -4.9 / +0.5 / +1.5 ps
     - +2.2 / +4.2 / +0.5 ps
   * - port skew, core_clk
     - 67.8 ps at SS, 9 of 1,326 registers over 47.05
     - 39.6 ps at SS (seg3_data[198]), 0 of 1,326 over
   * - clock-pin slew at TT
     - 48.3 ps
     - 58.6 ps at slot_index[15] (limit 60)
   * - IR drop, VDD / VSS
     - 1.307% / 1.223%
     - 1.307% / 1.223%
   * - verdict
     - SIGNOFF FAIL (slack, clocks)
     - SIGNOFF PASS

``make ir-total`` on signoff-8 and signoff-top-8: VDD 1.643%, VSS 1.544%,
PASS. Hold at FF (+0.5 ps) and the clock-pin slew (58.6 ps against 60) leave
little margin, and why the slew rose from 48.3 ps has not been traced. Both
are the first places the next build must watch.

Flat timing's port reference (after this pass)
----------------------------------------------

flat-8's hold miss on 64 top output ports came from the flat check itself: it
read the top's SDC with every register of the chip in the register search, so
the mean arrival that sets the top's port budgets counted the partitions'
registers (later at FF). ``scripts/flat_timing.tcl`` (commit ``9f36ade``) now
leaves the partition copies out of that search while the top's SDC is read,
as the top's sign-off does with the partitions as macros, and stops if a
clock's reference register lies inside a copy. flat-9ff (func at FF only,
top-eco-10, 2 threads, 519 s):

.. code-block:: text

   flat: port budgets of core_clk count from seg0_data[44]$_DFF_P_/CLK
   flat: hold   core_clk              0.5          0.0         0
   flat: hold   mac_clk_0             3.1          0.0         0
   flat: func fast PASS hold WNS 0.5 TNS 0.0, boundary hold 3.3 ps

The same session with the search left over the whole chip in a scratch copy
of the script (flat-9bad) stops as it must:

.. code-block:: text

   flat: func fast FAIL, the port budgets of core_clk count from u_group5/u_prefetch.entries[1162]$_DFF_P_/CLK, inside a partition copy

The other three sessions (func SS, shift SS and FF) were not run with the new
reference; the func setup miss of flat-8 stands.

scan_en's own timing (after this pass)
--------------------------------------

Both modes hold ``scan_en`` by case analysis (1 in shift, 0 in func), so no run
had timed its change between shift and capture (design review, finding R33).
The flat check's shift sessions now free it, take its change half a shift
period (5,000 ps) after a core_clk edge at the port, as the plan's section
Clocks and modes now says the tester does, and time it to every SE pin of the
chip, each scan flop's and each clock gate's, failing on any pin it does not
reach. flat-10se (``make flat-timing FLAT_SESSIONS=shift_slow``, top-eco-10's
and the partition's netlists with every copy's SPEF, 4 threads, 493 s):

.. code-block:: text

   flat: scan_en setup WNS 1965.6 ps at u_group7/ram_write_data[5]$_DFF_P_/SE, 68749 endpoints, 0 of 68749 SE pins not reached
   flat: scan_en hold WNS 4433.8 ps at reg_valid[0]$_SDFF_PN0_/SE, 68749 endpoints, 0 of 68749 SE pins not reached
   flat: shift slow PASS scan_en setup 1965.6, scan_en hold 4433.8, setup WNS 213.3 TNS 0.0, boundary setup 213.3, hold WNS 3.1 TNS 0.0, boundary hold 3.1 ps

The worst path in full runs through 58 buffers, 29 at the top and 29 in
``u_group7``, each driving up to 25 loads: repair built the scan_en net as a
chain rather than a tree, and the last SE pin sees the change 3,046 ps after
the port at SS. That is far inside a 10 ns shift period, and would not be at
the functional clock; launch on shift stays excluded by the plan only.

Its bad input, ``tests/cases/flat_timing/scan_en_late.case`` (the change
9,990 ps after the edge), fails as it must (flat-10se-late, ``make
flat-timing-cases FLAT_CASES=tests/cases/flat_timing/scan_en_late.case``,
559 s):

.. code-block:: text

   flat: shift slow FAIL scan_en setup -3024.4, scan_en hold 9423.8, setup WNS 213.3 TNS 0.0, boundary setup 213.3, hold WNS 3.1 TNS 0.0, boundary hold 3.1 ps
   flat-timing-cases: scan_en_late fails, scan_en setup at -3024.4 ps

The shift session at FF (hold only) and the other cases were not run with
this change.
