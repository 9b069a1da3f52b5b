Integration
===========

``ccm`` is the ingress MAC merger of one 800G ingress pipeline, and the switch
places it 16 times. Eight PCS group streams enter on its south edge, each on
its own mac_clk. Four segment lanes and the configuration streams leave and
enter on its north edge in core_clk. This guide gives what you connect around
the block and what you must keep free over it. The signals, formats and
registers are specified in :doc:`interface`, and the structure and budgets
are derived in :doc:`plan`.

The pin tables and the measured figures below come from the runs named with
them, as the Runs table lists them. The current flow differs from those runs
in the top's floorplan and power grid. Where this build has not measured a
figure yet, the guide says so.

Outline
-------

The die is a rectangle three times as wide as it is tall. The eight
``ccm_group`` partitions stand in one row along the south edge, in group order
from west to east, all in R0. The band above them holds the top's logic, and
the lane, configuration and clock pins sit at the centre of the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 821.718 × 273.780 um
   * - partition
     - 96.336 × 117.720 um, 8 in one row
   * - partition pitch, channel between partitions
     - 100.656 um, 4.32 um
   * - first partition origin
     - x = 10.368 um, y = 10.80 um
   * - strip below the partitions
     - 24 rows (y = 2.16 to 8.64 um) and a 2.16 um halo
   * - band above the partitions
     - 143.10 um
   * - partition pins
     - 293 on the south edge, 382 on the north edge, all on M5
   * - top pins
     - 2,344 south, 1,320 north (M5), 43 west, 42 east (M4)

The partitions stand 8.64 um above the core's south edge. Each south port
(``pcs<g>_*``, ``mac_clk_<g>`` and ``mac_rst_n_<g>``) drives its partition pin
through one ``BUFx4_ASAP7_75t_R`` placed in the strip right above the port. A
south pin therefore loads your driver with one BUFx4 input and a short M5
wire. The top's constraints assume the same BUFx4 as the driver of every
input and 5 fF on every output.

In run top-eco-2 the partitions still stood at y = 2.16 um under a band of
151.74 um, and the south ports ran to the partition pins without a buffer.

Pins
----

Every PCS, ``mac_clk`` and ``mac_rst_n`` pin of the die stands straight below
the matching pin of its partition, so each group's PCS bus enters as a
straight M5 route. Route your PCS buses to the die pins in the same order. On
the south edge each group's pins run ``pcs<g>_data`` from bit 0, then
``pcs<g>_ctrl``, ``pcs<g>_chan``, ``pcs<g>_valid``, ``mac_clk_<g>`` and
``mac_rst_n_<g>``. The north edge holds, from west to east, lanes 0 and 1, the
configuration input, ``core_clk`` and ``core_rst_n``, the configuration
output, and lanes 2 and 3, on every second M5 track. Each lane runs
``valid``, ``data``, ``ctrl``, ``group``, ``chan`` and ``err``, and every bus
starts with bit 0 in the west. The scan pins are on M4, inputs on the west
edge and outputs on the east, centred on the band.

The tables under Pin order are generated from the final DEFs of runs
top-eco-4 and group-eco-3. The scan pins are centred on the band, which the
partitions' rise has shortened, so they stand 4.32 um further north than in
earlier builds. ``make pin-order`` writes the tables again from the final
DEFs, and ``make pin-order-check`` fails while they differ from the layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source
     - functional mode
     - shift mode
   * - ``core_clk``
     - north edge, centre
     - the pipeline's core clock
     - 941 ps (1.0625 GHz)
     - 10 ns
   * - ``mac_clk_<g>``
     - south edge, beside ``pcs<g>_valid``
     - the recovered clock of PCS group g
     - 2,560 ps (390.625 MHz ±100 ppm)
     - 10 ns

The nine clocks may be asynchronous to each other, and every crossing
between them is synchronized inside the block. ``mac_clk_<g>`` must be the
clock that launches ``pcs<g>_*``, because the port registers sample the PCS
word on it. Its port buffer is the same cell as that of the PCS bits, so clock
and data reach the partition pin equally delayed. At the die pins, ``pcs<g>_*``
must change no earlier than the rising edge of ``mac_clk_<g>`` (0 ps minimum
input delay) and settle at most 1,000 ps after it.

