Synonym remap unit integration
==============================

``sru`` is delivered as one routed hard block for each core, placed with its
west edge against the load-store unit and its east edge toward the L2
controller. Its outline, fixed at RTL freeze, is 364.932 x 316.440 um
(115,479 um2, aspect 1.153). The block uses M1 to M7 for its signals, and
its LEF obstructs M1 to M7 over the whole outline. M8 and M9 over the outline
carry the chip grid. The top may route its own signals over the block only on
M8 and M9, between the grid's straps, and routes none on M7 or below. On M8
and M9 the LEF obstructs only the straps and their vias, each grown by the
layer's minimum spacing, as Hand-off views describes.

Pins
----

Every signal pin stands at a fixed place given by the pin order file
(``views/sru.pins``), one line a pin with its edge, layer, centre along the
edge and width and depth, in um. The order was taken from run r20 and has
been fixed since, and the layout places every pin from the file, so later
runs do not move them. ``make check-pin-order`` compares the routed DEF and
an abstract written from the same database with the file, and runs in CI.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place, along the edge
     - Ports
     - Pins
     - Layers
   * - west
     - south spine mouth, y = 86.03 to 114.64 um
     - ``lookup0_*``, ``lookup1_*``
     - 242
     - M4 (156), M6 (86)
   * - west
     - north spine mouth, y = 202.67 to 228.11 um
     - ``lookup2_*``, ``lookup3_*``, ``replay_*``
     - 304
     - M4 (194), M6 (110)
   * - east
     - south spine mouth, y = 112.02 to 114.64 um
     - ``evict_*``
     - 43
     - M4 (28), M6 (15)
   * - east
     - north spine mouth, y = 202.64 to 230.42 um
     - ``fill_*``, ``probe_*``
     - 286
     - M4 (177), M6 (109)
   * - south
     - below column 3, x = 159.76 to 205.16 um
     - ``clk`` (x = 182.46 um), ``reg_clk``, resets, register port, scan
     - 108
     - M5

M4 pins are 0.024 um wide and 0.084 um deep, M6 pins 0.032 um wide and
0.070 um deep, and M5 pins 0.024 um wide and 0.084 um deep. The block has 983
signal pins.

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

The insertion delay from the ``clk`` pin, with the late derate of the
constraints, is measured on each routed design by
``checks/insertion_delay.sh``. The macro clock pins, each behind its own
clock gate, are clocked ahead of the flops on purpose, so that the macros'
50 ps input hold time is met by the clock (block specification, Clocking).
The flops' spread includes the register leaves that take input ports, which
are aimed 20 ps ahead of the others.

.. list-table:: Insertion delay of ``clk``, worst and mean, in ps
   :header-rows: 1

   * - Design
     - Flops, SS
     - Macros, SS
     - Flops, FF
     - Macros, FF
     - Run
   * - ``sru``
     - 367.9, 333.7
     - 308.7, 292.1
     - 260.1, 228.6
     - 219.3, 202.3
     - r28
   * - ``sru_rm8``
     - 352.3, 326.8
     - 294.7, 284.0
     - 246.6, 224.2
     - 207.0, 195.8
     - r30e
   * - ``sru_eco1``
     - 378.0, 341.4
     - 329.5, 302.4
     - 268.6, 234.6
     - 234.9, 210.3
     - r36

The top balances the ``clk`` pin of each unit so that the mean arrival at
the block's registers matches the arrival at the port registers of the
load-store unit and the L2. Each delivered SDC names the register nearest
that mean and gives its early and late arrival at its corner, and the
Liberty models carry the same insertion delay on their ``clk`` pin.

.. list-table:: Mean ``clk`` arrival at the block's registers, early and late, in ps
   :header-rows: 1

   * - Design
     - SS
     - FF
   * - ``sru``
     - 286.106, 334.337
     - 197.635, 228.720
   * - ``sru_rm8``
     - 280.174, 327.238
     - 193.586, 224.308
   * - ``sru_eco1``
     - 292.327, 342.191
     - 203.162, 234.292

The late arrivals at FF differ between the designs by up to 10.0 ps, more
than the hold slack at FF of any of them (+4.9 to +5.2 ps), so a chip that
replaces one design by another balances its clock again.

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

