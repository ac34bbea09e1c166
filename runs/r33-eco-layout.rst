Run r33: the layout of the functional ECO
=========================================

Run r33 built the ECO stage on the routed database of release 1.4, tried it
on a one-gate patch and on the chosen patch (run r32: the not-done rule and
16 sweep places), and, since the second did not route, rebuilt the layout of
``sru_eco1`` from the patched RTL at the frozen outline, pin order and
abstract, as the review's finding R30 provides.

The rebuild of the start
------------------------

In a checkout of commit aee2c14 with an empty build folder, ``make final``
rebuilt ``sru`` and wrote a final DEF byte for byte that of release 1.4
(md5 1ef77b15b141f1089044463c01ee54d1). The run stopped once on a full disk
in the routed ECO stage and was resumed from that stage. The ECO stage
starts from that database.

One-gate trial
--------------

``eco/trial/one_gate.patch`` sets one register bit in reset instead of
clearing it, which changes one gate of its reset mux. The ECO stage
synthesized the patched copy, found the difference at nets that exist in
both netlists (``eco/netlist_diff.py``: one OAI21 added, one NOR2 left
without loads, four stop nets proved by SAT), placed the new gate with
every start cell locked, routed the touched nets and closed. Sign-off on
the result:

.. code-block:: text

   PASS  frozen      cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 8
   PASS  equiv       437 outputs, 17,623 registers, 5,560 macro inputs proved
   PASS  placement, routing, slack
   setup func SS +13.89 ps (release +13.39), hold func FF +5.09 ps (release +5.09)

The added and removed cells each count the renamed register once. A second
trial with a new register put it on chain 4 as a scan flop, and the
floorplan check of the ECO, which counts every sequential cell, failed on a
copy of the result with an unscanned flop added.

The chosen patch
----------------

The difference of the chosen patch went far beyond the patch. Every grant
of the 16 reverse-map arbiters reads the eviction port's valid, and every
lookup answer of the 8 remap banks reads the slot compare against the
places, so the endpoints downstream of both change, and the stage copied
their whole fan-in cones from the new synthesis, stopping only at nets
that equal a net of the release:

.. code-block:: text

   netlist_diff: 2425 endpoints changed, 14339 cells to add, 873 registers added, 5 removed, 1 renamed
   netlist_diff: stop nets 7800 proved by SAT, 2595 exact cut points, 37518 refuted, 0 open, in 1466.6 s
   ECO: 15037 cells added, 175 spares used, 6766 removed, 25530 nets to route again.
   Incremental routing of 25530 nets left an overflow of 55603.
   Incremental routing left 16160 tracks of overflow above the least that the routes held
   Violations left: 11940 Short on M6, 11233 Lef58EolKeepOut on M4, 10974 Short on M2, ...
   153843 violations are left after 2 rounds

That version of the stage also missed changed endpoints. It judged an
endpoint by random patterns alone, and a bank's grant differs from the
release only where the eviction port's valid differs and the bank is
picked, which 8,192 patterns did not reach for every grant. A first fix
counted every endpoint whose cone reads a register that only one netlist
has as changed, which the figures above used. The stage was then rewritten
(``eco/README.rst``, The difference): an endpoint that looks unchanged is
proved unchanged by SAT wherever its cone touches logic that differs, and
changed endpoints are fixed at rectification points, start nets whose
driver is replaced so that the sized logic below them stays. On the
not-done patch alone it found 1,629 changed endpoints where the patterns
had shown 733 (the write of every bank reads ``place_free``), fixed them at
120 points proved by SAT, and added 948 cells instead of 2,519, and the
result was proved equivalent to the new synthesis. That version came after
the decision below and was not laid out. On the chosen patch it stopped
after two rounds of SAT checks, with more than 2,048 counterexamples, its
limit of a quarter of the patterns.

The 873 added registers are intrinsic to 16 places, against 68 spare flops,
and the slot compare of each added place lands in lookup stage 2 of every
remap bank, on the late SRAM read data, where the release has 13 ps of setup
slack. At the first trial's global route the ECO did not fit the free rows
near its loads, so ``sru_eco1`` is built as an RTL change, with its layout
rebuilt by the flow of ``sru`` at the same outline, pin order, grid and
abstract (block specification, Functional ECO ``sru_eco1``).