The port budgets of the plan (Margins) count from the mean clock arrival at
the port registers, not from the clock pin, and the constraints of both modes
carry them.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - flush that follows, from the release at the pin
   * - ``core_rst_n``
     - ``core_clk``
     - 4 cycles of ``core_clk``
     - every group, at most 31 core cycles
   * - ``mac_rst_n_<g>``
     - ``mac_clk_<g>``
     - 4 cycles of ``mac_clk_<g>``
     - group g, at most 34 core cycles

Both resets are active low. You may assert and release them asynchronously to
their clocks, in any order and overlapping, because each is taken through
two-flop reset synchronizers inside the block. Each clock must run while its
reset is low. A group's slots return no segment until its flush ends. What each reset clears, and
when ``cfg_in_ready`` and ``cfg_out_valid`` return, is given in
:doc:`interface` (Flushes and resets).

Your fabric's packet state on ``cfg_in`` and ``cfg_out`` must be reset by
``core_rst_n`` as well, so that the first beat in each direction after the
reset is a header on both sides. A fabric that keeps a half-sent packet across
the reset makes its next data beat look like a header. The handshake rules of
the two streams are in :doc:`interface` (Configuration packets).

Supplies
--------

The block's VDD and VSS pins are its M9 straps, which run the whole height of
the die. The IR figures assume that bumps feed these straps at the points
below, which the floorplan stage writes for the sign-off IR check.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - M9 straps (vertical)
     - 2 um wide, two of each net in every 25 um. The bump straps are VDD
       at x = 14.368 + 25n um and VSS 12.5 um east of each. The other
       straps lie 6.25 um east of a bump strap and carry the other net.
   * - M8 straps (horizontal)
     - 1.6 um wide, a VSS and a VDD strap every 5.4 um, 1.3 um below and
       above the centre of each pair of partition supply pins (VSS at
       y = 8.072 + 5.4n um)
   * - bump rows
     - 5 rows 50 um apart, at y = 24.5, 74.5, 124.5, 174.5 and 224.5 um
   * - bumps in a row
     - a VDD bump every 50 um, from x = 14.368 um in the first, third and
       fifth rows and from x = 39.368 um in the others, with a VSS bump
       12.5 um east of each
   * - bumps
     - 80 VDD and 80 VSS
   * - pad
     - 16 um, on its own net's M9 strap, fed in the analysis at three points
       6 um apart along the strap
   * - static IR limit
     - 2% of the supply from the bumps, 0.6% inside a partition and 1.4% in
       the top (the plan, Power grid)

If your bumps or your redistribution reach the M9 straps elsewhere, the IR
figures below do not hold. The drop ahead of the bumps is yours.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop
     - run
   * - partition
     - 0.34% on VDD (2.35 mV), 0.32% on VSS
     - signoff-8 on group-route-6
   * - top
     - 1.31% on VDD (9.15 mV), 1.22% on VSS
     - signoff-top-8 on top-eco-10
   * - both, added (``make ir-total``)
     - 1.64% on VDD, 1.54% on VSS, against 2%
     - signoff-8 and signoff-top-8
   * - top, grid of top-eco-2 (superseded)
     - 3.77% on VDD, 31.0% on VSS
     - signoff-top-1 on top-eco-2

The top's grid in top-eco-2 kept the full 2.16 um halo off the partitions'
north and south edges, so the rows next to each partition reached the grid
only at the ends of the die. This build keeps 1.08 um off those edges, so the
M5 straps reach the outer rail of those rows.

Routing over the block
----------------------

The top routes its signals on M2 to M7 and a partition on M2 to M6. M8 and M9
carry only the supply mesh.

