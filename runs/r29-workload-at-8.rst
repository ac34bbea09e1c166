Run r29: workload at 8 reverse-map banks
========================================

Run r29 measures the bench's workload on the derivative ``sru_rm8`` beside
``sru``, first on the RTL of commit 9d998a7 (before), which builds at 8
banks with the 16-bank rules on stacked macros, and then on commit 5872651
(after), which gives each stacked half its own access: drains into the idle
half, and a walker and forced count for each half. At 16 banks the two
commits give the same figures. Both sizes were built with Verilator from one
bench, the derivative with ``-DSRU_RM_BANKS=8``, and the ``workload`` test
ran at ``+synonym_pct`` 0, 1, 2 and 5 with seeds 1 to 3:

.. code-block:: text

   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DSRU_RM_BANKS=8 -Itb \
       (files and bench files of the design file) tb/models/fakeram_256x128.sv --top-module sru_tb
   tests/cases/workload_runs.py obj8/Vsru_tb build/workload8 "0 1 2 5" "1 2 3"

All 36 runs passed, and the lookup latency was 6 cycles in each. The table
gives the mean and range over the seeds. L2 conflict stalls are the
not-ready cycles of the fill, probe and eviction ports while a head waited
for a bank. Sweep place waits are the cycles in which the eviction port had
no free place (the not-ready cycles of all request ports less
``conflict_stalls``). Places held is the mean of ``sweeps_started`` less
``sweeps_done``, and sweeps started are counted in the same 4,000-cycle
window.

.. list-table::
   :header-rows: 1

   * - Banks
     - ``+synonym_pct``
     - Answered synonym
     - Lookups a cycle
     - Reverse-map operations a cycle
     - L2 conflict stalls
     - Sweep place waits
     - Places held
     - Sweeps started
   * - 16
     - 0
     - 0.7%
     - 3.268 (3.255 to 3.275)
     - 2.751 (2.706 to 2.781)
     - 844
     - 152
     - 1.7
     - 15.3
   * - 16
     - 1
     - 1.1%
     - 3.272 (3.268 to 3.276)
     - 2.694 (2.671 to 2.723)
     - 836
     - 389
     - 2.7
     - 25.0
   * - 16
     - 2
     - 1.2%
     - 3.258 (3.252 to 3.264)
     - 2.675 (2.627 to 2.752)
     - 831
     - 468
     - 2.8
     - 24.0
   * - 16
     - 5
     - 2.3%
     - 3.260 (3.253 to 3.269)
     - 2.548 (2.522 to 2.580)
     - 719
     - 1,090
     - 3.9
     - 37.0
   * - 8, before
     - 0
     - 0.6%
     - 2.617 (2.604 to 2.625)
     - 2.411 (2.385 to 2.427)
     - 2,112
     - 245
     - 2.9
     - 8.3
   * - 8, before
     - 1
     - 1.3%
     - 2.614 (2.612 to 2.618)
     - 2.155 (2.096 to 2.223)
     - 1,510
     - 1,869
     - 5.5
     - 14.0
   * - 8, before
     - 2
     - 1.6%
     - 2.619 (2.601 to 2.628)
     - 2.174 (2.155 to 2.184)
     - 1,457
     - 1,846
     - 5.3
     - 14.7
   * - 8, before
     - 5
     - 2.8%
     - 2.593 (2.578 to 2.610)
     - 2.091 (2.037 to 2.173)
     - 1,195
     - 2,441
     - 5.9
     - 17.3
   * - 8, after
     - 0
     - 0.5%
     - 2.636 (2.627 to 2.647)
     - 2.499 (2.490 to 2.505)
     - 2,001
     - 4
     - 1.0
     - 10.0
   * - 8, after
     - 1
     - 0.6%
     - 2.615 (2.598 to 2.634)
     - 2.498 (2.495 to 2.502)
     - 1,996
     - 12
     - 1.0
     - 10.3
   * - 8, after
     - 2
     - 1.0%
     - 2.599 (2.589 to 2.614)
     - 2.490 (2.486 to 2.497)
     - 1,944
     - 93
     - 1.8
     - 19.7
   * - 8, after
     - 5
     - 1.9%
     - 2.600 (2.576 to 2.617)
     - 2.431 (2.425 to 2.436)
     - 1,785
     - 492
     - 3.1
     - 30.7

At 16 the figures agree with the throughput table of the interface
specification and with the sign-off run (3.276 and 2.671 for seed 1 at 1%).

Before, the lookups met 2.5 but the reverse-map operations missed 2.4 at
every rate but 0, where 2 of 3 seeds reached it (2.420, 2.427 and 2.385).
Seed 1 at 1% shows where the cycles went:

.. code-block:: text

   FIGURE reverse_ops_per_cycle 2.096
   COUNT evictions 1552
   COUNT evict_not_ready 2448
   COUNT credit_waits 2175
   COUNT sweeps_started 15
   COUNT sweep_places_held 6.14

A sweep walked 512 rows of every remap bank in the cycles that lookups left
idle, so each sweep held its place about 1,400 to 1,600 cycles (places held
times 4,000 over sweeps started) against about 430 at 16, close to the
architecture's estimate of 1,400 and 470. From 1% on about 5.5 of the 8
places were held, the eviction port waited for a place in nearly half of
the cycles and evictions fell to about half of their rate at 16.

After, the walker of each half works in the cycles that leave its half idle,
a sweep holds its place about 390 cycles at 1%, and the sweep place waits
almost vanish up to 2%. Every rate meets 2.4, and the figure is now bound by
the reverse-map bank conflicts, which stay at about 2,000 stalls in the
window against about 840 at 16. The same seed at 1%:

.. code-block:: text

   FIGURE reverse_ops_per_cycle 2.496
   COUNT credit_waits 44
   COUNT sweep_places_held 1.27

Not measured here: the rate of 10%, and the workload on the simulator of
``make bench`` (only Verilator was used).
