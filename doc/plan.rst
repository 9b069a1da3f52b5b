Plan
====

The design
----------

``ccm`` merges the eight 100G PCS group streams of one 800G ingress pipeline
onto four 256-bit segment lanes. Each group arrives on its own mac_clk. An
elastic FIFO for every channel moves the words into core_clk, where a calendar
reads each channel at exactly its nominal rate. The FIFO absorbs the ±100 ppm
between the clocks by deleting all-idle words above a high watermark and
inserting idle words below a low one. An aligner then puts the start block of
every frame on lane 0.

A word takes this path through the block:

#. The south pins of its partition ``ccm_group`` register the PCS word in
   mac_clk.
#. The write side flags it (idle, start, parity) and writes it into its
   channel's part of a 64-entry store made of five two-clock SRAMs.
#. The write pointer crosses to core_clk, and the read pointer back to
   mac_clk, as Gray codes.
#. The calendar in the top gives the group a slot. The partition takes the
   channel's prefetched head, decides to send, delete or insert, and aligns the
   word.
#. The segment leaves the partition's north pins, passes the top's crossbar to
   one of four lanes, and leaves ``ccm`` from a register beside its pin.

What is seen at the ports is specified in :doc:`interface`. This page gives
the structure behind it and derives its sizes and margins.

.. list-table:: Rates
   :header-rows: 1

   * - quantity
     - value
   * - one group
     - 256 bits at 390.625 MHz, 100 Gb/s
   * - slots that one group needs
     - 390.625 / 1,062.5 = 25/68 of a slot per core cycle
   * - slots that all groups need
     - 200/68 = 2.94 of the four lanes
   * - calendar
     - credit 200 per cycle and 68 per entry, so 32 entries pass 25 times
       each (800 passes) in 272 cycles
   * - one channel in 2x50G, 4x25G
     - half, a quarter of its group's slots

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - enters at
   * - ``core_clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - north edge, centre
   * - ``mac_clk_<g>``
     - 2,560 ps (390.625 MHz ±100 ppm)
     - 10 ns
     - south edge, under partition g

The nine clocks are asynchronous to each other in func. In shift every clock
port runs at 10 ns and ``scan_en`` is 1 by case analysis. A scan chain never
mixes clocks, so shift needs no lockup latch. Every reset is active low and is
synchronous to its own domain after a two-flop reset synchronizer, because no
ASAP7 scan flop has an asynchronous reset.

A test capture pulses one clock domain at a time: core_clk, or the mac_clk
ports, never both in one capture, and only launch on capture is used. The
tester changes ``scan_en`` half a shift period (5 ns) after a clock edge at the
ports, so it has that half period to reach every scan flop and clock gate
before the next edge, the capture pulse included, and arrives well after the
hold of the edge before. ``make flat-timing`` times this change in its shift
sessions, with ``scan_en`` free of its case analysis. Data
crosses between the domains only into the first stage of a synchronizer, into
the channel mode register and through the SRAMs, which are written on mac_clk
and read on core_clk. ATPG must treat the value that a synchronizer's first
stage or the mode register captures as unknown, and the SRAMs as black boxes
whose read data is unknown. Capture is timed in func, with ``scan_en`` at 0 and
the crossings bounded as there. In shift, ``scan_en`` drives the test enable
of every clock gate and the select of every scan flop, so every flop takes its
scan input. A crossing's D pin then captures nothing. The shift constraints
time the chains with the clocks in phase, and give the crossings' D pins the
functional bound with no hold check. No chain crosses between domains, so
every scan hop keeps its hold check. At the top, core_clk reaches the
partitions' flops through the H-tree a few hundred picoseconds after each
mac_clk does, which would otherwise read as a hold miss on every mac_clk to
core_clk crossing (-279.6 ps at SS and -231.2 ps at FF in run flat-7).

Partition ``ccm_group``
-----------------------

