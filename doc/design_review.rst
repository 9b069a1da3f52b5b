Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. R1 to R12 are their findings, and
R13 to R17 are further cases of the same kind. Each fix is in the plan
(:doc:`plan`) and in :doc:`interface`.

Bench runs are named as ``+test=NAME`` of the top testbench. Model tests are
in ``tests/test_model.py`` and run with ``python3 -m pytest -q
tests/test_model.py``, where they pass. The bench runs, flow checks and proof
listed here are the cover each fix must have; their results are kept with the
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In 1x100G with the reset calendar a deletion empties a two-entry
       prefetch. The group's next slot comes two cycles later, before the
       registered refill lands, and finds no head.
     - high
     - ``PREFETCH_DEPTH`` at least 3 with a registered refill address. The
       first synthesis count chooses 3 or 4.
     - prefetch, placement timing of ccm_group
   * - R2
     - At +100 ppm an aligner on the write side removes idle blocks from the
       only all-idle word of a gap, so the FIFO never holds a word it may
       delete and overflows.
     - high
     - The aligner works on the read side, after the decision, so deletion
       and insertion act on whole PCS words.
     - ppm_plus, formal proof (sby)
   * - R3
     - At −100 ppm a head that ends one frame and starts the next sits below
       L, and an idle word inserted ahead of it lands inside the first frame.
     - high
     - An in-frame bit for each channel. An idle word is inserted only while
       it is clear.
     - ppm_minus, workload, model test ``test_row_insert_below_low``
   * - R4
     - A deletion moves the read pointer by two, so two bits of its Gray code
       change together and the write side can sample a pointer that was never
       sent.
     - high
     - A crossing copy of the read pointer that advances one entry per core
       cycle. Both pointer crossings bounded below 941 ps.
     - signoff crossings, ppm_plus, formal proof (sby)
   * - R5
     - A throughput figure that counts every segment reads 800 Gb/s whatever
       the data path does.
     - medium
     - The figure counts PCS words only, over whole 272-cycle periods, with
       every mac_clk at exactly 68/25 of the core period. The ppm runs check
       that every PCS word leaves in order.
     - workload, ppm_plus, ppm_minus
   * - R6
     - A group changes to 4x25G while the calendar still gives all its entries
       to channel 0, so channels 1 to 3 get no slots, and the 1x100G
       watermarks do not fit 16 entries.
     - high
     - A calendar entry carries an index that the partition maps to a channel
       by its own mode. Watermarks are shadowed and load with the mode.
     - mode_change
   * - R7
     - A flush that ends inside a frame lets the frame's tail into an empty
       FIFO. It is sent without its start, and the empty slots count as
       underflows on legal input.
     - medium
     - The flush clears each channel's aligner state, and the write side
       drops a channel's words until an all-idle word or a start.
     - resets, mode_change
   * - R8
     - An upset sets the idle flag of a data word while the channel is above
       H. The word is deleted and nothing marks the lost 32 bytes.
     - medium
     - Parity is checked as an entry enters the prefetch. A bad head is never
       deleted and gets no idle word inserted ahead of it. It is sent with
       ``err[0]`` and counted.
     - parity
   * - R9
     - A register behind a clock gate that opens only on its own update sees
       no edge during a short reset and keeps its stale value.
     - medium
     - ``ccm_clock_gate`` ORs the synchronized reset into its enable, and the
       minimum reset length includes that cycle.
     - reset_sweep, resets
   * - R10
     - Many logic families of the kit exist only below x1, and the adder map
       places HAxp5 outside the don't-use list, so the ECO cannot reach zero
       banned cells without remapping.
     - medium
     - No logic cell below x1 from the first synthesis, with an adder map
       without HAxp5.
     - CI sub-x1 count, banned-cell count of ``ccm_group_eco`` and
       ``ccm_eco``
   * - R11
     - The same partition area in a taller outline leaves a band of about
       30 um, too shallow for about 1,200 lane wires.
     - medium
     - The band is at least 60 um deep, and the partition grows in width.
     - top floorplan check, check_floorplan script
   * - R12
     - ``cfg_in_ready`` decided from ``cfg_out_ready`` in the same cycle has
       111 ps from port to port, less than the cells need.
     - medium
     - Every cfg output comes from a register. ``cfg_in_ready`` falls a cycle
       early and a skid buffer holds the beat accepted in that cycle.
     - signoff port budgets, config
   * - R13
     - The mac side can leave a flush and write with the old split before the
       core side has loaded the new mode.
     - high
     - The mode is loaded while both sides are in the flush, and the mac side
       leaves only after it has taken the mode. A mode write during a flush
       starts another.
     - mode_change, reset_sweep, model test
       ``test_mode_write_in_flush_starts_another``
   * - R14
     - A core reset in the middle of a configuration packet leaves the fabric
       mid-packet, so its next data beat is decoded as a header.
     - medium
     - The fabric's packet state is reset by ``core_rst_n`` too. The first
       beat each way after the reset is a header.
     - config (a reset after every beat), model test
       ``test_core_reset_inside_a_packet``
   * - R15
     - A prefetch of 3 is enough only while a group's slots are at least two
       cycles apart. A calendar with two entries of a group close together
       serves it in consecutive cycles.
     - high
     - Two entries of a group stand at least six positions apart, so its
       slots are at least two cycles apart. An assertion checks that a
       non-empty channel in mid-frame always has a head.
     - prefetch, model test ``test_calendar_spacing``
   * - R16
     - After a flush the first kept word can hold the tail of a cut frame
       ahead of a start, and that tail is sent as good data.
     - medium
     - Every block ahead of the start in the first kept word is written as an
       idle block.
     - alignment, resets, model test ``test_flush_drops_until_boundary``
   * - R17
     - Deleting an idle word just ahead of a start can leave fewer idle blocks
       than the aligner must remove, and a frame that would have aligned goes
       out with ``err[1]``.
     - medium
     - Between H and K a deletion needs two all-idle words in a row. Only
       above K is a single all-idle word deleted.
     - alignment, ppm_plus, model test ``test_deletion_keeps_alignment_gap``