The rebuilt layout
------------------

``make DESIGN=sru_eco1`` synthesized the patched copy (91,154 instances at
the floorplan against about 85,300) and ran the flow of ``sru`` with its
floorplan, grid, clock trunk, scan plan and pin order. The first build took
12 minutes and its routed ECO stage left -0.31 ps of setup in the flow's
own estimate, on one path from a place's visit count through the sweep-done
select and the bank arbiters into the eviction port's queue count. The
patch then registered each place's completion ahead of the select, and the
second build, 5 minutes from synthesis to the final stage, gave in the
flow's estimate after the routed ECO:

.. code-block:: text

   worst slack max 12.77     (before the routed ECO)
   worst slack min -12.89
   worst slack max 20.84     (after)
   worst slack min 4.69

The outline is 364.93 x 316.44 um as before, at 63.5% routed utilization
(``checks/outline.py``), with SLVT at 19.5% of 113,695 cells
(``checks/vt_mix.py``). The 11 ``clk`` chains hold 1,673 or 1,674 flops
and the ``reg_clk`` chain 51. ``make DESIGN=sru_eco1 views-update`` wrote
an abstract byte for byte ``views/sru.lef`` and a pin order whose pins
match ``views/sru.pins`` line for line.

Sign-off of the rebuilt layout
------------------------------

``make DESIGN=sru_eco1 signoff-design SIGNOFF_FLAGS=--record`` (commit
07cfe4b, about two and a half hours, most of it gate simulation of the
longer workload run):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed, 6830 s
   PASS  goals        12 of 12 items passed
   FAIL  faults       11 of 12 items passed
         fail macro_gate_open: the command exited with 0 and did not print 'macros clocked in cycles without their chip enable'
   SIGNOFF FAIL sru_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

   setup func SS +27.9 ps, shift SS +4,320 ps; hold func and shift FF +5.2 ps
   bench 2.766 and 3.267 at 1%, 2.759 and 3.247 in the 5% window, latency 6
   mutants 28 of 30, control 18 of 20; lines and branches 100%
   power 204.5 mW, IR drop 2.24%; router and DRC violations 0
   frozen figures: cells_added 27,907, cells_removed 19,844, cells_moved 85,310, nets_rerouted 129,682

The frozen figures count a rebuilt placement, and the table keeps only
ports, pins, pin order and outline. The planted fault opens every macro
clock gate in ``rtl/``, but the macro duty check of ``sru_eco1`` reads the
patched copy under ``build/``, which nothing remade, so the check passed.
Commit 45d72d3 makes the check remake the copy first, and ``signoff run
signoff/sru_eco1.toml --only faults`` then gave ``faults 12 of 12 items
passed``. No whole run at that commit was made.

The project's own checks passed on this layout (X after reset on the RTL
and both netlists, SLVT 19.5%, outline, insertion delay 370.9 ps at SS and
261.9 ps at FF, scan shift through 12 chains, pin order, macro duty, the
delivered SDCs, the abstract's M8 and M9, and every register on a chain),
except one:

.. code-block:: text

   FAIL timing_model: SS shift 981 ports, 1 values outside 1% or 1 ps, largest difference 2.79 ps at lookup0_rsp_ready setup

It stands in ``signoff/pending`` and was not traced. Against release 1.4,
setup at SS rose from +13.4 to +27.9 ps, hold at FF stayed at +5.1 to
+5.2 ps, the insertion delay rose from 367.9 to 370.9 ps at SS, power from
192.0 to 204.5 mW (the workload run now has its 5% window), and the IR drop
from 1.82% to 2.24%.

CI with three designs
---------------------

CI on a fresh clone of ef27e29 with an empty HOME ran the three designs
side by side. After about 20 minutes the machine ran out of its 47 GB, the
kernel killed a layout process and a sign-off process, and the layout
check of ``sru_eco1`` failed. Apart from that check, every step that had
ended had passed: 8 of ``sru``, 7 of ``sru_eco1`` and 7 of ``sru_rm8``.
The function steps were still running, and the run was stopped.
``make ci`` now runs ``sru`` and ``sru_rm8`` side by side and then
``sru_eco1``, which was not run before the session ended.