Data flows from the south edge (mac_clk) to the north edge (core_clk).

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - input register
     - mac_clk
     - registers ``pcs_data``, ``pcs_ctrl``, ``pcs_chan`` and ``pcs_valid``
       at the pins
   * - write side
     - mac_clk
     - computes the idle, start and open flags and the parity, drops words
       after a flush until a frame boundary, checks for a full channel and
       writes one 320-bit entry at the channel's write pointer
   * - FIFO store (``ccm_fifo_ram``)
     - both
     - five ``fakeregfile_64x64`` (``wclk`` = mac_clk, ``rclk`` = core_clk),
       split by the mode into one FIFO of 64, two of 32 or four of 16
   * - pointer synchronizers (``ccm_sync``)
     - both
     - Gray write pointers to core_clk, and a crossing copy of each read
       pointer to mac_clk that advances at most one entry per core cycle
   * - prefetch
     - core_clk
     - ``PREFETCH_DEPTH`` entries per channel, refilled at one SRAM read a
       cycle for the whole group, with parity checked on entry
   * - decision
     - core_clk
     - the watermark compare and the send, delete or insert choice of
       :doc:`interface` (Watermarks and the decision), closed in one cycle
       from the read pointer register to the next read pointer
   * - aligner
     - core_clk
     - shift of 0 to 3 blocks per channel, after the decision
   * - counters and registers
     - core_clk
     - seven counters per channel, mode, flush, status and shadowed
       watermarks, on the ``reg_*`` port
   * - flush control
     - both
     - four-phase handshake led by the core side

Blocks ``u_ram0`` to ``u_ram3`` hold ``data[64n+63:64n]``. Block ``u_ram4``
holds the control word, the flags and the parity:

.. list-table:: ``u_ram4`` word
   :header-rows: 1

   * - bits
     - content
   * - 31:0
     - ``ctrl``
   * - 35:32
     - idle block, one bit per lane
   * - 36
     - all-idle word
   * - 37
     - start present
   * - 39:38
     - lane of the start
   * - 40
     - open: the stream is inside a frame at the end of the word
   * - 48:41
     - even parity of each 32 data bits, bit 41 + i over ``data[32i+31:32i]``
   * - 49
     - even parity over bits 40:0
   * - 63:50
     - zero

Top ``ccm``
-----------

The calendar holds 32 entries of {enable, group, index}. Each cycle it adds
200 to its credit and passes consecutive entries at 68 each while the credit
lasts, up to four, stopping early at a group already served in that cycle. A
disabled entry costs its credit and issues no slot. While ``CONTROL`` bit 0 is
0 the calendar holds both its position and its credit. The partition maps the
index to a channel as the index modulo its channel count, so a mode change
needs no calendar write.

The credit left after a cycle is below 68, so a cycle starts with at most
267 and passes at most three entries. Two consecutive cycles therefore pass
at most six consecutive entries, and two entries of one group that stand at
least six positions apart can never be served in consecutive cycles. This is
the calendar rule of :doc:`interface` (Address map). It keeps a group's slots
at least two cycles apart, which the prefetch depth below relies on. The
reset calendar places a group's entries eight apart.

The n-th slot of a cycle goes to the lane after the last one used, so segments
leave in calendar order and the four lanes carry equal load. Each lane is an
AND-OR of the eight group buses with a one-hot select, which is the slot's lane
delayed to C3. Every lane output comes from a register beside its pin.

The configuration decoder takes request packets on ``cfg_in``, serves the top
registers itself and each group's registers through that group's ``reg_*``
port, one request at a time, and returns one response for each request on
``cfg_out``. A combinational path from ``cfg_out_ready`` to ``cfg_in_ready``
would have 941 − 30 − 400 − 400 = 111 ps, less than a buffer, a gate and an
output buffer at SS. Every cfg output therefore comes from a register.
``cfg_in_ready`` falls one cycle early and a skid buffer holds the beat
accepted in that cycle.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - registered
   * - C0
     - top
     - calendar slot (group, index, lane)
   * - C1
     - partition
     - ``slot_valid`` and ``slot_index`` at the north pins, then the decision
   * - C2
     - partition
     - the chosen word with its flags
   * - C3
     - partition
     - the aligned segment at the ``seg_*`` pins
   * - C4
     - top
     - the lane segment at the ``seg<k>_*`` pins, after the crossbar

