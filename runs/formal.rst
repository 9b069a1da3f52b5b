Formal proofs of the partition
==============================

The proofs check the control logic of ``ccm_group`` with SymbiYosys, using
``abc pdr`` or k-induction (``smtbmc yices``). The harness
(``ccm_group_formal``) gates core_clk and mac_clk from one formal clock with
free ticks, two or three core edges to a mac edge, and replaces the five SRAM
macros by a model that keeps only the flags the prefetch and the decision
read. You run every proof with ``make formal``. It proves each property on a
copy of the RTL, then applies each patch in ``tests/cases/formal`` to its own
copy and expects the property that the patch is named after to fail. The
broken copies of rtl_checks, no_overflow and no_underflow fail only after the
configuration flush and several words of traffic, deeper than the provers
reach, so each of them is searched by a bounded check with fixed clocks and
resets (the ``_reach`` tasks, ``FORMAL_GUIDE``). Each property has one time
limit of ``FORMAL_TIMEOUT`` (1,800 s), shared by the lemma runs it needs and
by all its parts. A proof that does not finish within it counts as a failure.

Slices
------

Each property is proved on a slice of the partition. Signals cut at a slice
boundary take any value, subject to the assumptions listed.

.. list-table::
   :header-rows: 1

   * - slice
     - properties
     - cut free
     - assumed
   * - local
     - gray_step, delete_rule, insert_rule, occupancy_tracks
     - prefetch head and next flags, mode, watermarks, both synchronized
       flush signals, synchronized write pointers
     - handshake facts (below), a core edge in every step
   * - refill
     - prefetch_ready
     - as local, but the prefetch is kept and the SRAM read data is free
     - as local
   * - crossing
     - flush_clears
     - prefetch head and next flags, watermarks, the write side's choice of
       the first word after a flush and its full flag
     - clocks, reset lengths and slot spacing only, resets at any time
   * - whole
     - pop_order, fifo_bounds, rtl_checks, pointer_lemmas
     - watermarks, and for every property but pop_order also the stored
       flags and the first-word choice
     - one mode write before traffic, resets only at the start, the
       handshake facts (proved there by pointer_lemmas, assumed by the
       others), and for pop_order, fifo_bounds and rtl_checks the lemmas
       that pointer_lemmas proves
   * - traffic
     - no_overflow, no_underflow
     - nothing
     - handshake facts, one 4x25G channel with legal framing, arrivals equal
       to slots within one word, one word of drift per two all-idle words

The handshake facts are what flush_clears proves: each side leaves a flush
with its pointers and its copy of the other side's pointer at zero, the mode
matches on both sides, and outside a flush the write pointer seen by the read
side steps by at most one entry, in one used channel at a time and never in
two core cycles in a row. Every cut adds behaviour, so a pass holds for the RTL
and a failure has to be read against the cut. No property covers a sum wider
than 7 bits.

Every slice also assumes that at least one clock ticks in each solver step. A
step without an edge changes no register and checks nothing, so this removes
only repeated states, but without it an induction can stall in an unreachable
state for any number of steps. An assumption that rests on a lemma is sound
only while that lemma holds on the same copy, so ``formal.mk`` runs
pointer_lemmas together with pop_order, fifo_bounds and rtl_checks, on the
clean copy and on every patched copy, and a copy passes only if both pass.

Not covered: 1x100G and 2x50G traffic (the traffic slice runs 4x25G only, with
a 16-entry store), data bits other than the flags, the aligner, the counters
and the register read path.

Run formal-1
------------

Run formal-1 is ``make -f formal/formal.mk formal FORMAL_JOBS=3`` on ``rtl/``
as committed, with the harness as it was first written. The patch for
no_underflow no longer applied, because the 4x25G watermark defaults had
changed to 5/8/10, and its context was updated first. The run was stopped
after the following results, because every failure traced back to one of two
faults in the RTL.

.. list-table::
   :header-rows: 1

   * - property
     - result
     - time (s)
     - failing assertion
   * - delete_rule
     - PASS
     - 3
     -
   * - insert_rule
     - PASS
     - 3
     -
   * - gray_step
     - PASS
     - 164
     -
   * - prefetch_ready
     - FAIL
     - 27
     - channel 2, step 40
   * - flush_clears
     - FAIL
     - 20
     - flush_clears_seen and flush_clears_step of channel 0, step 57
   * - fifo_bounds
     - FAIL
     - 276
     - lemma_pointer_chain of channel 2, step 26
   * - pop_order
     - FAIL
     - 447
     - lemma_pointer_chain of channel 3, step 28

gray_step passed in this and every later run, so the gray_step failure seen
by an earlier attempt was not reproduced.

Refill arbiter reads past its request vector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ccm_prefetch`` indexes ``urgent`` and ``need`` with
``2'(int'(turn_q) + offset)``. A size cast keeps the signedness of its
operand, so the index is a signed 2-bit value and channels 2 and 3 come out as
−2 and −1, outside ``[3:0]``. The read is X. Synthesis happens to resolve the
X to the intended bit, but the proof treats it as a free value, and so does
any simulator that follows the standard. In the prefetch_ready trace (4x25G)
channel 2 is urgent in steps 36 and 37 and is not granted. In the fifo_bounds
and pop_order traces (1x100G) channels 2 and 3 are granted with no request,
and the prefetch reads entries that were never written. The fix computes the
index unsigned:

