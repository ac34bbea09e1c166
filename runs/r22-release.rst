Run r22: release 1.0
====================

Run r22 is the release of the block. It was built by
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout with an empty
build folder, so synthesis, the layout, the hand-off views, the whole
sign-off and the project's own checks all ran from committed files. Of the
layout scripts only the floorplan check changed after run r21, and the
layout came out the same. Its DEF is byte for byte the one that
``make final`` rebuilt earlier the same day in the working build folder,
whose 5,203 hold buffers and slack equal those of r21.

Changes since run r21
---------------------

The SS timing model failed its check on one port in run r21. The model
writer timed the setup of ``lookup2_req_valid`` 5.9 ps short: the block's
worst path from that port runs through a full adder's carry output into its
own sum output, and the model lost that arc's delay. ``tools/model_probe``
shows the same on three cells (13.3 ps short through the adder, 2.6 ps long
with a NAND gate and an inverter in its place). The build now times every
port of the routed block and of each model just written, and raises an
input's setup or hold arcs by the difference wherever the model is more
than 1 ps optimistic (``views/model_margin.sh``). An optimistic output, or a
difference over 20 ps, stops the build. On this layout the SS model has
that one arc raised, by 5.86 ps, and the FF model none.

.. list-table::
   :header-rows: 1

   * - Check
     - r21
     - r22
   * - ``check-model-ss``
     - FAIL, 1 value outside, 5.86 ps at ``lookup2_req_valid`` setup
     - PASS, largest difference 0.80 ps
   * - ``check-model-ff``
     - PASS, largest difference 0.43 ps
     - PASS, largest difference 0.43 ps
   * - ``signoff/pending``
     - one row, ``check-model-ss``
     - removed

The testbench now also fails when any request ready is high in the first
258 edges after ``rst_n`` rises (two synchronizer edges and 256 init rows).
The twelve runs pass; with the init flag released one row early in a copy
of the RTL, all twelve failed at edge 258.

The timing checks read the corner libraries and the layout from one script
(``checks/asap7.tcl``), and gave the same results afterwards.

First release run
-----------------

The first release run, r22a at commit 9d47bce, took 59 minutes from the
empty build folder. Every check passed but one fault:

.. code-block:: text

   ERROR faults       7 of 8 items passed, 339 s
           error equiv_crossed_enables: the command fails without the fault:
           make[1]: *** [Makefile:101: build/sru/place.v] Error 2
   SIGNOFF FAIL sru (not signed off): 30 passed; failed: faults

The layout equivalence fault takes the placed netlist as its golden, which
only ``make place`` and CI's equivalence step wrote. Earlier whole runs had found it left in the build
folder. ``make signoff`` now builds it (commit ae29e4c), and r22b repeated
the whole run from an empty build folder again.

Release run
-----------

The release run, r22b at commit ae29e4c, took 59 minutes from the empty
build folder: synthesis and layout 3.5 minutes, the views 3, the whole
sign-off 43 and the project's own checks 10. The views' margin step raised
the same single arc as before (``lookup2_req_valid`` setup by 5.86 ps).

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 490 s
   PASS  slack        42 of 42 items passed, 754 s
   PASS  gatesim      24 of 24 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 1733 s
   PASS  mutants      2 of 2 items passed, 1804 s
   PASS  clocks       16 of 16 items passed, 2169 s
   PASS  faults       8 of 8 items passed, 407 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sru: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of run r21: setup +24.8 ps (func, SS), hold +9.2 ps
(FF), 277.3 mW, IR drop 2.18% (15.3 mV), port skew 45.7 ps, cell area
15,869 um2, 111,721 placed cells. Mutants were caught at 96.7% (29 of 30)
and 90% in control logic (18 of 20), with the ``test=stalls`` run in.

The project's own checks on the same build:

.. code-block:: text

   PASS xcheck netlist: 405 samples, no control output unknown
   PASS vt_mix: SLVT 12.4% of 111721 cells, limit 25%
   PASS outline: routed, 364.93 x 316.44 um, aspect 1.153, utilization 62.9%
   PASS insertion_delay: SS worst 362.3 ps, limit 380 ps
   PASS insertion_delay: FF worst 251.7 ps, limit 380 ps
   PASS scan_shift: 12 chains, 96 bits each at 10.0 ns
   PASS pin order: 983 pins of views/sru.pins match build/sru/final.def,
        build/checks/pins/abstract.lef
   PASS delivered_sdc: SS func compared 983 ports, largest difference
        0.0010 ps, 0 values over 0.5 ps; shift compared 983 ports, largest
        difference 0.0010 ps, 0 values over 0.5 ps
   PASS delivered_sdc: FF func compared 983 ports, largest difference
        0.0005 ps, 0 values over 0.5 ps; shift compared 983 ports, largest
        difference 0.0005 ps, 0 values over 0.5 ps
   PASS timing_model: SS 981 ports, 0 values outside 1% or 1 ps, largest
        difference 0.80 ps at lookup0_rsp_valid setup; clk insertion 362.4 ps
        in the model, 362.3 ps reported
   PASS timing_model: FF 981 ports, 0 values outside 1% or 1 ps, largest
        difference 0.43 ps at fill_req_ready setup; clk insertion 251.8 ps
        in the model, 251.7 ps reported

CI in a fresh clone of 9d47bce with an empty HOME passed 8 of 8 steps in
31 minutes. Commit ae29e4c changes only the prerequisites of
``make signoff``, which CI does not call.

What failed or was left open
----------------------------

* The SS model carries a minimum ``clk`` period of 851.6 ps. It comes from
  the layout tool's timer, which gives the full adder's arcs longer delays
  than OpenROAD does: it times the path into bit 31 of event counter 8 at
  -4.6 ps, where OpenROAD finds +41.8 ps and sign-off's worst path in the
  block is +24.8 ps. The arc is named in the integration notes and left as
  written.
* The model margin corrects the model against the routed block as the
  layout tool times both, so the model check that follows compares the
  raised arc with the figure that raised it. The check still judges every
  other arc, the outputs and the clock insertion, and it failed on a model
  with one arc made 20 ps longer.
* The new ready check counts edges as Verilator orders them. Where
  ``rst_n`` rises exactly on a clock edge, another simulator could move the
  count by one edge.
* Mutants 28, 100 and 103 survive, as ``runs/mutant-survivors.rst``
  describes. The 2,090 hold buffers on port inputs are unchanged.

.. image:: images/layout.png
   :width: 480
