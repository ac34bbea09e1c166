Run r19: rebuild, sign-off and the routed equivalence proof
===========================================================

The block was rebuilt from an empty build folder with ``make final`` at
commit 1da2933 (8 threads), and ``signoff run signoff/sru.toml --record``
judged it in both modes. The run took 36 minutes and ended in a pass:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 784 s
   PASS  slack        42 of 42 items passed, 844 s
   PASS  gatesim      22 of 22 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  mutants      2 of 2 items passed, 1835 s
   PASS  ir           2 of 2 items passed, 1908 s
   PASS  clocks       16 of 16 items passed, 2147 s
   SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that sign-off records came out as in r18, and
``runs/signoff.csv`` did not change. The worst paths are the same:

.. code-block:: text

   setup/func/SS  0.007072 ns, probe_rsp_ready to u_probe_port.gen_response.rsp_count[2]$_SDFF_PP0_/D
   hold/func/FF   0.008745 ns, u_reg_rst_sync.u_first_stage/QN to u_reg_rst_sync.u_second_stage/D

The own checks (``make checks``) passed on the same layout with the r18
figures:

.. code-block:: text

   PASS vt_mix: SLVT 13.5% of 115384 cells, limit 25%
   PASS outline: routed, 364.93 x 316.44 um, aspect 1.153, utilization 63.1%
   PASS insertion_delay: SS worst 379.2 ps, limit 380 ps
   PASS insertion_delay: FF worst 264.2 ps, limit 380 ps
   PASS scan_shift: 12 chains, 96 bits each at 10.0 ns

The layout picture drawn from r19's DEF shows the same layout as
``images/layout-r18.png``.

Equivalence of the routed netlist
---------------------------------

The routed netlist had not been proved by the project's own job since the
clock tree began to copy clock gates (r13). With free registers the job
finds no partner for the copies (61 in r19) and ends without an answer
after about 25 minutes. A comparison register by register allows copies of a clock gate,
but pairs registers by name, and the reference built from the RTL names its
registers apart from the netlist. In a trial on r19's tree netlist, 32,661
registers found no partner.

The proof now takes two steps on netlists of the layout, whose flop names
the layout never changes. The placed netlist, written before the clock
tree, is proved equal to the RTL with free registers as before. The netlist
after the routed ECO is then proved equal to the placed netlist, register
by register, with the copies taken to power up like their originals.
Together the two steps took 28 seconds on r19's netlists.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result on r19
     - Result on a bad netlist
   * - placed netlist against the RTL
     - equal
     - difference found (``lookup0_rsp_valid``'s driver made an inverter)
   * - routed netlist against the placed one
     - equal, 40 macros compared at their pins
     - no answer (exit 2), naming ``lookup0_rsp_valid``

The bad netlists are made and judged by ``make equiv-bad-inputs``, which
passed. The layout job does not prove the difference, since a difference
could rest on clock gate copies that no name pairs, but it fails, which is
what the check needs.

CI
--

``make ci`` now starts each step as soon as its stage exists, and runs the
layout checks, the scan shift and the equivalence proof side by side. In a
fresh clone of commit 73015f6 with an empty ``HOME``, ``.ci/run`` ended with
``ci: 7 passed, 0 failed as listed, 0 failed`` after 27 minutes 56 seconds,
against 51 minutes before. The layout checks on the routed database were the
last step to finish, 24 minutes after the ECO stage.

Clock insertion tail
--------------------

The SS worst insertion delay keeps 0.8 ps of margin with the 5% late derate.
With the derates removed the same timing run gives 361.2 ps worst and
321.2 ps mean. The tail is narrow: 127 of the 17,570 sinks lie above 365 ps,
and all are behind two clock gates of remap bank 6 (``u_result_gate`` and
``u_s2_gate``), fed from the west branch of the north spine.

.. code-block:: text

   sink u_lookup_xbar.gen_remap_bank[6].u_remap_bank.result[17]$_DFF_P_/CLK, late arrival at SS (ps)
   clock_trunk_root       BUFx24   25.9   at (181.7, 0.3)
   clock_trunk_1          BUFx24   68.7   at (180.6, 100.4)
   clock_spine_1_west     BUFx24  121.0   at (181.2, 216.8)
   clock_branch_1_west    BUFx24  174.4   at (73.0, 216.8)
   clock_tap_gates_1_1    BUFx12f 208.3   at (44.3, 216.3)
   gate tap leaf          BUFx4f  239.0   at (41.4, 200.6)
   u_result_gate.u_icg    ICGx1   269.4   at (40.9, 184.1)
   tree level 0           BUFx8   299.7   at (42.7, 176.3)
   tree level 1           BUFx16f 325.7   at (10.6, 166.6)
   tree level 2           BUFx12f 353.5   at (41.2, 188.2)
   leaf                   BUFx12f 377.6   at (41.9, 162.0)

Seven of the gate's 59 flops (``result[0]`` to ``[5]`` and ``[58]``) lie
70 um to the south, near (16, 120), in another tap region. They are fewer
than the 12 that earn a gate copy, so the gate keeps them, and the tree that
the builder puts below it spans both groups with four levels. Its first
split stands at (10.6, 166.6), 31 um west of the main group. The same
registers set sign-off's port skew at SS, 40.4 ps against a limit of
42.4 ps (``result[43]``).

A gate copy for such small groups, or a stronger gate, is the next step.
It changes the layout and was not tried in this run.
