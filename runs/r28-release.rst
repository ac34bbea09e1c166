Run r28: release 1.3
====================

Run r28 is release 1.3 of the block: the RTL of release 1.2 (frozen at
a01ce22) with the layout of run r27d (``runs/r27-estimates-and-extraction.rst``),
on the outline, pin order and port budgets of release 1.2. It was built by
``make signoff SIGNOFF_FLAGS=--release`` in the checkout at commit c59bc9e
with an empty build folder, so synthesis, the layout, the hand-off views,
the whole sign-off, the project's own checks and the unit proofs all ran
from committed files, and the lock check compared the limits and the locked
testbench with the lock beside the checkout. The run took 75
minutes: the layout and views 12, the whole sign-off 51, and the project's
own checks and the unit proofs the rest. The CI run of the same commit
ran beside its last 5 minutes. Its final DEF is byte for byte
that of r27d (md5 1ef77b15b141f1089044463c01ee54d1), whose sign-off with
``--record`` had renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  slack        39 of 39 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 1702 s
   PASS  routing      6 of 6 items passed, 1837 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  power        4 of 4 items passed, 1980 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 2231 s
   PASS  clocks       16 of 16 items passed, 2640 s
   PASS  faults       12 of 12 items passed, 436 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sru: 31 passed; not applicable: frozen, antenna, levels
   PASS vt_mix: SLVT 13.8% of 105632 cells, limit 25%
   PASS insertion_delay: SS worst 367.9 ps, limit 380 ps
   PASS insertion_delay: FF worst 260.1 ps, limit 380 ps
   PASS scan_shift: 12 chains, 96 bits each at 10.0 ns
   PASS macro_duty: 40 macros clocked exactly in their enabled cycles
   PASS delivered_sdc: SS func compared 983 ports, largest difference
        0.0005 ps, 0 values over 0.5 ps; shift compared 983 ports, largest
        difference 0.0010 ps, 0 values over 0.5 ps
   PASS timing_model: SS func 981 ports, 0 values outside 1% or 1 ps,
        largest difference 0.79 ps at probe_rsp_data[4] setup; clk insertion
        368.0 ps in the model, 367.9 ps reported
   PASS timing_model: FF func 981 ports, 0 values outside 1% or 1 ps,
        largest difference 0.48 ps at lookup3_req_ready setup
   PASS timing_model: SS shift 981 ports, 0 values outside 1% or 1 ps,
        largest difference 0.79 ps at probe_rsp_data[4] setup
   PASS timing_model: FF shift 981 ports, 0 values outside 1% or 1 ps,
        largest difference 0.48 ps at lookup3_req_ready setup
   PASS abstract_grid: M8 3366 layout shapes grown by 0.040 um, M9 1595
        layout shapes grown by 0.040 um, covered exactly
   SBY [init_order] DONE (PASS, rc=0)
   SBY [probe_shadow] DONE (PASS, rc=0)
   SBY [bank_fresh] DONE (PASS, rc=0)
   SBY [arbiter_fair] DONE (PASS, rc=0)

The other checks of the sign-off, the X check, the outline and pin order
checks and the delivered SDC check at FF passed too.

.. image:: images/layout-r27.png

The picture is the final layout (standard cells in red, free rows in
green, macros pale). It differs from r26's only in the hold and repair
cells.

Before and after
----------------

