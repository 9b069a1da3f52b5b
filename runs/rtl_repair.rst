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

Reset settle count
------------------

The release's four-state step on build 2 (14:30 UTC, RTL of ``f8cca4f``)
failed its RTL run as well as the netlist run that ``signoff/pending`` lists:
with both end edges of the minimum reset resolved released, ``seg_valid`` of
every group was unknown from core cycle 9 to 11 after reset, 76 of 15,300
samples (design review R56). A trace of group 0 showed the cause. The
acknowledge to the core side, ``ack_out_q``, follows the internal
acknowledge one mac edge late in reset (the flush mend above), so it is
defined only from the write side's second reset edge. The core side took it
seven cycles after its own reset, one cycle before the defined value had
crossed, and its request and flush registers took the unknown.

``d382ae5`` takes the acknowledge twelve cycles after the core side's reset.
The bound is in the plan (Flush handshake and mode loading): the write side's
acknowledge has crossed at most 15.6 ns after both pins fall, and the count
ends no earlier than 16.9 ns after them. A scratch sweep of the count in the
four-state bench passed at 9, 10, 11 and 15 and failed at 7; the committed
count leaves one cycle over the worst case of the plan's arithmetic.

.. list-table::
   :header-rows: 1

   * - run (verification checkout at ``d382ae5``)
     - result
   * - ``make four-state-rtl`` (four-state-settle-1)
     - PASS, 0 unknown of 15,300 samples in both scenarios
   * - ``tests/cases/four_state/settle_count_seven.patch`` (the old count)
     - fails as it must: 76 unknown with both end edges released
   * - ``tests/cases/four_state/out_valid_no_reset.patch``
     - fails as it must, both scenarios
   * - ``make group-bench``
     - PASS, every test at depths 3 and 4
   * - sign-off bench, coverage, mutants, partition (fn-settle-group)
     - 16 of 16 runs; lines 98.95%, branches 99.41%; mutants 28 of 30, control 17 of 20
   * - sign-off bench, coverage, mutants, top (fn-settle-top)
     - 23 of 23 runs; lines 99.28%, branches 99.61%; mutants 30 of 30, control 18 of 20
   * - ``tests/cases/bench/settle_count_short.patch`` (count starts at 9), ``+test=resets`` seed 1
     - fails as it must (BENCH FAIL, stale blocks after a flush in group 5)
   * - ``make formal`` (formal-7, the harness's depths unchanged)
     - 7 of 12 prove, the same seven as formal-6, and five time out at 1,800 s; 11 of 12 broken copies fail, and pointer_lemmas' copy was undecided at 460 s
   * - ``make formal`` (formal-8, induction depth 45 and reach depth 50, record formal)
     - the same 7 of 12 prove and five time out; all 12 broken copies fail

A count that starts at 8 passes the resets run: in a two-valued bench the
acknowledge's synchronizer holds no stale value after three cycles, so only
the four-state run tells twelve from four. The bench case therefore starts the
count at 9 (three cycles), as the case of the old count did.

The top's survivors are numbered 102 and 106 in this RTL (103 and 107
before); they are the same two mutants.

Overflow counted from the write side's power-up state
-----------------------------------------------------

The mend of the counts lost before a FLUSH write (``f8cca4f``) made the
counters ignore overflow toggle edges only in the drop phase of a handshake.
Runs of the partition and the top from random flop states, with both resets
at their minimum lengths and overlapping, then read 1 in some COUNT[c][3]
after the flush that follows the resets, though no word was dropped after
them (design review R57). In the failing case the core side's synchronized
reset ends first and its flush is in the request phase; at the mac edge at
which the write side's reset acts, the write side still holds its power-up
state (not in a flush, channel 0 read as full), takes the word in its input
register as an overflow and flips ``overflow_toggle[0]``, since its
per-channel block has no reset term. The edge crosses ``u_overflow_sync`` and
reaches the counters in the request phase, where they no longer ignored it.

The same holds for every toggle edge that reaches the counters before the
first handshake after the core side's reset has cleared the write side: it
comes from the write side's power-up state, or from write pointers that no
longer match the read pointers that the core reset cleared, and is not a
dropped word. ``ccm_flush_ctrl`` now holds ``overflow_mask`` from its reset
until that first flush has ended (``first_q``), and in the drop phase of every
later flush as before (``e5fd435``). A mask over only the twelve settle cycles
after the core reset also removes the failing cases but does not cover a
``core_rst_n`` released long before ``mac_rst_n``, so it was not taken.

The partition bench's ``power_up_overflow`` test starts from random flop
states (seeds 1 to 32) and from all-one states, with four reset patterns each:
the failing case's times, random overlapping times, both resets held from the
start, and ``mac_rst_n`` long after the core side's reset and flush. Words
arrive on every mac cycle; after the flush every COUNT[c][3] must read 0.

.. list-table::
   :header-rows: 1

   * - run (``/work/main`` at ``ddc1e9a``, RTL of ``e5fd435``)
     - result
   * - ``make group-bench`` (power-up-bench-1)
     - PASS: refill at depths 3 and 4, overflow_flush, flush_reset_skew, and power_up_overflow in 132 of 132 runs
   * - ``make group-bench-frozen`` (RTL of ``1b4b325``)
     - every earlier test fails, as it must
   * - ``make group-bench-power-up-frozen`` (RTL of ``d382ae5``)
     - power_up_overflow fails in 10 of 132 runs, as it must: COUNT[0][3] reads 1 (seeds 13 and 23 in three patterns, seeds 2, 4, 12 and 23 with both resets held from the start)
   * - ``make four-state-rtl`` (four-state-power-up-rtl)
     - PASS, 0 unknown of 15,300 samples in both scenarios
   * - sign-off bench, coverage, mutants, partition (fn-power-up-group)
     - 16 of 16 runs; lines 98.96%, branches 99.41%; mutants 28 of 30, control 17 of 20, the same survivors
   * - sign-off bench, coverage, mutants, top (fn-power-up-top)
     - 23 of 23 runs; lines 99.28%, branches 99.61%; mutants 30 of 30, control 18 of 20, the same survivors

The RTL before the mend of ``f8cca4f`` (``1b4b325``) passes
power_up_overflow in 132 of 132 runs, since its mask covered the whole flush
(a bench built by hand from its files and the bench of ``ddc1e9a``); the
test is therefore checked against ``d382ae5`` only. The earlier tests still pass on the mended RTL, so drops
before a FLUSH write and the flush held over a late ``mac_rst_n`` are
unchanged.