.. code-block:: diff

   -      if (!granted && urgent[2'(int'(turn_q) + offset)]) begin
   +      if (!granted && urgent[turn_q + 2'(offset)]) begin
           granted       = 1'b1;
   -        grant_channel = 2'(int'(turn_q) + offset);
   +        grant_channel = turn_q + 2'(offset);

and the same for the ``need`` loop. An equivalence check of the fixed arbiter
against an explicitly unsigned version passes with X modelling on.

Core reset in the drop phase ends the next flush early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush_clears trace takes both resets, which the interface allows in any
order and overlap:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 40 to 41
     - the core side sees the acknowledge and drops its request (drop phase)
   * - 41 to 42
     - ``core_rst_n`` takes effect and sets the request again, so the request
       is low for one core cycle
   * - 47 to 48
     - the mac side has caught the low pulse, lowers its acknowledge and
       leaves the flush
   * - 48 to 50
     - the mac side writes one PCS word, write pointer 1
   * - 49 to 52
     - it sees the request again, acknowledges and clears the pointer
   * - 52 to 54
     - ``mac_rst_n`` takes effect, clears the acknowledge and raises the mac
       side's own request
   * - 55 to 56
     - the stale pointer 1 reaches the core side, then 0
   * - 57
     - the core side sees the acknowledge fall and leaves the flush while the
       mac side is in reset, with ``write_delta_q`` of channel 0 at −1 (127)

The core side leaves its flush with the write pointer copy still moving, so
the occupancy no longer equals the pointer difference. In this trace the mac
side's own request arrives with the falling acknowledge and the core side
enters a new flush two cycles later, so the harm is two open cycles in which
a slot is answered with an inserted idle word. The handshake itself no longer
holds, however, and every other proof assumes it. The fix chains a flush when
the mac side asks for one while the core side waits in the drop phase:

.. code-block:: diff

      assign restart = (idle && (pending_q || flush_start || mac_flush_request))
   -                || (drop_q && !flush_ack && (pending_q || flush_start));
   +                || (drop_q && !flush_ack && (pending_q || flush_start || mac_flush_request));

With this change the exit checks of flush_clears (seen, mac and mode) are
proved in runs formal-2 and formal-3. Two synchronizers that resolve a cycle
apart could still open a one-cycle window in silicon, which the proof does not
model.

Runs formal-2 and formal-3
--------------------------

Both runs prove a copy of ``rtl/`` with the two changes above
(``FORMAL_RTL`` pointing at the copy), and every patch is applied to that copy.
Run formal-2 used the harness as first written and was stopped after 27
minutes to change the harness. Run formal-3 is the full run with the harness
as committed now. Times are wall time, with three proofs in parallel on a
shared machine.

.. list-table::
   :header-rows: 1

   * - property
     - formal-2
     - formal-3
     - open in formal-3
   * - delete_rule
     - PASS, 3 s
     - PASS, 3 s
     -
   * - insert_rule
     - PASS, 3 s
     - PASS, 3 s
     -
   * - gray_step
     - PASS, 174 s
     - PASS, 135 s
     -
   * - occupancy_tracks
     - PASS, 1,558 s
     - TIMEOUT, 1,801 s
     - occupancy_tracks of all four channels (lemma_write_delta proved)
   * - prefetch_ready
     - stopped, 1,573 s
     - TIMEOUT, 1,801 s
     - all four channels
   * - flush_clears
     - stopped, about 1,600 s
     - TIMEOUT, 1,801 s
     - flush_clears_step of every channel and flush_clears_single
   * - pop_order
     - not run
     - stopped, 381 s
     - everything
   * - fifo_bounds
     - not run
     - stopped, 381 s
     - everything
   * - rtl_checks
     - not run
     - stopped, 249 s
     - everything
   * - no_overflow
     - not run
     - TIMEOUT, 1,801 s
     - channel 0: no_overflow and its pointer lemmas
   * - no_underflow
     - not run
     - TIMEOUT, 1,801 s
     - channel 0: no_underflow and its pointer lemmas

In flush_clears the exit checks (seen, mac and mode for every channel, and the
new check for unused channels) are proved within the run, and the step checks
have no counterexample up to frame 112 of the prover. pop_order, fifo_bounds
and rtl_checks were stopped to give the patched copies their slots, so they
are undecided. No control proof other than the first three finished in 30
minutes, so ``make formal`` does not pass yet.

.. list-table:: Patched copies in run formal-3
   :header-rows: 1

   * - patch
     - result
     - time (s)
     - failing assertion
   * - delete_rule
     - FAIL, as required
     - 6
     - delete_rule, channel 0
   * - fifo_bounds
     - FAIL, as required
     - 246
     - lemma_pointer_chain (fetch pointer), channel 0
   * - flush_clears
     - FAIL, as required
     - 15
     - flush_clears_unused, channel 3
   * - gray_step
     - FAIL, as required
     - 9
     - gray_step, channel 1
   * - insert_rule
     - FAIL, as required
     - 9
     - insert_rule, channel 3
   * - occupancy_tracks
     - FAIL, as required
     - 15
     - occupancy_tracks, channel 0
   * - prefetch_ready
     - FAIL, as required
     - 91
     - prefetch_ready, channel 0
   * - no_overflow
     - TIMEOUT, not caught
     - 1,801
     - none up to frame 38
   * - no_underflow
     - stopped, not caught
     - 905
     - none up to frame 34
   * - pop_order
     - stopped, not caught
     - 890
     - none up to frame 39
   * - rtl_checks
     - stopped, not caught
     - 525
     - none up to frame 25

The last three were stopped at the end of the time given to this run. The
traffic failures need several words at the 4x25G rate after the configuration
flush, and the prover did not reach them, so no patched copy of a traffic
property has been seen to fail yet.

Harness changes
---------------

The harness was changed between the runs as follows. Each change only adds
behaviour or states a fact that flush_clears proves.

- The local and refill slices tick the core clock in every step, because no
  mac-side logic is left in them.
- The refill slice reads free SRAM flags.
- The crossing slice, and the pointer slices of fifo_bounds and rtl_checks,
  let the write side take or drop any first word after a flush, because the
  288 data bits of its input register otherwise stay in the cone of every
  pointer. The pointer slices also store free flags.
- A channel that the mode leaves out sees no word (flush_clears_unused,
  assumed elsewhere as env_handshake_unused). Without it the refill slice gave
  a 1x100G trace in which channel 1 received words and won the refill
  arbitration against channel 0, which the write side never does.
- ``formal.mk`` keeps going after a failed job, reports a missing result as
  ERROR, times each proof itself (the status file of a timed-out task has no
  wall time), and uses a time limit of 1,800 s.

Run formal-4
------------

Run formal-4 proves ``rtl/`` as committed, which now holds both fixes above,
with the harness and proof scripts changed as described here. It is not a full
``make formal``. The proofs were run as single targets of ``formal.mk``, two
at a time, with one solver process each (``sby -j 1``) and the time limit of
1,800 s:

.. code-block:: text

   make -f formal/formal.mk -k -j2 FORMAL_BUILD=build/formal2 \
     build/formal2/result/clean.<property> ... build/formal2/result/broken.<patch> ...

Of the five properties that still time out, flush_clears and rtl_checks were
run again to the time limit. prefetch_ready, no_overflow and no_underflow, and
the patched copies of rtl_checks, no_overflow and no_underflow, were not run
again, so their results in the tables are those of run formal-3.

The first pass over the patched copies ended in ERROR for prefetch_ready.patch,
because the harness named the prefetch entries by their generate scope, which
a two-entry prefetch does not have. The harness now reads the entries in a
loop, and every proof in the tables below was run again after that change.

pop_order asked for good parity on an upset word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every control task reads the storage model with ``FORMAL_FIFO_UPSET``, so any
stored word can come back with bad parity. pop_order asked the tracked word to
reach the head with good parity, which the model does not promise, so the
property was false for the harness and not for the RTL. A bounded check with
smtbmc and yices found it in 16 s on the unchanged copy, in 1x100G:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 26
     - the write side takes an all-idle word for channel 0 at pointer 0, the
       tracked address
   * - 28
     - the storage model writes the word and chooses an upset
   * - 34
     - the prefetch reads entry 0
   * - 36
     - the slot sends the head, which is the tracked word with bad parity,
       and pop_order fails

The property now asks that the parity of the head (and of the next entry on a
deletion) fails exactly when the model upset the tracked word. Without an
upset it asks for good parity as before, so nothing that it claimed of the RTL
was given up.

Lemmas
~~~~~~

The proofs that close in this run use k-induction (smtbmc with yices), which
needs every state that satisfies the properties and lemmas to lead only to such
states. The lemmas below make the whole slice inductive within two steps. The
base case runs 40 steps, so that it reaches traffic after the configuration
flush and a patched copy fails there.

.. list-table::
   :header-rows: 1

   * - lemmas
     - claim
     - proved by
   * - lemma_handshake_*
     - request and acknowledge pass round the ring of synchronizers as one
       run of ones or zeros, the mac side's own request is gone once it has
       acknowledged, a released reset stays released, and both sides hold the
       same mode except between the core side's load and the falling
       acknowledge
     - pointer_lemmas
   * - lemma_config_*, lemma_steady_quiet
     - traffic stays open once it has opened, every pointer, the prefetch and
       the tracked word are empty until then, a channel that the mode leaves
       out stays empty, the occupancy is the write pointer seen minus the read
       pointer, and no flush is in flight while both sides run
     - pointer_lemmas
   * - lemma_prefetch_*
     - the allocated entries form one run from the head, the valid entries
       lead it, the entries still being read are the last ones in pipeline
       order, and the fetch pointer leads the read pointer by the allocated
       count
     - pointer_lemmas
   * - lemma_pointer_gap, _written, _crossing, _single
     - each pointer copy trails the one that it copies by at most one entry
       (two between the read pointer and its crossing copy), a copy taken in
       the mac domain by one mac edge plus the core edges in between, and a
       write pointer change crosses one channel at a time, two core edges
       apart
     - pointer_lemmas
   * - lemma_track_*
     - the tracked word sits in the storage or in the write register, and
       every read of its pointer, in the pipeline or in an entry, returns its
       flags
     - pop_order

pointer_lemmas is a new task on the whole slice with the stored flags free. It
also proves all flush_clears checks there, without assuming the handshake
facts, because that slice takes its resets only at the start. pop_order and
fifo_bounds take its lemmas as assumptions. With the lemmas asserted instead,
the induction step of pop_order was still open after 15 minutes, when it was
stopped.
tests/cases/formal/pointer_lemmas.patch leaves the second entry of a deletion
allocated, and pointer_lemmas fails on it.

Results
~~~~~~~

.. list-table:: Properties in runs formal-3 and formal-4
   :header-rows: 1

   * - property
     - formal-3
     - formal-4 engine
     - formal-4 result
     - time (s)
   * - gray_step
     - PASS, 135 s
     - abc pdr
     - PASS
     - 91
   * - delete_rule
     - PASS, 3 s
     - abc pdr
     - PASS
     - 2
   * - insert_rule
     - PASS, 3 s
     - abc pdr
     - PASS
     - 3
   * - occupancy_tracks
     - TIMEOUT, 1,801 s
     - smtbmc yices
     - PASS
     - 16
   * - pointer_lemmas
     - not in the run
     - smtbmc yices
     - PASS
     - 278
   * - pop_order
     - stopped, 381 s
     - smtbmc yices
     - PASS
     - 342
   * - fifo_bounds
     - stopped, 381 s
     - smtbmc yices
     - PASS
     - 292
   * - prefetch_ready
     - TIMEOUT, 1,801 s
     - abc pdr
     - not run
     -
   * - flush_clears
     - TIMEOUT, 1,801 s
     - abc pdr
     - TIMEOUT, 16 of 18 checks proved
     - 1,802
   * - rtl_checks
     - stopped, 249 s
     - abc pdr
     - TIMEOUT, 12 of 89 checks and lemmas proved
     - 1,802
   * - no_overflow
     - TIMEOUT, 1,801 s
     - abc pdr
     - not run
     -
   * - no_underflow
     - TIMEOUT, 1,801 s
     - abc pdr
     - not run
     -

Times are wall time. The times of pop_order and fifo_bounds include the run of
pointer_lemmas on the same copy.

.. list-table:: Patched copies in run formal-4
   :header-rows: 1

   * - patch
     - result
     - time (s)
     - failing assertion
   * - delete_rule
     - FAIL, as required
     - 5
     - delete_rule, channel 3
   * - fifo_bounds
     - FAIL, as required
     - 12
     - lemma_pointer_chain (fetch pointer), channel 0, in pointer_lemmas
   * - flush_clears
     - FAIL, as required
     - 15
     - flush_clears_unused, channel 3
   * - gray_step
     - FAIL, as required
     - 6
     - gray_step, channel 1
   * - insert_rule
     - FAIL, as required
     - 5
     - insert_rule, channel 1
   * - occupancy_tracks
     - FAIL, as required
     - 5
     - occupancy_tracks, channel 3
   * - pointer_lemmas
     - FAIL, as required
     - 54
     - lemma_prefetch_run and lemma_prefetch_fetch, channel 0
   * - pop_order
     - FAIL, as required
     - 37
     - lemma_prefetch_run, channel 0, in pointer_lemmas
   * - prefetch_ready
     - FAIL, as required
     - 89
     - prefetch_ready, channel 0
   * - no_overflow
     - not run (formal-3: not caught)
     -
     -
   * - no_underflow
     - not run (formal-3: not caught)
     -
     -
   * - rtl_checks
     - not run (formal-3: not caught)
     -
     -

Still open
~~~~~~~~~~

Five properties do not prove, so ``make formal`` still fails. The passes of
gray_step, delete_rule, insert_rule and occupancy_tracks on the local slice,
where resets come at any time, still rest on the handshake facts that
flush_clears has not proved. The whole slice no longer rests on them.

- prefetch_ready and rtl_checks. The induction stops at states in which two
  or more channels are urgent at once. In the prefetch_ready trace (4x25G,
  refill slice) a word reaches an empty channel 0 while channel 3 holds the
  round-robin turn, so the grant comes one cycle late and the head is valid
  four core cycles after the word was seen, one more than the property
  allows. In the rtl_checks trace channel 2 holds 11 words and no entry while
  channels 1 and 3 are urgent as well. Neither trace starts from reset, and a bounded
  check of the refill slice from reset (abc bmc3) passed 37 steps without a
  failure. Closing them needs a lemma on how long the arbiter can keep an
  urgent channel waiting, or a counterexample from reset. A bounded check of
  rtl_checks.patch was stopped at step 38 without a failure.
- flush_clears on the crossing slice. The prover closed every check but
  flush_clears_single and flush_clears_step of channel 1 (formal-3 left the
  step checks of all channels open). The ring lemma does not hold when either
  reset can come at any time, and a k-induction stops at mixed states, for
  example an acknowledge that is high while the core side is not flushing.
  The checks hold in the whole slice (pointer_lemmas).
- no_overflow and no_underflow. Both need a lemma that bounds the occupancy by
  the rate band, the drift tokens and the watermarks, which was not written.
  Their patched copies are still not caught. A bounded check of
  no_overflow.patch up to 45 steps found no failure, which is probably too
  short for a 4x25G channel to collect four words within the rate band.

Run formal-5
------------

Run formal-5 proves ``rtl/`` as it stands now. ``ccm_decision`` guards its two
assertions with a ``reset_seen`` flag that exists only without ``SYNTHESIS``.
``read_slang`` defines ``SYNTHESIS`` unless it is given
``--no-synthesis-define``, so the proofs read the other branch, in which the
flag is tied to 1 (the prepared model holds
``connect \u_dut.u_decision.reset_seen 1'1``). The clocked assertions are
removed by the ``chformal`` line of both scripts in any case, and rtl_checks
restates them. Its guard ``core_live`` already waits for a reset of four core
edges, which is what the flag adds in simulation.

The attempts below were run by hand on copies under ``build/formal5``, one
solver process each and at most six at a time, every sby run with its own time
limit of at most 1,800 s. The full run that gives the results table is:

.. code-block:: text

   make -f formal/formal.mk formal FORMAL_BUILD=build/formal5 FORMAL_JOBS=4

Changes
~~~~~~~

- rtl_checks is a k-induction on the whole slice, and it takes the lemmas of
  pointer_lemmas as given, as pop_order does. ``formal.mk`` runs
  pointer_lemmas first on every copy.
- flush_clears is proved in six parts, one sby task each: the exit checks
  (seen, mac, mode and unused of every channel), the step check of each
  channel, and flush_clears_single. When the prover takes the step checks
  together, it runs out of time, while each one alone closes in two to three
  minutes. The crossing slice also cuts the write side's full flag free, which
  takes the read side out of the cone of the step checks.
- Each property has one time limit, shared by the lemma runs that it needs
  and by its parts. ``formal.mk`` gives each sby run what is left of it.
- The broken copies of rtl_checks, no_overflow and no_underflow run a bounded
  search (``abc bmc3``) with ``FORMAL_GUIDE`` defined: a core edge in every
  step, a mac edge in every second one, and both resets held for four edges
  at the start. These assumptions only narrow the stimulus, so every failure
  they find is a trace of the unguided harness as well. The depths are 45, 60
  and 66 steps.

Attempts
~~~~~~~~

Each open property had up to three attempts. Times are wall time on the shared
machine.

.. list-table::
   :header-rows: 1

   * - property
     - attempt and engine
     - lemmas and assumptions
     - time (s)
     - result
   * - rtl_checks
     - 1, smtbmc yices, k-induction, depth 20
     - lemmas of pointer_lemmas assumed
     - 158
     - PASS, the induction closes ten steps back
   * - rtl_checks
     - abc pdr, run next to attempt 1
     - as attempt 1
     - 225
     - stopped once attempt 1 had passed, nothing proved
   * - prefetch_ready
     - 1, smtbmc yices, k-induction, depth 20
     - lemma_prefetch_* asserted with it
     - 121
     - undecided, the induction fails (below)
   * - prefetch_ready
     - 2, abc bmc3 from reset on the whole slice, guided, depth 80
     - none
     - 1,801
     - TIMEOUT, no failure within 64 steps
   * - prefetch_ready
     - 3, abc bmc3 from reset on the refill slice, guided, depth 50
     - none
     - 1,801
     - TIMEOUT, no failure within 37 steps
   * - flush_clears
     - 1, abc pdr on the step checks and flush_clears_single together, full
       flag cut
     - none
     - 1,801
     - TIMEOUT, the step check of channel 0 proved
   * - flush_clears
     - 2, abc pdr, one task per check
     - none
     - 56, 192, 178, 123, 109 and 1,800
     - PASS for the exit checks and the four step checks, TIMEOUT for
       flush_clears_single
   * - flush_clears
     - 3, abc pdr with generalization over counterexamples to induction
       (``pdr -c``) on flush_clears_single
     - none
     - 1,801
     - TIMEOUT, the prover still in frame 17
   * - no_overflow, no_underflow
     - 1, smtbmc yices, k-induction, depth 20
     - lemmas of pointer_lemmas and rtl_checks assumed
     - 60, 62
     - undecided, the induction starts in a 1x100G state, which the traffic
       slice never reaches
   * - no_overflow, no_underflow
     - 2, abc pdr
     - as attempt 1
     - 1,800, 1,800
     - TIMEOUT, no_underflow of the unused channels 1 to 3 proved
   * - no_overflow, no_underflow
     - 3, smtbmc yices, k-induction, depth 20
     - as attempt 1, and asserted with it: the configuration of the traffic
       slice (mode and marks), channel 0 only, the first word syncs, and the
       written and read words counted against the stimulus counters
     - 38, 45
     - undecided, the new lemmas hold in the induction and it fails on the
       properties themselves (below)

The traffic attempts take as given what the whole slice proves. This is sound
because the traffic slice holds no more behaviour than the whole slice. Its
marks, upsets, stored flags, register writes and resets are all among those
that the whole slice allows. Attempt 3 was not kept in the harness, because
its lemmas are not proved without the bound that is missing.

Results
~~~~~~~

.. list-table:: Properties in run formal-5
   :header-rows: 1

   * - property
     - engine
     - time (s)
     - result
   * - gray_step
     - abc pdr
     - 145
     - PASS
   * - delete_rule
     - abc pdr
     - 6
     - PASS
   * - insert_rule
     - abc pdr
     - 7
     - PASS
   * - occupancy_tracks
     - smtbmc yices
     - 28
     - PASS
   * - pointer_lemmas
     - smtbmc yices
     - 447
     - PASS
   * - pop_order
     - smtbmc yices
     - 624
     - PASS
   * - fifo_bounds
     - smtbmc yices
     - 521
     - PASS
   * - rtl_checks
     - smtbmc yices
     - 811
     - PASS
   * - prefetch_ready
     - abc pdr
     - 1,801
     - TIMEOUT
   * - flush_clears
     - abc pdr, six tasks
     - 1,801
     - TIMEOUT, 17 of 18 checks proved, flush_clears_single open
   * - no_overflow
     - abc pdr
     - 1,802
     - TIMEOUT
   * - no_underflow
     - abc pdr
     - 1,802
     - TIMEOUT

Times include the lemma runs that a property needs, pointer_lemmas for
pop_order, fifo_bounds and rtl_checks.

.. list-table:: Patched copies in run formal-5
   :header-rows: 1

   * - patch
     - engine
     - time (s)
     - result
   * - delete_rule
     - abc pdr
     - 6
     - FAIL, delete_rule, channel 1
   * - fifo_bounds
     - smtbmc yices
     - 16
     - FAIL, lemma_pointer_chain (fetch pointer), channel 0, in pointer_lemmas
   * - flush_clears
     - abc pdr
     - 11
     - FAIL, flush_clears_unused, channel 3
   * - gray_step
     - abc pdr
     - 10
     - FAIL, gray_step, channel 1
   * - insert_rule
     - abc pdr
     - 7
     - FAIL, insert_rule, channel 1
   * - no_overflow
     - abc bmc3
     - 16
     - FAIL, no_overflow, step 55
   * - no_underflow
     - abc bmc3
     - 16
     - FAIL, no_underflow, channel 0, step 62
   * - occupancy_tracks
     - smtbmc yices
     - 6
     - FAIL, occupancy_tracks, channel 3
   * - pointer_lemmas
     - smtbmc yices
     - 77
     - FAIL, lemma_prefetch_run and lemma_prefetch_fetch, channel 0
   * - pop_order
     - smtbmc yices
     - 53
     - FAIL, lemma_prefetch_run, channel 0, in pointer_lemmas
   * - prefetch_ready
     - abc pdr
     - 170
     - FAIL, prefetch_ready, channel 0
   * - rtl_checks
     - abc bmc3
     - 13
     - FAIL, rtl_checks, channel 0, step 40

In flush_clears the exit checks took 38 s and the four step checks 98, 108,
126 and 124 s, and flush_clears_single had the remaining 1,300 s or so. The
three new searches fail where the bug shows. rtl_checks.patch fails at step
40, when a 1x100G slot finds no head with three words counted.
no_overflow.patch fails at step 55, when the write side finds the channel full
at four words. no_underflow.patch fails at step 62, when a frame that started
at one word finds its channel empty. The same reach tasks pass on the
unchanged RTL (rtl_checks in 8 s, no_overflow in 35 s, no_underflow in 18 s),
and longer searches of the traffic properties with the same guide found no
failure within 72 steps (no_overflow) and 102 steps (no_underflow) in 900 s
each. These bounded results are no proof.

Run formal-5 proves rtl_checks besides the seven properties of run formal-4:
gray_step, delete_rule, insert_rule, occupancy_tracks, pointer_lemmas,
pop_order, fifo_bounds and rtl_checks. prefetch_ready, flush_clears,
no_overflow and no_underflow stay open, so ``make formal`` still fails. Every
broken copy fails as it must.

Still open
~~~~~~~~~~

- flush_clears: only flush_clears_single, on the crossing slice with resets
  at any time. Its task holds 248 state bits after the cut. The prover stays
  in frames 11 to 17 with several thousand clauses a frame. A proof needs a
  lemma on where a write pointer change can be in the synchronizer relative to
  the core and mac edges, as lemma_pointer_single states it for the whole
  slice, but valid while either side may be in reset. That lemma was not
  written. The check holds on the whole slice (pointer_lemmas). The passes on
  the local slice, where resets come at any time, still take it as given with
  the other handshake facts.
- prefetch_ready: the induction trace is in 4x25G. Channels 0, 1 and 3 refill
  after slots in steps 12, 14 and 16, channel 2 sees its first word in step 17,
  channel 1 is urgent as well and holds the round-robin turn, so channel 2 is
  granted in step 18 and its head arrives in step 21, while its slot comes in
  step 20. Every slot, every pointer step and the spacing of the write pointer
  changes in that trace keep to the rules of the slice, but the trace does
  not start from reset, and channel 0 has fetched 15 entries beyond the write
  pointer that it sees, which fifo_bounds rules out on the whole slice.
  Whether three or more channels can compete like this from reset is not
  decided, because neither bounded search reached the depth of such a case.
  The interface states the refill time of three
  core cycles without regard to the other channels. Either a lemma on how
  long the arbiter can keep an urgent channel waiting closes the proof, or a
  trace from reset shows that the statement needs a fourth cycle under
  contention.
- no_overflow and no_underflow: the traffic slice holds 1,336 state bits. With
  the counting lemmas of attempt 3 the induction fails only on the
  properties, in states whose store holds too many words for the band (15
  counted at the decision, the write side full) or none inside a frame. The
  lemma that is missing bounds the words in the store by the band, the drift
  tokens and the inserted and deleted words, together with what the head and
  the next entries hold and how far the write side's copy of the read pointer
  trails in 4x25G. It was not written.

The refill underflow and the rtl_checks proof
---------------------------------------------

In run release-formal-1 rtl_checks passes (smtbmc yices, 1,162 s together
with its pointer_lemmas run), while the bench's refill_underflow run breaks
the decision's own assertion on the same RTL (record Bench against the
mutants, section Refill underflow test, and design review finding R27). The
restated check tests the same condition as the RTL's assertion, and
pointer_lemmas assumes none of the lemmas that it proves, so the proof is not
circular. The results differ because the harness paces the slots of each
channel. ``env_slot_rate`` admits a slot of a channel only 10 core cycles
after its previous one in 4x25G, and 5 in 2x50G. That is the pace of the reset
calendar, which gives each channel one entry in 32. The interface limits the
group only (Ports and registers, section Address map). Two entries of one
group must be at least six positions apart, so that the group's slots are at
least two cycles apart, and a slot's index may select any channel (section
Slot and segment timing). The bench's calendar gives channel 3 three entries
six positions apart, which the interface allows. Every task of
``control.sby`` and ``traffic.sby`` keeps env_slot_rate, although the table of
slices above does not list it for the whole, refill and traffic slices.