Figures of r26 and of r28. The insertion delays, macro pin means and the
model figures of r28 are timed on OpenRCX parasitics, which the flow now
extracts, and those of r26 on the router's own extraction, so part of
their change comes from the extractor (r27).

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (release 1.2)
     - r28 (release 1.3)
   * - synthesized cells
     - 85,253
     - 85,253
   * - placed cells, cell area
     - 107,140, 15,595 um2
     - 105,632, 15,477 um2
   * - power on the workload
     - 192.4 mW
     - 192.0 mW
   * - setup WNS at SS, func and shift
     - +21.9 ps, +4,325 ps
     - +13.4 ps, +4,326 ps
   * - hold WNS at FF, func and shift
     - +3.1 ps, +3.1 ps
     - +5.1 ps, +5.1 ps
   * - insertion delay at SS, worst, flop mean and spread
     - 363.1, 327.8, 69.6 ps
     - 367.9, 333.7, 71.3 ps
   * - insertion delay at FF, worst, flop mean and spread
     - 253.1, 220.4, 57.3 ps
     - 260.1, 228.6, 63.5 ps
   * - macro clock pin mean at SS and FF
     - 285.3, 193.7 ps
     - 292.1, 202.3 ps
   * - port skew
     - 49.2 ps
     - 49.7 ps
   * - static IR drop
     - 1.82% (12.8 mV)
     - 1.82% (12.7 mV)
   * - SLVT share
     - 13.6%
     - 13.8%
   * - SS model, ``clk`` minimum period
     - 827.5 ps
     - 811.0 ps (function), 802.3 ps (shift)
   * - FF model, ``clk`` minimum period
     - 582.6 ps
     - 591.2 ps (function and shift)
   * - arcs raised by the margin step
     - none
     - none, in all four models
   * - clock gates, synthesized and in the layout
     - 190, 297
     - 190, 297
   * - flops and macro clock pins behind a gate
     - 16,283 of 17,583, 40 of 40
     - 16,283 of 17,583, 40 of 40
   * - leaf delay buffers
     - 3,271
     - 3,271
   * - hold buffers in the final layout (needed at FF)
     - 1,785 (769)
     - 520 (412)
   * - global route overflow, router DRC
     - 0, 0
     - 0, 0

The power split on the workload at TT: macros 150.5 mW (100 mW assumed and
50.5 mW of Liberty power), clock network 14.0 mW, sequential 12.3 mW,
combinational 15.2 mW and leakage 5.4 mW. On ``clk`` the port registers lie
within 32.8 ps of the mean at SS against a bar of 42.35 ps; the port skew
figure above is the register clock's.

Worst paths
-----------

The worst setup path at SS starts at ``probe_rsp_ready``, as in r26, and
now ends at ``u_install.replay_released[3]``. The routed ECO's hold repair
put the 48 ps ``hold30445`` on that input:

.. code-block:: text

   Startpoint: probe_rsp_ready (input port clocked by clk)
   Endpoint: u_install.replay_released[3]$_SDFF_PP0_
      0.4200    0.7543 ^ input external delay
      0.0320    0.8085 ^ input1814/Y (BUFx3_ASAP7_75t_SL)
      0.0482    0.8567 ^ hold30445/Y (HB1xp67_ASAP7_75t_R)
      0.0314    0.8881 ^ _116309_/Y (AND2x4_ASAP7_75t_SL)
      0.0234    1.0739 v _135117_/Y (AND2x2_ASAP7_75t_SL)
                1.0740   data arrival time
                1.0874   data required time
                0.0134   slack (MET)

The worst hold path at FF runs from a fill request input, through its port
buffer, one hold buffer and one gate, into an entry of the fill port's
request queue. Its leaf, behind the queue's gate, arrives 38 ps after the
input's reference register:

.. code-block:: text

   Startpoint: fill_req_data[89] (input port clocked by clk)
   Endpoint: u_fill_port.req_entries[89]$_DFFE_PP_
      0.0000    0.1976 v input external delay
      0.0182    0.2168 v input1474/Y (BUFx2_ASAP7_75t_R)
      0.0225    0.2393 v hold29599/Y (BUFx2_ASAP7_75t_R)
      0.0119    0.2512 v _147844_/Y (AO22x1_ASAP7_75t_L)
                0.2513   data arrival time
      0.0009    0.2359 ^ u_fill_port.req_entries[89]$_DFFE_PP_/CLK
      0.0080    0.2439   clock uncertainty
      0.0023    0.2462   library hold time
                0.0051   slack (MET)

Hold buffers by class
---------------------

``make hold-classes`` at FF in the flow's view, count, needed and median
skew in ps. The r26 column is that of r25 and the r28 column that of r27d,
whose layouts they rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Class
     - r26
     - r28
   * - scan hop in shift
     - 94, 51, 33.0
     - 43, 25, 24.1
   * - reg to reg, across taps
     - 81, 2, 41.7
     - 4, 3, 50.4
   * - port in
     - 678, 629, 36.3
     - 465, 377, 34.9
   * - port out
     - 174, 0, 8.6
     - 0
   * - reset and synchronizer
     - 2, 0, 26.9
     - 0
   * - macro in
     - 756, 87, 23.0
     - 8, 7, 23.6
   * - total
     - 1,785, 769
     - 520, 412