Closure review
--------------

The floorplan, clock and port timing changes of the closure pass (port
buffers in a strip below the partitions, the top's shift-mode hold repair, the
top built on the partition's global-route views, the grid's halo) were
reviewed once more against the requirements and the changed plan alone, by a
reviewer who had no part in them. R18 to R26 are the findings. Where the fix
is a correction of the plan's text, the flow already did what the fix asks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The mac_clk chain's scan input is repaired for shift hold once, at
       the top's clock tree stage. Later repairs run in functional mode,
       where the scan ports are false, so routing and the final views can
       undo it, and a shift hold miss stops scan at any rate.
     - high
     - The partition views carry the scan arcs (they are written without
       case analysis), and the shift stage repaired the miss of
       signoff-top-1. The top's sign-off times shift at every corner on the
       final views, and a miss there goes to the next build's shift stage.
     - shift hold in the top's sign-off run, ``make flat-timing`` in shift
   * - R19
     - The plan's outline table and band formula leave out the 8.64 um
       strip, so the band margin over 60 um reads larger than it is.
     - medium
     - The band is measured on the layout (143.1 um at 273.78 um of die
       height) and the table's first outline is marked as such.
     - ``make ccm-check`` (band_depth)
   * - R20
     - The two BUFx4 on a PCS bit and on mac_clk do not cancel under 5% OCV:
       about 0.1 of a buffer delay is left, and the loads differ.
     - medium
     - The partition repairs PCS hold with a 5 ps margin, which covers the
       residue. The top times the pins against the partition's views with
       both buffers in place.
     - mac_clk hold at the partition pins in the top's sign-off run, flat
       timing at FF and SS
   * - R21
     - The PCS hold reference, the clock edge at the partition's mac_clk pin,
       costs about one tree latency of hold cells on every PCS bit, which
       the partition's size does not count, and integration gets no figure
       at the die pin.
     - medium
     - The hold cells are counted in the run records (3,989 in
       group-groute-2) and sized into the outline. The die-pin budget is in
       the integration guide. Clocking the PCS input register from an early
       mac_clk branch is the open fix.
     - hold buffer count of each partition build
   * - R22
     - The top is balanced on the partition's global-route views and never
       rebuilt for the final views, so a shift of the partition's insertion
       delay eats the 10 ps hold uncertainty.
     - medium
     - Every stage of the top now reads the final views; the shift hold
       miss of signoff-top-6 (22 ps at SS) came from the global-route
       views. The clock reports of every stage print both latencies.
     - the top's ECO stage report, the top's sign-off run
   * - R23
     - The strip below the partitions could lack M6 straps, leaving its M5
       straps as stubs.
     - medium
     - The top's M6 straps at 5.4 um pitch reach the strip (two pairs at
       y = 2.5 and 7.9 um), and the M5 straps there cover both outer rails.
     - the top's grid and ir checks
   * - R24
     - The port buffers and their nets could be resized or rebuffered by the
       tree builder, repair or the ECO.
     - medium
     - Every stage sets them dont_touch, and the tree stage takes the
       partition pins off the trees. The floorplan check counts one buffer
       below each south port.
     - ``make ccm-check`` (port_buffers)
   * - R25
     - Track and site alignment of the partitions and the die height on the
       first outline's figures do not work out.
     - low
     - The flow places the partitions on a 0.432 um grid from a 10.368 um
       edge and the die height is a whole number of rows (1,014); the plan's
       table shows the first outline only.
     - ``make ccm-check`` (pcs_alignment)
   * - R26
     - The IR split is given in mV at 0.7 V, while sign-off judges percent.
     - low
     - The shares are stated in percent of the supply.
     - the ir checks of both levels

