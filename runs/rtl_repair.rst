RTL repair after release 1.1
============================

Three faults of release 1.1's RTL (``7093877``, the same RTL as ``1b4b325``)
were found with directed cases at the partition's pins. Each is mended at its
cause in ``f8cca4f`` and has a test that fails on the RTL before it. The
partition and the top are laid out again from that RTL (build 2, record
``build_2``).

Refill underflow
----------------

In 4x25G a channel whose slots come two cycles apart deleted at its first
slot (two entries leave the prefetch), lost the refill of the next cycle to
another channel, deleted again at its second slot and found no head at its
third, at an occupancy of 11. An all-idle segment went out inside the frame,
COUNT[2][4] counted it, and the decision's assertion failed. 2x50G and the
partition at depth 3 fail the same way (design review R27).

The cause is that a deletion takes two entries whatever the prefetch can
still give to a slot two cycles later, while the group refills one entry a
cycle with three cycles of latency. A deletion now waits until the channel
holds three entries, valid or in flight, so the slot two cycles later finds
the third as its head. The refill order serves first a channel that holds at
most one entry and has three words or more, then any channel that holds at
most one entry, then any, round robin within each class. Depths, ports and
the calendar rule are unchanged.

The refill model (``scripts/refill_model.cpp``, ``make refill-model``) is an
exhaustive search over a group's refill state: entries valid and in flight,
unread words up to four or more, the turn, slots of any channel at least two
cycles apart, and words seen at three mac edges in eight core cycles (faster
than the real 2.72) each at once or a cycle late.

.. list-table::
   :header-rows: 1

   * - rules
     - depth
     - channels
     - states
     - slots without a head at occupancy 3 or more
   * - before the mend
     - 4
     - 3
     - 1,524,355
     - 112,185
   * - before the mend
     - 3
     - 2
     - 24,222
     - 574
   * - mended
     - 3
     - 4
     - 13,501,436
     - 0
   * - mended
     - 4
     - 4
     - 39,731,132
     - 0

With one channel's slots held at least 10, 5 or 2 cycles apart (its nominal
share in 4x25G, 2x50G and 1x100G) and the others free, that channel's
deletions at four or more unread words never wait with up to three channels.
With four channels they can: 19,838 states at depth 3 and 118,649 at depth 4
(runs by hand, 2 and 7 minutes, 2.2 and 6.3 GB), because the three free
channels take slots faster than their own shares. Whether a deletion can wait
when all four are paced has not been checked (R55). With the turn held at
channel 0 the mended rules still lose no slot, which is why the bench's
mutant 93 survives (record ``bench_mutants``).

Overflow counts lost before a flush
-----------------------------------

A drop's overflow toggle reaches the counters a mac cycle and two
synchronizer flops after the drop, and the counters ignored every toggle
edge while the group was flushing, to hide the write side's clearing of its
toggles. Drops in the last few cycles before a FLUSH write were lost. The
write side now clears its toggles on the edge where it drops the
acknowledge, and the counters ignore edges only in the drop phase and one
cycle after (``overflow_mask``). By then every drop from before the flush
has been seen, and the clear can be seen at most a cycle after the falling
acknowledge (R52).

Exit from a flush on a mac reset
--------------------------------

A ``mac_rst_n`` while the write side held its acknowledge dropped the
acknowledge and raised the mac side's request on one edge. They cross in
separate synchronizers, and when the request's first stage resolved a cycle
late, ``ccm_flush_ctrl`` left the flush for that cycle, answered a slot with
an inserted idle segment and read not busy. The acknowledge to the core side
now comes from ``ack_out_q``, which in a reset follows the internal
acknowledge one mac edge late, so the request crosses at least a cycle ahead
whatever the synchronizers do (R53).

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - RTL before the mend
     - ``f8cca4f``
   * - ``make group-bench``, refill at depth 3 (480 cases)
     - 157 fail, 171 failed assertions
     - 0 fail
   * - ``make group-bench``, refill at depth 4 (480 cases)
     - 92 fail, 92 failed assertions
     - 0 fail
   * - ``make group-bench``, overflow_flush (225 cases)
     - 28 fail
     - 0 fail
   * - ``make group-bench``, flush_reset_skew (32 cases)
     - 32 fail
     - 0 fail
   * - sign-off bench ``+test=refill_underflow``, seeds 1 to 24
     - every seed fails
     - every seed passes
   * - ``make bench-underflow``, seeds 1 to 24
     - every seed fails
     - every seed passes

``make group-bench-frozen`` builds the partition bench on the RTL of
``1b4b325`` and passes only when every test fails there. Its last line in
this run:

.. code-block:: text

   group-bench-frozen: PASS, every test fails on the RTL of 1b4b325

The overflow case fails on the old RTL only with the FLUSH write 0 to 3 core
cycles after the mac edge that registers the last word, which is the 0 to 5
cycles after the word is driven that the finding names. The flush case
delays the request synchronizer's output by one cycle with a ``force``; with
two cycles the mended RTL still passes, with three (more than two flops can
give) it fails 18 of 32 cases.