The constraints of the block itself apply these budgets through the sign-off
command's SDC procedure ``at_mean_arrival``, which the top-level tools do not
have. The delivered SDCs (``views/sru_func_ss.sdc``, ``sru_func_ff.sdc``,
``sru_shift_ss.sdc`` and ``sru_shift_ff.sdc``) are generated from the routed
block by ``views/delivered_sdc.tcl`` and carry the mean arrival as numbers:
each names the register nearest the mean arrival and gives its early and late
arrival at that corner (Clocks and resets). ``make check-delivered-sdc-ss`` and
``check-delivered-sdc-ff`` time the routed block with both SDCs and compare
the worst setup and hold slack of every port, within 0.5 ps.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/sru/handoff/``. The LEF, the Liberty models, the delivered SDCs, the
pin order and the spare cell list are also committed in ``views/``, and
sign-off compares them with the ones just built. The GDS, SPEF and routed
netlist are built only, never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents and check
   * - GDS
     - ``sru.gds``
     - layout merged with the standard cells and macros, judged by sign-off's
       DRC and LVS
   * - LEF
     - ``sru.lef``
     - abstract with the pins, the supply pins, obstructions over the whole
       outline on M1 to M7 and over the grid straps on M8 and M9.
       ``make check-abstract-grid`` compares the M8 and M9 shapes with the
       routed layout
   * - Liberty
     - ``sru_{func,shift}_{ss,ff}.lib``
     - timing models of each mode at SS and FF, written one mode and
       corner a session from the delivered SDC without driving cells.
       ``make check-model-ss`` and ``check-model-ff`` (function) and
       ``check-model-shift-ss`` and ``check-model-shift-ff`` (shift) time a
       wrapper around the model with the delivered SDC of its mode and
       compare each port's setup, hold and clock-to-output figures with the
       routed block, within 1% or 1 ps, and the ``clk`` insertion delay with
       the insertion delay report
   * - netlist
     - ``sru.v``
     - routed netlist with scan stitched and the spare cells
   * - SPEF
     - ``sru.spef``
     - parasitics of the routed block. The kit has one set of extraction
       rules, so one file serves both corners
   * - SDC
     - ``sru_{func,shift}_{ss,ff}.sdc``
     - the constraints of each mode and corner with the mean clock arrival
       written in, checked as Timing describes
   * - pin order
     - ``sru.pins``
     - every signal pin's edge, layer, place and size
   * - spare cells
     - ``sru.spares``
     - every spare cell with its master and place

On M8 and M9 the block draws only the chip grid: straps 1.6 um wide (M8
horizontal, M9 vertical), VDD and VSS in turn 6.25 um apart, and the vias
where they cross and where M7 meets M8. The abstract obstructs each of these
shapes grown on every side by the layer's minimum spacing in the technology
LEF, 0.040 um, and leaves the rest of the two layers open, 4.57 um between
neighbouring obstructions. The M9 straps and the M8 strap ends at the east
and west edges are also VDD and VSS pins. The technology LEF sets
``USEMINSPACING OBS OFF``, so the top's router spaces its wires from an
obstruction by the obstruction's own width. Beside a strap this is the
wide-metal rule, 1.0 um along a parallel run of 1.8 um or more, counted from
the obstruction's edge. The cut
layers are not obstructed. The top cannot place a V7 cut over the block,
because M7 is obstructed there, and a V8 cut of the top lies inside its own
M8 and M9, which stay clear of the grown straps, so it stands at least
0.08 um from every V8 cut of the block, against the 0.057 um cut spacing.

The function models (``sru_func_ss.lib``, ``sru_func_ff.lib``) serve
functional timing at SS and FF, with ``clk`` at 847 ps. The shift models
(``sru_shift_ss.lib``, ``sru_shift_ff.lib``) serve scan shift at 100 MHz on
both clocks with ``scan_en`` held high. A model must be timed with the
delivered SDC of its own mode and corner, because the mean clock arrivals
differ between the modes (for ``reg_clk`` at SS, 67.0 ps early and 79.7 ps
late in function against 18.9 ps and 23.0 ps in shift). Each model holds
the arrivals of its own mode only.

In the shift models ``scan_en`` is a constant, as it is in the function
models, so neither model times it and the top must time its change between
shift and capture itself. It holds the SRAM chip enables off, so the SRAMs
are idle and no path ends at a chip enable. The case analysis removes only
the paths that it makes constant. The setup and hold arcs of the scan flops
do not depend on the scan enable, so the functional ports keep their arcs in
a shift model, timed against the 5 ns shift budgets. These arcs are no check
of functional timing, which only the function models give. Both resets are
held high in shift, and in either mode the top takes the reset budget from
Clocks and resets, as below.