Bench trace
~~~~~~~~~~~

A scratch build of the bench had a monitor bound into ``ccm_group`` that
evaluates every env_* assumption of the whole slice (STIMULUS 1) on the pins
of group 0. It was built with the options of ``make bench-underflow`` and run
for seeds 1 to 4:

.. code-block:: text

   verilator <options of make bench-underflow> --Mdir build/proof_gap/obj formal/formal_cells.sv
     <RTL and bench files> build/proof_gap/env_monitor.sv
   build/proof_gap/obj/bench +test=refill_underflow +verilator+seed+1 +period_ns=0.941

Once traffic is open, env_slot_rate is the only assumption that the trace
breaks, and it breaks it from the first calendar pass on. For seed 1:

.. code-block:: text

   proof_gap:            362755500 env_slot_rate first broken: mode 2, channel 3 slot 2 cycles after its last one, harness needs 10
   proof_gap:          14214746000 cycle 15106 channel 3 finds no head with occupancy 5
   proof_gap: env_slot_rate                      broken 4015 times (first at 362.755 ns), 4015 with traffic open (first at 362.755 ns)

.. list-table::
   :header-rows: 1

   * - seed
     - assertion at (ns)
     - slots against env_slot_rate up to the assertion
     - first at (ns)
   * - 1
     - 14,215
     - 4,015
     - 362.8
   * - 2
     - 10,628
     - 2,971
     - 381.6
   * - 3
     - 12,144
     - 3,411
     - 381.6
   * - 4
     - 14,051
     - 3,967
     - 362.8