One third of the M7 tracks are left to your routes across the block to the
ingress pipeline. M7 tracks run north to south at x = 0.016 + 0.064 n um. In
every unit of 24 tracks (1.536 um) the block leaves tracks 16 to 23 free,
blocked for its own router over the whole height of the die. That makes 4,280
of the 12,840 tracks, from x = 1.040 um in the first unit. The top's M7 supply
straps (0.544 um wide) sit in the middle of the other 16 tracks of every
fourth unit. The top's floorplan check (``make ccm-check``) holds the
reservation at one third of the tracks, spread evenly.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - clock
     - flops
   * - 5g to 5g + 3
     - the four core_clk chains of group g
     - ``core_clk``
     - 1,886, 1,886, 1,886 and 1,887
   * - 5g + 4
     - the mac_clk chain of group g
     - ``mac_clk_<g>``
     - 764
   * - 40, 41
     - the top's own chains
     - ``core_clk``
     - 1,815 together

The flop counts come from ``make scan-shift`` on the final netlists of
the partition and top-eco-10, which shifted every chain of both levels
(68,287 scan flops in all).

Shift with ``scan_en`` at 1 and every clock pin at 10 ns (100 MHz). A chain
never mixes clocks, so the chains have no lockup latches and you can shift
all 42 at once. The longest chain takes 1,887 shift cycles to load. In shift
the constraints give each scan input and output 5 ns of the period. In
functional mode ``scan_en`` must be 0, and the scan paths are not timed.

Capture one clock domain at a time (core_clk, or the mac_clk ports) with
launch on capture. Change ``scan_en`` half a shift period after a clock edge
at the ports, not with it: its buffer tree reaches 68,749 SE pins of scan flops
and clock gates, and at SS the last of them (in ``u_group7``) sees it about
3 ns after the port (run flat-10se). Mask as unknown the captured value of every synchronizer's
first stage (``*_sync.meta_q*``) and of the channel mode register
(``u_write_side.mode_q*``), and treat the 40 SRAMs as black boxes whose read
data is unknown. The shift constraints of both levels time these crossings
like the functional mode, with a bound and no hold check. Keep those lines in
the chip's own shift constraints, or a flat run reads the crossings as hold
misses of a few hundred picoseconds.

Each partition's mac_clk chain takes its scan input against the clock edge
at the top's mac_clk port, a whole partition tree ahead of its first flop,
so a shift-mode clock tree stage at the top repairs that hold. In
signoff-top-8 every path meets hold in shift mode, the worst with 0.5 ps to
spare at FF.

SRAM model
----------

Each partition holds five ``fakeregfile_64x64`` SRAMs, 40 in the block. The
kit gives this macro a typical-only Liberty view, a LEF abstract
(8.36 × 28 um, pins on M4) and no layout. These figures rest on it and are
estimates:

* every timing figure through an SRAM pin at every corner. The same typical
  view stands for SS and FF, with a 10% derate on the SRAM instances (the
  plan, Margins). This covers the write-side hold that the partition meets
  by an early ``wclk``, the read path into the prefetch, and the partition's
  own Liberty views, which the top is timed with.
* the power of the bench workload. In signoff-4 the SRAMs drew 28.0 mW of a
  partition's 34.1 mW at TT, and the whole die drew 291.5 mW in
  signoff-top-1.
* the IR drops, which rest on that power. The partition's IR check also
  adds 1.5 mW to each SRAM, the figure of the requirements (Targets).

The GDS holds the 40 SRAMs as empty cells, so DRC and LVS do not see inside
them. A production macro must keep the abstract's outline and pins, and every
figure above must be measured again with its own views.

Hand-off
--------

``make handoff`` writes the views you integrate into ``build/handoff``, one
folder for each level before and after the kit update: ``ccm_group`` and
``ccm`` from the frozen builds, ``ccm_group_eco`` and ``ccm_eco`` from the
ECO builds. The files are named after the cell, so an ECO folder holds the
same names as its frozen one.

