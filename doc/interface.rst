Ports and registers
===================

This page gives everything that is seen at the ports of ``ccm`` and of its
partition ``ccm_group``: the signals, the word and segment formats, the
configuration packets, the registers, and what happens when two requests meet.
You can verify the block from this page alone. Sizes and margins are derived in
the plan.

Conventions
-----------

Every port is sampled or driven on the rising edge of its clock. Resets are
active low. A bus ``x[n-1:0]`` counts bit 0 as the least significant bit.

A word is 256 data bits and 32 control bits. It holds four blocks on lanes 0
to 3. Block ``b`` is ``data[64*b+63:64*b]`` with ``ctrl[8*b+7:8*b]``, and byte
``k`` of the block is bits ``8*k+7:8*k`` of that range with control bit ``k``.
A set control bit marks a control character.

.. list-table:: Block kinds
   :header-rows: 1

   * - kind
     - definition
   * - idle block
     - all eight control bits set and all eight bytes ``0x07``
   * - start block
     - control bit 0 set and byte 0 ``0xFB``
   * - terminate block
     - one byte with its control bit set is ``0xFD``; bytes after it are idle
       characters, bytes before it are data
   * - data block
     - no control bit set

An all-idle word holds four idle blocks. A frame runs from its start block to
its terminate block. Frames are at least 64 bytes long, so a word holds at
most one start and one terminate.

Top ``ccm`` ports
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - north
     - core reset
   * - ``mac_clk_<g>``
     - in
     - 1
     -
     - south
     - clock of PCS group g (g = 0 to 7), 390.625 MHz ±100 ppm
   * - ``mac_rst_n_<g>``
     - in
     - 1
     - mac_clk_<g>
     - south
     - reset of group g's write side
   * - ``pcs<g>_data``
     - in
     - 256
     - mac_clk_<g>
     - south
     - word data
   * - ``pcs<g>_ctrl``
     - in
     - 32
     - mac_clk_<g>
     - south
     - word control bits
   * - ``pcs<g>_chan``
     - in
     - 2
     - mac_clk_<g>
     - south
     - channel tag
   * - ``pcs<g>_valid``
     - in
     - 1
     - mac_clk_<g>
     - south
     - a word is present
   * - ``seg<k>_valid``
     - out
     - 1
     - core_clk
     - north
     - a segment is on lane k (k = 0 to 3)
   * - ``seg<k>_data``
     - out
     - 256
     - core_clk
     - north
     - segment data
   * - ``seg<k>_ctrl``
     - out
     - 32
     - core_clk
     - north
     - segment control bits
   * - ``seg<k>_group``
     - out
     - 3
     - core_clk
     - north
     - group of the segment
   * - ``seg<k>_chan``
     - out
     - 2
     - core_clk
     - north
     - channel of the segment
   * - ``seg<k>_err``
     - out
     - 2
     - core_clk
     - north
     - bit 0 parity error, bit 1 unaligned start
   * - ``cfg_in_valid``
     - in
     - 1
     - core_clk
     - north
     - request beat valid
   * - ``cfg_in_ready``
     - out
     - 1
     - core_clk
     - north
     - request beat accepted when valid and ready are both high
   * - ``cfg_in_data``
     - in
     - 64
     - core_clk
     - north
     - request beat
   * - ``cfg_in_last``
     - in
     - 1
     - core_clk
     - north
     - last beat of a request
   * - ``cfg_out_valid``
     - out
     - 1
     - core_clk
     - north
     - response beat valid
   * - ``cfg_out_ready``
     - in
     - 1
     - core_clk
     - north
     - the fabric takes the response beat
   * - ``cfg_out_data``
     - out
     - 64
     - core_clk
     - north
     - response beat
   * - ``cfg_out_last``
     - out
     - 1
     - core_clk
     - north
     - last beat of a response
   * - ``scan_en``
     - in
     - 1
     - every clock
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 42
     - every clock
     - west
     - chain inputs: bits 5g to 5g+4 for group g, bits 40 and 41 for the top
   * - ``scan_out``
     - out
     - 42
     - every clock
     - east
     - chain outputs, numbered as ``scan_in``

