Closure pass 3
==============

This pass rebuilt the top from synthesis on the views of the partition's final
database, with the changes below, in build folders of their own
(``make ccm-groute TOP_BUILD=...``, then ``make ccm-gds``). The partition was
not rebuilt: its ECO stage ran again from the committed scripts (the same
three threshold swaps) and sign-off run signoff-7 passed it again.

Top views
---------

signoff-top-6 missed shift hold by 22.4 ps at SS on ``scan_in[9]`` to
``u_group1/scan_in[4]``. The top's tree and shift stages had repaired that hold
against the views of the partition's global-route database, which the final
database does not match. Every stage of the top now reads the final views
(``EARLY_VIEWS`` and ``EARLY_SOURCE`` default to them), so the top starts once
the partition is finished.

Wire estimate against extraction
--------------------------------

The global-route estimate of top-route-5 read the worst path, from
``u_group0/reg_rvalid`` to ``u_cfg_decoder.group_rdata[28]``, at +99.7 ps with
the final views; sign-off read it at -11.8 ps after the swaps. The path has
the same cells in both. Compared stage by stage, each band buffer took about
30 ps in the estimate and 38 ps on the extracted wires, and the H-tree to the
partition pin 50 ps more.

``make ccm-rc-correlation`` (``flow/ccm/rc_correlation.tcl``) reads the setup
slack of the worst endpoints of a global-route database once from the
extracted SPEF of its routed copy and once from the estimate, for several
scalings of the kit's layer values. Run rc-correlation-1, on top-route-5's
global-route database and the SPEF that its ECO stage extracted:

.. code-block:: text

   rc: within  60 ps,  269 endpoints, resistance x1 capacitance x1: extracted less estimated  -95.2 ps mean, -129.0 to  -62.1 (10% to 90%)
   rc: within  60 ps,  269 endpoints, resistance x1 capacitance x1.11: extracted less estimated  -65.1 ps mean,  -98.5 to  -30.7 (10% to 90%)
   rc: within  60 ps,  269 endpoints, resistance x1.35 capacitance x1.11: extracted less estimated   -4.7 ps mean,  -42.0 to   30.0 (10% to 90%)
   rc: within  60 ps,  269 endpoints, resistance x1.5 capacitance x1.11: extracted less estimated   21.3 ps mean,  -17.5 to   61.8 (10% to 90%)
   rc: within 150 ps,  387 endpoints, resistance x1.35 capacitance x1.11: extracted less estimated   13.3 ps mean,  -33.6 to   66.9 (10% to 90%)

A sample of 2,568 nets of the same database (a scratch session, not a
committed run) had 11% more wire capacitance extracted than estimated on nets
of 10 to 15 fF, and less on nets under 3 fF. The kit's values were correlated
on small, dense blocks; the band's wires run long and in parallel. Every
session of the top now scales M2 to M7 by 1.35 in resistance and 1.11 in
capacitance (``correlate_wire_rc`` in ``flow/ccm/setup.tcl``), over the
updated kit's values in the ECO. The estimate then stays within about 35 ps
either way of extraction on most of the worst endpoints, so the stages keep
margins of that order.

Useful skew on the band's read-data registers
---------------------------------------------

With the correlated estimate, top-route-6 (the first build of this pass)
read the read-data path at -55.4 ps after the tree stage's repair, with
every one of its 17 buffers SLVT already:

.. code-block:: text

   411.9  u_group0/core_clk (ccm_group)
   826.0  u_group0/reg_rvalid, then 11 buffers (BUFx12f_SL), AO22x2_SL, 3 buffers, OR3x2_SL, 2 buffers
  1516.8  u_cfg_decoder.group_rdata[31]$_DFF_P_/D, required 1461.4, slack -55.4

The registers stand near the die's centre (x 426 to 495 um) and the far
partitions' ``reg_rvalid`` pins at x 94 and 799 um, so no placement shortens
the path much. The tree and global-route stages now clock every top register
that ends a path short of the target (30 ps after the tree, 45 ps after global
route) later, by BUFx2 cells ahead of its clock pin, one for each 18 ps that it
lacks, where its own outputs keep the target plus 20 ps a buffer and its data
input 10 ps a buffer of hold slack plus 5 ps (``skew_short_setup_ends``). Its
scan input's hold is left to the hold repair that follows. Port registers
more than 40 ps ahead of the port registers' mean arrival get one such buffer
(``delay_early_port_registers``), for the port skew miss of signoff-top-6
(``seg3_data[198]``, 59.6 ps against 47.05). The global-route target of 45 ps
covers the estimate's spread and the kit update's cost on these paths (39 ps
in top-kit-1, where threshold swaps cannot help).