Closure pass 3
--------------

These findings came up while the bench was extended against the mutants
(mutants-6) and while the partition's views were compared with the flat run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - In 4x25G, channel 3 deletes in two slots in a row, the second sending
       a start, and another channel asks for a refill in the cycle after the
       first deletion while the turn favours it or it holds one word or less.
       That channel gets the refill, and channel 3 finds no head at its third
       slot with words still in its FIFO: an idle block goes out inside a
       frame and the decision's assertion (occupancy 3 or more must give a
       head) fails. 2x50G and the partition at depth 3 fail the same way.
       Every input is within the interface specification.
     - high
     - A deletion waits until the prefetch holds three entries of the
       channel, valid or in flight, and the refill order serves first a
       channel that holds at most one entry and has three words or more
       (plan, Prefetch refill).
     - ``make refill-model`` (no slot without a head at depths 3 and 4 with
       up to four channels; the old rules lose slots), ``make group-bench``
       (refill at depths 3 and 4 in 4x25G and 2x50G, failing on the RTL
       before the mend with ``make group-bench-frozen``), and the top
       bench's ``refill_underflow`` run, a run of the sign-off bench
   * - R28
     - The partition's timing views hold scalar setup and hold arcs, taken
       at 40 ps of input transition. A data pin that the top drives sharper
       reads hold up to about 14 ps kinder than it is at SS.
     - medium
     - Each data pin of the views carries a 40 ps transition limit, and the
       top keeps a 15 ps hold margin. Since R38 each hold value is taken with
       the data pin at 0 ps.
     - ``make flat-timing``
   * - R37
     - The views' setup and hold arcs at input pins carry none of the
       partition's on-chip variation, because the timing model is written
       without derates and the top derates only its delay arcs. The top read
       ``slot_index[1]`` 12 ps kinder in hold at FF and 19 ps kinder in setup
       at SS than the partition's own constraints do, and up to 37 ps on the
       PCS inputs.
     - medium
     - Each check arc of the views takes the slack that the partition's
       derates cost on the pin's worst path to its related clock.
     - ``make flat-timing`` on a top built on such views (flat-b5-1
       passes at every corner and mode)
   * - R38
     - The views give each register-to-output arc one value, the latest
       arrival, which the top reads in hold too; and they are taken with the
       partition's clock pins at an ideal edge and its data pins at 40 ps,
       kind to hold at every input. Release 1.0's top passed two boundary
       paths in hold that the flat run fails: ``u_group4/reg_rdata[28]`` at SS
       (+6.9 ps top, −3.5 ps flat) and ``scan_in[4]`` in shift at FF (+1.1 ps
       top, −7.8 ps flat).
     - high
     - The views are taken within clock-pin transition budgets, each check
       at its worst bound (hold with the data at 0 ps), and state the early
       ratio of their outputs; the top derates each partition copy early by
       0.88, at most 0.95 times the smallest ratio. On release 1.0's
       databases the two paths read −7.1 and −13.3 ps at the top (run record
       views_early), harsher than flat; the top is rebuilt on these views.
       The top's own hand-off models state their early ratio the same way,
       each partition copy derated by the partition's ratio (top-early-1).
     - ``make views-early`` and ``make views-early-cases``; the flat run's
       clock-pin budget check and its bad input ``budget_narrow``