Bits ``5g`` to ``5g+3`` of ``scan_in`` and ``scan_out`` are group g's core_clk
chains, bit ``5g+4`` its mac_clk chain, and bits 40 and 41 the top's own
core_clk chains. Every output of ``ccm`` is driven straight from a register.

Partition ``ccm_group`` ports
-----------------------------

The partition uses the same field names. Ports on the south edge are in the
mac_clk domain, ports on the north edge in the core_clk domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``mac_clk``, ``mac_rst_n``
     - in
     - 1
     - south
     - write-side clock and reset
   * - ``pcs_data``, ``pcs_ctrl``, ``pcs_chan``, ``pcs_valid``
     - in
     - 256, 32, 2, 1
     - south
     - PCS word, as at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - north
     - read-side clock and reset
   * - ``slot_valid``
     - in
     - 1
     - north
     - the calendar gives this group a slot, at most once in two cycles
   * - ``slot_index``
     - in
     - 2
     - north
     - index of the calendar entry
   * - ``seg_valid``
     - out
     - 1
     - north
     - a segment answers the slot
   * - ``seg_data``, ``seg_ctrl``
     - out
     - 256, 32
     - north
     - segment word
   * - ``seg_chan``
     - out
     - 2
     - north
     - channel of the segment
   * - ``seg_err``
     - out
     - 2
     - north
     - bit 0 parity error, bit 1 unaligned start
   * - ``reg_valid``
     - in
     - 1
     - north
     - register request
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - north
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``reg_rvalid``
     - out
     - 1
     - north
     - response to a request, read or write
   * - ``reg_rdata``
     - out
     - 32
     - north
     - read data, 0 for a write
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - north
     - bits 0 to 3 core_clk chains, bit 4 the mac_clk chain

Every output of ``ccm_group`` is driven straight from a register.

Slot and segment timing
-----------------------

The calendar registers a slot in cycle C0. The partition registers
``slot_valid`` and ``slot_index`` in C1 and makes its decision in that cycle.
The chosen word is registered in C2, and the aligned segment is at the
partition's ``seg_*`` outputs in C3. The top registers it on its lane in C4, so
``seg<k>_*`` shows a segment four core cycles after its slot.

The slot's index selects the channel ``slot_index mod N``, where N is the
group's channel count (1, 2 or 4). A slot returns exactly one segment with
``seg_valid`` set unless its channel is flushed, in which case ``seg_valid``
stays low for that slot. The segment is one of the following:

* the channel's next PCS word,
* the word after it, when the next word is all idle and is deleted,
* an inserted all-idle word, with the read pointer held.

While ``seg_valid`` is low the other ``seg_*`` fields carry no meaning, and
the same holds for ``seg<k>_*`` at the top.

``seg_err[0]`` is set on the segment sent for the slot of a word that failed
its parity check. ``seg_err[1]`` is
set on every segment of a frame whose start could not be put on lane 0. The
aligner moves blocks between consecutive words of one channel, so a segment's
blocks can come from two PCS words, but segments of one channel leave in order
and one segment leaves for every word that the decision sends. An inserted
idle word can therefore leave with up to three blocks of the word before it.

PCS input
---------

A word with ``pcs_valid`` high is written to channel ``pcs_chan mod N``. Words
with ``pcs_valid`` low are ignored. Channel c of a group owns a part of the
64-entry store:

.. list-table::
   :header-rows: 1

   * - mode
     - value
     - channels
     - entries of channel c
   * - 1x100G
     - 0
     - 1
     - 0 to 63
   * - 2x50G
     - 1
     - 2
     - 32c to 32c+31
   * - 4x25G
     - 2
     - 4
     - 16c to 16c+15