top-route-6 stopped at global route on a fault of the new step: it read a
path end's slack after another query had invalidated the path ends (signal
11 in ``sta::Properties::getProperty``). The step now reads every end first.

Margins
-------

- ``repair_design`` at global route: slew margin 25% and capacitance margin
  20%, for the 401 ps pin of signoff-top-6 (one INVx4 on a 46 fF net that the
  router detoured).
- Hold margin 15 ps in functional and shift mode (5 ps before; signoff-top-6
  missed by up to 5.1 ps in functional mode, and the flat run reads hold inside
  a partition a few ps worse).
- Setup margin 10 ps at global route.

top-route-7
-----------

The second build of this pass, stopped in its detailed route's second
iteration (19,439 violations after the first) for top-route-8 below. After the tree: setup +3.4 ps, hold +4.5 ps
(FF), 18 registers clocked later by 26 buffers, 537 hold buffers in
functional mode and 785 in shift mode. After global route:

.. code-block:: text

   clock         setup_wns    setup_tns   hold_wns     hold_tns
   core_clk           12.4          0.0       15.1          0.0
   mac_clk_0        1090.4          0.0       29.4          0.0
   cells 28697, 4177.0 um2, SLVT 0.9%
   skew: 1 of 1232 port registers more than 40 ps ahead of their mean (622.5 ps) clocked later
   skew: 115 clock buffers for 91 registers of 108 setup ends under 45 ps

The worst setup paths are now the top's own registers into partition pins
(``reg_wdata[13]`` to ``u_group7``, ``calendar_entry[1]`` to ``u_group0``),
which no later clock at the top can help.

Partition views against the flat run
------------------------------------

flat-6 read -45.7 ps from ``calendar_entry[0]`` to
``u_group0/u_regs.request_wdata_q[0]``, where the top's timing on the views
read +9.2 ps. The same path on top-eco-6's database with the views (a scratch
session) and in flat-6's report has the same launch clock, the same band
wires and the same H-tree to ``u_group0/core_clk`` (1,276.2 and 1,272.6 ps).
The difference is inside the partition. The data reaches the pin at 136.9 ps
of transition, and in the flat run it takes 188.7 ps through five buffers to
the register against 240.6 ps of clock latency inside. The view's setup arc
at ``reg_wdata[0]`` is a scalar, -94.4 ps (rise) taken at an ideal input
edge, so the view let the pin arrive 89.4 ps after its clock where the flat
run allowed 34.5 ps.

The views are now taken at 40 ps on every data input (``set_input_transition``
in ``flow/ccm_group/views.tcl``), and each data input pin of the model carries
``max_transition : 40``, which the top's repair meets at the pin and sign-off
checks as a Liberty limit. At 40 ps the same arc reads -80.0 ps for setup and
112.5 ps for hold (127.0 before). The scalar still misreads an input that
arrives sharper than 40 ps, on hold by up to about 14 ps at SS, which the top's
15 ps hold margin covers; this is listed as a weakness of the views.

top-route-8
-----------

top-route-7's flow on the new views (``GROUP_VIEWS=build/ccm_group/views_v10``,
byte for byte what ``make ccm_group-views`` now writes). After the tree: setup
+3.4 ps, hold +4.5 ps, 18 registers clocked later by 26 buffers, 530 hold
buffers in functional mode and 774 in shift mode. After global route
(repair_design found 913 slew violations, most of them the new 40 ps limit at
partition pins):

.. code-block:: text

   clock         setup_wns    setup_tns   hold_wns     hold_tns
   core_clk           10.1          0.0       15.1          0.0
   mac_clk_0        1076.3          0.0       40.9          0.0
   cells 29135, 4196.4 um2, SLVT 1.2%
   skew: 1 of 1232 port registers more than 40 ps ahead of their mean (622.1 ps) clocked later
   skew: 110 clock buffers for 85 registers of 110 setup ends under 45 ps

