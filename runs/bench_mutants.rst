Bench against the mutants
=========================

The first function run of ``ccm_group`` (``signoff run --only
lock,design,bench,coverage,mutants``) passed the bench and coverage and
failed the mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 303 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors pointed at behaviour that no run exercised: deletions and
insertions on channels other than 0, parity errors outside channel 0,
watermark writes and read-back per channel, the watermark defaults that a
mode write loads, the mode in force while a flush is held, and a counter
clear that must leave the other counters alone. Each became a check in an
existing run, written from the specification, so the bench still has eleven
runs (7.0 s of simulation in all).

The new default check then failed on the RTL: the partition reset its 2x50G
and 4x25G watermarks to 10/20/26 and 5/10/13, while the specification gives
10/18/24 and 5/8/10, the values that meet the overflow bound derived in the
plan. The old bench had copied the RTL's numbers. The RTL was corrected.

.. list-table::
   :header-rows: 1

   * - level
     - before, all / control
     - after, all / control (run fn-2)
   * - ccm_group
     - 23 of 30 / 14 of 20
     - 29 of 30 / 18 of 20
   * - ccm
     - 27 of 30 / 14 of 20
     - 30 of 30 / 17 of 20

Survivors left, none proved by signoff. The reasons below were worked out by
reading the RTL, not proved:

- ``ram_read_enable`` held high adds SRAM reads whose data is never captured.
- The refill arbitration order (``!granted`` inverted, the turn not advanced)
  delays a channel's refills but never empties a prefetch that a slot needs in
  any run. With the first of them, the 50G channel of the prefetch run sat at
  two valid entries 46% of the time against 9% without, and no slot found it
  empty. A test that would catch it needs a calendar that the spacing rule
  forbids.
- The prefetch select's reset value changes segment data only while
  ``seg_valid`` is low, where the specification gives the fields no meaning.
- The core side's settle count after its own reset (3 cycles instead of 7)
  only lets a flush end earlier; the reset sweep saw no change.

Runs mutants-5 and mutants-top-5
--------------------------------

