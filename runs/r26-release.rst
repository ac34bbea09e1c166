Run r26: release 1.2
====================

Run r26 is release 1.2 of the block: the RTL frozen at a01ce22, in which
every macro clock pin is behind its own clock gate, with the layout of run
r25 (``runs/r24-r25-macro-gates-and-hold.rst``) on the outline, pin order
and port budgets of release 1.1. It was built by ``make signoff
SIGNOFF_FLAGS=--release`` in the checkout at commit 0192ec8 with an empty
build folder, so synthesis, the layout, the hand-off views, the whole
sign-off, the project's own checks and the unit proofs all ran from
committed files, and the lock check compared the limits and the locked
testbench with the lock beside the checkout. The run took 58 minutes: the
layout and views 8, the whole sign-off 41, and the project's own checks
and the unit proofs the rest. Its final DEF is byte for byte that of r25
(md5 102d07ec533f244d19fdbce087628728), whose whole sign-off with
``--record`` had renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  electrical   13 of 13 items passed, 822 s
   PASS  slack        39 of 39 items passed, 825 s
   PASS  power        4 of 4 items passed, 1498 s
   PASS  gatesim      24 of 24 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1740 s
   PASS  drc          3 of 3 items passed, 1778 s
   PASS  mutants      2 of 2 items passed, 1866 s
   PASS  clocks       16 of 16 items passed, 2064 s
   PASS  faults       11 of 11 items passed, 381 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sru: 31 passed; not applicable: frozen, antenna, levels
   PASS vt_mix: SLVT 13.6% of 107140 cells, limit 25%
   PASS insertion_delay: SS worst 363.0 ps, limit 380 ps
   PASS insertion_delay: FF worst 253.1 ps, limit 380 ps
   PASS scan_shift: 12 chains, 96 bits each at 10.0 ns
   PASS macro_duty: 40 macros clocked exactly in their enabled cycles
   PASS timing_model: SS 981 ports, 0 values outside 1% or 1 ps, largest
        difference 0.75 ps at probe_rsp_data[3] setup; clk insertion 363.1 ps
        in the model, 363.0 ps reported
   PASS timing_model: FF 981 ports, 0 values outside 1% or 1 ps, largest
        difference 0.44 ps at probe_rsp_data[3] setup
   PASS abstract_grid: M8 3366 layout shapes grown by 0.040 um, M9 1595
        layout shapes grown by 0.040 um, covered exactly
   SBY [init_order] DONE (PASS, rc=0)
   SBY [probe_shadow] DONE (PASS, rc=0)
   SBY [bank_fresh] DONE (PASS, rc=0)
   SBY [arbiter_fair] DONE (PASS, rc=0)

The other checks of the sign-off, and the X check, outline, pin order and
delivered SDC checks, passed too.

Macro clocks
------------

Each macro's gate takes its chip enable, so a macro is clocked in exactly
the cycles that enable it. ``make check-macro-duty`` runs the power
workload (``test=workload,seed=1``) with a monitor in every ``sru_sram``:

.. list-table::
   :header-rows: 1

   * - Class
     - Macros
     - Enable duty
     - Clocked duty, r23
     - Clocked duty, r26
     - Macro power, r26 (Liberty, each)
     - Clock pin, r26 (estimate, each)
   * - reverse-map way
     - 32
     - 24.1%
     - 100%
     - 24.1%
     - 0.91 mW
     - 0.77 mW
   * - remap bank
     - 8
     - 77.2%
     - 100%
     - 77.2%
     - 2.69 mW
     - 2.45 mW

The macro power is the mean of each class in sign-off's
``power/instances.tsv``, which holds the macros' Liberty power alone; the
power check adds the assumed 2.5 mW of each macro on top. The clock pin
column is an estimate: the Liberty gives the pin 1.345 pJ on each edge
with no condition on the chip enable, so a clocked cycle costs 2.69 pJ,
3.18 mW a macro at 847 ps, times the clocked duty. Because the model
charges an idle macro's clock while a compiled SRAM would not, both the
saving below and the r23 figure overstate what an idle macro costs. No
power figure is a target.

.. list-table::
   :header-rows: 1

   * - Power on the workload, TT
     - r23
     - r26
   * - total
     - 278.0 mW
     - 192.4 mW
   * - 40 macros, with the assumed 2.5 mW each
     - 233.7 mW
     - 150.5 mW
   * - macros' Liberty power
     - 133.7 mW
     - 50.5 mW
   * - of which the macro clock pins (estimate)
     - about 127 mW
     - about 44 mW
   * - clock network
     - 14.1 mW
     - 14.1 mW
   * - sequential, combinational
     - not recorded
     - 12.3 mW, 15.5 mW
   * - leakage
     - 5.5 mW
     - 5.4 mW

The 40 macro gates take 0.32 mW. The reverse-map ways are enabled in
about a quarter of the cycles, and the remap banks in three quarters,
since the remap walker fills every bank slot that lookups and installs
leave idle.