In seed 1 the slots of channel 3 reach the decision in cycles 15091, 15093
and 15095, then in 15102, 15104 and 15106, two cycles apart within each group
of three. The last three are the two deletions and the empty slot of finding
R27. Before the mode write the bench also leaves the harness in ways that do
not bear on the failure: core_rst_n stays low for 10 edges and mac_rst_n for
6 (the harness allows 4 or 5), STATUS is read twice, and two slots come
during the reset flush.

Bounded search
~~~~~~~~~~~~~~

The harness and the RTL were copied to ``build/proof_gap/copy`` and searched
with ``abc bmc3`` to depth 100 (``sby -j 1 -f -d <task> gap.sby <task>``),
with env_slot_rate removed and env_slot_spacing, the group rule of the
interface, kept. Every run has ``FORMAL_GUIDE`` (a core edge in every step, a
mac edge in every second one, resets of four edges). The slice model is the
rtl_checks slice of ``control.sby``, with the watermarks, stored flags and
first-word choice cut free and upsets on. The interface model cuts nothing,
keeps all 64 stored entries (``FORMAL_FIFO_STORE=64``), has no upsets and
assumes none of the handshake facts, so each of its traces is a trace of the
RTL. Two further guides shorten the search. The configuration is written at
the first chance (4x25G, then marks 1/2/3 to every channel three cycles
apart), and every PCS word is all idle. A guide only removes traces, so a
failure found with it is a failure of the relaxed harness as well.