A segment leaves four cycles after its slot, one under the five that the
requirements allow (the requirements, Fixed latencies). You can spend that
cycle on a register stage above each partition or in the middle of the
crossbar if layout shows a need. A group register request driven onto the
partition's pins in cycle n is answered in cycle n+2.

Resets
------

The effect of each reset alone is given in :doc:`interface` (Flushes and
resets). Both resets flush through the same handshake as a register write.
The core side's flush request resets to 1, and the mac side stays in its flush
state through its own reset and raises a request to the core side. The reset
therefore only has to load those registers. The handshake runs after it.

A raw reset is asynchronous to the clock it enters. Its first and last
sampling edges can go metastable and resolve to the released value, so a reset
of N cycles gives at least N − 2 cycles of synchronized reset. The logic needs
two. The first clears every register that clocks freely and opens every clock
gate, because ``ccm_clock_gate`` ORs the synchronized reset into its enable.
The second clears the registers behind the gates.

.. list-table:: Minimum reset length, in cycles of the reset's own clock
   :header-rows: 1

   * - term
     - cycles
   * - first sampling edge, may resolve released
     - 1
   * - synchronized reset, clears free-running registers and opens the gates
     - 1
   * - clock-gate cycle, clears the gated registers
     - 1
   * - last sampling edge, may resolve released
     - 1
   * - minimum
     - 4

After the release the synchronizer holds the logic in reset for two more
cycles, and ``cfg_in_ready`` stays low until then. The flush that follows a
reset lasts as long as the handshake below.

Flush handshake and mode loading
--------------------------------

The core side leads. Each crossing is one ``ccm_sync`` of two flops, which
takes at most three cycles of the receiving clock.

.. list-table::
   :header-rows: 1

   * - step
     - side
     - action
     - cycles, worst case
   * - 1
     - core
     - enters the flush, clears the prefetch, aligners, in-frame bits and
       read pointers, raises the request
     - 1 core
   * - 2
     - mac
     - request crosses
     - 3 mac
   * - 3
     - mac
     - enters the flush, clears the write pointers, raises the acknowledge
     - 1 mac
   * - 4
     - core
     - acknowledge crosses
     - 3 core
   * - 5
     - core
     - loads the mode and the shadow watermarks, drops the request
     - 1 core
   * - 6
     - mac
     - request release crosses
     - 3 mac
   * - 7
     - mac
     - takes the mode, clears the overflow toggles, leaves the flush, drops
       the acknowledge
     - 1 mac
   * - 8
     - core
     - acknowledge release crosses
     - 3 core
   * - 9
     - core
     - leaves the flush
     - 1 core

A flush takes 9 core and 8 mac cycles at worst, 8,469 + 20,480 = 28,949 ps or
31 core cycles. A flush that ``mac_rst_n`` starts adds up to three core cycles
while the mac side's request crosses. Only these upper bounds are promised.

The mode reaches the mac side without a synchronizer of its own. It is written
in step 5 and not used until step 7, at least two mac cycles after the request
release that qualifies it, so it is quasi-static by then. Each side clears its
pointers on entry, and the other side sees the cleared pointer through its
synchronizer before it leaves. A mode or flush write that arrives during a
flush sets a pending bit, and another flush starts after step 9.

