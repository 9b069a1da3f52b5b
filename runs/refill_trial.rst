Refill order trial
==================

Design review finding R27 is a refill underflow in the partition's prefetch
that the bench's ``refill_underflow`` run (``make bench-underflow``) shows on
every seed from 1 to 24. This record covers one trial of a new refill rule,
made on a branch of ``ffaba69`` beside release 1.1's build. The trial is not
taken into the RTL, because it costs 60 ps of core_clk setup at placement and
one proof, and because a cycle model shows that no refill order at the depth
that the requirements accept covers every legal input. The RTL change is kept
as ``refill_trial.patch`` in this folder, against ``ffaba69``.

Cause
-----

A scratch build of the bench with a monitor bound into ``ccm_group`` (not
kept), run with the options of ``make bench-underflow`` on the frozen RTL,
seed 1, printed the slot and the two-word pops by channel (3 to 0), the
entries held and valid for channels 3 to 0, channel 3's occupancy, the words
waiting for a read on channels 3 and 1, and the grant:

.. code-block:: text

   cycle 15102 slot 1000 pop2 1000 | held 4 0 2 1 valid 4 0 2 1 | occ3 9 wait3 5 wait1 0 | need 0000 turn 0 grant -
   cycle 15103 slot 0000 pop2 0000 | held 2 0 2 1 valid 2 0 2 1 | occ3 7 wait3 5 wait1 1 | need 1010 turn 0 grant 1
   cycle 15104 slot 1000 pop2 1000 | held 2 0 3 1 valid 2 0 2 1 | occ3 7 wait3 5 wait1 0 | need 1000 turn 2 grant 3
   cycle 15105 slot 0000 pop2 0000 | held 1 0 3 1 valid 0 0 2 1 | occ3 5 wait3 4 wait1 0 | need 1000 turn 0 grant 3
   [14215000000] %Error: ccm_decision.sv:162: Assertion failed in ccm_tb.dut.u_group0.u_decision.unnamedblk7: 'assert' failed.

Channel 3 deletes in cycle 15102 and is left with two entries. In 15103
channels 3 and 1 both need a read, neither holds one entry or less, and the
round robin grants channel 1. Channel 3 deletes again in 15104 with its last
two entries. A grant in cycle g gives a head from g + 3, so its reads of 15104
and 15105 land after its slot in 15106, which finds no head at an occupancy
of 5.

The interface lets a slot's index select any channel and keeps only the
group's slots two cycles apart, so one channel can take every slot and lose
two entries at each. The group reads one word a cycle, which is exactly the
most that its slots can take. There is no spare read, so the order of the
reads decides whether a slot finds a head.

Trial rule
----------

Each channel that needs a read gets a level, the larger of its entry pairs
(half the entries held, rounded up) and the words that it lacks to three
waiting, and the lowest level is granted, ties round robin from the turn. A
channel whose FIFO holds fewer than three words can let a slot find no head
without breaking the decision's check, so it can wait. Ports, the SRAM
interface, the pipeline and ``PREFETCH_DEPTH`` (4) are unchanged.

A scratch cycle model of the refill (not kept) was searched: entries per
channel, two reads in flight, words waiting, slots two or more cycles apart
taking 0, 1 or 2 entries, words seen at most one per two core cycles or at the
mac clock's 2.72. A loss is a slot that finds no head at an occupancy of 3 or
more.

.. list-table:: Cycle model of the refill
   :header-rows: 1

   * - rule
     - depth
     - channels
     - result
   * - frozen (one entry or less first, then round robin)
     - 4
     - 2
     - loss in 15 cycles, the case of the trace
   * - trial level rule
     - 4
     - 2
     - no loss (146,390 states)
   * - any order (game search)
     - 4
     - 3
     - loss with six or more two-cycle slot gaps in a row, none with five
   * - any order (game search)
     - 5
     - 3
     - no loss

The calendar allows up to seven two-cycle gaps in a row (five entries of one
group 6, 6, 6, 6 and 8 positions apart at one phase of the credit). With
three channels of a group in 4x25G, two deleting through six slots two cycles
apart while the third receives a word every 2.72 cycles, the reads fall one
short within 12 cycles whatever their order. So R27 can't be closed by the
refill order alone at depth 4: it needs a depth of 5, which lies outside the
depths of 2 to 4 that the requirements accept, or an interface rule that
spaces a group's slots further. The bench has no run for the three-channel
case, and the model's result is a probe, not a kept check.

Results
-------

Runs of the trial (branch of ``ffaba69``, 3 cores beside release 1.1's build):

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - trial rule
   * - ``make bench-underflow``, seeds 1 to 24
     - FAIL on every seed (seed 1 at 14,215 ns)
     - PASS on every seed
   * - ``ccm_group``: ``signoff run --only design,bench,coverage,mutants``
     - PASS; lines 98.92%, branches 99.38%; control mutants 18 of 20
     - PASS; 98.93%, 99.41%; control mutants 17 of 20 (mutant 93, the turn
       held, now survives)
   * - ``ccm``: the same
     - PASS; control mutants 18 of 20
     - PASS; control mutants 18 of 20
   * - ``make formal``
     - 8 of 12 prove (formal-5)
     - 7 of 12: rtl_checks times out (base case to step 40, induction open
       at step 18 after 1,802 s)
   * - bounded search of formal-relax-1 with the interface's group rule
     - fails at step 64 (89 s)
     - no failure through step 66 (540 s limit), no proof
   * - grant cone to the SRAM address register (Yosys ``abc -g``, ``ltp``)
     - 26 levels, 296 cells
     - 31 levels, 471 cells
   * - synthesized / placed cells
     - 23,354 / 23,657
     - 23,534 / 23,927
   * - core_clk setup at global placement (WNS / TNS)
     - +13.7 / 0 ps
     - −46.8 / −518.8 ps
   * - ``signoff run --early`` on the placement
     - PASS
     - PASS

The worst core_clk path of the trial after global placement is the grant
itself, from ``u_prefetch.fetch_q[2][1]`` through the successor compare, the
level and the round robin to channel 0's fetch pointer (933.7 ps against
886.9 ps required). Registering the fetch pointer's successors beside
``fetch_q`` would take the incrementer out of this path. The bench patch
``tests/cases/bench/refill_turn_held.patch`` was not run against the trial
rule, and no lemma for rtl_checks under the trial rule was written.

Not run: gate-level simulation, the flow past global placement and every
layout check on the trial RTL.