The model writer times the internal ``CON`` to ``SN`` arc of the library's
two-output cells, the full adder ``FAx1`` and the half adder ``HAxp5``, too
short: by up to 55.7 ps on one cell (``tools/model_probe``). Release 1.0
carried a raised input arc and a minimum ``clk`` period of 851.6 ps for that
reason. Synthesis now bars ``FAx1``, and ``HAxp5`` was already barred, so
the netlist holds no cell with two outputs. After each model is written,
the build still times every port of the block and of the model, and raises
an input's setup or hold constraints by the difference wherever the model
is more than 1 ps optimistic, marking each such arc by a comment in the
file. On the release layout it raises none. The minimum ``clk`` period that
each model carries is at most 847 ps, and the model check fails where it is
not.

Reset recovery through ``rst_n`` and ``reg_rst_n`` is checked in the block
against a maximum delay that ignores clock latency, which the model cannot
express, so the top takes the reset budget from Clocks and resets and not
from the model.

Power
-----

The block carries the chip grid's M8 and M9 straps over its outline and
connects to them through its own M5 to M7 straps. The straps repeat every
12.5 um. Their centre lines, counted from the block's origin, are given
below, on M8 in y and on M9 in x.

.. list-table::
   :header-rows: 1

   * - Rail
     - M8 (y)
     - M9 (x)
   * - VSS
     - 3.0 + 12.5n um, 3.0 to 315.5
     - 3.0 + 12.5n um, 3.0 to 353.0
   * - VDD
     - 9.25 + 12.5n um, 9.25 to 309.25
     - 9.25 + 12.5n um, 9.25 to 359.25

The top's grid must run on the same 12.5 um period, with VSS at 3.0 um and
VDD at 9.25 um past each multiple of 12.5 um from the top's origin, and the
block's origin must be placed at a whole multiple of 12.5 um in x and in y.
A block placed off that period puts the top's VDD straps onto the block's
VSS strap ends at the edges.

The block's supply is taken at the M9 feed points, which assume each rail's bumps on a 50 um pitch under
16 um pads, about 42 points per rail. A different bump pattern over the
block requires the block's drop to be computed again.

On the testbench's workload at the typical corner, sign-off measured the
power below (with the 40 macros at their assumed 2.5 mW each plus their
Liberty power). Each macro is clocked only in the cycles that enable it,
about a quarter of the cycles for a reverse-map way and three quarters for
a remap bank on this workload. The macro Liberty charges 1.345 pJ on each
clock edge whatever the chip enable, so its clock pin accounts for most of
the macros' Liberty power, and an idle compiled SRAM would cost less than
this model says. The worst static drop is given with the M9 feed points
held at the full supply.

.. list-table::
   :header-rows: 1

   * - Design
     - Total
     - Macros
     - Clock network
     - Leakage
     - Worst static drop
     - Run
   * - ``sru``
     - 194.3 mW
     - 148.8 mW
     - 14.8 mW
     - 5.4 mW
     - 2.00% (14.0 mV, VSS)
     - r36
   * - ``sru_rm8``
     - 188.0 mW
     - 147.2 mW
     - 13.4 mW
     - 5.4 mW
     - 2.25% (15.8 mV, VSS)
     - r36
   * - ``sru_eco1``
     - 207.2 mW
     - 153.6 mW
     - 18.0 mW
     - 5.5 mW
     - 2.24% (15.7 mV, VSS)
     - r36

The block takes 3% of the supply for its own static drop on
each rail. Any drop in the top's grid and bumps ahead of those points adds
to it, so the top must keep its own share within the chip's budget less this
3%. Because the macro models carry no power of their own, both figures are
estimates.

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
     - chain k. Chains 0 to 10 are on ``clk`` and balanced, with 1,593 or
       1,594 flops, and chain 11 holds the 51 ``reg_clk`` flops.

Shift runs at 100 MHz on both clocks, with both resets high. The four reset
synchronizer flops and the 68 spare flops are not on any chain. The chains
are stitched by location and then put in clock leaf order after the tree is
built, so their order changes with each layout run. The order of the
delivered layout is in ``build/sru/scan_chains.txt`` of that run, which
``make check-scan-shift`` shifts through.

Spare cells
-----------

The block carries 884 spare cells for metal-only changes, in 34 clusters
about 40 um apart along the west and east strips, both spines and the open
slot. Each cluster holds 4 each of NAND2, NOR2 and INV, 2 each of BUF, AOI22,
OAI22 and AO22, 2 scan flops on ``clk`` and 4 TIELO cells that tie every
spare input low. Outputs are open. They take 96 um2 (0.6% of the
standard-cell area) and add the clock pins of 68 flops and the leakage of
the cells to the power above. ``views/sru.spares`` lists each with its
place, and the block specification, Spare cells, gives the rule.

Throughput
----------