Each word dropped as overflow flips a toggle that crosses to the counters.
They ignore toggle edges in the cycles in which the core side waits for the
acknowledge to fall (steps 6 to 8), delayed by one cycle (``overflow_mask``).
This hides the clear of step 7 and still counts every word dropped before the
write side entered the flush. From the core side's reset until the first
flush after it has ended, the counters ignore every toggle edge: until that
handshake has cleared the write side, its toggles come from its state at
power-up or from pointers that no longer match the core side's, so none of
them is a dropped word.

The request that the mac side raises in its own reset chains a flush in the
same way. The acknowledge to the core side comes from ``ack_out_q``, which
changes with the internal acknowledge and, in reset, follows it one mac edge
late. A ``mac_rst_n`` that acts in step 6, before the write side has seen the
request fall, therefore raises the request at the reset's first edge and drops
the acknowledge to the core side at the next. The two cross in separate
synchronizers, and a mac cycle is longer than two core cycles, so the core
side sees the request no later than the falling acknowledge, whichever way the
synchronizers resolve. The core side then goes from step 9 straight to step 1
of the next flush and stays in the flush. Leaving it for a cycle would answer
a slot and could carry out a write pointer that is still crossing.

After its own reset the core side ignores the acknowledge for twelve core
cycles (``settle_q``), since the acknowledge's synchronizer is not reset and
can still hold a value from before. With both resets asserted together at
their minimum length, the acknowledge that leaves the mac side is defined
from the write side's second reset edge, at most five mac edges (12.8 ns)
after the pins fall, and has crossed 15.6 ns after them. The core side leaves
its reset no earlier than 5.6 ns after the pins fall, so twelve cycles take
the acknowledge at 16.9 ns. A core reset alone can be acknowledged before the
count ends, since the request stands through the reset, and its flush then
waits for the count: the synchronizer's two cycles and the count's twelve
take 13.2 ns from the release at the pin, within the 14.0 ns that the bound
above gives steps 1 to 4.

Watermarks
----------

The watermarks keep a channel clear of overflow at the fast end of the ppm
range and of underflow at the slow end. Each bound below adds up the words by
which the occupancy that a side acts on can differ from the true one. A delay
of T at one word per P holds at most ⌈T / P⌉ words.

.. list-table:: Terms, in words of one channel
   :header-rows: 1

   * - term
     - time
     - 1x100G
     - 2x50G
     - 4x25G
   * - channel word period
     -
     - 2,560 ps
     - 5,120 ps
     - 10,240 ps
   * - channel size S
     -
     - 64
     - 32
     - 16
   * - lag_w, write pointer to the decision (3 core cycles of
       synchronizer, 1 registered occupancy)
     - 3,764 ps
     - 2
     - 1
     - 1
   * - lag_r, read pointer to the write side (1 core cycle of crossing copy
       catch-up, 1 of copy register, 3 mac cycles of synchronizer)
     - 9,562 ps
     - 4
     - 2
     - 1
   * - lag_f, refill after the pointer is seen (3 core cycles)
     - 2,823 ps
     - 2
     - 1
     - 1
   * - J, pacing jitter of the reset calendar against evenly spread writes
     -
     - 1
     - 1
     - 1
   * - e, a mark acts only once it is crossed
     -
     - 1
     - 1
     - 1
   * - d, drift at 100 ppm while a channel waits up to 2,048 words for an
       all-idle word or a gap (0.2 word)
     -
     - 1
     - 1
     - 1

J is the largest swing of written minus read words over whole calendar periods,
with the PCS sending a group's channels in turn and every write seen at the
next core edge. It is measured on the reference model in every mode
(``test_pacing_jitter``).

The write side drops a word when its own view of the occupancy reaches S. That
view exceeds the decision's view by at most lag_w + lag_r, and the decision
lets its view climb to K + e + d + J before an all-idle word comes to delete.
The underflow bound counts the other way from L, and the head must also have
reached the prefetch.

.. math::

   K \le S - 1 - e - d - J - lag_w - lag_r

   L \ge 1 + e + d + J + lag_f

   H - L \ge J + 1, \qquad K - H \ge J + 1