A word that arrives while its channel is full is dropped and counted as an
overflow. Each input must carry at least one all-idle word in every 2,048
words of each channel, and the mac_clk must stay within ±100 ppm of its
nominal rate. Within those bounds no channel overflows or underflows, as long
as each channel's watermarks meet the bounds of :doc:`plan` (Watermarks), the
calendar is the reset one or paces each channel as evenly, and the PCS sends a
group's channels in turn. You may write watermarks outside those bounds, and
the decision uses them as written, but a channel can then overflow or
underflow.

Watermarks and the decision
---------------------------

Occupancy is the synchronized write pointer minus the read pointer. Each
channel has a low mark L, a high mark H and a critical mark K, with
L < H < K. At a slot the decision acts on the head word and on the next word
of the channel's prefetch:

.. list-table::
   :header-rows: 1

   * - condition
     - action
   * - occupancy above K, head all idle with good parity, next word present
     - delete the head, send the next word, read pointer +2
   * - occupancy above H, head and next word both all idle with good parity
     - delete the head, send the next word, read pointer +2
   * - channel empty
     - send an inserted idle word, read pointer held
   * - occupancy below L, channel between frames, head with good parity
     - send an inserted idle word, read pointer held
   * - otherwise
     - send the head, read pointer +1

Either deletion also needs the channel's prefetch to hold a third entry, valid
or on its way, because the channel's next slot can come two cycles later.
Without it the slot sends the head and the deletion waits for a later slot.
A deletion that waits sends its all-idle head, and the channel deletes at its
next all-idle word. :doc:`plan` (Prefetch refill) gives the calendars at which
no deletion waits.

A channel is between frames when the last word sent for it ended outside a
frame. The write side follows frames over every word of a channel that it
takes, words dropped as overflow included. A channel is empty at a slot when
its prefetch holds no word. A word reaches the prefetch three core cycles
after its refill, which can wait behind other channels' refills, so a slot can
find a counted word not yet there. A slot always finds a head when the channel
holds three words or more. Below L and between frames the channel sends
inserted idle words until later input raises the occupancy to L. A slot that
finds its channel empty while the channel is inside a frame is counted as an
underflow, and its inserted idle word is counted as inserted too. A head with
bad parity is never deleted and never has an idle word inserted ahead of it.
It is sent with ``seg_err[0]`` set.

Between H and K a deletion needs two all-idle words in a row, so the gap ahead
of the next start keeps at least four whole idle blocks.

Alignment
---------

For each channel the aligner keeps a shift of 0 to 3 blocks. At a start block
on input lane S it chooses the new shift that puts the start on lane 0 of a
segment. When that needs fewer blocks ahead of the start, the aligner removes
whole idle blocks that stand directly ahead of the start block. When it needs
more, it inserts idle blocks there. The aligner never removes more than three
blocks, so a start is always aligned when at least three whole idle blocks
stand directly ahead of it in the words that the decision sends. A start is
unaligned only when the aligner must remove more blocks than the whole idle
blocks that stand directly ahead of it. The frame then keeps the old shift,
every segment of the frame carries ``seg_err[1]``, and the channel's
unaligned counter counts once. A flush clears every shift to 0.

Flushes and resets
------------------

A group's FIFO is flushed on both sides by a write of its mode or flush
register, by ``mac_rst_n`` of the group and by ``core_rst_n``. The read side
leads the flush with a four-phase handshake across the clock domains. The new
mode and the watermarks are loaded while both sides are in the flush, and the
write side leaves the flush only after it holds the new mode. A mode or flush
write that arrives during a flush starts another flush once the current one
ends. A reset during a flush extends it until both sides have run the
handshake again after the reset, and the group's slots return no segment in
between. A ``mac_rst_n`` acts at the third or fourth mac_clk edge after its pin
falls. One that acts after the write side has left a flush starts a new flush
once the current one ends, and the group's slots can return segments between
the two.

