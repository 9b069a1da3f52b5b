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
two-word reason, since mended). The changed plan was reviewed once more by a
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
