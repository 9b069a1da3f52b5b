Runs
====

Each row is one run of the project's flow. The run's name is also the name of
its record in this folder, where a record exists. Slack is in ps at the slow
corner (SS) for setup and at the fast corner (FF) for hold, with OCV and
uncertainty applied. Placed timing uses the placer's wire estimate and ideal
clocks. Area is the standard-cell, tap and macro area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - core_clk WNS / TNS
     - mac_clk WNS / TNS
     - hold WNS (FF)
     - overflow
     - DRC
     - cells
     - area (um²)
   * - group-place-d3
     - ccm_group, PREFETCH_DEPTH 3
     - detailed placement
     - +19.2 / 0
     - +1,317 / 0
     - core −2.7, mac −6.1
     - not routed
     - not run
     - 21,457
     - 5,262
   * - group-place-d4
     - ccm_group, PREFETCH_DEPTH 4
     - detailed placement
     - +3.8 / 0
     - +1,320 / 0
     - core −2.5, mac −6.2
     - not routed
     - not run
     - 23,697
     - 5,837
   * - group-route-1
     - ccm_group, PREFETCH_DEPTH 4
     - final database and GDS, sign-off run signoff-1
     - +14.4 / 0
     - +1,115.7 / 0
     - core +1.7, mac +3.9
     - 0 (global route)
     - 0 (router and kit deck)
     - 26,033
     - 6,093 (4,922 cells, 1,170 SRAMs)
   * - group-groute-2
     - ccm_group, frozen RTL, PCS hold budget, scan_en tree
     - global route
     - +1.1 / 0
     - +803.5 / 0
     - core +5.3, mac +5.2
     - 0
     - not routed
     - 29,178
     - not measured
   * - group-groute-3
     - ccm_group, as group-groute-2, commit 49df5be
     - global route
     - +1.3 / 0
     - +734.4 / 0
     - core +5.3, mac +5.1
     - 0
     - not routed
     - 29,162
     - not measured
   * - group-route-2
     - ccm_group, group-groute-3 routed
     - final database and GDS, sign-off run signoff-2
     - −6.6 / −11.0
     - +707.2 / 0
     - core +0.7, mac −0.2
     - 0 (global route)
     - 0 (router)
     - 29,162
     - 6,416 (5,246 cells, 1,170 SRAMs)
   * - group-eco-2
     - ccm_group, clock nets split on group-route-2
     - stopped in detailed routing (543,633 violations at 30% of the first iteration)
     - not finished
     - not finished
     - not finished
     - 0
     - not finished
     - 29,165
     - not measured
   * - group-eco-3
     - ccm_group, threshold swaps on group-route-2
     - final database and GDS, sign-off runs signoff-3 and signoff-4 (SIGNOFF OPEN)
     - +15.2 / 0
     - +707.2 / 0
     - core +0.7, mac +1.9
     - 0 (global route)
     - 0 (router and kit deck)
     - 29,164
     - 6,416 (5,246 cells, 1,170 SRAMs)
   * - top-place-1
     - ccm, views of group-place-d4
     - detailed placement, trial global route
     - +45.9 / 0 placed, −218 at the trial route
     - +1,375 / 0
     - core −11.1, mac −3.3
     - 194 after three rounds (trial)
     - not run
     - 21,608
     - 94,413 with partitions
   * - top-place-2
     - ccm, views of group-place-d4
     - detailed placement
     - +82.8 / 0
     - +1,375 / 0
     - core −11.1, mac −3.3
     - not routed
     - not run
     - 21,651
     - 94,413 with partitions
   * - top-cts-1
     - ccm, views of the placed partition
     - clock tree
     - +26.0 / 0
     - +1,780 / 0
     - core +3.2, mac −213.0
     - not routed
     - not run
     - 22,799
     - 94,569 with partitions
   * - top-groute-1
     - ccm, views of the partition's clock tree stage
     - global route
     - −39.9 / −99.7
     - +1,398 / 0
     - core +5.0, mac −101.6
     - 0
     - not run
     - 23,186
     - 94,646 with partitions
   * - top-groute-2
     - ccm, views of the partition's clock tree stage
     - global route, stopped before repair (EST-0104)
     - +3.3 / 0 before repair
     - +1,398 / 0
     - core −6.3, mac −101.6
     - 0
     - not run
     - 22,687
     - 94,561 with partitions
   * - top-route-1
     - ccm, views of the routed partition
     - global route; detailed route ended in its second pass (16,338 violations after the first, 7,003 at 70% of the second)
     - +11.4 / 0 at global route
     - +1,384 / 0
     - core +5.1, mac −89.4
     - 0
     - not finished
     - 22,928
     - 94,604 with partitions
   * - top-route-2
     - ccm, frozen RTL, views of group-groute-3's database
     - final database, before the ECO
     - −120.8 / −9,369.8
     - +1,129.4 / 0
     - core −49.2, mac +30.1
     - 0
     - 0 (router)
     - 22,899
     - see top-eco-2
   * - top-eco-2
     - ccm, threshold swaps on top-route-2
     - final database and GDS, sign-off runs signoff-top-1 (FAIL) and signoff-top-2 (SIGNOFF OPEN)
     - +6.5 / 0
     - +1,129.4 / 0
     - core −3.5, mac +30.1
     - 0
     - 0 (router)
     - 22,899
     - 3,575 cells without partitions
   * - group-route-5
     - ccm_group, closure flow (leaf clusters of 20 um, clocks on M4 to M6)
     - detailed route stopped at its 53rd iteration with 3 violations, after 3 h 10 min on 8 threads
     - +1.2 / 0 at global route
     - +786.3 / 0
     - core +5.3, mac +5.3
     - 0 (second try; 20 with 25% held back on M4 to M6)
     - 3 (router), not finished
     - 29,520
     - 9,205.5 with fill
   * - top-route-4
     - ccm, port buffers, denser grid, shift hold stage, views of group-route-5's global-route database
     - detailed route, 0 violations after 8 iterations, 80 min on 6 threads
     - +6.6 / 0 at global route
     - +1,117.4 / 0
     - core +5.2, mac +24.1
     - 0
     - 0 (router)
     - 25,176
     - 3,795 cells without partitions
   * - top-eco-4
     - ccm, threshold swaps on top-route-4 against group-eco-3's final views
     - final database and GDS, sign-off runs signoff-top-3 (FAIL on stale pending rows) and signoff-top-4 (--only, every failure on its row)
     - −18.9 / −26.1
     - +1,020.8 / 0
     - core −4.6, mac +32.7
     - 0
     - 0 (router)
     - 25,176
     - 3,795 cells without partitions
   * - group-route-6
     - ccm_group, wide clock nets split at their registers, clocks on M2 to M6, shift-mode swaps
     - final database and GDS, sign-off runs signoff-5 (FAIL, shift hold and a stale row) and signoff-6 (SIGNOFF PASS)
     - +15.5 / 0
     - +807.6 / 0
     - core +3.6, mac +3.1
     - 0
     - 0 (router and kit deck), 20 router iterations in 60 min on 8 threads
     - 29,464
     - 9,205.5 with fill (5,281 cells, 1,170 SRAMs)
   * - top-route-5
     - ccm, ports buffered at their pins, M8 pairs and two M9 straps per net, views of group-route-6's global-route database
     - detailed route, 0 violations after 7 iterations, 69 min on 6 threads
     - +19.4 / 0 at global route
     - +1,115.5 / 0
     - core +5.1, mac +24.4
     - 0
     - 0 (router)
     - 26,302
     - not measured at this stage
   * - top-eco-5
     - ccm, threshold swaps on top-route-5 against group-route-6's final views
     - final database and GDS, sign-off run signoff-top-5 (FAIL: two slew pins and stale rows; setup, hold and one port skew open)
     - −11.8 / −22.9
     - +1,091.6 / 0
     - core −3.5, mac +28.7
     - 0
     - 0 (router and kit deck)
     - 26,380
     - 3,918 cells without partitions
   * - top-eco-6
     - ccm, top-eco-5's stage again with hold swaps held under 250 ps of load slew and pins over 300 ps given an SLVT driver
     - final database and GDS, sign-off run signoff-top-6 (SIGNOFF FAIL on two slew pins then without a pending row; slack and clocks open)
     - −11.8 / −22.9
     - +1,091.6 / 0
     - core −3.5, mac +28.7
     - 0
     - 0 (router and kit deck)
     - 26,380
     - 3,918 cells without partitions
   * - group-kit-1
     - ccm_group_eco, kit update on group-route-6 (no banned cell, no swap needed)
     - final database and GDS, sign-off run signoff-group-eco-1 (SIGNOFF PASS)
     - +8.3 / 0
     - +801.0 / 0
     - core +4.0, mac +2.9
     - 0
     - 0 (kit deck)
     - 29,464
     - 9,205.5 with fill
   * - top-kit-1
     - ccm_eco, kit update on top-eco-6 with group-kit-1's views, threshold swaps only
     - final database and GDS, sign-off run signoff-top-eco-1 (SIGNOFF FAIL: slack, electrical and clocks, and the routing rule check killed for memory)
     - −50.8 / −100.6
     - +1,088.2 / 0
     - core −5.2, mac +27.3
     - 0
     - 0 (kit deck); router rule check not run (killed)
     - 26,380
     - 3,918 cells without partitions
   * - flat-5
     - flat timing of top-eco-5's and group-route-6's netlists, every copy's SPEF; flat-6 on top-eco-6 read the same figures
     - ``make flat-timing``, FAIL (listed)
     - func −45.7 / −304.8
     - +809.9 / 0
     - func −11.0, shift −228.2 (SS −272.3)
     - 
     - 
     - 
     - 
   * - whatif-2
     - ``make whatif-cap`` on group-route-6: installed against updated extraction rules
     - timing only
     - +15.5 to +8.3
     - +807.6 to +801.0
     - core +3.6 to +4.0, mac +3.1 to +2.9
     - 
     - 
     - 
     - 
   * - signoff-7
     - ccm_group, group-route-6's database after its ECO stage ran again from the committed scripts (the same three swaps)
     - sign-off run (``signoff run signoff/ccm_group.toml``), SIGNOFF PASS, 28 checks
     - +15.5 / 0
     - +807.6 / 0
     - core +3.6, mac +3.1
     - 0
     - 0 (kit deck)
     - 29,464
     - 9,205.5 with fill
   * - group-kit-2
     - ccm_group_eco, ``make ccm_group_eco`` on signoff-7's database (no banned cell, no swap), sign-off run signoff-group-eco-2
     - final database and GDS, SIGNOFF PASS
     - +8.3 / 0
     - +801.0 / 0
     - core +4.0, mac +2.9
     - 0
     - 0 (kit deck)
     - 29,464
     - 9,205.5 with fill
   * - rc-correlation-1
     - ``make ccm-rc-correlation TOP_BUILD=build/ccm``: top-route-5's global-route estimate against the SPEF of its routed copy, 269 endpoints within 60 ps
     - timing only
     - extracted less estimated: -95.2 ps mean at the kit's values, -4.7 ps at 1.35x resistance and 1.11x capacitance
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-route-6
     - ccm on group-route-6's final views, correlated wire estimate, useful skew after the tree
     - global route, stopped by a fault of the new skew step (signal 11 reading an invalidated path end)
     - -55.4 / -106.4 after the tree
     - +1,091.8 / 0
     - core +4.6
     - 
     - 
     - 26,255 after the tree
     - 
   * - top-route-7
     - top-route-6's flow with the skew step mended, useful skew to 45 ps at global route, margins widened
     - detailed route, stopped in its second iteration (19,439 violations after the first) for top-route-8
     - +12.4 / 0 at global route
     - +1,090.4 / 0
     - core +15.1
     - 0
     - not finished
     - 28,697
     - 4,177.0 cells without partitions
   * - top-route-8
     - top-route-7's flow on the partition's views taken at 40 ps with a 40 ps limit on each data pin
     - detailed route, 0 violations after 8 iterations, 92 min on 6 threads
     - +10.1 / 0 at global route
     - +1,076.3 / 0
     - core +15.1
     - 0
     - 0 (router)
     - 29,135
     - 4,196.4 cells without partitions
   * - top-eco-8
     - ccm, threshold swaps on top-route-8 (36), final database and GDS
     - sign-off run signoff-top-7 (SIGNOFF FAIL: hold -4.9 ps at SS on one scan hop, port skew on nine output registers)
     - +8.4 / 0
     - +1,078.1 / 0
     - core +1.5, mac +40.2
     - 0
     - 0 (router and kit deck)
     - 29,135
     - 4,196.4 cells without partitions
   * - top-eco-9
     - top-eco-8's stage with hold searched at both corners (37 swaps, beat_valid to RVT), in a copy of the build folder
     - final database and GDS, not signed off
     - +8.4 / 0
     - +1,078.1 / 0
     - core +1.5 (FF)
     - 0
     - 
     - 29,135
     - 4,196.4 cells without partitions
   * - top-kit-2
     - ccm_eco, kit update on top-eco-8 with group-kit-2's views, threshold swaps only (67)
     - final database and GDS; signoff-top-eco-2 killed for memory, signoff-top-eco-3 SIGNOFF FAIL, 29 passed, clocks failed (port skew)
     - +6.5 / 0
     - +1,074.1 / 0
     - core +4.7 (FF), +7.9 (SS)
     - 0
     - 
     - 29,135
     - 4,196.4 cells without partitions
   * - flat-7
     - flat timing of top-eco-8's and group-route-6's netlists, every copy's SPEF
     - ``make flat-timing``, FAIL (listed)
     - func -1.6 / -2.0
     - +809.9 / 0
     - func -11.1 (boundary -4.2), shift -231.2 (SS -279.6)
     - 
     - 
     - 
     - 
   * - flat-8s
     - flat timing of the same netlists in shift mode only, with the shift constraints' crossing exceptions (commit 2527b36)
     - ``make flat-timing FLAT_SESSIONS="shift_slow shift_fast"``, FAIL (listed)
     - shift setup +224.4 / 0
     - 
     - shift -4.2 (boundary, slot_index[5] to u_group2); inside the copies +5.1 (SS +6.2)
     - 
     - 
     - 
     - 
   * - top-route-9
     - ccm from synthesis with the flow of 19147b7 (port registers out of the useful-skew step, hold searched at both corners in the swap stage), on the partition's final views
     - detailed route, 0 violations after 8 iterations, 102 min on 6 threads, 27.2 GB peak
     - +10.5 / 0 at global route
     - +1,076.3 / 0
     - core +14.6
     - 0
     - 0 (router)
     - 28,962
     - 4,182.3 cells without partitions
   * - top-eco-10
     - ccm, threshold swaps on top-route-9 (85), final database and GDS
     - sign-off run signoff-top-8 (``signoff run signoff/ccm.toml --record -j 6``), SIGNOFF PASS, 29 checks, 81 min
     - +5.2 / 0
     - +1,078.1 / 0
     - core +0.8, mac +40.2
     - 0
     - 0 (router)
     - 28,962
     - 4,182.3 cells without partitions
   * - top-route-10
     - top-route-9's flow on views that carry the partition's on-chip variation in their input checks (``flow/ccm_group/views.tcl`` of f34c25e), to judge that change
     - global route, stopped there by design
     - +10.9 / 0 at global route (-25.1 before its repair)
     - 
     - core +14.7
     - 0
     - 
     - 28,947
     - 4,182.3 cells without partitions
   * - top-kit-3
     - ccm_eco, kit update on top-eco-10 with group-kit-2's views, threshold swaps only (49: 44 to SLVT for setup, 5 for slew)
     - final database and GDS, 0 banned of 435,435; sign-off run signoff-top-eco-4 (FAIL on clock-pin slew alone, 62.7 ps at TT on one pin)
     - +9.8 / 0 (-3.0 before)
     - +1,074.1 / 0
     - core +2.7 (FF), +7.5 (SS)
     - 0
     - 
     - 28,962
     - 
   * - top-kit-4
     - ccm_eco, top-kit-3 with the ECO stage's clock-leaf step (``eco/ccm_eco.tcl`` of 8759c14): 50 swaps, one clock buffer among them
     - final database and GDS; ``signoff run --only clocks,slack``: both pass (clock-pin slew 59.6 ps at TT), no full sign-off
     - +9.8 / 0
     - +1,074.1 / 0
     - core +2.6 (FF), +7.5 (SS)
     - 0
     - 
     - 28,962
     - 
   * - flat-8
     - flat timing of top-eco-10's and the partition's netlists, every copy's SPEF
     - ``make flat-timing``, FAIL (listed): func setup and func hold on the top's output ports; shift passes
     - func -5.4 / -5.4 (calendar_index[1] to u_group7)
     - +809.9 / 0
     - func -6.5 on 64 output ports (boundary +3.3, inside the copies +3.1), shift +0.2 (SS +3.1)
     - 
     - 
     - 
     - 
   * - flat-9ff
     - flat timing of top-eco-10's and the partition's netlists, func at FF only, with the port budgets taken at the top's own registers (``scripts/flat_timing.tcl`` of this pass)
     - ``make flat-timing FLAT_SESSIONS=func_fast FLAT_THREADS=2``, PASS (519 s); budgets of core_clk from seg0_data[44]
     - not timed
     - not timed
     - func +0.5 (boundary +3.3, mac_clk_N +3.1)
     - 
     - 
     - 
     - 
   * - flat-9bad
     - the same session with the register search left over the whole chip (a scratch copy of the script, the bad input of the new reference check)
     - FAIL as it must: "the port budgets of core_clk count from u_group5/u_prefetch.entries[1162]$_DFF_P_/CLK, inside a partition copy"
     - not timed
     - not timed
     - not timed
     - 
     - 
     - 
     - 
   * - flat-10se
     - flat timing of top-eco-10's and the partition's netlists, shift at SS only, with scan_en's change timed (``scripts/flat_timing.tcl`` of this pass)
     - ``make flat-timing FLAT_SESSIONS=shift_slow``, PASS (493 s); scan_en reaches 68,749 of 68,749 SE pins
     - shift +213.3; scan_en +1,965.6
     - not timed
     - shift +3.1; scan_en +4,433.8
     - 
     - 
     - 
     - 
   * - flat-10se-late
     - the same session with scan_en changing 9,990 ps after the edge (``tests/cases/flat_timing/scan_en_late.case``)
     - FAIL as it must (559 s): scan_en setup -3,024.4 ps
     - scan_en -3,024.4
     - not timed
     - scan_en +9,423.8
     - 
     - 
     - 
     - 
   * - formal-relax-1
     - the clean control proofs with env_slot_rate always true, a scratch copy of the harness (record formal, section The refill underflow and the rtl_checks proof)
     - 7 PASS; prefetch_ready FAIL at step 49, rtl_checks UNKNOWN (induction fails), flush_clears, no_overflow and no_underflow TIMEOUT
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-signoff-group-1
     - ccm_group in the release build, ``signoff run --record`` (record release_1, second session)
     - SIGNOFF FAIL on slack: hold -0.4 ps at SS on one SRAM read (u_ram2 to u_prefetch.entries[2891]); DRC 0, LVS pass
     - +16.3 / 0
     - 
     - -0.4 SS, +3.4 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - rel-release-group-1
     - the same database, ``signoff run --release``
     - SIGNOFF FAIL on slack as above; the record check passes
     - +16.3 / 0
     - 
     - -0.4 SS, +3.4 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - rel-signoff-group-eco-1
     - ccm_group_eco of release-group-eco-1, ``signoff run --record``
     - SIGNOFF FAIL on slack: hold -4.2 ps at SS on the same SRAM read
     - +11.8 / 0
     - 
     - -4.2 SS, +3.9 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - rel-release-group-eco-1
     - the same database, ``signoff run --release``
     - SIGNOFF FAIL on slack as above; the record check passes
     - +11.8 / 0
     - 
     - -4.2 SS, +3.9 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - release-group-eco-2
     - ccm_group_eco rebuilt in the release build with the SRAM read hold mended at SS (``eco/ccm_group_eco.tcl`` of c211475)
     - two capture clock leaf drivers to SLVT, 0 banned; ``signoff run --only slack`` (rel-check-group-eco-slack): PASS, 36 of 36
     - +11.8 / 0
     - +804.2 / 0
     - +4.2 SS, +3.9 FF
     - 
     - 
     - 
     - 
   * - rel-signoff-group-eco-2
     - release-group-eco-2 (the kit-update ECO with SRAM read hold mended at SS), ``signoff run signoff/ccm_group_eco.toml -j 4 --record``
     - SIGNOFF PASS, 28 checks; DRC 0, LVS pass, clock-pin slew 35.5 ps, IR 0.34%
     - +11.8 / 0
     - 
     - +4.2 SS, +3.9 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - rel-signoff-group-2
     - release-group-1's final database again, ``signoff run signoff/ccm_group.toml -j 4 --record``, with the SS hold miss listed
     - SIGNOFF OPEN on slack alone (hold -0.4 ps at SS, listed)
     - +16.3 / 0
     - 
     - -0.4 SS, +3.4 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - release-top-1
     - ccm in the release build (``make release``, flow of 0bd5925) on release-group-1's views, from synthesis (record release_1)
     - final database and GDS; detailed route 0 violations in 1 h 55 min (6 threads, 26.9 GB)
     - +11.7 / 0
     - 
     - +1.3 FF
     - 0 (global route)
     - 0 (router)
     - 29,000
     - 
   * - rel-signoff-top-1
     - release-top-1, ``signoff run signoff/ccm.toml -j 8 --record``
     - SIGNOFF FAIL on levels alone (the partition's run); clock-pin slew 59.0 ps, port skew 43.4 ps, IR 1.31%, DRC 0, LVS pass
     - +11.7 / 0
     - 
     - +1.1 FF, +6.9 SS
     - 
     - 0
     - 29,000
     - 
   * - release-top-eco-1
     - ccm_eco on release-top-1 and release-group-eco-2's views (``make ccm_eco``)
     - 24 swaps, 0 banned
     - +5.7 / 0
     - 
     - +3.5 FF, +9.1 SS
     - 
     - 
     - 28,999
     - 
   * - rel-signoff-top-eco-1
     - release-top-eco-1, ``signoff run signoff/ccm_eco.toml -j 8 --record``
     - SIGNOFF FAIL on levels alone (no run had yet judged the rebuilt partition ECO's GDS); clock-pin slew 59.9 ps, port skew 45.2 ps, IR 0.90%, DRC 0
     - +5.7 / 0
     - 
     - +3.1 FF, +9.1 SS
     - 
     - 0
     - 29,000
     - 
   * - rel-flat-1
     - flat timing of release-top-1 and release-group-1, all four sessions (``make flat-timing``)
     - FAIL: hold -3.5 ps SS (reg_rdata[28] of u_group4 to the top) and -7.8 ps FF shift (scan_in[4] to u_group0); func FF passes; scan_en passes
     - +16.3 / 0 (boundary +22.4)
     - +1,006.2 / 0
     - -3.5 SS, +1.1 FF func, -7.8 FF shift
     - 
     - 
     - 
     - 
   * - rel-signoff-top-eco-2
     - release-top-eco-1 again, ``signoff run signoff/ccm_eco.toml -j 8 --record``, after the partition ECO's own run
     - SIGNOFF PASS, 29 checks; clock-pin slew 59.9 ps, port skew 45.2 ps, IR 1.31%, DRC 0, LVS pass
     - +5.7 / 0
     - 
     - +3.1 FF, +9.1 SS
     - 
     - 0
     - 29,000
     - 
   * - rel-release-group-2
     - release-group-1, ``signoff run signoff/ccm_group.toml --release -j 4`` (make release, third session)
     - SIGNOFF FAIL on slack alone (hold -0.355 ps at SS; a release run admits nothing open); record comparison 17 of 17
     - +16.3 / 0
     - 
     - -0.4 SS, +3.4 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - rel-release-group-eco-2
     - release-group-eco-2, ``signoff run signoff/ccm_group_eco.toml --release -j 4``
     - SIGNOFF PASS, 29 checks; record comparison 17 of 17
     - +11.8 / 0
     - 
     - +4.2 SS, +3.9 FF
     - 
     - 0
     - 29,297
     - 5,268.5
   * - rel-signoff-top-2
     - release-top-1 again, ``signoff run signoff/ccm.toml -j 8 --record``, with the levels item listed
     - SIGNOFF OPEN on levels alone; figures as rel-signoff-top-1, runs/signoff.csv unchanged
     - +11.7 / 0
     - 
     - +1.1 FF, +6.9 SS
     - 
     - 0
     - 29,000
     - 
   * - rel-release-top-1
     - release-top-1, ``signoff run signoff/ccm.toml --release -j 8``
     - SIGNOFF FAIL on levels alone, 28 checks passed
     - +11.7 / 0
     - 
     - +1.1 FF, +6.9 SS
     - 
     - 0
     - 29,000
     - 
   * - rel-release-top-eco-1
     - release-top-eco-1, ``signoff run signoff/ccm_eco.toml --release -j 8``
     - SIGNOFF PASS, 30 checks; clock-pin slew 59.9 ps, port skew 45.2 ps, IR 1.31%, 295.4 mW
     - +5.7 / 0
     - 
     - +3.1 FF, +9.1 SS
     - 
     - 0
     - 29,000
     - 
   * - views-early-1
     - the partition views of this flow (corrected, run record views_early) written by hand from release-group-1's final database, SS, TT and FF
     - early ratio 0.9322 SS, 0.9341 TT, 0.9457 FF; hold values +6 to +30 ps, setup values -1 to -9 ps against release 1.0's views
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-views-1
     - ``sta`` on release-top-1's final netlist and SPEF with views-early-1 and the corrected top constraints, func and shift at SS and FF (record views_early)
     - hold misses at 3 endpoints: u_cfg_decoder.group_rdata[28] -7.1 ps SS, u_group3/slot_index[0] -2.6 ps FF, u_group2/slot_index[0] -0.7 ps FF
     - 
     - 
     - -7.1 SS, -2.6 FF
     - 
     - 
     - 
     - 
   * - views-eco-early-1
     - the corrected partition views written by hand from release-group-eco-2's final database, SS and FF (record views_early)
     - early ratio 0.9334 SS, 0.9465 FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-eco-views-1
     - ``sta`` on release-top-eco-1's final netlist and SPEF with views-eco-early-1 and the corrected top constraints, func at SS and FF
     - hold misses at 5 endpoints, worst u_cfg_decoder.group_rdata[31] -8.9 ps SS and u_group3/slot_index[0] -8.8 ps FF; none on the old views
     - 
     - 
     - -8.9 SS, -8.8 FF
     - 
     - 
     - 
     - 
   * - flat-11
     - ``make flat-timing`` func at SS with the corrected flat check (clock-pin budgets, nearest load) on release-top-1 and release-group-1
     - FAIL as rel-flat-1 (hold -3.5 ps); clock pins within the budgets: core_clk 29.4 to 37.3 ps, mac_clk 52.7 to 75.4 ps
     - +16.3 / 0 (boundary +22.4)
     - 
     - -3.5 SS
     - 
     - 
     - 
     - 
   * - flat-11-narrow
     - ``make flat-timing-cases`` with budget_narrow.case on the same databases
     - the case fails as it should: 8 copies' core_clk pins outside 1 to 2 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel11-group-1
     - ccm_group in release 1.1's build (``make signoff-layout-group`` and ``make release``, flow of b8829f8), from synthesis (record release_1_1)
     - final database and GDS; detailed route 0 violations after one mending round
     - +16.3 / 0
     - +811.2 / 0
     - +3.4 FF (flow's session)
     - 0 (global route)
     - 0 (router)
     - 29,295
     - 
   * - rel11-signoff-group-2
     - rel11-group-1, ``signoff run signoff/ccm_group.toml -j 4 --record`` by hand after the stale pending rows went (rel11-signoff-group-1 failed on the row alone)
     - SIGNOFF PASS, 27 checks; clock-pin slew 34.1 ps, port skew 38.1 ps, IR 0.34%, DRC 0, LVS pass
     - +16.3 / 0
     - 
     - +5.4 SS, +3.4 FF
     - 
     - 0
     - 
     - 5,268.5
   * - rel11-release-group-2
     - rel11-group-1, ``signoff run signoff/ccm_group.toml --release -j 4``
     - SIGNOFF PASS, 28 checks, record comparison passed
     - +16.3 / 0
     - 
     - +5.4 SS, +3.4 FF
     - 
     - 0
     - 
     - 5,268.5
   * - rel11-signoff-group-eco-1
     - the partition ECO of release 1.1's build, ``signoff run signoff/ccm_group_eco.toml -j 4 --record``
     - SIGNOFF PASS, 28 checks; clock-pin slew 35.5 ps
     - +11.8 / 0
     - 
     - +4.2 SS, +3.9 FF
     - 
     - 0
     - 
     - 
   * - rel11-release-group-eco-1
     - the same, ``--release``
     - SIGNOFF PASS, 29 checks
     - +11.8 / 0
     - 
     - +4.2 SS, +3.9 FF
     - 
     - 0
     - 
     - 
   * - rel11-top-1
     - ccm in release 1.1's build (flow of b8829f8), on rel11-group-1's corrected views, from synthesis (record release_1_1)
     - final database and GDS; detailed route 0 violations in 1 h 08 min (6 threads, 28.1 GB); one partition pin at 50.8 ps against 40 at SS
     - +7.6 / 0 (flow's session)
     - 
     - +1.2 FF (sign-off reports); +7.3 SS
     - 0 (global route)
     - 0 (router)
     - 29,006
     - 4,188.7
   * - rel11-top-eco-1
     - ccm_eco on rel11-top-1 and the partition ECO's views (``make ccm_eco``)
     - 51 swaps, 0 banned; the same partition pin at 48.2 ps (SS)
     - +5.4 / 0 (flow's session)
     - 
     - +3.0 FF, +12.9 SS
     - 
     - 
     - 29,006
     - 
   * - rel11-signoff-top-1
     - rel11-top-1, ``signoff run signoff/ccm.toml -j 8 --record``
     - SIGNOFF FAIL on electrical alone (u_group3/reg_wdata[15] 50.8 ps against 40 at SS); levels pass; clock-pin slew 57.1 ps, port skew 43.1 ps, IR 1.31%, DRC 0
     - +7.6 / 0
     - 
     - +1.2 FF, +7.3 SS
     - 
     - 0
     - 29,006
     - 4,188.8
   * - top-early-1
     - ``make handoff-ccm handoff-ccm_group`` with the top's early ratio (record views_early) into a scratch folder, on rel11-top-1 and release 1.1's partition
     - top early ratio 0.9441 SS, 0.9453 TT, 0.9543 FF, worst scan_out[39]; 15 files a level; ``handoff-cases`` stops on all 5 cases
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel11-top-2
     - ccm in release 1.1's build at 3cb1456, from global route (record release_1_1, section Second session)
     - detailed route cut off when the machine was replaced; build lost
     - +9.6 / 0 (global route, flow's session)
     - 
     - +15.1 (global route)
     - 
     - 
     - 29,054
     - 
   * - rel11-group-2
     - ccm_group in release 1.1's second build (``make release`` at ffaba69, empty build), from synthesis (record release_1_1, section Third session)
     - final database and GDS; detailed route 10,912 s in its first stage, 0 violations after the mending stage
     - +16.3 / 0
     - +811.2 / 0
     - +3.4 FF (flow's session)
     - 0 (global route)
     - 0 (router)
     - 29,295
     - 9,205.5
   * - rel11-signoff-group-3
     - rel11-group-2, ``signoff run signoff/ccm_group.toml -j 4 --record`` (the release's step)
     - SIGNOFF PASS, 27 checks, 51 min; clock-pin slew 34.1 ps, port skew 38.1 ps, IR 0.34%
     - +16.3 / 0
     - 
     - +5.4 SS, +3.4 FF
     - 
     - 0
     - 
     - 5,268.5
   * - rel11-signoff-group-eco-2
     - the partition ECO on rel11-group-2, ``signoff run signoff/ccm_group_eco.toml -j 4 --record``
     - SIGNOFF PASS, 28 checks; clock-pin slew 35.5 ps, port skew 39.2 ps, 0 banned
     - +11.8 / 0
     - 
     - +4.2 SS, +3.9 FF
     - 
     - 0
     - 
     - 
   * - rel11-top-3
     - ccm in release 1.1's second build (flow of ffaba69) on rel11-group-2's views, from synthesis; detailed route, swap stage, final and GDS in the fourth session (record release_1_1, section Fourth session)
     - final database and GDS; detailed route 3 h 03 min on 6 threads, peak 26.9 GB, 0 violations; swap stage from −38.5 / −17.4 ps to +5.9 / +0.3 ps (10 register tree cells to RVT, 1 leaf driver and 94 cells to SLVT, 19 cells to RVT)
     - +5.9 / 0 (swap stage, extracted)
     - +1,065.9 / 0
     - +0.3 (swap stage, extracted)
     - 
     - 0 (router)
     - 29,054
     - 4,197.9
   * - rel11-signoff-top-3
     - rel11-top-3, ``signoff run signoff/ccm.toml -j 8 --record`` (the release's step, 10:01 to 11:27; record release_1_1, section Fourth session)
     - SIGNOFF PASS, 28 checks, levels included; IR sum passes
     - +5.9 / 0
     - 
     - +0.1 (worst corner)
     - 
     - 0
     - 
     - 4,198
   * - rel11-top-eco-3
     - ccm_eco on rel11-top-3 and the partition ECO's views (``make ccm_eco``, the release's step)
     - 0 banned instances, SLVT 1.65%
     - +5.5 / 0
     - +1,062.6 / 0
     - +2.1 FF
     - 
     - 
     - 29,054
     - 
   * - rel11-release-group-3
     - rel11-group-2, ``signoff run signoff/ccm_group.toml --release -j 4`` (the release's step, 06:44 to 07:42 beside the top's detailed route)
     - SIGNOFF PASS, 28 checks, record comparison passed
     - +16.3 / 0
     - 
     - +3.4 FF
     - 
     - 0
     - 
     - 5,268.5
   * - rel11-release-group-eco-2
     - the partition ECO on rel11-group-2, ``signoff run signoff/ccm_group_eco.toml --release -j 4`` (06:49 to 07:49)
     - SIGNOFF PASS, 29 checks, record comparison passed
     - +11.8 / 0
     - 
     - +3.9 FF
     - 
     - 0
     - 
     - 
   * - rel11-signoff-top-eco-3
     - rel11-top-eco-3, ``signoff run signoff/ccm_eco.toml -j 8 --record`` (the release's step, 11:27 to 12:50; record release_1_1, section Fourth session)
     - SIGNOFF FAIL on clocks alone, 28 passed: slot_index[15]'s clock pin 61.3 ps against 60 at TT, 1 of 1,815 pins, in both modes
     - +5.5 / 0
     - 
     - +2.1 (worst corner)
     - 
     - 0
     - 
     - 
   * - rel11-flat-1
     - flat timing of rel11-top-3's and rel11-group-2's netlists with every copy's SPEF (``make flat-timing``, the release's flat step, 12:50 to 13:10)
     - PASS: func and shift at every corner, boundary hold +10.3 ps, scan_en hold +4,663.3 ps
     - 
     - 
     - +6.3 (shift, FF)
     - 
     - 
     - 
     - 
   * - rel11-release-top-1
     - rel11-top-3, ``signoff run signoff/ccm.toml --release -j 8`` (the release's step at ffaba69, 13:10 to 14:39; record release_1_1, section Fifth session)
     - SIGNOFF PASS, 29 checks, record comparison passed (17 items)
     - +5.9 / 0
     - 
     - +0.1 FF
     - 
     - 0
     - 29,055
     - 4,198.0
   * - eco-widen-1
     - the top ECO at 40cdc24 on rel11-top-3 into a scratch folder (``make ccm_eco TOP_ECO_BUILD=...``), then a TT timing session on its final database (record release_1_1, section Fifth session)
     - final database and GDS; clkbuf_leaf_57_core_clk_regs BUFx8 SLVT to BUFx10 SLVT over one DECAPx10, refilled by a DECAPx6 and a DECAPx2; slot_index[15]'s clock pin 74.5 to 66.7 ps at SS, 56.6 ps at TT; check_placement clean
     - +5.5 / 0
     - +1,062.6 / 0
     - +2.1 FF
     - 
     - 
     - 29,054
     - 
   * - rel11-top-eco-4
     - ccm_eco on rel11-top-3 at 51cf22f (``make ccm_eco``, the release's step, 16:28 to 16:42; record release_1_1, section Fifth session)
     - 0 banned; 36 threshold swaps and clkbuf_leaf_57_core_clk_regs widened BUFx8 to BUFx10 SLVT (74.5 to 66.7 ps at SS), 2 fill cells placed; SLVT 1.65%
     - +5.5 / 0
     - +1,062.6 / 0
     - +2.1 FF
     - 
     - 
     - 29,054
     - 
   * - rel11-signoff-top-eco-4
     - rel11-top-eco-4, ``signoff run signoff/ccm_eco.toml -j 8 --record`` at 51cf22f (the release's step, 16:42 to 18:08)
     - SIGNOFF FAIL on frozen alone, 28 passed: the fill exception of the [frozen] table matched no change; clocks pass, worst clock pin 56.6 ps at TT
     - +5.5 / 0
     - 
     - +2.0 (worst corner)
     - 
     - 0
     - 29,055
     - 4,198
   * - rel11-release-top-eco-1
     - rel11-top-eco-4, ``signoff run signoff/ccm_eco.toml --release -j 8`` at 421ef79 (the release's step, run by hand, 18:29 to 19:50; record release_1_1, section Fifth session)
     - SIGNOFF PASS, 30 checks, record comparison passed (17 items); frozen 6 of 6; worst clock pin 56.6 ps at TT; port skew 42.4 ps; IR drop 1.31%
     - +5.5 / 0
     - 
     - +2.0 FF
     - 
     - 0
     - 29,055
     - 4,198
   * - bench-underflow-1
     - the bench's refill_underflow run on the frozen RTL (``make bench-underflow``, Verilator), seeds 1 to 24 (record bench_mutants, section Refill underflow test)
     - FAIL as listed: the decision's assertion at 9,809 to 14,215 ns, 274 underflows in all with the stop lifted
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - refill-trial-bench
     - the trial refill rule of record refill_trial (branch of ffaba69, not taken), ``make bench-underflow`` seeds 1 to 24
     - PASS on every seed; ``make formal`` 7 of 12 (rtl_checks times out)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - refill-trial-place-base
     - ccm_group at ffaba69, ``make ccm_group-gplace THREADS=1`` (record refill_trial)
     - global placement
     - +13.7 / 0
     - +1,130.7 / 0
     - core −1.8, mac −5.6
     - not routed
     - not run
     - 23,657
     - 5,828.0
   * - refill-trial-place
     - the same with the trial refill rule (record refill_trial)
     - global placement
     - −46.8 / −518.8
     - +1,250.6 / 0
     - core −2.9, mac −6.1
     - not routed
     - not run
     - 23,927
     - 5,856.5
   * - release-group-1
     - ccm_group in the release build (``make release``, commits 6b826ba to 0bd5925), 12 threads, from synthesis
     - threshold swaps on the routed block (5_2_eco); detailed route 0 violations after the mending stage (record release_1)
     - +16.3 / 0
     - +813.3 / 0
     - core +2.0, mac +4.5
     - 0 (global route)
     - 0 (router)
     - 29,295
     - 9,205.5
   * - release-group-eco-1
     - ccm_group_eco on release-group-1, updated kit (``make ccm_group_eco``, flow of 0bd5925)
     - final database and GDS, no swap listed, 0 banned; no sign-off run yet
     - +11.8 / 0
     - +804.2 / 0
     - core +3.9, mac +4.4
     - 
     - 
     - 29,295
     - 9,205.5
   * - release-formal-1
     - proofs of the partition's control logic in the release build (``make formal``)
     - 8 of 12 prove, 4 reach the 1,800 s limit; the 12 broken copies fail as they must
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-8
     - ccm_group, signoff-7's database, sign-off with the shift mode's crossing exceptions (flow of 19147b7, constraints of a8ba6a0)
     - sign-off run (``signoff run signoff/ccm_group.toml --record -j 4``), SIGNOFF PASS, 28 checks, 32 min
     - +15.5 / 0
     - +807.6 / 0
     - core +3.1 (SS +6.4, shift as func)
     - 0
     - 0 (kit deck)
     - 29,464
     - 9,205.5 with fill
   * - signoff-group-eco-3
     - ccm_group_eco, group-kit-2's database, sign-off with the shift mode's crossing exceptions
     - sign-off run (``signoff run signoff/ccm_group_eco.toml --record -j 4``), SIGNOFF PASS, 29 checks
     - +8.3 / 0
     - 
     - core +2.9 (shift SS +9.4)
     - 0
     - 0 (kit deck)
     - 29,466
     - 
   * - rtl-repair-1
     - ccm_group, RTL of f8cca4f against 1b4b325, ``make group-bench`` and ``group-bench-frozen`` (record rtl_repair)
     - refill at depths 3 and 4, overflow_flush, flush_reset_skew: 0 of 480, 480, 225 and 32 cases fail; before the mend 157, 92, 28 and 32 fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - refill-model-1
     - the refill cycle model, ``make refill-model`` (record rtl_repair)
     - mended rules: no slot without a head at depths 3 and 4 with up to four channels, no waiting deletion of a paced channel with up to three; the old rules lose 766 and 574 states
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench12-group
     - ccm_group, RTL of f8cca4f, ``signoff run --only design,bench,coverage,mutants -j 2`` with +test=refill_underflow as the twelfth run (record bench_mutants)
     - PASS: bench 16 of 16, lines 98.95%, branches 99.41%, mutants 28 of 30, control 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench12-top
     - ccm, the same
     - PASS: bench 23 of 23, lines 99.28%, branches 99.61%, mutants 30 of 30, control 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - formal-6
     - ``make formal`` on the RTL of f8cca4f, 2 jobs (record formal)
     - 7 PASS; rtl_checks, prefetch_ready, flush_clears, no_overflow and no_underflow TIMEOUT at 1,801 s; all 12 broken copies fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - build3-group-1
     - ccm_group, RTL of ``d382ae5``, ``make release`` in an empty build (record build_3)
     - final database and GDS (flow's final session)
     - +10.7 / 0
     - +793.9 / 0
     - +3.1
     - 0
     - 0 routing violations; kit deck not run
     - 29,518
     - 
   * - formal-8
     - ``make formal`` on the RTL of ``d382ae5``, induction depth 45, reach depth 50 (record formal)
     - 7 PASS; rtl_checks, prefetch_ready, flush_clears, no_overflow and no_underflow TIMEOUT at 1,801 to 1,803 s; all 12 broken copies fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - build3-group-2
     - ccm_group, RTL of ``d382ae5``, ``make release`` at ``922d3d5`` in an empty build on a new machine (record build_3)
     - final database, GDS and views (flow's final session); detailed route 7,092 s on 12 threads
     - +10.7 / 0
     - +793.9 / 0
     - +3.1
     - 0
     - 0 routing violations
     - 29,518
     - 
   * - b3-signoff-group-1
     - build 3's partition (build3-group-2), ``signoff run signoff/ccm_group.toml -j 4 --record`` (the release's step, 23:37 to 00:28 UTC)
     - SIGNOFF PASS, 28 checks, lock 2 of 2; clock-pin slew 34.9 ps, IR drop 0.34% VDD; 34.2 mW
     - +10.7 / 0
     - 
     - +3.1 (+2.0 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b3-signoff-group-eco-1
     - build 3's partition ECO (24 cells swapped on build3-group-2), ``signoff run signoff/ccm_group_eco.toml -j 4 --record`` (the release's step, 23:52 to 00:44 UTC)
     - SIGNOFF PASS, 29 checks, lock 1 of 1; [frozen] placement, pins, pin order and outline 0 changes, 24 cells resized; 34.3 mW
     - +6.9 / 0
     - 
     - +2.95 (+3.3 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b3-release-group-1
     - build 3's partition, ``signoff run signoff/ccm_group.toml --release -j 4`` (the release's step, 00:28 to 01:18 UTC)
     - SIGNOFF PASS, 29 checks; lock 2 of 2, record 17 of 17 (against b3-signoff-group-1)
     - +10.7 / 0
     - 
     - +3.1 (+2.0 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b3-release-group-eco-1
     - build 3's partition ECO, ``signoff run signoff/ccm_group_eco.toml --release -j 4`` (the release's step, 00:44 to 01:32 UTC)
     - SIGNOFF PASS, 30 checks; lock 1 of 1, [frozen] 4 of 4, record 17 of 17 (against b3-signoff-group-eco-1)
     - +6.9 / 0
     - 
     - +2.95 (+3.3 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - build3-top-1
     - ccm top, RTL of ``d382ae5``, ``make release`` at ``922d3d5`` on build3-group-2's views (record build_3)
     - global route; detailed route on 6 threads from 00:44 UTC, first iteration at the stop
     - +10.5 / 0
     - 
     - +15.1
     - 0
     - 
     - 29,048
     - 
   * - formal-9
     - ``make formal`` in build 3's release at ``922d3d5`` on a new machine, harness of formal-8 (record formal)
     - 7 PASS; rtl_checks, prefetch_ready, flush_clears, no_overflow and no_underflow TIMEOUT at 1,802 to 1,803 s; all 12 broken copies fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - build3-group-3
     - ccm_group, RTL of ``d382ae5``, ``make release`` at ``45ab642`` in an empty build on a second new machine (record build_3)
     - final database, GDS and views (flow's final session); global route 380 s, detailed route 2,923 s on 12 threads
     - +10.7 / 0
     - +793.9 / 0
     - +3.1
     - 0
     - 0 routing violations
     - 29,518
     - 
   * - b3-signoff-group-2
     - build 3's partition (build3-group-3), ``signoff run signoff/ccm_group.toml -j 4 --record`` (the release's step, 04:01 to 04:27 UTC)
     - SIGNOFF PASS, 28 checks; figures and record rows equal to b3-signoff-group-1's
     - +10.7 / 0
     - 
     - +3.1 (+2.0 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b3-signoff-group-eco-2
     - build 3's partition ECO (24 cells swapped on build3-group-3), ``signoff run signoff/ccm_group_eco.toml -j 4 --record`` (04:08 to 04:34 UTC)
     - SIGNOFF PASS, 29 checks; [frozen] 4 of 4 with 0 changes, 24 cells resized; figures equal to b3-signoff-group-eco-1's
     - +6.9 / 0
     - 
     - +2.95 (+3.3 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b3-release-group-2
     - build 3's partition, ``signoff run signoff/ccm_group.toml --release -j 4`` (04:27 to 04:54 UTC)
     - SIGNOFF PASS, 29 checks
     - +10.7 / 0
     - 
     - +3.1 (+2.0 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b3-release-group-eco-2
     - build 3's partition ECO, ``signoff run signoff/ccm_group_eco.toml --release -j 4`` (04:34 to 05:02 UTC)
     - SIGNOFF PASS, 30 checks
     - +6.9 / 0
     - 
     - +2.95 (+3.3 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - formal-10
     - ``make formal`` in build 3's fourth call at ``45ab642``, harness of formal-8 (record formal)
     - 7 PASS; rtl_checks, prefetch_ready, flush_clears, no_overflow and no_underflow TIMEOUT at 1,801 to 1,802 s; all 12 broken copies fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - build3-top-2
     - ccm top, RTL of ``d382ae5``, ``make release`` at ``45ab642`` on build3-group-3's views (record build_3)
     - final database and GDS (flow's final session); detailed route 1 h 25 min on 6 threads, peak 28.2 GB
     - +8.1 / 0
     - +1,055.2 / 0
     - +0.2
     - 0
     - 0 routing violations
     - 29,056
     - 4,198.6 without the partitions
   * - b3-signoff-top-1
     - build3-top-2, ``signoff run signoff/ccm.toml -j 8 --record`` (the release's step, 06:12 to about 06:57 UTC)
     - FAIL: electrical (8 partition scan_en pins over 40 ps at SS, worst 43.8 ps) and slack (shift hold at FF −2.4 ps, scan_in[4] to u_group0); the 21 checks read before its report was overwritten had passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - build3-top-3
     - build3-top-2's routed database, swap stage of ``43e6cbd`` (partition pins over 38 ps get SLVT drivers, shift-mode hold session)
     - final database and GDS; 8 scan_en drivers to SLVT, 1 cell to RVT for shift hold (mac_clk_0 shift hold −2.4 to +1.0 ps)
     - +8.1 / 0
     - +1,055.2 / 0
     - +0.2
     - 0
     - 0 routing violations
     - 29,056
     - 4,198.6 without the partitions
   * - build3-top-eco-1
     - kit-update ECO of build3-top-3 on the partition ECO's views (``make ccm_eco``, the release's step, 07:20 to 07:27 UTC)
     - ECO database and GDS; 72 cells swapped, 1 leaf driver widened (BUFx8 to BUFx10), 0 banned, SLVT 2.13%
     - +11.4 / 0
     - 
     - +3.3
     - 
     - 
     - 29,056
     - 
   * - b3-signoff-top-2
     - build3-top-3, ``signoff run signoff/ccm.toml -j 8 --record`` (the release's step, 07:20 to 08:04 UTC)
     - SIGNOFF PASS, 29 checks, lock 2 of 2; clock-pin slew 56.3 ps, port skew 39.9 ps, partition pin slew 34.4 ps, IR drop 1.31% VDD; 294.7 mW
     - +8.1 / 0
     - 
     - +0.35 (+7.1 at SS)
     - 
     - 0 (kit deck)
     - 29,057
     - 
   * - b3-signoff-top-eco-1
     - build3-top-eco-1, ``signoff run signoff/ccm_eco.toml -j 8 --record`` (the release's step, from 08:04 UTC)
     - no verdict: 27 checks passed by 08:35, drc still running at the session's stop
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-b3-3
     - ``.ci/run`` on a clean clone of 922d3d5 with an empty HOME on a new machine, beside the partition's layout and the proofs
     - exit 0, 34 min 9 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-b3-1
     - ``.ci/run`` on a clean clone of f7fed95 with an empty HOME, beside the partition's layout and the proofs
     - exit 0, 37 min 37 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-b3-2
     - ``.ci/run`` on a clean clone of d969c76 with an empty HOME, beside the partition's layout
     - exit 0, 33 min 0 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-b2-1
     - ``.ci/run`` on a clean clone of 024e5b1 with an empty HOME, beside the partition's detailed route
     - exit 0, 36 min 43 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - build2-group-1
     - ccm_group from synthesis at f8cca4f, empty build (record build_2)
     - final database and GDS; detailed route 10,762 s in its first stage, 0 violations
     - +11.4 / 0
     - +785.2 / 0
     - −9.9 (flow's session)
     - 0 (global route)
     - 0 (router)
     - 29,451
     - 9,205.5
   * - b2-group-slack-1
     - build2-group-1's first final database, ``signoff run signoff/ccm_group.toml --only slack -j 4``
     - FAIL: hold −9.9 ps at FF and −4.0 ps at TT, scan_in[3] to u_prefetch.entries[2995], 1 of 16,986 endpoints
     - +11.4 / 0
     - 
     - −9.9
     - 
     - 
     - 
     - 
   * - build2-group-2
     - the partition's swap stage again with the gated-tree hold step (``make ccm_group-final`` at 2386ec5)
     - final database and GDS
     - +11.4 / 0
     - +785.2 / 0
     - +0.7 (flow's session)
     - 
     - 0 (router)
     - 29,451
     - 9,205.5
   * - b2-group-slack-2
     - build2-group-2's final database, ``signoff run signoff/ccm_group.toml --only slack -j 2``
     - PASS, 36 of 36 items, 430 s; worst hold +0.6 ps
     - +11.4 / 0
     - 
     - +0.6 (worst corner)
     - 
     - 
     - 
     - 
   * - b2-signoff-group-1
     - build2-group-2, ``signoff run signoff/ccm_group.toml -j 4 --record`` (the release's step, started 09:13)
     - SIGNOFF PASS, 28 checks, 50 min; 34.2 mW
     - +11.4 / 0
     - 
     - +0.6 (worst corner)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b2-signoff-group-eco-1
     - build 2's partition ECO (6_1_eco of build2-group-2), ``signoff run signoff/ccm_group_eco.toml -j 4 --record`` (the release's step, started 14:30 UTC at ``6998b9f``)
     - SIGNOFF PASS, 29 checks, 44 min; [frozen] placement, pins, pin order and outline 0 changes, 15 cells resized; 34.3 mW
     - +6.7 / 0
     - 
     - +1.4 (+3.3 at SS)
     - 
     - 0 (kit deck)
     - 
     - 
   * - b2-release-group-1
     - build2-group-2, ``signoff run signoff/ccm_group.toml --release -j 4`` (the release's step, 14:34 to 15:20 UTC)
     - SIGNOFF PASS, 29 checks, record compared with b2-signoff-group-1's
     - +11.4 / 0
     - 
     - +0.6 (worst corner)
     - 
     - 0 (kit deck)
     - 
     - 
   * - fn-settle-group
     - RTL of ``d382ae5``, ``signoff run signoff/ccm_group.toml --only lock,design,bench,coverage,mutants -j 3``
     - bench 16 of 16; lines 98.95%, branches 99.41%; mutants 28 of 30, control 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - fn-settle-top
     - RTL of ``d382ae5``, ``signoff run signoff/ccm.toml --only lock,design,bench,coverage,mutants -j 3``
     - bench 23 of 23; lines 99.28%, branches 99.61%; mutants 30 of 30, control 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - four-state-settle-1
     - RTL of ``d382ae5``, ``make four-state-rtl``
     - PASS, 0 unknown of 15,300 samples in both reset scenarios (76 on ``f8cca4f``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Function runs
-------------

Run fn-2 is ``signoff run --only lock,design,bench,coverage,mutants`` on both
levels, on the commit that set the watermark defaults to the specification.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants, all
     - mutants, control
     - verdict
   * - ccm_group
     - 11 runs pass, throughput 800 Gb/s
     - 98.9%, 99.4%
     - 29 of 30
     - 18 of 20
     - PARTIAL, nothing failed
   * - ccm
     - 11 runs pass, throughput 800 Gb/s
     - 99.3%, 99.6%
     - 30 of 30
     - 17 of 20
     - PARTIAL, nothing failed

The survivors are the refill arbitration order (``ccm_prefetch`` lines 96 and
137), the SRAM read enable held high, the prefetch select's reset value, and
the settle count of the core side's flush after its own reset. Each is discussed in
the bench's record, and none is proved equivalent by signoff.

Records
-------

.. toctree::

   group_depth
   top_place
   top_route
   bench_mutants
   group_route
   signoff_1
   formal
   rtl_fixes
   pcs_hold
   route_2
   four_state_netlist
   route_3
   route_4
   route_5
   route_6
   kit_update
   release_1
   views_early
   release_1_1
   refill_trial
   rtl_repair
   build_2