The capture scheme of the plan (section Clocks and modes) was reviewed again
by a reviewer who had no part in it and was given only the requirements and
the changed plan. R29 to R36 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - The plan named only the reset as an input of the clock gates. A
       gated register whose enable is off in shift would miss shift edges
       and drop bits from its chain.
     - high
     - Already in the RTL and the netlists: ``scan_en`` drives the test
       enable (SE) of every clock gate. The plan now says so.
     - ``make scan-shift``, whose chains run through the gated registers
   * - R30
     - The SRAMs are a crossing too (written on mac_clk, read on core_clk).
       Shift writes unknown data into them, so their read data, and the
       logic that only that data drives, is unknown in capture.
     - medium
     - The plan and the integration guide name the SRAMs as black boxes
       whose read data ATPG treats as unknown. No test bypass is added, and
       the coverage loss is not measured (no ATPG is run in this project).
     - not yet: needs an ATPG run with the mask list
   * - R31
     - A hold exception written per clock pair would also hide a scan hop
       from a mac_clk flop to a core_clk flop. A flow stage that reads shift
       constraints without the exception adds hold buffers on every crossing.
     - medium
     - The exception names only the D pins of the synchronizers' first
       stages and the mode register, in the shift constraints that every
       stage, the sign-off and the flat run read. No chain mixes clocks.
     - ``make flat-timing`` (shift sessions) and ``make scan-shift``; the
       hold buffer count on the crossings needs the next partition build
   * - R32
     - The margins list bounds the pointer and flush crossings but not the
       mode register's, and clock groups would drop the bound.
     - low
     - Every crossing, the mode register's included, has
       ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       in both modes. No clock groups are used.
     - ``signoff run`` (constrained and exceptions checks)
   * - R33
     - ``scan_en`` is a constant in both modes, so its own transition is
       never timed, and launch on shift is not ruled out.
     - low
     - The plan allows launch on capture only. The tester changes
       ``scan_en`` half a shift period after a clock edge, and the flat run's
       shift sessions time that change with ``scan_en`` free of its case
       analysis, at every SE pin of the chip.
     - ``make flat-timing`` (shift sessions; run flat-10se at SS on
       top-eco-10: setup +1,965.6 ps, hold +4,433.8 ps, 68,749 of 68,749 SE
       pins reached; its bad input ``scan_en_late`` fails). Launch on shift
       is excluded only by the plan, not by a check
   * - R34
     - The reset synchronizers' role in test is not stated.
     - low
     - They are scan flops in the chains like every other register. Every
       reset is synchronous and reaches its flops only through their D pins,
       so the reset ports do not disturb shift. Capture tests the reset logic
       like any other logic.
     - ``make scan-shift``
   * - R35
     - The chip team needs the capture rules, the mask list and the shift
       exceptions, and the chain table.
     - low
     - The integration guide (section Scan) gives the chains, the capture
       rules, the mask list and the exceptions to keep.
     - read of the integration guide
   * - R36
     - The plan quoted the flat shift miss at SS only, and as a miss on
       every crossing, where only mac_clk to core_clk crossings miss.
     - low
     - The plan quotes SS and FF and names the direction.
     - ``make flat-timing``

