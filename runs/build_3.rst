Build 3
=======

Build 3 lays the partition and the top out from the RTL of ``d382ae5``,
which adds the settle count of twelve (design review R56, record
rtl_repair) to build 2's RTL, and signs every level off with
``make release``. The flow, constraints and floorplan are build 2's.

``make release`` started at 17:06 UTC at ``d382ae5`` in a fresh checkout with
an empty build (build3-group-1).

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup (SS)
     - hold (FF)
     - notes
   * - synthesis
     -
     -
     - 23,469 cells, 8,312 flops (one more than build 2: the settle count's fourth bit)
   * - global placement
     - −35.1 ps
     - −1.8 ps
     - 23,830 cells, utilization 53.7%
   * - detailed placement
     - +4.9 ps
     - −2.4 ps
     - 24,206 cells
   * - clock tree
     - +2.4 ps
     - +1.0 ps
     - 29,476 cells, 299 s and 146 s
   * - global route
     - +0.2 ps
     - +5.1 ps
     - 0 overflow, worst clock-pin slew 43.9 ps, 872 s
   * - detailed route, first stage
     -
     -
     - started 17:43 UTC on 12 threads; 19,825 violations after the first iteration, 579 after the fourth

The global route reads setup +0.2 ps, against +0.1 ps in build 2 at the same
stage, and hold +5.1 ps against +5.4 ps.

Steps of the release that ended by 18:45 UTC: group-bench (its frozen half
fails every test on ``1b4b325`` as it must), refill-model and bench-underflow
pass. The formal step was stopped at 17:33, since the harness's depth was to
change (record formal, run formal-8); a later call runs it again.
