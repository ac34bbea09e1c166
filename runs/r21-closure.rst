Run r21: fixed pins, spare cells and hold buffers at their cause
================================================================

Run r21 is the layout that the hand-off views are cut from. Against run r20
it changes four things, all in the layout scripts (the RTL is frozen at
f028b1b):

* Every pin is placed from the committed pin order (``views/sru.pins``),
  written once from the pins of r20, as fixed, and none is left to the pin
  placer.
* 34 clusters of 26 spare cells (884 cells, 96 um2) are placed after global
  placement along the strips, spines and open slot.
* The macro clock pins are aimed 50 ps ahead of the register leaves.
* Scan chains are put in clock leaf order from the latest leaf to the
  nearest leaf that arrives no more than 12 ps later.

Three layouts were made (about 4 minutes each at 8 threads). r21a had the
first three changes and a scan order in 8 ps steps of arrival, r21b the
nearest-leaf order with a 6 ps step, and r21c, the final one, a 12 ps step,
which the scan flop's clock-to-output delay of about 35 ps at FF covers.
The macro clock change removed most of the hold buffers. The scan order
changed them little, since most scan hops had already been in leaf order.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Setup, func SS
     - Hold, FF
     - Scan flop-to-flop length
   * - r20
     - 8,780
     - +15.2 ps
     - +8.7 ps
     - not measured
   * - r21a
     - 5,266
     - +18.5 ps
     - +9.3 ps
     - 62.2 mm
   * - r21b
     - 5,241
     - +21.8 ps
     - +9.1 ps
     - 57.1 mm
   * - r21c
     - 5,203
     - +24.8 ps
     - +9.2 ps
     - 54.0 mm

Slack is from ``signoff run --only slack,electrical`` on each layout. The
location order of the stitch gives 31.0 mm, so ordering by leaf costs about
23 mm of scan wire (1.5% of the block's 1,588 mm).

Hold buffers by class
---------------------

``make hold-classes`` traces every chain of hold buffers to the endpoint whose
hold needs it most. The table gives the flow's view (the routed constraints
with ``scan_en`` free, as the repair saw them) at FF, with the median skew
(capture less launch clock arrival) and data delay of the buffered paths.
"Needed" counts the buffers whose path would miss hold without them.

.. list-table::
   :header-rows: 1

   * - Class
     - r20 count (needed)
     - r20 skew, data (ps)
     - r21c count (needed)
     - r21c skew, data (ps)
   * - macro inputs
     - 4,725 (2,418)
     - 47.9, 165.0
     - 1,630 (61)
     - 15.5, 145.8
   * - port inputs
     - 2,058 (1,061)
     - 51.6, 110.9
     - 2,090 (1,076)
     - 40.2, 105.2
   * - scan hops in shift
     - 553 (103)
     - 17.4, 57.6
     - 479 (53)
     - 16.1, 58.6
   * - register to register, one leaf
     - 536 (0)
     - 0, 70.7
     - 273 (0)
     - 0, 72.0
   * - register to register, across taps
     - 448 (10)
     - 49.6, 126.0
     - 413 (0)
     - 43.7, 125.8
   * - port outputs
     - 440 (0)
     - 36.5, 121.8
     - 299 (0)
     - 23.9, 108.8
   * - register to register, across trees under one tap
     - 12 (0)
     - 14.2, 64.6
     - 14 (0)
     - 13.9, 90.4
   * - reset and synchronizer
     - 8 (6)
     - 44.2, 130.3
     - 5 (0)
     - 64.8, 166.3
   * - total
     - 8,780 (3,598)
     - 
     - 5,203 (1,190)
     - 

Macro inputs were the largest class. Every SRAM input must hold for 50 ps
after the SRAM clock, and the SRAM clock arrived a median 48 ps after the
bank registers that launch its write data and address, because each macro
clock pin was delayed up to the registers' 97th-percentile target. A
write-data pin typically carried six or seven hold buffers. With the macro
clocks aimed 50 ps ahead of that target they arrive about 42 ps ahead of the
flops on average (287.0 ps against 329.0 ps at SS), the median skew fell to
15.5 ps, and only 61 buffers of the class are still needed.