The top ECO's clock driver widening (plan, section ECO) was reviewed by a
reviewer who had no part in it and was given only the requirements and the
changed plan section. R39 to R51 are its findings, each with the project's
answer. Findings that rest on a reading of the requirements that the locked
limits do not share are answered as such.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R39
     - The widening is triggered at 72 ps at SS while the limit is 60 ps at
       TT, so a leaf between 60 and 72 ps at SS is neither widened nor
       reported, and shift mode is not named.
     - low
     - The clock-pin limit is the locked limits' 60 ps at TT, which
       sign-off reads at every register clock pin in both modes. The 72 ps
       trigger is only the repair's threshold. It follows from the TT-to-SS
       ratio of 0.79 to 0.82 measured on the top's leaves, and the widening
       continues to 68 ps at SS (about 55 ps at TT).
     - the top ECO's record and release runs (clocks check, func and shift)
   * - R40
     - The [frozen] exception covers every fill and decap cell, so fill
       removed or left out anywhere else would pass the placement check.
     - medium
     - The exception is gone. rel11-signoff-top-eco-4 failed on it alone
       (``frozen.except names that match no change: FILLER_*``), which shows
       that sign-off's placement check does not count fill cells at all. The
       widening step removes only the fill it lists and stops unless the new
       fill covers exactly the width left. No check compares the rest of the
       fill with the frozen layout, which stays open.
     - ``make eco-widen-cases`` for the step. Open for the rest of the fill
   * - R41
     - A via could land on the wrong pin of the wider cell, or another
       net's wire could crowd the new cell's metal.
     - low
     - Each via is checked against the pin of the same name on the wider
       cell. The top routes signals on M2 to M7, and fill cells have no pins,
       so no other net drops onto the area. Spacing is left to the decks.
     - DRC and LVS of the top ECO's record and release runs
   * - R42
     - A leaf that widening cannot mend has no other repair.
     - low
     - The stage prints each leaf that it leaves as it is, and sign-off's
       clocks check then fails, so the miss is listed. Clock buffers
       (``ECO_BUFFER_LIMIT``) stay off by default.
     - the top ECO's record run
   * - R43
     - A wider driver loads its parent net more and can slow the sibling
       leaves.
     - low
     - Sign-off reads every clock pin. BUFx10 adds 0.39 fF of input
       capacitance over BUFx8 at TT (0.92 to 1.30 fF in the SLVT Liberty).
     - the top ECO's record run (clocks check)
   * - R44
     - An earlier clock at the widened leaf's registers moves their setup
       and hold.
     - low
     - The widening is made in the deciding session before the setup and
       hold swaps, which then see it, and sign-off times both corners and
       modes.
     - eco-widen-1 (setup +5.5 ps, hold +2.1 ps at FF); the top ECO's
       record run
   * - R45
     - Only SLVT drivers are widened, so SLVT swaps are spent first.
     - low
     - The top's SLVT share is 1.65% against 35%, so the cap does not bind.
     - the SLVT share in the top ECO's table
   * - R46
     - A tap cell beside the driver could be removed.
     - low
     - Only cells whose master is a fill or decap cell are taken; a tap
       beside the driver stops the widening.
     - read of ``eco/widen.tcl``; eco-widen-1 took one DECAPx10
   * - R47
     - Decap beside an active clock driver is lost.
     - low
     - The rest of the gap is filled by the flow's fill cells, decaps
       included. eco-widen-1 replaced a DECAPx10 by a DECAPx6 and a DECAPx2.
     - eco-widen-1
   * - R48
     - The partition ECO has no widening step.
     - low
     - Not needed: the partition ECO's worst clock pin reads 35.5 ps at TT.
     - rel11-release-group-eco-2
   * - R49
     - The plan's item says fill but the step also takes decap, and does not
       name the exception or what happens without a gap.
     - low
     - The plan names fill and decap cells, the exception, and a leaf left
       as it is.
     - read of the plan
   * - R50
     - The ECO record must list what the widening changed.
     - low
     - The release record lists the widened driver, its masters, the fill
       taken and placed, and the slew before and after.
     - the release record, section Fifth session
   * - R51
     - The banned count must be taken after the refill.
     - low
     - The count reads the final ECO netlist, after the refill.
     - the top-eco-banned step