.. list-table:: Searches with env_slot_rate removed
   :header-rows: 1

   * - task
     - model
     - guides beyond FORMAL_GUIDE
     - time (s)
     - result
   * - slice_relaxed
     - slice
     - none
     - 1,859
     - stopped, no failure within 60 steps
   * - interface_relaxed
     - interface
     - none
     - 886
     - stopped, no failure within 57 steps
   * - interface_idle
     - interface
     - idle words
     - 342
     - stopped, no failure within 55 steps
   * - interface_prefix
     - interface
     - configuration, idle words
     - 58
     - FAIL, rtl_checks of channel 0, step 64
   * - slice_prefix
     - slice
     - configuration, idle words
     - 71
     - FAIL, rtl_checks of channel 0, step 64
   * - slice_lemmas
     - slice, with the lemmas of pointer_lemmas assumed as rtl_checks does
     - configuration, idle words
     - 122
     - FAIL, rtl_checks of channel 0, step 64
   * - interface_ratio
     - interface
     - configuration, idle words, mac edges at 25/68 of the core rate from a
       free phase
     - 1,891
     - stopped, no failure within 65 steps
   * - interface_control
     - interface, env_slot_rate kept
     - configuration, idle words
     - 844
     - stopped, no failure within 79 steps

.. code-block:: text

   SBY 13:18:32 [interface_prefix] summary:   failed assertion ccm_group_formal.\g_channel[0].rtl_checks at ccm_group_formal.sv:866.9-867.101 step 64
   SBY 13:06:17 [slice_lemmas] summary:   failed assertion ccm_group_formal.\g_channel[0].rtl_checks at ccm_group_formal.sv:866.9-867.101 step 64