.. list-table::
   :header-rows: 1

   * - file
     - partition (``ccm_group``)
     - top (``ccm``)
   * - ``<cell>.gds``
     - the final GDS, SRAMs as empty cells
     - the final GDS, with the partition's GDS in each instance
   * - ``<cell>.lef``
     - the abstract of the partition's views
     - an abstract written by the hand-off
   * - ``<cell>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing models of the partition's views
     - timing models written by the hand-off
   * - ``<cell>_SS.early``, ``_TT.early``, ``_FF.early``
     - the early ratio of each model's clocked outputs
     - the early ratio of each model's clocked outputs
   * - ``<cell>.v``
     - the final netlist, with its scan chains
     - the final netlist, with its scan chains
   * - ``<cell>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one extraction of the final database
     - one extraction of the final database
   * - ``<cell>.func.sdc``, ``<cell>.shift.sdc``
     - ``constraints/ccm_group.*.sdc``
     - ``constraints/ccm.*.sdc``
   * - ``MANIFEST``
     - the source and checksum of every file
     - the source and checksum of every file

The kit has one set of extraction rules for every corner, so the three SPEF
files of a level are the same extraction, copied once for each corner. The
ECO levels are extracted with the rules of the updated kit.

Every timing model is written in an openroad session of its own corner. The
top's models are written from its final database and SPEF, with the
partition's model of the same corner standing for each of the eight
partitions, and the hand-off stops if the partition abstract in the top's
database differs in outline or pins from the one it hands off. The models
carry the clocks alone (``core_clk`` at 941 ps, ``mac_clk_0`` to
``mac_clk_7`` at 2,560 ps), without drivers, loads, derates or uncertainty,
so you apply your own. Note that the top's clock tree path arcs leave out the
latency inside a partition when a partition pin is the earliest or latest
sink of a clock. In the views of group-eco-3 that latency is 137 ps to 309 ps
for ``core_clk`` at SS, so add the partitions' own clock tree path arcs when
you balance your clock tree to the block.

Each register-to-output arc of a timing model holds one value, the latest
arrival, and a hold check reads that value too. The partition's views state
their early ratio beside each model (``ccm_group_CORNER.early``: the
earliest arrival over the latest, worst over every output and edge), and the
top's constraints derate every partition copy's delay arcs early by 0.88 to
cover it (run record views_early). The top's models state theirs the same
way (``ccm_CORNER.early``), taken with each partition copy derated early by
the partition's own ratio of that corner. Derate the block's delay arcs early
by your early cell derate times that ratio when you time hold into the
block's outputs: ``set_timing_derate -early`` with the product and
``-cell_delay`` on the block's instance. On release 1.1's first top
(rel11-top-1, run top-early-1) the ratios were 0.9441 at SS, 0.9453 at TT
and 0.9543 at FF, worst at ``scan_out[39]`` (531.9 ps earliest against
563.4 ps latest at SS). The partition's models are taken with
its clock pins within transition budgets (core_clk 25 to 45 ps at SS, 15 to
30 ps at FF; mac_clk 45 to 90 ps at SS, 25 to 45 ps at FF), which the flat
run checks at every copy.

The top's abstract obstructs M1 to M9 over the whole die, except the M7
tracks left to your routes (Routing over the block). Each of the 535 reserved
strips is open up to the edge of the nearest track that the block routes on,
so a wire of yours on an outer reserved track keeps legal spacing. VDD and VSS
are the M9 straps.

The top's constraints read the sign-off's SDC procedures for the port
budgets, which count from the mean clock arrival at the port registers, so
your timing flow must provide those procedures too.

The hand-off reads each level's final files as they stand and never reruns a
stage of either level. It stops and names every missing input, and it stops
on partition views that were written from another database than the one it
hands off. ``make handoff-ccm_group``, ``handoff-ccm``,
``handoff-ccm_group_eco`` and ``handoff-ccm_eco`` hand off one level each, and
``make handoff-cases`` shows the hand-off stopping on the broken inputs under
``tests/cases/handoff``.

Both frozen levels are signed off (signoff-8, signoff-top-8), as is the
partition's ECO level (signoff-group-eco-3). The partition views handed off
with this build take the partition's on-chip variation into their delay arcs
only. The view script now also adds it to each input's setup and hold arcs
(up to 19 ps of setup on a request pin at SS), and views written by it are
the ones to balance and time against from the next build on.

Pin order
---------

.. include:: pin_order.rst
