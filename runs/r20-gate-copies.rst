Run r20: clock gate copies for small groups
===========================================

Run r19 traced the worst insertion delay to the result gate of remap bank
6. Seven of its 59 registers lay in another tap region, fewer than the 12
that earned a gate copy, so the gate kept them and the tree below it spanned
both groups with four levels. The same registers set the port skew at SS.
The copy minimum was lowered to four registers (commit f3da7b0), and the
block was laid out again from the floorplan with the same scripts otherwise.
The tree now makes 114 gate copies, against 61.

``signoff run signoff/sru.toml --record`` at commit f3da7b0 took 33 minutes
and ended in a pass in both modes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 740 s
   PASS  gatesim      22 of 22 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  ir           2 of 2 items passed, 1651 s
   PASS  clocks       16 of 16 items passed, 2000 s
   SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS        0.015207 ns, probe_req_valid to u_probe_port.req_entries[84]$_DFFE_PP_/D
   hold/func/FF         0.008707 ns, u_reg_rst_sync.u_first_stage/QN to u_reg_rst_sync.u_second_stage/D
   port_skew/func/SS/clk  0.026688 ns (at most 0.04235), gen_lookup[2].u_lookup_port.out_data[9]$_SDFF_PP0_/CLK

The own checks (``make checks``) passed on the same layout:

.. code-block:: text

   PASS vt_mix: SLVT 14.0% of 114996 cells, limit 25%
   PASS outline: routed, 364.93 x 316.44 um, aspect 1.153, utilization 63.1%
   PASS insertion_delay: SS worst 364.1 ps, limit 380 ps
   PASS insertion_delay: FF worst 254.1 ps, limit 380 ps
   PASS scan_shift: 12 chains, 96 bits each at 10.0 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - insertion delay at SS, worst, mean and spread (late derate)
     - 379.2, 337.2, 68.4 ps
     - 364.1, 335.0, 58.6 ps
   * - insertion delay at SS without derates, worst
     - 361.2 ps
     - 346.8 ps
   * - insertion delay at FF, worst
     - 264.2 ps
     - 254.1 ps
   * - port skew on clk at SS (limit 42.4 ps)
     - 40.4 ps
     - 26.7 ps
   * - setup slack, func SS
     - +7.1 ps
     - +15.2 ps
   * - hold slack, func FF
     - +8.7 ps
     - +8.7 ps
   * - hold buffers, leaf delay buffers
     - 8,828, 3,635
     - 8,780, 3,417
   * - cells placed, cell area
     - 115,384, 16,093 um2
     - 114,996, 16,071 um2
   * - SLVT share
     - 13.5%
     - 14.0%
   * - IR drop, worst rail
     - 2.16% (15.1 mV)
     - 2.24% (15.7 mV)
   * - power on the workload run
     - 277.7 mW
     - 277.6 mW

The worst sink is now ``u_rm_xbar.probe_bus[16]`` at 364.1 ps, in the main
body of the distribution, and the figures without derates come from the
same timing run with the derates removed. Both equivalence steps proved the
new routed netlist (25 seconds).

In a fresh clone of commit a649861 with an empty ``HOME``, ``.ci/run``
ended with ``ci: 7 passed, 0 failed`` after 26 minutes.

The same whole run was made first in a second work tree of the same
commit, where it passed 27 checks and left ``lock`` not applicable, because
that tree has no lock folder beside it. The run recorded here was made in
the checkout.

The clock spread of 59 ps still costs about 8,800 hold buffers, and hold at
FF keeps 8.7 ps on a reset synchronizer path, as before.

.. image:: images/layout.png