RTL repair
----------

These findings came from directed cases and power-up runs at the partition's pins after the
layout of release 1.1. Each has a test that fails on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R52
     - Words dropped as overflow in the last few cycles before a FLUSH write
       are not counted, because the counters ignored every overflow toggle
       edge while the group was flushing, and a drop's toggle reaches them
       through a synchronizer.
     - medium
     - The write side clears its toggles as it drops the acknowledge, and the
       counters ignore toggle edges in the drop phase and one cycle after,
       and from a core reset until the first flush after it has ended (R57).
     - ``make group-bench`` (overflow_flush: every mode, drops 0 to 24
       cycles ahead of the write)
   * - R53
     - A ``mac_rst_n`` late in a flush drops the acknowledge and raises the
       mac side's request on one edge. The two cross in separate
       synchronizers, so the core side can see the acknowledge fall a cycle
       early and leave the flush for that cycle, answering a slot.
     - medium
     - In a reset the acknowledge to the core side falls one mac edge after
       the request rises (``ack_out_q``), so the core side sees the request
       first whatever the synchronizers do.
     - ``make group-bench`` (flush_reset_skew, with the request's
       synchronizer a cycle behind the acknowledge's)
   * - R54
     - The partition ECO's sign-off did not hold its cells and SRAM macros
       to the frozen placement.
     - medium
     - ``placement`` is in the ``[frozen]`` keep list of
       ``signoff/ccm_group_eco.toml``.
     - the partition ECO's sign-off run (b2-signoff-group-eco-1: placement
       0 changes, SIGNOFF PASS)
   * - R55
     - With four channels in 4x25G, where three take slots faster than their
       nominal shares, a deletion of the fourth channel can wait even though
       that channel is paced at its share. A waiting deletion sends its
       all-idle head, so the channel drifts until its next all-idle word.
     - low
     - Open. The refill model holds only one channel to its share. Whether a
       deletion can wait when every channel of the group is paced at its
       share has not been checked.
     - ``make refill-model`` (no wait with up to three channels)

   * - R56
     - With both resets at their minimum length and both end edges resolved
       released, the acknowledge that leaves the write side (``ack_out_q``,
       which in reset follows the internal acknowledge one mac edge late) is
       defined only from the write side's second reset edge. The core side
       took the acknowledge seven cycles after its own reset, before that
       value had crossed, and in the run from unknown flops ``seg_valid`` was
       unknown for several cycles after reset.
     - medium
     - The core side takes the acknowledge twelve cycles after its reset,
       after the latest time at which the write side's acknowledge has
       crossed (plan, Flush handshake and mode loading).
     - ``make four-state-rtl``; ``tests/cases/four_state/settle_count_seven.patch``
       must fail it
   * - R57
     - After power-up, with both resets at their minimum lengths and
       overlapping, the write side can drop the word in its input register
       from its power-up state at the edge at which its reset acts, and that
       toggle edge reaches the counters in the request phase of the flush
       after the core side's reset, where only the drop phase was ignored.
       COUNT[0][3] then reads 1 although no word was dropped after the
       resets.
     - low
     - The counters ignore every overflow toggle edge from the core side's
       reset until the first flush after it has ended, since until that
       handshake has cleared the write side its toggles are not drops.
       Drops before a later FLUSH or MODE write or ``mac_rst_n`` are still
       counted (R52).
     - ``make group-bench`` (power_up_overflow: 32 random and one all-one
       power-up state, four reset patterns each);
       ``make group-bench-power-up-frozen`` must see it fail on the RTL
       before the fix