While a channel is flushed its slots return no segment and its PCS words are
dropped. After the flush the write side drops the channel's words until its
first all-idle word or the first word with a start block. In that word, every
block ahead of the start block is written as an idle block.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - reset
     - effect
   * - ``mac_rst_n`` of group g
     - flushes group g on both sides. The group's registers, counters and
       the other groups are unchanged.
   * - ``core_rst_n``
     - clears the top's registers, the calendar, the configuration decoder,
       every group's registers and counters, and flushes every group.
       ``cfg_in_ready`` and ``cfg_out_valid`` fall at the third rising edge
       of core_clk after ``core_rst_n`` falls, through the reset
       synchronizer, and rise no earlier than the second edge after the
       synchronized reset ends. The logic behind the ports is in reset only
       while they are low.

Each reset must be held low for at least 4 cycles of its own clock. Resets may
be asserted in any order and overlap. The fabric's packet state on
``cfg_in`` and ``cfg_out`` is reset by ``core_rst_n`` too, so the first beat
in each direction after the reset is a header.

Configuration packets
---------------------

A request is one or two beats on ``cfg_in``. Its header beat carries:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode, ``0x1`` read, ``0x2`` write
   * - 59:52
     - tag, returned in the response
   * - 51:16
     - zero
   * - 15:0
     - word address

A read is the header alone with ``cfg_in_last`` set. A write is the header and
one data beat whose bits 31:0 are written, with ``cfg_in_last`` on the data
beat. Header bits 51:16 and data bits 63:32 are ignored. Every request gets
exactly one response on ``cfg_out``, in request order. The response header carries:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - ``0x9`` read response, ``0xA`` write response
   * - 59:52
     - tag of the request
   * - 51:48
     - status: 0 done, 1 no such address, 2 malformed request
   * - 47:16
     - zero
   * - 15:0
     - address of the request

A read response with status 0 has a second beat with the data in bits 31:0
and 0 in bits 63:32.
Every other response is the header alone. ``cfg_out_last`` is set on the last
beat. A request with an unknown opcode, a read of more than one beat, or a
write of other than two beats is malformed: its beats are taken up to and
including the one with ``cfg_in_last``, nothing is read or written, and the
response has status 2 and opcode ``0x9``.

``cfg_in_ready`` and every ``cfg_out`` signal come from registers.
``cfg_in_ready`` falls one cycle before the decoder is full, and a skid buffer
holds the beat accepted in that cycle. While ``cfg_out_ready`` is low,
``cfg_out`` holds its beat and new requests wait.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``0x0000``
     - ``ID``
     - read
     - ``0x43434D01``
     - identification
   * - ``0x0001``
     - ``CONTROL``
     - read, write
     - 1
     - bit 0: the calendar runs
   * - ``0x0020`` + i
     - ``CAL[i]``
     - read, write
     - see below
     - calendar entry i (0 to 31): bit 5 enable, bits 4:2 group, bits 1:0
       index
   * - ``0x1000`` + 0x100g + r
     - group g register r
     - as the group
     -
     - register r (0 to 63) of group g (0 to 7)

Reset calendar entry i enables group ``i mod 8`` with index ``i div 8``. An
address not in this table reads as status 1 and a write to it is ignored with
status 1. A write to a read-only register is ignored with status 0. Bits of a register that are not listed read as 0 and ignore writes.

The calendar passes its entries in order from a credit of 200 per cycle at a
cost of 68 per entry, at most four entries a cycle, and stops early at an
entry whose group was already served in that cycle. A disabled entry costs its
credit and issues no slot. Credit carried into the next cycle is capped at 72,
the most that four entries can use, which only a calendar that breaks the
spacing rule below can reach. Two entries of one group must be at least six
positions apart, counted across the wrap from entry 31 to entry 0, so that a
group's slots are at least two cycles apart. When ``CONTROL`` bit 0 is 0 the
calendar issues no slot and keeps its position and its credit. Only enabled
entries stop the calendar early. After ``core_rst_n`` the calendar starts at
entry 0 with no credit, and its first slot goes to lane 0.

