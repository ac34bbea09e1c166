r2 and r3: floorplan and placement
==================================

The floorplan generator sized the outline from the trial cell area
after the scan swap (13,103 um2) at 60% utilization: 362.34 x 318.60 um,
aspect 1.14, with 22 um strips, spines of 32.6 and 34.0 um and 12 um
bank channels.

r2 placed the first netlist with the first pin assignment and missed
by 53 ps (TNS -95.7 ns), with 14 tracks of global-route overflow. The
failing paths ran from the west and east pins to reverse-map banks on
the far spine. Fencing the port logic into the strips was tried and
dropped, since 9,631 nets then crossed a strip edge with 4,689 tracks.

r3 moved pins so that the north spine, which serves 11 of the 16
reverse-map banks and 3 of the 4 remap slots, takes lookup 2 and 3,
replay, fill and probe. That alone took the functional TNS from
-16.4 ns to -2.6 ns. With the placement-stage setup repair hook the
placed design met 847 ps (worst +25.5 ps) with one track of overflow
at (45.6, 132.2) um, the west end of the column 0 channel. The tree was
built once with the stock builder: setup +2.9 ps, hold +10.0 ps, 3,253
hold buffers. The planned trunk was not built in this run.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Overflow
   * - r2
     - -53 ps
     - -95.7 ns
     - 14
   * - r3
     - +25.5 ps
     - 0
     - 1

.. image:: images/place-r3.png

The east strip and the remap channels are nearly empty while the
spines are full, so narrower strips and taller spines would use the
area better at the same utilization. ``signoff run --early`` on the r2
placed DEF passed its five checks, taps included; it was not repeated
on r3. Scan: 17,336 flops swapped, chains 0 to 10 on ``clk`` with 1,571
or 1,572 flops, chain 11 on ``reg_clk`` with 51.
