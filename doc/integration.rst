Synonym remap unit integration
==============================

``sru`` is delivered as one routed hard block for each core, placed with its
west edge against the load-store unit and its east edge toward the L2
controller. Its outline is 362.34 x 322.92 um as the plan's estimate, and it
is fixed at RTL freeze from the trial synthesis. The block uses M1 to M7 for
its signals. M8 and M9 over the outline carry the chip grid, and the top
routes no signal over the block.

Pins
----

Pins are placed in regions at the spine mouths, where the buses enter the
block, and below the open slot of column 3. Within a region the pin placer
orders the pins to shorten their wires, and the LEF records the result.

.. list-table::
   :header-rows: 1

   * - Edge
     - Region
     - Ports
     - Pins
     - Layers
   * - west
     - south spine mouth
     - ``lookup0_*``, ``lookup1_*``, ``replay_*``
     - 304
     - M4, M6
   * - west
     - north spine mouth
     - ``lookup2_*``, ``lookup3_*``
     - 242
     - M4, M6
   * - east
     - south spine mouth
     - ``fill_*``, ``evict_*``
     - 174
     - M4, M6
   * - east
     - north spine mouth
     - ``probe_*``
     - 155
     - M4, M6
   * - south
     - centre of column 3
     - ``clk``
     - 1
     - M5
   * - south
     - width of column 3
     - ``rst_n``, ``reg_*``, ``scan_*``
     - 107
     - M5

A spine mouth spans its spine less 2 um at each end. At the plan's
estimated outline the south mouths lie from y = 86.0 to 116.8 um and the
north mouths from y = 204.8 to 236.9 um, and ``clk`` sits at x = 181.16 um.
The block has 983 signal pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 847 ps in function and 10 ns in shift, driven at the pin by a buffer
       of at most the strength of ``BUFx8_ASAP7_75t_L``. The insertion delay
       inside the block is at most 380 ps at SS, and is reported at SS and
       FF, so that it matches the load-store unit and the L2.
   * - ``reg_clk``
     - 10 ns in both modes, asynchronous to ``clk``, with the same driver.
   * - ``rst_n``
     - Asynchronous, active low, at least 4 ``clk`` periods long, with
       ``clk`` running. The request ports are ready no later than 270
       ``clk`` cycles after it rises.
   * - ``reg_rst_n``
     - Asynchronous, active low, at least 4 ``reg_clk`` periods long, with
       ``reg_clk`` running.

At power-up both resets are applied together. They may be released in any
order and need no synchronization at the top. Either reset may also be
applied alone, with the effects given in the interface specification
(interface specification, Resets). Both resets are held high in scan shift.

Timing
------

The block is signed off flat at SS (0.63 V, 100 C) with 5% OCV and parasitics
extracted from the routed block, and hold also at FF. Setup uncertainty is
25 ps and hold uncertainty 8 ps. The SRAM view is typical only and carries a
10% derate, so every figure on a path through a macro is an estimate.

Port budgets are referred to the mean arrival of the clock at the block's
registers, not to the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block
     - Minimum delay
   * - ``lookup*``, ``replay*`` (west)
     - 340 ps in and out
     - 507 ps
     - 0
   * - ``fill*``, ``probe*``, ``evict*`` (east)
     - 420 ps in and out
     - 427 ps
     - 0
   * - ``reg_*``
     - 5 ns of ``reg_clk``
     - 5 ns
     - 0
   * - ``scan_*`` in function
     - half the period of the chain's clock
     - the other half
     - 0
   * - every port in shift
     - 5 ns
     - 5 ns
     - 0

An input may arrive up to its outside budget after the mean clock arrival at
the block's registers, and may change right at that arrival. An output is
valid by the inside budget after the same arrival. The budgets add up to one
period only when the neighbours' port registers see the clock at the block's
mean arrival. The top must therefore balance the three blocks' clock
arrivals and subtract any remaining skew from the outside budgets. Loads of
5 fF (west and south) and 10 fF (east) are assumed at the outputs.

The delivered SDC applies these budgets through the sign-off command's SDC
procedure ``at_mean_arrival``. Before the clock tree it times against the
ideal clock, and after the tree it adds the reference pin that carries the
mean arrival at every corner. A top-level flow that reads this SDC must
provide the same procedure or type in the mean arrival from the block's
timing report.

Hand-off views
--------------

``make handoff`` builds every view from the routed database into
``build/sru/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``sru.gds``
     - layout merged with the standard cells and macros
   * - LEF
     - ``sru.lef``
     - abstract with pins, M1 to M7 obstructions and the M8 and M9 supply
       straps
   * - Liberty
     - ``sru_ss.lib``, ``sru_ff.lib``
     - timing model of the block at SS and FF, referred to the ``clk`` pin
   * - netlist
     - ``sru.v``
     - routed netlist with scan stitched
   * - SPEF
     - ``sru.spef``
     - parasitics of the routed block
   * - SDC
     - ``sru_func.sdc``, ``sru_shift.sdc``
     - the block's constraints in both modes

Power
-----

The block carries the chip grid's M8 and M9 straps over its outline and
connects to them through its own M5 to M7 straps. Its supply is taken at
the M9 feed points, which assume each rail's bumps on a 50 um pitch under
16 um pads, about 42 points per rail. A different bump pattern over the
block requires the block's drop to be computed again.

The block takes 3% of the supply for its own static drop on each rail,
measured with its M9 feed points held at the full supply, at the workload's
power and with 2.5 mW for each macro (100 mW for 40 macros). Any drop in the
top's grid and bumps ahead of those points adds to it, so the top must keep
its own share within the chip's budget less this 3%. The logic's power
comes from the testbench's workload run, which has not been measured yet.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 during shift, 0 in functional use. While it is 1, every SRAM chip
       enable is held off.
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain k. Chains 0 to 10 are on ``clk`` and balanced, and chain 11 is
       on ``reg_clk``.

Shift runs at 100 MHz on both clocks, with both resets high. The four reset
synchronizer flops are not on any chain. Chain lengths are recorded with the
run that stitched them.

Throughput
----------

The four lookup ports sustain about 3.25 lookups a cycle at every synonym
rate. The fill, probe and eviction ports together sustain 2.6 operations a
cycle only while no more than about 1.3% of probes are answered synonym, as
in the testbench's workload with 1% of its probes under another virtual
page. With more synonyms, sweeps hold more of the 8 sweep places, and the
eviction port issues fewer evictions and holds ``evict_req_ready`` low for
longer. In the workload runs it was not ready in about 10% of cycles with no
probes under another page and in 46% with 10% of them. The figures, the
counts behind them, their cause and the runs that produced them are given in
the interface specification, section Throughput and synonym rate.
