Run r23: release 1.1
====================

Run r23 is release 1.1 of the block, on the RTL frozen at f028b1b with the
outline, pin order and spare-cell rule of release 1.0. It was built by
``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
b18a776 with an empty build folder, so synthesis, the layout, the hand-off
views, the whole sign-off, the project's own checks and the unit proofs all
ran from committed files. Its final DEF is byte for byte the one built
earlier the same day in a working build folder, whose whole sign-off
(without the release bars) had passed with the same figures.

Timing model
------------

The SS model of release 1.0 carried a ``clk`` minimum period of 851.6 ps
against the 847 ps clock, and one input arc raised by 5.86 ps. Both came
from the full adder ``FAx1``, whose internal ``CON`` to ``SN`` arc the model
writer times short. ``tools/model_probe`` now probes both two-output cells
of the library in every threshold flavour, against flat timing in the
layout tool and in OpenSTA. The two flat timings agree on every netlist.
The model is 13.3 and 55.7 ps optimistic through the LVT and RVT full
adders and 23.9 ps through the RVT half adder, and 1.6 to 4.7 ps
pessimistic on the others and on a one-output control.

Synthesis now bars ``FAx1`` (the half adder was already barred with the
thin cells), so the netlist holds no cell with two outputs. The 432 adders
became majority and XOR gates, and the synthesized netlist fell from 85,874
to 84,801 cells. The model check also fails now where a model's minimum
period exceeds the delivered clock period. It was seen to fail on an FF
model with the figure raised to 900 ps, which is the new fault
``model_minimum_period_raised``.

Port buffers
------------

The layout without adders came out differently, and sign-off's electrical
check failed on its first two tries:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[11]
   fail port_buffers: 1 ports meet logic with no buffer or pad between: lookup0_rsp_ready

The scan inputs had no buffer of their own, because the chains are
stitched after placement has buffered the ports, and earlier layouts had
passed only because a hold or repair buffer happened to sit there. Setup
repair at global route also took out the buffer of ``lookup0_rsp_ready``.
Each ``scan_in`` now gets a buffer when its chain is stitched. After
resizing, a port that repair left on an inverter gets a buffer
(``replay_ready``), and every port net and its buffer are kept from later
repair. With the buffers kept, but before the net was kept too, setup was
+5.3 ps. With both it is +17.5 ps and 13 of 13 electrical items pass.

Abstract
--------

The abstract obstructed M1 to M9 over the whole outline, while the
integration notes let the top route on M8 and M9 between the grid's straps.
``views/abstract_grid.py`` now obstructs those two layers only over the
block's own metal there (straps and vias, grown by the layer's 0.040 um
minimum spacing): 51 rectangles on M8 and 58 on M9. ``check-abstract-grid``
compares them with the routed DEF in CI, in ``make signoff`` and as the
fault ``abstract_strap_dropped``, which fails with 613.092 um2 of grown M8
metal uncovered.

Survivors and the init check
----------------------------

Mutants 28, 100 and 103 are proved invisible at the ports by unit proofs
(``runs/mutant-survivors.rst``, Unit proofs), which ``make formal`` runs.
Sign-off's mutant check cannot read them and still lists the three. The
testbench's init ready check now counts from its own registered copy of
``rst_n``, and every run failed on the RTL with init released a row early
(``tests/cases/init_early_release.patch``).

Release run
-----------