.. list-table:: Bounds and the defaults of :doc:`interface`
   :header-rows: 1

   * - mode
     - L at least
     - default L
     - K at most
     - default K
     - default H − L, K − H
   * - 1x100G
     - 6
     - 24
     - 64 − 1 − 10 = 54
     - 52
     - 16, 12
   * - 2x50G
     - 5
     - 10
     - 32 − 1 − 6 = 25
     - 24
     - 8, 6
   * - 4x25G
     - 5
     - 5
     - 16 − 1 − 5 = 10
     - 10
     - 3, 2

Every default meets its bound. In 4x25G the bounds leave exactly the room
for the two spacings, so H is 8.

Prefetch refill
---------------

A deletion takes the head and the next entry of the prefetch in the cycle of
its slot. The refill address is registered, because an unregistered address
would join the one-cycle decision loop.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - k
     - decision deletes, two entries leave the prefetch, refill is chosen
   * - k+1
     - refill address registered at the SRAM pins
   * - k+2
     - SRAM samples the address. The next slot of the group can come here,
       because a group's slots are at least two cycles apart.
   * - k+3
     - data caught into the prefetch, 218 ps after ``rclk`` (240 ps with the
       10% derate)

The channel's next slot can come in cycle k+2, before the refills of the two
entries can arrive, so it needs an entry that the prefetch held before the
deletion. An entry is held from the refill's grant until its word is sent or
deleted. A deletion therefore waits until the channel holds three entries,
valid or in flight, and the slot in cycle k+2 finds the third as its head.
``PREFETCH_DEPTH`` is at least 3. The first synthesis count chooses 3 or 4,
whichever places the partition nearer 23,000 cells.

The slots after that depend on the refill order. A channel needs a refill when
it holds fewer entries than the depth and a word seen by the read side has not
been fetched yet. Each cycle the group's one read goes to the first of these
classes that has a channel, round robin within the class from the channel
after the last one refilled:

#. a channel that needs a refill, holds at most one entry and has an
   occupancy of three words or more,
#. any channel that needs a refill and holds at most one entry,
#. any channel that needs a refill.

A cycle model of the group's refill (``make refill-model``) covers every order
of slots at least two cycles apart over one to four channels, words seen at the
rate of the mac clock with one cycle of synchronizer skew, and depths 3 and 4.
It finds no slot without a head at an occupancy of three words or more. The
same model holds one channel's slots at least 10, 5 or 2 core cycles apart, as
a calendar that paces it at its nominal share in 4x25G, 2x50G or 1x100G does,
and leaves the group's other channels any slots. With up to three channels a
deletion of that channel at four or more unread words never waits. With four,
where the three others take slots faster than their own shares, some do. A
deletion that waits sends its all-idle head, and the channel deletes at its
next all-idle word.

Alignment gap
-------------

At a start on input lane S the new shift is (4 − S) mod 4. The table gives the
change from the old shift. A positive change inserts idle blocks ahead of the
start, a negative one removes that many whole idle blocks standing directly
ahead of it.

.. list-table:: Change of shift
   :header-rows: 1
   :stub-columns: 1

   * - old shift
     - S = 0
     - S = 1
     - S = 2
     - S = 3
   * - 0
     - 0
     - +3
     - +2
     - +1
   * - 1
     - −1
     - +2
     - +1
     - 0
   * - 2
     - −2
     - +1
     - 0
     - −1
   * - 3
     - −3
     - 0
     - −1
     - −2

At most three blocks are removed, so three whole idle blocks directly ahead
of a start always align it. With fewer, a start is unaligned exactly when the
change needs more blocks removed than stand there. The removed blocks are
always within the aligner's held blocks and the current word.

Because the aligner works after the decision, a deletion can shorten the gap.
Between H and K a deletion needs the next word all idle as well, so four whole
idle blocks stay ahead of the following start. Above K a single all-idle word
is deleted, since overflow is then close, and the next frame can go out with
``seg_err[1]``. An inserted idle word only lengthens a gap.

