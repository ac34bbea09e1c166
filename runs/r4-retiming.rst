r4: retiming the reverse-map bank
=================================

Stage 2 of the reverse-map bank was restructured after r1. The bypass
source is now compared a cycle early, against the buffer as it will
stand at the next edge, and registered one-hot. The write buffer is a
two-slot ring so that a drain moves no data. Match, own-page and count
flags are computed for each source before the late select, and the
eviction and replay credits are registers. Every bench run printed the
same output as before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r4
   * - Worst slack (synthesis estimate)
     - -317 ps
     - -149 ps
   * - Total negative slack
     - -650 ns
     - -40.4 ns
   * - Failing endpoints
     - 5,583
     - 1,680
   * - Cells, registers
     - 80,662, 16,844
     - 85,190, 17,583

The worst group is now the L2 ports' issue loop (queue head, bank
arbitration, ready and the queue counters, -149 ps), then the victim
select in the bank result (-136 ps). The synthesis estimate swings by
50 to 100 ps from run to run, and placement with repair met timing on
an intermediate netlist (r3), so these are not yet judged at layout.