Detailed routing took 92 minutes on 6 threads and ended with 0 violations
after 8 iterations (18,778, 3,477, 2,419, 40, 2, 1, 1, 0), against 69 minutes
and 7 iterations for top-route-5. The swap stage (top-eco-8) read setup
-39.5 ps and hold -7.8 ps (FF) on the extracted wires before its swaps and
+8.4 ps and +1.5 ps after them (36 swaps: 9 register-tree cells to RVT, 12
cells to SLVT for setup, 15 to RVT for hold).

signoff-top-7
-------------

``signoff run signoff/ccm.toml --record -j 6`` on top-eco-8: SIGNOFF FAIL on
slack and clocks, with every other check passed. Setup passes at every
corner in both modes.

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 454 s
         fail hold/func/SS: -0.00491 ns (at least 0), beat_valid$_SDFF_PN0_/QN to beat_data[31]$_DFF_P_/SI; 1 of 6225 endpoints miss
         fail hold/shift/SS: -0.00491 ns (at least 0), beat_valid$_SDFF_PN0_/QN to beat_data[31]$_DFF_P_/SI; 1 of 6267 endpoints miss
   FAIL  clocks       8 of 10 items passed, 875 s
         fail port_skew/func/SS/core_clk: 0.067824 ns (at most 0.04705), seg1_err[0]$_DFF_P_/CLK at 0.6798, mean 0.612; 9 of 1326 port registers over
         fail port_skew/func/TT/core_clk: 0.050979 ns (at most 0.04705), seg0_ctrl[21]$_DFF_P_/CLK at 0.4924, mean 0.4414; 2 of 1326 port registers over

The hold miss is a scan hop from ``beat_valid``, on the ungated register
tree, to ``beat_data[31]``, behind the skid's clock gate, whose branch runs
about 95 ps later at SS. The swap stage searched hold paths at FF alone. It
now searches both corners, and on top-route-8's database it also moves
``beat_valid`` to RVT (37 swaps, run top-eco-9 in a copy of the build folder,
not signed off in this pass).

The port skew misses are output registers that the useful-skew step clocked
later for their setup: in top-eco-9, seg1_err[0] sits behind three
BUFx2 cells and seg0_ctrl[21] behind two, and both have over 150 ps of setup
slack at their data input after routing. Threshold swaps cannot take those
buffers out. The skew step now leaves port registers to the port skew limit;
that flow has not been built yet.

flat-7
------

``make flat-timing`` on top-eco-8's and the partition's netlists:

.. code-block:: text

   flat: func slow FAIL setup WNS -1.6 TNS -2.0, boundary setup -1.6, hold WNS -4.9 TNS -4.9, boundary hold 6.2 ps, 657 s
   flat: shift slow FAIL setup WNS 224.4 TNS 0.0, boundary setup 224.4, hold WNS -279.6 TNS -70398.0, boundary hold 6.2 ps, 290 s
   flat: func fast FAIL hold WNS -11.1 TNS -628.4, boundary hold -4.2 ps, 543 s
   flat: shift fast FAIL hold WNS -231.2 TNS -58477.6, boundary hold -4.2 ps, 252 s

The worst setup path is of the class that flat-6 missed by 45.7 ps, now at
-1.6 ps flat against +8.4 ps on the views. Hold at FF is worse inside the
partitions than the partition's own run reads (+3.1 ps); the shift misses
are unchanged in kind. All are listed.

Top scan shift
--------------

``make scan-shift-ccm`` on top-eco-8's netlist, with the partition's for its
eight copies, flushed every chain (42 of 42 outputs known after 1,888 cycles)
but failed on the top's own two chains:

.. code-block:: text

   chain  length  traced inversions known at  result
      40     905     907        907      905  simulated length 905 differs from the traced 907
      41     893     908        908      893  simulated length 893 differs from the traced 908
   scan: chain lengths add up to 68270, the netlist has 68287 scan flops
   scan: FAIL, ccm: 3 problems

Every partition chain shifted at its traced length. The cause is not traced.
The first suspect is the useful-skew buffers: a register behind one to three
more clock buffers than its chain neighbour, in a simulation whose cells have
no delay, can take its neighbour's new value in the same edge.

What failed or went unchecked
-----------------------------

- The top is not signed off: hold -4.9 ps at SS on one scan hop and port
  skew on nine output registers (signoff-top-7). Both have a committed fix;
  the hold fix is built (top-eco-9) and not signed off, and the port skew fix
  has not been built.
- Flat timing, the top's scan shift, the formal proofs and the four-state run
  from unknown flops fail, each on a pending row.
- The hand-off was not written again for the new builds.
- Release 1.0 was not built.
