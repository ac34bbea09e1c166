Run r18: sign-off after RTL freeze
==================================

``signoff run signoff/sru.toml --record``, on a layout rebuilt by ``make
final`` from the frozen RTL, in both modes. The commit that it ran at is not
in this repository's history, which starts later. It took 45 minutes
and ended in a pass:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 666 s
   PASS  gatesim      22 of 22 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  clocks       16 of 16 items passed, 1556 s
   PASS  ir           2 of 2 items passed, 1743 s
   SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against r17, three changes were made. structure and crossings have their
entries in ``signoff/sru.toml``, the bench takes no transfer before the
first reset, so the gate-level runs from random start states pass, and the
arbiter gives a walker that has waited 64 cycles precedence over installs,
as the specification requires. The last change added 903 cells at synthesis
(85,914) and was laid out from scratch with the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - setup slack, func SS
     - +9.6 ps
     - +7.1 ps
   * - hold slack, func FF
     - +9.3 ps
     - +8.7 ps
   * - setup slack, shift SS
     - +4.30 ns
     - +4.29 ns
   * - mean clock arrival at SS (sign-off's, without derate)
     - 314 ps
     - 319 ps
   * - clock skew, port skew
     - 63 ps, 48 ps
     - 71 ps, 47 ps
   * - insertion delay, worst at SS and FF (``checks/insertion_delay.sh``)
     - 374.3 ps, 261.5 ps
     - 379.2 ps, 264.2 ps
   * - IR drop, worst rail
     - 2.24%
     - 2.16% (15.1 mV)
   * - power on the workload run
     - 278.5 mW
     - 277.7 mW, of which 233.7 mW the 40 macros
   * - cells placed, cell area, utilization
     - 115,877, 16,161 um2, 63.1%
     - 115,384, 16,093 um2, 63.1%
   * - SLVT share (``checks/vt_mix.py``)
     - 17.1%
     - 13.5%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%

The own checks (``make checks``) passed on this layout: X after reset on the
RTL, the synthesized and the final netlist, the threshold mix, the outline
(364.93 x 316.44 um, aspect 1.153, 61.8% placed and 63.1% routed), the
insertion delay at both corners and a 96-bit scan shift through all 12
chains at 10 ns.

What stays open or thin:

* The project's own equivalence job (``make equiv`` on the routed netlist,
  ``ci-equiv``) ends without an answer, because it finds no partner for
  the clock gate copies. It stands in ``signoff/pending``. Sign-off's equiv
  and rtl checks prove the same netlist.
* The worst insertion delay at SS is 0.8 ps under its 380 ps limit, with
  the late derate counted. The spread of 68 ps is the next thing to reduce,
  by balancing the leaves on global-routed clock nets.
* Four mutants survive. Survivor 0 needs over a million stall events in one
  counter. Survivors 28, 100 and 103 change nothing at the ports: a hold
  input of a register that every operation loads before use, a reset of a
  register that empties within the minimum reset, and an init row order
  that still clears all 256 rows in 256 cycles.
* One branch of ``rtl/sru_remap_bank.sv`` (lines 270 and 271, an install
  that writes the row waiting to be cleared) is not reached by the bench.

.. image:: images/layout-r18.png