Segment format
--------------

The word, block and segment formats, the error bits and the channel mapping
are given in :doc:`interface` (Conventions, Slot and segment timing).

Floorplan
---------

The die is about three times as wide as it is tall. The eight partitions
stand in one row along the south edge, in group order from west to east, all
in R0, with 4 um plain channels between them and no standard cells in the
channels. The band above them holds the top logic. The crossbar runs east to
west along the band, and the lane registers, the calendar and the
configuration decoder sit at the centre of the north edge beside their pins.
Every PCS pin of the die lines up in x with its partition pin for a short
straight M5 route.

The partitions stand 8.64 um above the core's south edge, a whole number of
rows and of M2, M4 and M6 tracks. Below the 2.16 um halo this leaves a strip of
24 rows, where every south port (PCS, ``mac_clk`` and ``mac_rst_n``, 293 for
each partition) drives its partition pin through one BUFx4 placed right above
the port. Two rows would hold them, and the rest of the strip takes the
repair and fill cells. The band loses the same 8.64 um and keeps 143.1 um.

.. list-table:: First top outline
   :header-rows: 1

   * - quantity
     - arithmetic
     - value
   * - partition, first outline
     -
     - 68 × 118 um
   * - die width
     - 8 × 68 + 7 × 4 + 2 × 10 (edge clearance)
     - 592 um
   * - die height
     - 592 / 3
     - 197 um
   * - band depth
     - 197 − 118
     - 79 um, at least 60 um
   * - lane wires at the centre cut
     - 4 groups × 293 (256 data, 32 ctrl, 2 chan, 2 err, valid)
     - 1,172
   * - slot and register wires there
     - 4 groups × 76
     - 304
   * - M4 and M6 tracks
     - 1 / 0.048 + 1 / 0.064 per um, 70% used
     - 25.5 per um
   * - depth the wires need
     - 1,172 / 25.5, and 1,476 / 25.5
     - 46 um, 58 um
   * - M7 tracks
     - 592 / 0.064
     - 9,250, of which 3,083 are reserved

For a partition of width w and height h the band is (8w + 48) / 3 − h. The
partition is resized from its first synthesis at 53% starting utilization,
and it grows in width, because at the same area a taller partition makes
the band shallower.

.. list-table:: Band depth for a partition of 8,024 um²
   :header-rows: 1

   * - width
     - height
     - band
   * - 58 um
     - 138 um
     - 32 um
   * - 68 um
     - 118 um
     - 79 um
   * - 78 um
     - 103 um
     - 121 um

The top routes over the partitions on M7 only. A third of the M7 tracks,
spread evenly over the whole die, are blocked for chip routes to the ingress
pipeline.

Inside the partition the five SRAMs (8.36 × 28 um, 1,170 um² together) stand
in one row across the partition, low in it, all in one orientation. Their pins
are on one edge on M4, so each macro has a routing channel on its pin side.
The mac_clk logic fills the band south of the SRAMs and the core_clk logic the
band north of them. The south edge carries 293 pins (PCS bus in bit order,
then ``mac_clk`` and ``mac_rst_n``), about one every five M5 tracks. The north
edge carries 382 pins in the order of the top's buses (slot, seg, reg,
``core_clk``, ``core_rst_n``, scan). The partition routes on M1 to M6.

Clock trees
-----------

core_clk enters at the centre of the north edge. The top tree feeds the top's
own registers and the eight partition ``core_clk`` pins, balanced against the
insertion delay of each partition's timing view. Each mac_clk goes from its
south pin through its port buffer into its partition. The top has no
mac_clk registers, so each partition's mac_clk chain takes its scan input
against the clock edge at the port, a whole partition tree ahead of the
chain's first flop. A clock tree stage in shift mode repairs that hold at the
top, since the functional mode sets the scan ports false.