Gates by count: 190 clock gates in the synthesized netlist (150 for
register groups and 40 for macros), and 297 in the layout, where the tree
hook copied 107 register-group gates for far taps. 16,283 of the 17,583
synthesized flops and 40 of 40 macro clock pins are behind a gate (r23:
the same flops, no macro pin).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (release 1.1)
     - r26 (release 1.2)
   * - synthesized cells
     - 84,801
     - 85,253
   * - placed cells, cell area
     - 109,776, 15,876 um2
     - 107,140, 15,595 um2
   * - power on the workload
     - 278.0 mW
     - 192.4 mW
   * - setup WNS at SS, func and shift
     - +17.5 ps, +4,410 ps
     - +21.9 ps, +4,325 ps
   * - hold WNS at FF, func and shift
     - +7.7 ps, +7.7 ps
     - +3.1 ps, +3.1 ps
   * - insertion delay at SS, worst, flop mean and spread
     - 351.1, 330.6, 46.9 ps
     - 363.1, 327.8, 69.6 ps
   * - insertion delay at FF, worst, flop mean and spread
     - 241.9, 222.2, 45.5 ps
     - 253.1, 220.4, 57.3 ps
   * - macro clock pin mean at SS and FF
     - 284.0, 190.8 ps
     - 285.3, 193.7 ps
   * - port skew
     - 47.3 ps
     - 49.2 ps
   * - static IR drop
     - 1.96% (13.7 mV)
     - 1.82% (12.8 mV)
   * - SLVT share
     - 17.1%
     - 13.6%
   * - SS model, ``clk`` minimum period
     - 829.4 ps
     - 827.5 ps
   * - FF model, ``clk`` minimum period
     - 562.5 ps
     - 582.6 ps
   * - arcs raised by the margin step
     - none
     - none
   * - clock gates, synthesized and in the layout
     - 150, 249
     - 190, 297
   * - flops and macro clock pins behind a gate
     - 16,283 of 17,583, 0 of 40
     - 16,283 of 17,583, 40 of 40
   * - leaf delay buffers
     - 3,330
     - 3,271
   * - hold buffers in the final layout (needed at FF)
     - 4,755 (1,186)
     - 1,785 (769)
   * - global route overflow, router DRC
     - 3 tracks on 3 gcell edges at the final congestion report, 0
     - 0, 0

The hold buffers by class are in ``runs/r24-r25-macro-gates-and-hold.rst``
(r26 has the layout of r25). The port skew figure is sign-off's
``port_skew_ns``, whose largest item is the register clock's; on ``clk`` the
port registers lie within 32.0 ps of the mean at SS against a bar of
42.35 ps. The flop spread grew because the port register leaves are aimed
20 ps early.

The worst setup path at SS now ends at a probe response counter, from the
response ready of the L2 probe port, through the port buffer and one hold
cell. The input paths lost the 20 ps of the early leaves and gained the
hold cells that left them; ``probe_req_valid`` is no longer the worst path.

.. code-block:: text

   Startpoint: probe_rsp_ready (input port clocked by clk)
   Endpoint: u_probe_port.gen_response.rsp_count[3]$_SDFF_PP0_
      0.4200    0.7538 v input external delay
      0.0341    0.8095 v input1814/Y (BUFx3_ASAP7_75t_SL)
      0.0504    0.8599 v hold31183/Y (HB1xp67_ASAP7_75t_R)
      0.0274    0.8873 v _116309_/Y (AND2x4_ASAP7_75t_SL)
      0.0314    1.0656 ^ _134537_/Y (AO33x2_ASAP7_75t_L)
                1.0656   data arrival time
                0.0219   slack (MET)

The worst hold path at FF runs from a lookup request input, through its
port buffer and one gate, into an entry of the lookup port's queue:

.. code-block:: text

   Startpoint: lookup3_req_data[20] (input port clocked by clk)
   Endpoint: gen_lookup[3].u_lookup_port.queue_request[194]$_DFFE_PP_
      0.0000    0.1970 v input external delay
      0.0205    0.2182 v input1673/Y (BUFx2_ASAP7_75t_R)
      0.0269    0.2451 v _136368_/Y (AO32x1_ASAP7_75t_R)
                0.2451   data arrival time
      0.0016    0.2284 ^ ...queue_request[194]$_DFFE_PP_/CLK
      0.0080    0.2364   clock uncertainty
      0.0057    0.2420   library hold time
                0.0031   slack (MET)

.. image:: images/layout.png
   :width: 480

The picture is the final layout of r26 (standard cells in red, free rows
in green, macros pale).

CI
--

CI on a fresh clone of the release commit 0192ec8 with an empty HOME
(``env HOME= CI=true bash .ci/run``) took 26 minutes and passed 10 of 10
steps:

.. code-block:: text

   ci: ci-function passed
   ci: ci-formal passed
   ci: ci-xcheck passed
   ci: ci-early passed
   ci: ci-floorplan passed
   ci: ci-layout passed
   ci: ci-scan passed
   ci: ci-equiv passed
   ci: ci-pins passed
   ci: ci-abstract passed
   ci: 10 passed, 0 failed

Not checked or left open
------------------------

No top was routed over the abstract. The unit proofs rest on the premises
listed in their README, and the arbiter proof takes bank 12 only. The
clock-pin power is an estimate on the macro model. 1,016 hold buffers are
not needed on the routed block, added where the repair's estimate at global
route missed hold, and the cause of that gap was not found. Hold at FF has
3.1 ps of margin.