The line numbers are those of the copy, which holds the guides. The trace of
interface_prefix follows finding R27. Traffic opens in step 41. Channel 0
then receives a run of idle words and channel 3 a single word. Channel 0 has
slots at the decision in steps 60, 62 and 64. The first two delete, at
occupancy 6 and 4. In step 61 the refill goes to channel 3, which holds no
word and is urgent, while channel 0 holds two. The refills of channel 0 are
granted from step 62 on and arrive after step 64, where its slot finds no
head at occupancy 3.

The rtl_checks pass therefore holds for calendars that give every channel its
nominal share of the group's slots, and not for every calendar that the
interface allows. Replacing env_slot_rate by the interface's rule makes
rtl_checks fail until the refill rule of R27 is changed in the RTL.

Every proof without the pacing assumption
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean proofs were then run again on a scratch copy of the repository in
which env_slot_rate always holds (``assume (1'b1)``), with everything else as
committed: ``make -f formal/formal.mk formal FORMAL_JOBS=4``, no broken copies,
the same 1,800 s limit (run formal-relax-1).

.. list-table::
   :header-rows: 1

   * - property
     - engine
     - with env_slot_rate (release-formal-1)
     - without it (formal-relax-1)
   * - gray_step, delete_rule, insert_rule, occupancy_tracks
     - abc pdr, smtbmc
     - PASS
     - PASS (184, 5, 6 and 24 s)
   * - pointer_lemmas, pop_order, fifo_bounds
     - smtbmc
     - PASS
     - PASS (508, 654 and 515 s)
   * - prefetch_ready
     - abc pdr
     - TIMEOUT
     - FAIL at step 49, channel 2 (1,196 s)
   * - rtl_checks
     - smtbmc
     - PASS
     - UNKNOWN: base case passes to depth 40, the induction step fails (1,512 s)
   * - flush_clears, no_overflow, no_underflow
     - abc pdr
     - TIMEOUT
     - TIMEOUT

.. code-block:: text

   SBY 14:02:41 [prefetch_ready] summary:   failed assertion ccm_group_formal.\g_channel[2].prefetch_ready at ccm_group_formal.sv:815.9-817.29 step 49
   SBY 14:19:08 [rtl_checks] summary: engine_0 (smtbmc yices) returned FAIL for induction

Seven properties do not rest on the pacing. prefetch_ready, that a word
seen by the read side reaches the prefetch in time for its slot, fails
outright without it; its trace was not read, so it is not shown to be the
same refill race as the bounded search above. rtl_checks keeps its base case,
since the counterexample lies at step 64.

Not checked
~~~~~~~~~~~

- The failing traces run one mac edge to two core edges, which the harness's
  clock assumption allows but which is faster than the nominal 2.72.
  interface_ratio, with mac edges at the nominal rate, was stopped at step
  65, probably short of the depth that a failure needs when traffic opens
  later and words come less often. With nominal clocks the failure is shown
  by the bench alone.
- The broken copies were not run without env_slot_rate, and the trace of
  prefetch_ready's failure was not read.
- The monitor checks the assumptions on the partition's pins with free-running
  clocks, and only for group 0. The scratch copies, the monitor and the
  search script are not kept in the repository.

Open work
---------

The open items are listed under run formal-5. The traffic slice covers 4x25G
only.

Run formal-6: the proofs on the mended RTL
------------------------------------------

The RTL of ``f8cca4f`` (record rtl_repair) holds a deletion back until the
prefetch holds three entries, adds a refill class ahead of the urgent one,
and drives the acknowledge to the core side from ``ack_out_q``. The harness
follows: delete_rule's ``delete_due`` needs the harness's own count of held
entries to be three or more, the handshake ring carries ``ack_out_q`` with a
lemma that it equals ``ack_q`` when resets come only at the start, and the
steady-state lemma adds it. Every broken copy was made again on the new RTL
with the same fault.

``make formal`` with 2 jobs took 104 minutes beside the partition's detailed
route, which kept the machine at a load of 14 to 17 on 15 cores:

.. list-table::
   :header-rows: 1

   * - property
     - formal-5
     - formal-6
   * - gray_step, delete_rule, insert_rule, occupancy_tracks,
       pointer_lemmas, pop_order, fifo_bounds
     - proved
     - proved (8 to 624 s)
   * - rtl_checks
     - proved
     - undecided at 1,801 s
   * - prefetch_ready, flush_clears, no_overflow, no_underflow
     - undecided
     - undecided at 1,801 s (pdr at frames 11, 43 and 34)

All twelve broken copies fail their property (12 to 751 s).

rtl_checks was run again alone on a quieter machine and undecided again: the
base case reached step 40 and the induction 18 steps back, an induction-only
run at depth 40 stopped at 18 as well, and abc pdr with the lemmas assumed
reached frame 19 in 1,200 s. A 12-step induction gives a counterexample in
74 s from a state in which a channel holds no entry with two words to fetch
and waits behind the other channels' refills until its occupancy reaches
three, a couple of cycles before its slot. That state may not be reachable
from reset, and no lemma bounds how long the refill order can keep such a
channel waiting.

With env_slot_rate removed and only the interface's group rule (slots two
cycles apart) kept, a bounded search of the rtl_checks slice (abc bmc3, a
scratch set-up not kept) finds no failure on the mended RTL through step 68
in 4x25G and step 71 in 2x50G within 1,800 s each, where the RTL before the
mend fails at step 64 in both. The harness keeps env_slot_rate.

prefetch_ready still states that a word reaches the prefetch within three
core cycles of being seen. The interface no longer promises that, since a
refill can wait behind other channels', so the property may be false on the
mended RTL; it was not restated. No property covers the counters, so the
toggle clear and ``overflow_mask`` are left to the partition bench, and the
crossing slice's ideal synchronizers do not model the skew behind
``ack_out_q``.

Run formal-8: the settle count of twelve
----------------------------------------

``d382ae5`` makes the core side take the flush acknowledge twelve cycles
after its reset instead of seven (design review R56). The harness follows:
the steady-state and handshake lemmas compare ``settle_q`` with twelve, and
the handshake lemma bounds it by twelve. With the harness's depths unchanged
(formal-7), the same seven properties proved and the same five timed out, but
pointer_lemmas' broken copy was undecided at 460 s: its fault shows only
after the configuration flush, which now ends five cycles later. The
induction depth goes from 40 to 45 and the reach depth from 45 to 50.

``make formal`` in a verification checkout at ``d382ae5`` with the new depths
(formal-8), beside the partition's layout and a CI trial, at a load of 14 to
24 on 15 cores:

.. list-table::
   :header-rows: 1

   * - property
     - formal-8
   * - gray_step, delete_rule, insert_rule, occupancy_tracks
     - proved (7 to 188 s)
   * - pointer_lemmas, fifo_bounds, pop_order
     - proved (509, 798 and 1,603 s)
   * - rtl_checks, prefetch_ready, flush_clears, no_overflow, no_underflow
     - undecided at 1,801 to 1,803 s

All twelve broken copies fail their property. pop_order took 1,603 s of its
1,800 s limit at the deeper base case under that load; a time-out there
would be recorded as such, never as a pass.

Run formal-9: build 3's release on a new machine
------------------------------------------------

The release's formal step at ``922d3d5`` (harness and RTL as in formal-8),
beside the partition's layout and a CI trial, 20:38 to 21:42 UTC: the same
seven properties proved (gray_step 308 s, pointer_lemmas 954 s, fifo_bounds
518 s, pop_order 1,461 s), the same five were undecided at 1,802 to 1,803 s,
and all twelve broken copies fail their property. The step fails, as
``signoff/pending`` lists.
