Closure pass 2
==============

This pass rebuilt the partition from synthesis with the committed RTL, and
the top from synthesis on views of the new partition. The partition was built
with ``make ccm_group-groute THREADS=8``, then ``make ccm_group-final
ccm_group-views THREADS=8`` (run group-route-6). The top was started on a copy
of the partition's global-route database with ``make ccm-route
EARLY_SOURCE=build/ccm_group_groute/5_1_groute.odb
EARLY_VIEWS=build/ccm_group_groute/views`` and finished with ``make ccm-gds``
on the views of the partition's final database (run top-route-5).

Partition clock slew
--------------------

The tree of group-route-5 still reached 89 ps at TT at global route. A
query of that database on every register clock pin over 50 ps showed the same
shape each time:

.. code-block:: text

   clknet_1_0__leaf_u_prefetch.g_channel[3].g_entry[2].entry_clk  1 register  max 89.1 ps  BUFx12f  fan 13  span 50.7 x 56.4 um
   clknet_1_0__leaf_u_prefetch.g_channel[0].g_entry[2].entry_clk  1 register  max 87.9 ps  BUFx12f  fan 12  span 50.9 x 54.3 um
   clknet_2_2_0_core_clk_regs                                     1 register  max 70.0 ps  BUFx12f  fan 9   span 47.3 x 42.7 um

Each slow pin is a register that the tree builder hung straight on a trunk
net between leaf buffers. For a gated clock of about 25 flops the builder
makes two levels whatever the cluster limit, and its first level spans
the whole entry. The clock tree stage now splits every clock net that spans
more than 40 um at its register clock pins: the pins are halved along the
longer side until a group spans 24 um, and each group gets a BUFx4 at its
middle. In group-route-6 that took 11 nets and 18 buffers.

With short leaves the clock nets no longer need M4 to M6, and group-route-5's
detailed route had not converged with them there (3 spacing violations on M3
after 53 iterations). Clock nets are routed on M2 to M6 again. With 25% of
every layer held back, global route then left 10 overflows on M3 and M5, so
M4 to M6 hold back 15%. The detailed route now stops after 40 iterations and
routes the nets still in violation once more, which group-route-6 did not
need.

.. list-table::
   :header-rows: 1

   * - figure
     - group-eco-3
     - group-route-5
     - group-route-6
   * - worst clock-pin slew at TT
     - 100.7 ps extracted (signoff-4)
     - 89.1 ps at global route
     - 32.4 ps at global route, 36.1 ps extracted
   * - register clock pins over 60 ps at TT
     - 16
     - 7 at SS
     - 0
   * - global route overflow
     - 0
     - 0
     - 0
   * - detailed route
     - 0 violations, 54 min
     - 3 violations left, stopped after 3 h 10 min
     - 0 violations after 20 iterations, 60 min on 8 threads
   * - core_clk setup / hold at the final stage
     - +15.2 / +0.7 ps
     - not finished
     - +15.5 / +3.6 ps
   * - cells
     - 29,164
     - 29,520
     - 29,464

Partition shift hold
--------------------

The first sign-off of group-route-6 failed one item, shift hold at FF:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.004514 ns (at least 0), overflow_toggle[2]$_SDFFE_PP0P_/QN to u_overflow_sync.meta_q[2]$_DFF_P_/D

In functional mode the two clocks are asynchronous, so only the shift mode
times the synchronizer's first stage, and the ECO stage read the functional
constraints alone. The ECO stage now has a second session in shift mode,
which moves the cells of shift hold paths under 2 ps, their launching
register included, to RVT. On group-route-6 it moved 2 cells and took the
path from −4.5 to +3.5 ps, and the final stage read core_clk setup +15.5 ps
unchanged.

Partition sign-off
------------------

``signoff run signoff/ccm_group.toml --record -j 6`` on group-route-6 before
the shift session (signoff-5) failed the shift hold item above and the
pending row of the clock slew, which nothing failed any more. After the shift
session and with the row removed, the same command (signoff-6) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ccm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +15.5 ps, hold +3.1 ps, 34.1 mW, 239,474 um of wire.