Both levels were run with ``signoff run signoff/ccm_group.toml --only
design,bench,coverage,mutants -j 4`` and the same command on
``signoff/ccm.toml``, first on the bench as it stood and then with the refill
phase described below. The RTL was the same in all four runs. Bench, coverage
and mutants passed every time. The design check failed every time on the reset
guard that the decision's assertions now carry, which the bench does not touch:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail rtl/tool_switches: 1 places where one tool reads other code than
         another, assertions aside: rtl/ccm_decision.sv:148 `ifndef SYNTHESIS

The partition's draw is the one of fn-2. The aligner's ``room`` mutant
(``k < int'(shift)`` stuck at 1, number 97) was set aside in fn-2 and in the
run with the new phase, but counted as a survivor in the run before it, where
signoff's analysis did not finish. The partition's control figure before the
change is therefore 17 of 20 rather than the 18 of fn-2.

Refill order
~~~~~~~~~~~~

Survivor 14 of the partition inverts ``!granted`` at the third step of the
need loop (offset 2 from ``turn_q``). A channel at that position is then passed
over whenever no earlier step granted, so after a refill of channel c + 1 the
channel c is refilled only once it holds one entry or less. That costs nothing
while a channel's slots are spread out, which is why no run caught it.

The prefetch run now ends with a phase in which every group is in 4x25G and has
three calendar entries of channel 3 exactly six positions apart, plus one
entry of channel 0. Channel 3 takes three quarters of the input and gets three
slots two cycles apart, and channel 0 takes a refill now and then. The marks
swing between the defaults and 1/2/3 every 300 cycles, so that channel 3
deletes in its close slots. After a refill of channel 0 the mutant leaves
channel 3 at two entries, a deletion takes both, and the slot two cycles later
finds the channel empty inside a frame:

.. code-block:: text

   [7029] BENCH ERROR group 4 channel 3: idle block on lane 0 inside a frame (segment 931)

Each group must delete at least five words of channel 3 in the phase (12 to 16
were seen). The prefetch run grows from 5,542 to 11,427 cycles, so its
watchdog is now 25,000 cycles. The bench stays at eleven runs.

.. list-table::
   :header-rows: 1

   * - level
     - before, all / control
     - after, all / control
   * - ccm_group (mutants-5)
     - 29 of 30 / 17 of 20
     - 30 of 30 / 18 of 20
   * - ccm (mutants-top-5)
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20

The top's draw holds none of the refill mutants, so its figures do not move.
Its run with the new phase was made before the phase's deletion count was
corrected for the groups that start it in 1x100G (their channel 3 count was
taken from a variable never read back). A bench run of the top with the
corrected phase passed (``signoff run signoff/ccm.toml --only bench``).

Survivors left
~~~~~~~~~~~~~~

None of the following is proved by signoff. The reasons were worked out by
reading the RTL.

Three of them change no output in any cycle:

- ``ram_read_enable`` stuck at 1 (partition, 96) and its reset value inverted
  (top, 107, in ``u_group2``). Signoff sets such mutants aside by rule when its
  analysis finishes, which it did not here. In the original,
  ``ram_read_enable`` and ``address_valid_q`` take the same value at every
  edge. An entry is captured
  only in a cycle with ``data_valid_q`` set, which follows an edge at which
  ``address_valid_q`` was set, so the read that it captures was made at an edge
  where the original enable was high too, from the same registered address. A
  read changes nothing in the SRAM, and ``ram_read_data`` feeds nothing but the
  capture. The extra reads only change the SRAM's data pins in cycles in which
  nothing takes them.
- The aligner's ``room`` with ``k < int'(shift)`` stuck at 1 (partition, 97,
  a survivor only in the run before the change). For a shift of 1 to 3 the carried idle flags at k ≥ shift are copies of the
  flag at k = shift − 1, because the word that set the shift stored its last
  block in every carry slot from that position on. The extra terms repeat a
  term that the original already has. For a shift of 0 a start on lane 0 gives
  the same segment, flags and next shift whether or not it counts as aligned.
  Only the carried blocks and flags differ, and they shape a segment only while
  the shift is not 0. Only a new word of the channel sets a shift, and that word
  stores new carried blocks.

Three remain open:

- The prefetch select's reset value (top, 103, in ``u_group0``). With every
  select bit set in reset, the segment registers, whose clock gate is open in
  reset, take a word ORed from all prefetch entries instead of zero. That shows
  on ``seg_data`` and ``seg_ctrl`` (and on the top's lanes of a slot to that
  group) only while ``seg_valid`` is low, from the reset to the group's first
  segment. The interface specification gives those fields no meaning then, so
  the bench does not check them. Signoff counts an output in every cycle, so
  this is not equivalent in its sense.
- The refill turn never advanced (partition, 93). The order is then 0, 1, 2, 3
  at every tie. In the new phase channel 3 loses a tie only to a refill of
  channel 0 in the same cycle, and the slot after a deletion still found a
  head. It was not caught, and not shown equivalent.
- The settle count of the core side's flush (top, 95, in ``u_group5``): bit 0
  stuck at 1 accepts the acknowledge three cycles after the core's reset
  instead of seven. This matters only when a core reset ends the request's
  drop after a single cycle, the mac side catches that dip late in it, and a
  word that can restart a channel arrives in the one mac cycle between the old
  acknowledge falling and the new one rising. The core side then leaves the
  flush on the old acknowledge while the mac side clears a write pointer that
  has just moved. No run of the bench aims a core reset at that window.

Runs mutants-6 and mutants-top-6
--------------------------------

This round answers the three open survivors of mutants-5 with two new bench
phases, one at the end of the prefetch run and one at the end of the resets
run. The bench keeps its eleven runs and the RTL is unchanged. Both levels were
run with ``signoff run signoff/ccm_group.toml --only
design,bench,coverage,mutants -j 4`` and the same command on
``signoff/ccm.toml``.

While each phase was written, it was simulated with the mutant applied by hand
to a copy of the RTL (the partition's in ``u_group0``, the top's in
``u_group5``) and with the RTL as it is, over eight to twelve values of
``+verilator+seed``. Signoff's own mutant runs use seed 1.

Refill turn
~~~~~~~~~~~

With ``turn_q`` never advanced (partition, 93), ties for the refill go to
channels 0, 1, 2 and 3 in that order. A tie costs channel 3 a slot only when it
deletes in two slots in a row, the second sending a start, and another channel
asks for a refill in the cycle after the first deletion. The third slot of
channel 3 then needs the refill of that cycle, and the original grants it to
channel 3 only when the turn has moved past channel 0.

The new phase ``refill_turn`` runs group 0 alone in 4x25G, with five calendar
entries six positions apart: channel 2, channel 3 three times, channel 0.
Channels 0 and 2 carry idle words only. Channel 2 holds six words or more, so
its slot is followed by a refill that sets the turn to channel 3. Channel 0
holds two or three words, all in its prefetch, so each of its words asks for a
refill as soon as its write pointer is seen, without being urgent. Every gap of
channel 3 has 15 idle blocks, so it always holds three whole idle words ahead
of the start, and channel 3's marks swing every 30 cycles between 9/20/24 and
3/5/6. The five entries move one position at a time over all 32 positions, so
that channel 0's words meet every phase of the slots. The scoreboard's check
for idle blocks inside a frame catches the mutant:

.. code-block:: text

   [14898] BENCH ERROR group 0 channel 3: idle block on lane 2 inside a frame (segment 1833)

The phase also requires at least 150 deletions of channel 3 (199 to 212 were
seen). The prefetch run grows from 11,427 to 25,633 cycles, and its watchdog
from 25,000 to 40,000 cycles. In the hand-applied simulations the mutant
failed the run for 11 of 12 seeds, and the original passed for all of them.

A first form of the phase served channels 1 and 0 after channel 3's slots,
fed them one word in eight each and swung every channel's marks. It made the
original fail too, on the scoreboard and, with the RTL's assertions in force,
on the decision's own assertion that a slot finds a head whenever the
occupancy is 3 or more:

.. code-block:: text

   [13076] BENCH ERROR group 0 channel 3: idle block on lane 3 inside a frame (segment 1337)
   %Error: ccm_decision.sv:162: Assertion failed in ccm_tb.dut.u_group0.u_decision

There, a word of channel 1 asked in the cycle after channel 3's first deletion
while the turn stood at channel 1, after a refill of channel 0, so channel 1
got the refill, and channel 3
was empty at its third slot with words in its FIFO. The same happens whenever
the turn favours the other channel, or the other channel holds one word or
less and is urgent. The calendar keeps the spacing rule, the marks are ordered
and every input is within its bounds, so this is an underflow that the
interface specification does not allow. It is a weakness of the RTL (four
prefetch entries, with only a channel at one entry or less treated as
urgent), not of the phase, and it is not fixed here. The phase as kept avoids
it by giving channel 2 a refill ahead of channel 3's slots and keeping channel
0 at two words or more.

Settle count after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new phase ``reset_in_ack_dip`` runs group 5 alone with frames of 9 to 40
blocks. It flushes the group 200 times, each time with a core reset 3 to 9
cycles after the write's response, the flush write placed at a new phase of the
68-cycle pattern of the two clocks. After each reset the group must restart
without stale words and without overflows. Hand-applied, the mutant shows in
the window described above: the core side takes the acknowledge from before its
reset, sees the dip that the mac side answered as the end of the handshake and
leaves the flush, while the mac side acknowledges again and clears a write
pointer that has just moved. The prefetch then holds words read from stale
SRAM entries:

.. code-block:: text

   [17715] BENCH ERROR group 5 channel 0: block 304200000253a5fb/01 on lane 0 after the flush of cycle 17577 was never sent

The window is narrow. A sweep of 816 resets at the nominal clock rate hit it
for 4 of 8 seeds and missed it for the others. Group 5's mac_clk therefore runs
100 ppm slow for the first 100 resets and 100 ppm fast for the rest, which
moves the phase between the clocks across the window, and is within the
specified tolerance. With that, the mutant failed the run for 7 of 8 seeds
(seed 2 was missed), and the original passed for all 8. The resets run grows
from 3,583 to 32,001 cycles, and its watchdog from 16,000 to 50,000 cycles.

Patches that apply both mutants to every group are kept with the test cases
(``tests/cases/bench``). With seed 1, the first fails the prefetch run on the
decision's assertion in the new phase, and the second fails the resets run with
the error above.

Prefetch select at reset
~~~~~~~~~~~~~~~~~~~~~~~~

The reset value of the prefetch select (top, 103) changes ``seg_data`` and
``seg_ctrl`` only while ``seg_valid`` is low, from the reset to the group's
first segment. The interface specification (Ports and registers, section Slot
and segment timing) states that while ``seg_valid`` is low the other
``seg_*`` fields carry no meaning, and the same for ``seg<k>_*`` at the top.
The bench therefore does not check them, and the mutant stays listed as a
survivor. Signoff counts an output in every cycle, so it is not equivalent in
its sense either.

Results
~~~~~~~

Bench, coverage and mutants passed at both levels, and so did the design check.
The partition caught its mutant 93 in the prefetch run and the top its mutant
95 in the resets run:

.. code-block:: text

   93,control,caught,test=prefetch,"rtl/ccm_prefetch.sv:140: u_prefetch.granted stuck at 0 as the condition of 'turn_q <= grant_channel + 2'd1;' ..."
   95,control,caught,test=resets,"rtl/ccm_flush_ctrl.sv:28: u_group5.u_flush_ctrl.settle_q[0] stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - level
     - before, all / control
     - after, all / control
   * - ccm_group (mutants-6)
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - ccm (mutants-top-6)
     - 30 of 30 / 17 of 20
     - 30 of 30 / 18 of 20

The partition's control figure does not move although 93 is caught, because
the aligner's ``room`` mutant (97) counts as a survivor again: signoff's
analysis did not finish, as in the first run of mutants-5. Coverage is
unchanged, 98.92 % of lines and 99.38 % of branches for the partition and
99.27 % and 99.60 % for the top. The runs together took 18.7 s of simulation
in the partition's check and 17.1 s in the top's, and the longest run is now
the resets run at 32,001 cycles.

Survivors left
~~~~~~~~~~~~~~

- ``ram_read_enable`` stuck at 1 (partition, 96) and its reset value inverted
  (top, 107, in ``u_group2``), for the reasons given under mutants-5.
- The aligner's ``room`` (partition, 97), for the reasons given under
  mutants-5.
- The prefetch select's reset value (top, 103), which the specification leaves
  unchecked, as described above.

Two progress messages and two comments of the bench were reworded while the
partition's run was under way. A run of the partition's design and bench
checks on the final text passed (``--only design,bench``), and the top's run
started after the change.

The catch of 95 depends on the phase of the clocks and was missed for one seed
of eight, and the underflow that the first form of the refill phase found in
the RTL remains open.

Refill underflow test
---------------------

The bench has a twelfth run, ``+test=refill_underflow``, that shows the
underflow found by the first form of the refill turn phase (design review,
finding R27). The RTL as it stands fails it, so it is left out of the sign-off
bench's list and runs from its own make target.

Group 0 runs alone in 4x25G with five calendar entries six positions apart,
for channel 3 three times, then channel 1, then channel 0. Of every eight
words, channel 3 takes six, which matches its three slots in a calendar pass,
and channels 1 and 0 take one idle word each. Channel 3 sends frames of 9 to 12
blocks with gaps of 15 idle blocks, and its marks swing between 7/9/10 and
2/3/4 every 30 cycles. The marks of channels 1 and 0 swing between 3/4/5 and
1/2/3, so their prefetch is seldom full and each of their words asks for a
refill as soon as it is seen, as an urgent one at L = 1. The entries move one
position at a time over all 32 positions with 16 swings at each, so that the
words of channels 1 and 0 meet every phase of channel 3's slots. The run also requires
400 deletions of channel 3.

Channel 3's fill marks are lower than those of the refill turn phase. With
9/20/24 its FIFO of 16 entries overflowed while the decision counted 11 words,
because each side sees the other's pointer through synchronizers and at this
input rate the write side counted up to five words more.

Running it
~~~~~~~~~~

``make bench-underflow`` builds the bench with Verilator in
``build/bench_underflow`` with four make jobs, then runs seed 1. It passes only
if the run ends with ``BENCH PASS``. The build reads the RTL and bench files of
the partition's design file. The RTL instantiates the kit's ICG cell, whose
Verilog model is a UDP that Verilator does not read, so the build takes the
latch model of the proofs (``formal/formal_cells.sv``). The SRAM model is the
bench's own.

.. code-block:: text

   verilator --timing --timescale 1ns/1fs -DFUNCTIONAL --x-initial unique --x-assign unique
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY
     --cc --main --exe --build -j 4 --top-module ccm_tb -o bench -Irtl -Itb
     --Mdir build/bench_underflow/obj formal/formal_cells.sv <RTL and bench files>
   build/bench_underflow/obj/bench +test=refill_underflow +verilator+seed+1 +period_ns=0.941

Seed 1 fails on the decision's assertion at 14,215 ns, in core cycle 15,106:

.. code-block:: text

   bench-underflow: running +test=refill_underflow with seed 1
   [14681] refill_underflow: entries at offset 24, channel 3 deleted 537 words so far
   [14215000000] %Error: ccm_decision.sv:162: Assertion failed in ccm_tb.dut.u_group0.u_decision.unnamedblk7: 'assert' failed.
   %Error: rtl/ccm_decision.sv:162: Verilog $stop
   bench-underflow: FAIL, exit status 1, log in build/bench_underflow/run.log

With ``+verilator+error+limit+100`` the run goes on past the assertion, and the
scoreboard reports the inserted idle word when it leaves. The channel's shift
is 1, so its blocks are split over two segments:

.. code-block:: text

   [15110] BENCH ERROR group 0 channel 3: idle block on lane 1 inside a frame (segment 4015)
   [15110] BENCH ERROR group 0 channel 3: idle block on lane 2 inside a frame (segment 4015)
   [15110] BENCH ERROR group 0 channel 3: idle block on lane 3 inside a frame (segment 4015)
   [15117] BENCH ERROR group 0 channel 3: idle block on lane 0 inside a frame (segment 4016)

The cycles before the assertion were read from a scratch build with a monitor
bound to the prefetch and the decision, which is not kept:

.. list-table::
   :header-rows: 1

   * - cycle
     - channel 3
     - refill granted
   * - 15102
     - slot 1, occupancy 9, head and next word idle: deleted, two words left
     - none
   * - 15103
     - asks for a refill, holds two words, not urgent
     - channel 1, which holds two words and asks for its new word, with the
       turn at channel 0 after channel 3's refill in cycle 15096
   * - 15104
     - slot 2, occupancy 7, head idle, next word with a start: deleted,
       prefetch empty
     - channel 3
   * - 15105
     - urgent
     - channel 3
   * - 15106
     - slot 3, occupancy 5, no head: assertion
     - channel 3

Channel 3's refill of cycle 15104 reaches the prefetch in cycle 15107, one
cycle after its third slot.

Seeds
~~~~~

Seeds 1 to 24 were run with the same command line. Every one failed on the
assertion and on nothing else. The last column counts the underflows of a run
with ``+verilator+error+limit+100000``, in a scratch copy of the bench whose
limit of 20 errors was raised.

=====  ===================  ==========
seed   assertion at (ns)    underflows
=====  ===================  ==========
1      14,215               9
2      10,628               9
3      12,144               15
4      14,051               7
5      13,949               12
6      12,340               8
7      12,903               17
8      11,356               11
9      13,671               10
10     13,414               12
11     11,796               14
12     13,066               11
13     13,958               17
14     10,649               8
15     13,507               12
16     12,514               14
17     12,688               15
18     10,198               8
19     14,552               8
20     12,831               8
21     13,508               15
22     9,809                11
23     11,182               11
24     12,688               12
=====  ===================  ==========

In all 274 underflows channel 3 deleted in both slots before, and the refill
of the cycle after the first deletion went to channel 1 (146) or channel 0
(128). The other channel was urgent in 214 of them and favoured by the turn
alone in the other 60. The turn stood at channel 0 after a refill of channel 3
in 271 of them. No other bench error, no overflow and no watchdog was seen, and
the underflow counter agreed with the lanes. The runs that went on to the end
took 20,358 to 20,385 cycles with 832 to 858 deletions of channel 3.

As a check of the bench itself, a scratch copy of the RTL with
``PREFETCH_DEPTH`` 5 passed the run for seeds 1 to 4 (20,358 to 20,385
cycles, 843 to 852 deletions). The fifth entry keeps a head for the third slot
without the refill that was lost. It is not a fix and was not kept.

Sign-off bench
~~~~~~~~~~~~~~

The eleven sign-off runs were repeated on both levels with the new bench:

.. code-block:: text

   signoff run signoff/ccm_group.toml --only bench -j 4 --out build/signoff/underflow_bench
   PASS  bench        15 of 15 items passed, 87 s
   signoff run signoff/ccm.toml --only bench -j 4 --out build/signoff/underflow_bench_top
   PASS  bench        22 of 22 items passed, 97 s

Every run log of both levels matches the one of the last full sign-off runs
(``build/signoff/ccm_group_8`` and ``build/signoff/ccm_8``) line for line,
apart from the line number of ``$finish`` and the run times.

No RTL without the fault exists, so the target has not been seen to pass on
one. The case that the record of mutants-6 describes, with the turn at channel
1 after a refill of channel 0 and channel 1 not urgent, did not occur in these
runs. The underflow remains open.

Refill underflow mended
~~~~~~~~~~~~~~~~~~~~~~~

With the deletion held back until the prefetch holds three entries and the
starving refill class (RTL of ``f8cca4f``), ``+test=refill_underflow`` is the
twelfth run of the sign-off bench at both levels. It sets up the change
request's cases in six groups at once, every channel a target somewhere, and
sweeps the cycle at which the other channels' first words ask for refills.
The steering of the prefetch run is gone: its 4x25G gaps now hold 4 to 15
idle blocks, and ``refill_turn`` is removed, because run 12 covers it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the mend (``7093877``)
     - RTL of ``f8cca4f``
   * - ``+test=refill_underflow``, seeds 1 to 24
     - fails on every seed, on the decision's assertion within 1.2 us
     - passes on every seed
   * - ``make bench-underflow``, seeds 1 to 24
     - fails on every seed
     - passes on every seed, 28,785 to 28,808 cycles
   * - ``+test=prefetch``, seeds 1 to 6
     - fails seeds 2, 4 and 6 in ``refill_order``
     - passes seeds 1 to 8

.. code-block:: text

   ccm_group: bench 16 of 16, lines 98.953%, branches 99.405%, mutants 28 of 30, control 17 of 20
   ccm:       bench 23 of 23, lines 99.28%,  branches 99.611%, mutants 30 of 30, control 18 of 20

The partition's survivors are 96 and 97 as before, and three in the refill
order. Mutant 93 (the turn never advances) is no longer caught:
``tests/cases/bench/refill_turn_held.patch`` fails no run, and the refill
model with the turn held finds no slot without a head at depths 3 and 4 with
up to four channels, so the fixed order breaks nothing that the interface
states. Mutants 1 and 15 on the urgent pass only let a channel with fewer
than three words wait, which the interface allows, except that 15 can also
put an urgent channel ahead of a starving one. The refill model loses slots
with that order at depth 3, but no bench input built so far reaches it: it
needs four slots two cycles apart and two lost refills in a row. The
per-case hits on the RTL before the mend depend on the seed (group 0's exact
case failed 5 of 8 seeds); the run as a whole failed on every seed.

These runs were made with a bench build of 2 Verilator jobs beside the
partition's layout, outside ``make signoff``.