In sign-off's function view 406 of the 520 are needed, so 114 are not,
against the goal of at most 300. The port-input buffers were traced to
their leaves. They sit on the request queues of the lookup, fill and probe
ports, behind the queues' own clock gates, whose leaves arrive about 35 ps
after the mean arrival at FF (the median skew above). The leaf balance only
delays early leaves, so the rule that aims port leaves 20 ps early leaves a
late gated leaf where it is. Hanging those gates earlier on the tree, as
the macro gates are, was not tried, and the 377 needed port-input buffers
remain.

Flow against sign-off
---------------------

``signoff run --only slack,electrical,placement,routing,power,constrained,
exceptions,clocks --record`` on r27d, the layout of r28, passed every item. Its endpoint slacks
(``sta.tsv``) against the flow's timer on the flow's final SPEF, at the 20
worst endpoints of sign-off in each mode, corner and check:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off worst
     - Flow at that end
     - Largest difference of the 20
   * - func SS setup
     - +13.39 ps
     - +14.18 ps
     - 10.09 ps (``u_regs.u_counters.gen_counter[5].count[31]``), the
       other 19 within 0.8 ps
   * - func SS hold
     - +20.79 ps
     - +20.79 ps
     - 0.11 ps
   * - func FF setup
     - +174.84 ps
     - +145.27 ps
     - 29.59 ps, on the ``probe_rsp_data`` outputs
   * - func FF hold
     - +5.09 ps
     - +4.76 ps
     - 0.71 ps
   * - shift SS setup
     - +4,326.30 ps
     - +4,325.89 ps
     - 0.41 ps
   * - shift SS hold
     - +20.79 ps
     - +20.79 ps
     - 0.11 ps
   * - shift FF setup
     - +4,655.51 ps
     - +4,655.29 ps
     - 0.23 ps
   * - shift FF hold
     - +5.09 ps
     - +4.76 ps
     - 0.71 ps

Hold agrees within 1 ps at both corners in both modes. Setup agrees within
1 ps except at two places, and the goal of 1 ps is not met there. At the FF
outputs the flow's timer counts the arrival at the output delay's
reference register in another way than sign-off's (the same difference for
which the delivered SDCs are timed in OpenROAD), which moves every
``probe_rsp_data`` output by about 30 ps, the early-to-late spread of the
reference clock at FF. The counter end at SS was not traced.

Shift-mode models
-----------------

The hand-off now carries ``sru_shift_ss.lib`` and ``sru_shift_ff.lib``
beside the renamed ``sru_func_ss.lib`` and ``sru_func_ff.lib``, each
written in a session of its own from the delivered SDC of its mode and
corner. In r28 the margin step raised no arc in any of the four, and each
model passed its check (above):

.. code-block:: text

   model_margin: SS func 0 arcs raised
   model_margin: FF func 0 arcs raised
   model_margin: SS shift 0 arcs raised
   model_margin: FF shift 0 arcs raised
   PASS timing_model: SS shift 981 ports, 0 values outside 1% or 1 ps, largest difference 0.79 ps at probe_rsp_data[4] setup; clk insertion 368.0 ps in the model, 367.9 ps reported
   PASS timing_model: FF shift 981 ports, 0 values outside 1% or 1 ps, largest difference 0.48 ps at lookup3_req_ready setup; clk insertion 260.2 ps in the model, 260.1 ps reported

The shift models carry ``clk`` and ``reg_clk`` minimum periods far below
their 10,000 ps, and the shift mode's mean arrivals (``reg_clk`` at SS,
18.9 ps early and 23.0 ps late). The fault ``model_shift_setup_arc_longer``
lengthens a setup arc of the shift FF model by 20 ps, and the check then
fails:

.. code-block:: text

   differs: lookup0_req_valid setup 4777.510 ps in the block, 4757.508 ps in the model, 1.000 ps allowed
   FAIL timing_model: FF shift 981 ports, 1 values outside 1% or 1 ps, largest difference 20.00 ps at lookup0_req_valid setup; ...

CI
--

``.ci/run`` on a fresh clone of c59bc9e with an empty HOME, started while
the release run was in its last checks, passed every step in 35 minutes,
over the aim of 30. The layout step's sign-off spent 29 minutes in the
constraint checks.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 1736 s
   PASS  sdc          21 of 21 items passed, 1737 s
   ci: 10 passed, 0 failed

Not checked here
----------------

The comparison of the flow's timing with sign-off's was made on r27d's
sign-off run with ``--record``, not on r28's, whose layout is the same. No
top was routed over the abstract, and the shift models were not read by a
top.