Every stage of the top reads the views of the partition's final database, so
the top starts once the partition is finished. The partition's abstract is
obstructed whole on M1 to M6 and carries no implant layers, so an early view
(CI starts the top from the partition's global placement) has the same
outline and pins.

The top's wire estimate is correlated with extraction: M2 to M7 take 1.35
times the kit's resistance and 1.11 times its capacitance, which brought the
estimate of the worst endpoints within 5 ps of the extracted wires on average
(run rc-correlation-1). The band's longest paths, from a far partition's
read response to the configuration decoder, run about 400 um through a dozen
SLVT buffers and miss by about 55 ps with every buffer sized; their capture
registers are clocked later by BUFx2 cells ahead of their clock pins (useful
skew), after timing repair in the clock tree and global-route stages, to a
target of 45 ps of setup slack.

Every SRAM input pin has 50 ps of hold against its clock. The registers that
drive ``waddr_in``, ``wdata_in``, ``wmask_in`` and ``wen_in`` are on mac_clk with
about 1.5 ns of setup slack, so you meet the hold by skewing ``wclk`` early
rather than with delay cells. The read pins ``raddr_in`` and ``ren_in`` have
the same hold against ``rclk``, and an early ``rclk`` also gives the read data
path to the prefetch more time.

.. list-table:: Macro clock skew targets
   :header-rows: 1

   * - pin
     - hold plus uncertainty
     - target
     - setup cost
   * - ``wclk``
     - 50 + 10 ps
     - at least 60 ps before the launching registers' clock
     - 60 ps of about 1,500 ps
   * - ``rclk``
     - 50 + 10 ps
     - at least 60 ps before the refill address register's clock
     - 60 ps on the address path, which is one register and a wire

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - use
   * - partition
     - M1, M2
     - followpins on the standard-cell rows
   * - partition
     - M5, M6
     - straps. M5 straps run over the SRAMs to reach their M4 supply pins.
       The partition's supply pins are on M6.
   * - top
     - M1, M2, M5, M6
     - followpins and straps in the band, as in the partition
   * - top
     - M7
     - straps landing on the partitions' M6 supply pins, kept off the
       reserved M7 tracks
   * - top
     - M8, M9
     - mesh fed from the bumps

The top's grid keeps 1.08 um off the partitions' north and south edges, half
the rows' 2.16 um halo, so that the M5 straps reach the outer rail of the rows
next to each partition.

The static IR limit of 2% of the supply is shared between the levels, because
their drops add. The partition gets 0.6% of the supply, from its M6 supply
pins, and the top 1.4%, from the bumps to the partitions' pins. Each SRAM is taken at 1.5 mW,
so the 40 macros draw 60 mW. The logic's power comes from the activity of the
workload run of the testbench.

Margins
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core_clk uncertainty, setup and hold
     - 30 ps, 10 ps
   * - mac_clk uncertainty, setup and hold
     - 75 ps, 10 ps
   * - shift uncertainty, setup and hold
     - 100 ps, 10 ps
   * - on-chip variation
     - 5% early and late on cells and nets
   * - SRAM instances
     - 10%, because their Liberty is typical only. Every figure that depends
       on them is an estimate.
   * - ``pcs*`` input delay
     - 1,000 ps of 2,560 ps
   * - ``seg*`` output delay
     - 470 ps of 941 ps
   * - ``cfg_*`` input and output delay
     - 400 ps of 941 ps each
   * - partition core_clk ports
     - 200 ps inside the partition, so 941 − 30 − 200 = 711 ps for the top's
       wire and logic (the longest seg bus runs about 300 um to the centre)
   * - partition PCS ports
     - the top's 1,000 ps plus the port buffer and the short M5 route from the
       die pin for setup. For hold the data is due at the clock edge on the
       partition's mac_clk pin, a whole mac_clk tree latency ahead of the
       registers' mean arrival, because the top has no mac_clk registers. The
       top drives every PCS bit and the mac_clk pin through the same BUFx4, the
       cell that the partition's constraints assume as its input driver, so
       data and clock reach the pins equally delayed
   * - pointer and flush crossings
     - ``set_max_delay -ignore_clock_latency`` below 941 ps with
       ``set_false_path -hold``
   * - partition clock pins, transition
     - core_clk 25 to 45 ps at SS and 15 to 30 ps at FF, mac_clk 45 to 90 ps
       at SS and 25 to 45 ps at FF, TT from FF's low to SS's high bound. The
       partition's views are taken within them, and the flat run checks them
       at every copy
   * - partition copies at the top, early derate
     - 0.88 on their delay arcs, in place of 0.95

The partition's timing model gives each clock-to-output arc one value, its
latest arrival, which hold at the top reads as well. The partition's own
earliest arrival at an output is at least 0.9322 of its latest at SS (0.9341
at TT, 0.9457 at FF), with its clock pins at the low and high bounds above
(run views-early-1). With the partition's own 0.95, the copies' arcs need an
early derate of at most 0.95 × 0.9322 = 0.886, and 0.88 is used. Each hold
check of the model is taken with its data pin at 0 ps and its clock at the
high bound, each setup check with the data at 40 ps and the clock at the low
bound.

Port delays count from the mean clock arrival at the port registers. The SLVT
share (at most 35% of cells), starting utilization, channel width, M7
reservation, routing layers, pin sides, macro orientation and scan chains are
held by the project's own floorplan checks.

ECO
---

The kit update of the requirements (Kit update) is taken by ECO on the frozen
final databases, with the outline, pins, pin order and macros unmoved.

#. The frozen flow uses no logic cell below x1 from its first synthesis and no
   SLVT flip-flop, latch or clock gate, so the frozen databases already hold
   none of the cells that the update bans. CI counts them at zero.
#. ``make kit-update`` builds the updated kit at run time under ``build/``. It
   finds the banned cells by querying the Liberty files, prints the count of
   each class with the rule that matched, and raises the capacitance per unit
   length of M1 to M7 by 8% in the flow's layer RC and in the extraction rules
   of every corner.
#. ``make ccm_group_eco`` reads the frozen partition, replaces every banned
   instance by a legal cell of the same function and footprint, extracts with
   the updated rules, and repairs setup, hold and slew by threshold swaps,
   which keep every wire. The swaps go to an untouched copy of the frozen
   database, and the partition's own final stage writes the ECO database,
   netlist, SPEF and GDS. ``make ccm_group_eco-views`` writes its views.
#. ``make ccm_eco`` does the same on the frozen top against those views, and
   streams the GDS with the ECO partition's layout. A register clock leaf
   that stays over 72 ps at SS behind an SLVT driver gets a wider drive of
   the same buffer in place, over the fill or decap cells beside it, as long
   as every routed via on the driver's pins still lands on the same pin of
   the wider cell. The wires stay, and the rest of the gap is filled again.
   A leaf without such room is left as it is and reported. Sign-off's
   ``[frozen]`` placement check does not count fill cells, so it needs no
   exception for this. Buffers for hold and on
   register clocks are available (``ECO_BUFFER_LIMIT``) but are off by
   default, because their detailed route of the whole top has not yet run to
   its end.
#. ``ccm_group_eco`` and ``ccm_eco`` are signed off with the same locked
   limits, a ``[frozen]`` table against the frozen databases and the updated
   kit's extraction rules at every corner. The banned-instance count
   (``make ccm_group_eco-banned``, ``make ccm_eco-banned``) must be zero.

The frozen RTL and scripts stay as they are, so make still rebuilds the frozen
databases. The ECO needs no RTL or test change, so ``eco/`` holds only its
scripts. The cost of the update was measured on the frozen partition before
the ECO (``make whatif-cap``), and the ECO's record in ``runs/`` sets its
figures beside those.