The four lookup ports sustain about 3.25 lookups a cycle at every synonym
rate. On uniformly random pages the fill, probe and eviction ports together
sustain about 2.73 operations a cycle. Once more than about 1.5% of probes
are answered synonym (a core that misses under a second virtual page of a
page that the L2 holds), sweeps hold more of the 8 sweep places, the
eviction port issues fewer evictions and holds ``evict_req_ready`` low for
longer, and the figure falls below 2.6. In the workload runs the port was
not ready in about 12% of the cycles on uniformly random pages and in 78%
with 5% of probes under a second page in the steady state, where ``sru``
gives about 2.13 operations a cycle and ``sru_eco1`` about 2.70. The figures, the
counts behind them, their cause and the runs that produced them are given in
the interface specification, section Throughput and synonym rate.

Derivative ``sru_rm8``
----------------------

``sru_rm8`` is the same unit built with 8 reverse-map banks (block
specification, Derivative at 8 reverse-map banks). It is a hard block of
its own with the ports, clocks, modes, port budgets, layers, grid and pin
order by edge of ``sru``, on an outline of 354.132 x 312.120 um
(110,532 um2, aspect 1.135). Its views carry its design name
(``sru_rm8.lef``, ``sru_rm8_{func,shift}_{ss,ff}.lib`` and ``.sdc``,
``sru_rm8.pins``, ``sru_rm8.spares``, and the built ``sru_rm8.gds``,
``.v`` and ``.spef``) and are checked as those of ``sru`` are. The cell in
them is named ``sru`` as well, so a chip takes one of the two blocks and
never both in one library.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place, along the edge
     - Ports
     - Pins
     - Layers
   * - west
     - south spine mouth, y = 84.88 to 113.48 um
     - ``lookup0_*``, ``lookup1_*``
     - 242
     - M4 (156), M6 (86)
   * - west
     - north spine mouth, y = 199.40 to 224.84 um
     - ``lookup2_*``, ``lookup3_*``, ``replay_*``
     - 304
     - M4 (194), M6 (110)
   * - east
     - south spine mouth, y = 110.86 to 113.48 um
     - ``evict_*``
     - 43
     - M4 (28), M6 (15)
   * - east
     - north spine mouth, y = 199.38 to 227.15 um
     - ``fill_*``, ``probe_*``
     - 286
     - M4 (177), M6 (109)
   * - south
     - x = 154.33 to 199.74 um
     - ``clk`` (x = 177.04 um), ``reg_clk``, resets, register port, scan
     - 108
     - M5

The M8 and M9 straps keep the offsets of ``sru`` from the block's origin:
VSS at 3.0 + 12.5n um (M8 3.0 to 303.0, M9 3.0 to 353.0) and VDD at
9.25 + 12.5n um (M8 9.25 to 309.25, M9 9.25 to 346.75). The block's origin
must lie on the same 12.5 um period.

The derivative sustains at least 2.5 lookups and 2.4 reverse-map operations
a cycle on the testbench's workload, against 3.0 and 2.6 for ``sru``, with
the same 6-cycle lookup latency (interface specification, Throughput at 8
reverse-map banks).

Functional ECO ``sru_eco1``
---------------------------

``sru_eco1`` is ``sru`` with 28 sweep places and evictions that wait in the
port rather than reserve a place (interface specification, Eviction without
a place reservation). Its outline, pins, pin order, layers, grid, clocks,
modes and port budgets are those of ``sru``, and its abstract
(``views/sru_eco1.lef``) is byte for byte ``views/sru.lef``, so a chip that
took ``sru`` of release 1.4 keeps its floorplan, its top-level routing to
the block and its grid. The cell in every view is named ``sru``.

The layout inside the outline is new (run r36), so a chip that takes
``sru_eco1`` in place of ``sru`` replaces these views: the GDS, the routed
netlist and its SPEF, the four timing models and the four delivered SDCs,
and the spare cell list, which names the spares of the new placement. The
pin order file keeps every pin's edge, layer and place, and only its title
line differs. The scan chains keep their ports and clocks, with 1,770 or
1,771 flops on each of the 11 ``clk`` chains (1,593 or 1,594 in ``sru``)
and 51 on the ``reg_clk`` chain, so the chip's scan patterns are generated
again from ``build/sru_eco1/scan_chains.txt``. Its clock arrivals differ
from those of ``sru`` (Clocks and resets), so the chip balances its clock
again.

In the steady state at 5% of probes under a second virtual page (5.8% of
probes answered synonym) the unit gives about 2.70 reverse-map operations a
cycle on the testbench's workload, against about 2.13 for ``sru``, with the
lookup figures and latency of ``sru`` (interface specification, Throughput
and synonym rate).
