Runs r5 to r16: clock trunk and clock gates
===========================================

These runs took the frozen RTL (85,011 cells after synthesis) from
synthesis to GDS with the routed ECO stage, each with one change to the
clock tree. Timing is the flow's own after the ECO, at SS on its extracted
parasitics. Insertion delay is ``checks/insertion_delay.sh`` on the final
layout: late arrival from the ``clk`` pin with the constraints' 5% derate.
Runs r5 to r10 and r13 ran on 8 threads, r11 to r16 on 7, and r16 was run
again on 8 threads as the main build with the same figures.

r5: trunk with one wire to each rib
-----------------------------------

The first trunk put a root buffer at the pin and one rib driver per spine
side, each driving its taps along one unbuffered wire. Those wires were the
slowest part of the tree::

  clock_trunk_root_net  ->  clock_rib_1_west/A    51.89 ps wire, slew 156.69
  clock_rib_1_west_net  ->  clock_tap_gates_1_0/A 63.07 ps wire, slew 191.88

Taps ended 110 ps apart, and the placement-time leaf balance could not
follow the routed wires. Global route then found 5,391 hold misses and added
11,656 hold buffers, several of them on input ports, which pushed
``probe_req_data[58]`` to ``u_probe_port.req_entries[334]`` to -7.5 ps. The
timing checks of sign-off on this layout failed port skew by 2.9 ps (21 of
3,597 port registers more than 42.35 ps from the mean arrival):

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1184 s
     fail port_skew/func/SS/clk: 0.045263 ns (at most 0.04235), gen_lookup[2].u_lookup_port.fifo_head[0]$_SDFFE_PP0P_/CLK at 0.3885, mean 0.3432
   FAIL  slack        40 of 42 items passed, 288 s
     fail output_setup/func/SS: -0.000526 ns (at least 0), u_fill_port.gen_response.rsp_head[0]$_SDFFE_PP0P_/QN to fill_rsp_data[33]

Changes and results
-------------------

r6 placed every trunk stage within about 110 um of the next (root, middle,
centre between the spines, a driver per spine, a branch buffer per side).
Tap arrivals closed to 47 ps and hold buffers fell by 60%. r7 hung the clock
gates on the branch nets to start their trees a stage earlier, but the
branch nets grew long and heavy and the spread rose again. r8 built the
trunk of inverters, which saved nothing once their input load and the extra
stage for the clock's sense were counted. r9 stopped the tree builder from
delaying whole trees to spare hold buffers, and r10 gave each spine side its
own driver. r11 let the tree builder copy clock gates, which it did not do.
r12 allowed a slower slew at the leaves, which made the tree no shallower.

The tree builder's report showed the trees behind clock gates taking 100 to
140 ps against 25 to 50 ps for the taps' trees, and the slowest ones
belonged to gates whose registers were spread out. A bank's result gate
drove 98 registers over 18 x 177 um, from 120 um away::

  98  icg 201.6 109.3  centroid 191.2 232.2  box 18.3 x 177.4  u_rm_xbar.gen_rm_bank[12].u_rm_bank.u_result_gate.u_icg

r13 copied each gate for every further tap that holds 12 or more of its
registers (55 copies), r15 also moved each gate among the registers that it
keeps, and r14 shortened the trunk to five stages by feeding the north spine
from a buffer at the south spine. r16 combines the three.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Hold buffers
     - Insertion SS worst / mean / spread (ps)
     - Insertion FF worst (ps)
   * - r5
     - one wire to each rib
     - -7.5
     - -1.29
     - +9.7
     - 16,174
     - 414.7 / 356.8 / 109.7
     - not run
   * - r6
     - trunk stages 110 um apart
     - +2.9
     - 0
     - +9.8
     - 6,700
     - 411.1 / 384.6 / 47.3
     - 281.2
   * - r7
     - gates on the branch nets
     - +1.4
     - 0
     - +9.8
     - 11,705
     - 400.6 / 367.2 / 62.4
     - 282.6
   * - r8
     - trunk of inverters
     - -5.2
     - -0.02
     - +5.3
     - 17,799
     - 414.8 / 374.0 / 83.6
     - 318.6
   * - r9
     - r6, no tree delayed for hold
     - +2.5
     - 0
     - +9.8
     - 6,268
     - 401.5 / 379.1 / 48.5
     - 277.9
   * - r10
     - r9, a driver per spine side
     - -0.6
     - -0.002
     - +9.3
     - 8,742
     - 395.6 / 374.4 / 44.7
     - 274.0
   * - r11
     - r10, gate copies by the tree builder
     - -0.6
     - -0.002
     - +9.3
     - 8,742
     - 395.6 / 374.4 / 44.7
     - 274.0
   * - r12
     - r10, leaf slew 50 ps
     - -2.1
     - -0.03
     - +9.5
     - 9,776
     - 402.0 / 380.3 / 48.9
     - 275.8
   * - r13
     - r10, gate copies by region
     - +20.5
     - 0
     - +9.8
     - 6,126
     - 407.3 / 375.4 / 53.6
     - 283.6
   * - r14
     - r13, five-stage trunk
     - +10.0
     - 0
     - +9.8
     - 10,507
     - 391.7 / 350.6 / 72.4
     - 276.7
   * - r15
     - r13, gates moved to their registers
     - +7.3
     - 0
     - +9.8
     - 5,264
     - 392.3 / 365.7 / 49.1
     - 269.9
   * - r16
     - r14 and r15
     - +8.8
     - 0
     - +9.8
     - 10,125
     - 374.3 / 335.3 / 68.8
     - 261.5

Every run had no router DRC violation and no global-route overflow against
the real track capacity (one to four gcell edges exceeded the 15% reserve).

r16 is the layout that the sign-off run (r17) judges. Its remaining weakness
is the spread of 69 ps, against 45 ps in r10: the five-stage trunk reaches
the south spine with less wire than the north one, and the leaf balance
estimates wires at placement. The spread costs hold buffers (10,125 against
5,264 in r15). Sign-off's clock checks passed on r16, port skew included
(``PASS clocks 16 of 16 items passed``), and its slack check found six input
paths from ``probe_req_data`` short by up to 3.2 ps, which the ECO had judged
against a reference register chosen from wire estimates. The ECO now reads
the constraints after extraction (commit "Read the port budgets after
extraction in the routed ECO"). Leaf balance on global-routed clock nets, instead of
placement estimates, is the next step for it.

.. image:: images/layout-r16.png
