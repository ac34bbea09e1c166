Run r17: first whole sign-off
=============================

``signoff run signoff/sru.toml --record`` on the layout of r16 with the ECO
that reads the port budgets after extraction (commit "Read the port budgets
after extraction in the routed ECO"), in both modes. It took 34 minutes. It
failed three checks, two on configuration that the design needs and one on
the bench:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 79 s
     fail unread_input: 36 unread inputs not listed under [[allow]] what = "unread_input": fill_req_data[34], ...
   FAIL  crossings    1 of 2 items passed, 168 s
     fail unlisted/func: 365 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_rst_sync.u_second_stage (reg_clk), ...
   FAIL  gatesim      0 of 22 items passed, 1339 s
     fail synth/test=workload,seed=1: fails from seed1, seed3: BENCH FAIL: 1 errors, after: ERROR 0 cycle 1: fill response {0,1a26925b4} with no fill outstanding
   SIGNOFF FAIL sru (not signed off): 25 passed; failed: gatesim, structure, crossings

The unread inputs are the fill request's line field, ``reg_addr[1:0]`` and
``reg_wdata[31:4]``, all unread by the interface specification, and the
crossings are the register port's synchronizers, resets and held transfer
fields. Both are now listed in ``signoff/sru.toml`` (commit "List the
unread inputs and the clock-domain crossings for sign-off"), and a run of
those two checks alone then passed them (7 of 7 each). The gate-level runs
start from random register values, and the bench took a fill response that
the random state showed at the first edge, before the first reset, as an
error; the bench is mended in r18.

Everything else passed. Setup and hold are met in both modes at SS, TT and
FF on extracted parasitics with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
   * - setup slack, func SS
     - +9.6 ps
   * - hold slack, func FF
     - +9.3 ps
   * - mean clock arrival at SS (sign-off's, without derate)
     - 314 ps
   * - clock skew, port skew
     - 63 ps, 48 ps (within each register's limit)
   * - IR drop, worst rail
     - 2.24% (15.7 mV)
   * - power on the workload run
     - 278.5 mW, of which 233.7 mW the 40 macros
   * - DRC, router violations
     - 0, 0
   * - coverage, lines and branches
     - 99.7%, 99.6%
   * - mutants caught, all and control
     - 93.3%, 90.0%

The own checks on the same layout (``make checks``) passed: X after reset
on the RTL, the synthesized and the final netlist, SLVT 17.1% of 115,877
cells, outline 364.93 x 316.44 um at 61.8% placed and 63.1% routed (aspect
1.153), insertion delay 374.3 ps at SS and 261.5 ps at FF, and a scan shift
of 96 bits through all 12 chains at 10 ns.

The equivalence proof of the final netlist against the RTL in the project's
own job (``make equiv``) ended without an answer after 1,472 s. Its
diagnosis names the clock gate copies of r13 and later as registers without
a partner. The same job proved r10's final netlist, which has no copies,
equal to the RTL. Sign-off's own proofs of the final netlist (equiv against
the synthesized netlist, rtl against the RTL) passed on r17, with the
copies.

.. image:: images/layout-r16.png