Group registers
---------------

Requests to a group pass the group's ``reg_*`` port. The top issues one
request at a time. A request driven onto the partition's pins in cycle n is
answered in cycle n+2 with ``reg_rvalid`` and ``reg_rdata``. The request acts
in cycle n+1, and the rows of When requests meet refer to that cycle. After
``core_rst_n`` rises, the partition ignores requests at its pins at the first
two core_clk edges, may take one at the third, and answers every request from
the fourth on.

.. list-table::
   :header-rows: 1

   * - r
     - name
     - access
     - reset
     - description
   * - ``0x00``
     - ``MODE``
     - read, write
     - 0
     - bits 1:0 channel mode, 0 1x100G, 1 2x50G, 2 4x25G. A write of 0 to 2
       starts a flush, loads the mode at its end, and sets the shadow
       watermarks to that mode's defaults. A write of 3 is ignored.
   * - ``0x01``
     - ``FLUSH``
     - read, write
     - 0
     - a write with bit 0 set starts a flush. Reads bit 0 as 1 while a flush
       is in progress.
   * - ``0x02``
     - ``STATUS``
     - read
     - 0
     - bits 1:0 the mode in force, bit 2 flush in progress
   * - ``0x04`` + c
     - ``WMARK[c]``
     - read, write
     - mode 0 defaults
     - watermarks of channel c: bits 5:0 L, 13:8 H, 21:16 K. Reads return
       the shadow value for every c.
   * - ``0x20`` + 8c + k
     - ``COUNT[c][k]``
     - read, write
     - 0
     - 32-bit counter k of channel c. A write clears it.

Registers 0x03, 0x08 to 0x1F and 0x20 + 8c + 7 read as 0 and ignore writes,
with status 0.

.. list-table:: Counters
   :header-rows: 1

   * - k
     - counts
   * - 0
     - PCS words sent, inserted idle words excluded
   * - 1
     - idle words deleted
   * - 2
     - idle words inserted
   * - 3
     - words dropped because the channel was full
   * - 4
     - slots that found the channel empty inside a frame
   * - 5
     - words sent with a parity error
   * - 6
     - frames sent unaligned

Counters wrap. Counters 0, 1, 2, 4 and 5 count in C2 of their slot, and
counter 6 in C3 of the slot whose segment carries the frame's start. Counters
of channels above N − 1 read as 0, keep their values through mode changes, and
are cleared by a write.

.. list-table:: Watermark defaults
   :header-rows: 1

   * - mode
     - L
     - H
     - K
   * - 1x100G
     - 24
     - 40
     - 52
   * - 2x50G
     - 10
     - 18
     - 24
   * - 4x25G
     - 5
     - 8
     - 10

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a counter read in a cycle in which the counter counts
     - the read returns the value before that cycle's count
   * - a counter write in a cycle in which the counter counts
     - the counter is 0 afterwards; the count is lost
   * - a calendar write in the cycle in which the calendar passes that entry
     - the pass uses the old value; the new value serves from the next pass
   * - a watermark write outside a flush, in the cycle of a slot for that
       channel
     - the slot uses the old value; the active and shadow watermarks hold the
       new value from the next cycle
   * - a watermark write during a flush
     - only the shadow changes; it is loaded at the end of the flush
   * - a mode write with traffic running
     - the group flushes; words in its FIFO are lost, slots return no segment
       until the flush ends
   * - a mode write after a watermark write in the same flush
     - the mode's defaults replace the written watermarks
   * - ``cfg_out_ready`` held low
     - responses wait in order, the block takes at most two beats after the
       request whose response waits, and no beat is lost
   * - a PCS word and a flush in the same mac cycle
     - the word is dropped