The run took 74 minutes: the layout and views about 16, the whole sign-off
47, and the project's own checks and the unit proofs the rest. The sign-off
ran in a worktree outside the checkout's usual place, so its lock check had
no lock to compare with (not applicable). The lock check run alone in the
checkout at the same commit passed (2 of 2 items). Every other check passed, and the
X check, threshold mix, outline, insertion delay, scan shift, pin order,
delivered SDCs, both timing models and the abstract check passed after it.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 674 s
   PASS  electrical   13 of 13 items passed, 1096 s
   PASS  slack        42 of 42 items passed, 1100 s
   PASS  gatesim      24 of 24 items passed, 1937 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  mutants      2 of 2 items passed, 2190 s
   PASS  ir           2 of 2 items passed, 2462 s
   PASS  clocks       16 of 16 items passed, 2780 s
   PASS  faults       10 of 10 items passed, 427 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sru: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS timing_model: SS 981 ports, 0 values outside 1% or 1 ps, largest
        difference 0.75 ps at reg_addr[4] setup; clk insertion 351.2 ps in
        the model, 351.1 ps reported
   PASS timing_model: FF 981 ports, 0 values outside 1% or 1 ps, largest
        difference 0.46 ps at lookup1_rsp_valid setup
   PASS abstract_grid: M8 3366 layout shapes grown by 0.040 um, M9 1595
        layout shapes grown by 0.040 um, covered exactly; M1 to M7
        obstructed over the outline
   SBY [init_order] DONE (PASS, rc=0)
   SBY [probe_shadow] DONE (PASS, rc=0)
   SBY [bank_fresh] DONE (PASS, rc=0)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.0)
     - r23 (release 1.1)
   * - synthesized cells, ``FAx1`` among them
     - 85,874, 432
     - 84,801, 0
   * - placed cells, cell area
     - 111,721, 15,869 um2
     - 109,776, 15,876 um2
   * - power on the workload
     - 277.3 mW
     - 278.0 mW
   * - setup WNS at SS, func and shift
     - +24.8 ps, +4,376 ps
     - +17.5 ps, +4,410 ps
   * - hold WNS at FF, func and shift
     - +9.2 ps, +9.2 ps
     - +7.7 ps, +7.7 ps
   * - insertion delay at SS, worst, flop mean and spread
     - 362.3, 329.0, 58.2 ps
     - 351.1, 330.6, 46.9 ps
   * - insertion delay at FF, worst, flop mean and spread
     - 251.7, 221.7, 54.5 ps
     - 241.9, 222.2, 45.5 ps
   * - port skew
     - 45.7 ps
     - 47.3 ps
   * - static IR drop
     - 2.18% (15.3 mV)
     - 1.96% (13.7 mV)
   * - SLVT share
     - 12.4%
     - 17.1%
   * - SS model, ``clk`` minimum period
     - 851.6 ps
     - 829.4 ps
   * - FF model, ``clk`` minimum period
     - 576.6 ps
     - 562.5 ps
   * - arcs raised by the margin step
     - one at SS (``lookup2_req_valid`` setup, 5.86 ps), none at FF
     - none
   * - hold buffers in the final layout
     - 5,203
     - 4,755
   * - global route overflow, router DRC
     - 0, 0
     - 3 tracks on 3 gcell edges at the final congestion report, 0

The SLVT share rose by 4.7 points: without the adders the carry chains of
the event counters and the count updates are built from majority and XOR
gates, and repair took more of them to SLVT. The setup margin fell by
7.3 ps. The worst setup path now runs from ``probe_req_valid`` into a probe
request entry, through the port buffer and two hold buffers:

.. code-block:: text

   Startpoint: probe_req_valid (input port clocked by clk)
   Endpoint: u_probe_port.req_entries[211]$_DFFE_PP_
      0.4200    0.7574 ^ input external delay
      0.0192    0.7793 ^ input1813/Y (BUFx6f_ASAP7_75t_SL)
      0.0122    0.7915 v _131440_/Y (NAND2x2_ASAP7_75t_SL)
      0.0536    0.8451 v hold35893/Y (HB2xp67_ASAP7_75t_R)
      0.0359    0.8810 v _131502_/Y (OR3x2_ASAP7_75t_SL)
      0.0332    0.9142 v rebuffer29939/Y (BUFx3_ASAP7_75t_SL)
      0.0483    0.9624 v rebuffer10659/Y (BUFx3_ASAP7_75t_SL)
      0.0409    1.0033 v _131518_/Y (AO32x1_ASAP7_75t_SL)
      0.0414    1.0447 v hold30773/Y (BUFx4_ASAP7_75t_R)
      0.0326    1.0773 v hold36103/Y (HB1xp67_ASAP7_75t_R)
                1.0774   data arrival time
               -0.0250   clock uncertainty
                0.0175   slack (MET)

The worst hold path at FF is the second stage of the register clock's reset
synchronizer, fed by its first stage:

.. code-block:: text

   Startpoint: u_reg_rst_sync.u_first_stage
   Endpoint: u_reg_rst_sync.u_second_stage
                0.0432   data arrival time
                0.0355   data required time
                0.0077   slack (MET)

.. image:: images/layout.png
   :width: 480

The picture is the final layout of r23 (standard cells in red, free rows
in green, macros pale).

CI
--

CI on a fresh clone of commit 1fede1d with an empty HOME took 27 minutes
and passed 9 of 10 steps. The floorplan check failed on chain 7 of the
placed design (``FAIL chain 7 from scan_in[7] to scan_out[7]: -1 flops``),
whose path runs from a flop's ``QN`` through a ``CKINVDCx20`` that repair
placed, a cell that the chain tracer did not follow. Sign-off, the scan
shift simulation and CI's own scan step had passed on the same chains. The
tracer now follows ``CKINV`` cells too (commit 05d7386), and the check
rerun alone on the same placed DEF ended with 0 failed. A whole CI run on
a fresh clone of commit bcf0c77, which holds that fix and the record, with
an empty HOME then passed 10 of 10 steps in 30 minutes.

Not checked or left open
------------------------

The abstract was read by OpenROAD and compared with the layout, but no top
was routed over it. The unit proofs rest on the premises listed in their
README. The port-input hold buffers remain, now on the far side of each
kept port buffer, and they carry the worst setup path.