Port inputs are now the largest class and are not reduced. The constraints
let an input change at the mean clock arrival (minimum input delay 0, a
figure of the specification's port budgets), and the registers that capture
the lookup 2 and 3, fill and probe requests are clocked about 40 to 50 ps
after the mean. Every such input therefore needs about 50 ps of delay before
its first register, for example ``lookup2_req_data[20]`` to
``gen_lookup[2].u_lookup_port.queue_row[0]`` (skew 56.8 ps, data 86.6 ps at
FF in r20). Clocking the port registers early would cost the same amount of
setup on the 340 and 420 ps input budgets, where the worst setup path of the
block already starts (``probe_req_valid``), so the class was left as it is.

Scan hops fell from 553 to 479 buffers. The remaining ones are hops between
gated trees under one tap and between taps, where the chain must cross from
one leaf group to another; in sign-off's shift mode only 7 of them have a
hold check left. The 273 buffers on register paths under one leaf are on the
self loops of enable flops and are not needed at sign-off. They, and most of
the padding above the 5 ps margin, come from the hold repair at global
routing, which keeps slack in hand at ends that already meet the margin
(2,606 of the 4,509 buffers that it added in r21c came after its worst hold
slack had passed the margin). That allowance was not changed, since it is a
margin and the remaining classes are not caused by a clock structure.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21 (r21c)
   * - cells placed (without fill and taps)
     - 114,996
     - 111,721, with 884 spare cells
   * - cell area
     - 16,071 um2
     - 15,869 um2
   * - power on the workload
     - 277.6 mW
     - 277.3 mW
   * - setup slack, func SS
     - +15.2 ps
     - +24.8 ps
   * - hold slack at FF, func and shift
     - +8.7 ps
     - +9.2 ps
   * - insertion delay at SS, flops: worst, mean, spread
     - 364.1, 335.0, 58.6 ps (all sinks)
     - 362.3, 329.0, 58.2 ps (macros 287.0 mean)
   * - insertion delay at FF, worst
     - 254.1 ps
     - 251.7 ps
   * - port skew (sign-off figure)
     - 47.2 ps
     - 45.7 ps
   * - static IR drop
     - 2.24% (15.7 mV)
     - 2.18% (15.3 mV)
   * - hold buffers, leaf delay buffers
     - 8,780, 3,417
     - 5,203, 3,102

Sign-off
--------

``signoff run signoff/sru.toml --record`` at commit 4dcaa37 took 35
minutes. A first whole run at e669bec passed every check but faults, whose
timing model fault was planted in the SS model, whose check fails on a clean
copy; the fault was moved to the FF model.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  slack        42 of 42 items passed, 655 s
   PASS  rtl          6 of 6 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  clocks       16 of 16 items passed, 1751 s
   PASS  faults       8 of 8 items passed, 333 s
   SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, levels, record
   figures: setup_slack_ns=0.024809 hold_slack_ns=0.00923 power_mw=277.33

The worst hold path at FF runs from ``u_rm_xbar.gen_arbiter[13].granted[1]``
to ``gen_arbiter[12].granted[1]`` (+11.8 ps in the report's first path).
The own checks (``make -k checks``) on the same layout:

.. code-block:: text

   PASS insertion_delay: SS worst 362.3 ps, limit 380 ps
   PASS insertion_delay: FF worst 251.7 ps, limit 380 ps
   PASS scan_shift: 12 chains, 96 bits each at 10.0 ns
   PASS pin order: 983 pins of views/sru.pins match build/sru/final.def
   PASS delivered_sdc: SS func and shift, largest difference 0.0010 ps
   PASS timing_model: FF 981 ports, largest difference 0.43 ps
   FAIL timing_model: SS 981 ports, 1 values outside 1% or 1 ps,
        largest difference 5.86 ps at lookup2_req_valid setup

CI in a fresh clone of 4dcaa37 with an empty HOME took 25 minutes and
passed 7 of 8 steps. The floorplan check counted the 68 spare flops as scan
flops missing from the chains; it now counts them apart (the commit after
4dcaa37), and passed by hand on the same placement. CI was not run again.

What failed or was left open
----------------------------

* The SS timing model is 5.9 ps optimistic on the setup of
  ``lookup2_req_valid`` (64.2 ps against 58.4 ps in the routed block), so
  ``check-model-ss`` fails on that port. It stands in ``signoff/pending``.
* The SS timing model carries a minimum ``clk`` period of 851.6 ps from the
  layout tool's own timer, against sign-off's 24.8 ps of setup slack at
  847 ps. A timing model written by OpenROAD instead had no such arc but
  differed from the block by up to 21 ps on the port arcs, so the layout
  tool's model was kept and the arc is named in the integration notes.
* The port input class of hold buffers (2,090) is unchanged, for the reason
  above.
* The pin order file was written from r20. Its M6 pins are 0.070 um deep
  where r20's pin placer had drawn 0.069 um, because the layout draws a pin
  symmetric about its centre. It was rewritten once from the first r21
  layout with the same edges, layers, positions and widths.

.. image:: images/layout.png
