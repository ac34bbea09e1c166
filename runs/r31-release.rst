r31: release 1.4, both designs
==============================

Release 1.4 is commit 3e7e126. In a checkout of that commit (a worktree
beside the lock) with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` built the layouts of ``sru`` and ``sru_rm8`` side
by side on 8 threads each, and then ran for each design in turn the
hand-off views, the whole sign-off at the release bars and the project's
own checks, and for ``sru`` the unit proofs. The run started at 00:33 and
the layouts were done at 00:40.

``sru``
-------

Its final DEF is byte for byte that of run r28 (md5
1ef77b15b141f1089044463c01ee54d1), since neither its netlist nor its
layout inputs changed in effect, so every layout, timing, power and view
figure equals r28's. The bench is that of this release, and the draw of the
mutant check moved with the walker code that both sizes share (28 of 30
and 16 of 20 caught, against 29 and 17 in r28; ``runs/mutant-survivors.rst``).

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sru: 31 passed; not applicable: frozen, antenna, levels
    PASS insertion_delay: SS worst 367.9 ps, limit 380 ps
    PASS insertion_delay: FF worst 260.1 ps, limit 380 ps
    PASS timing_model: SS func 981 ports, 0 values outside 1% or 1 ps, largest difference 0.79 ps
    PASS abstract_grid: M8 3366 layout shapes grown by 0.040 um, M9 1595 layout shapes grown by 0.040 um, covered exactly

All four unit proofs passed. The proof of the bank's write-buffer bypass
(``formal-bank-fresh``) first failed in a CI trial of this release's
checkout, because its masking of the macro pins still named the pins of the
single-access wrapper. The masking was brought to the per-macro pins in
commit a6a7ac3, before the release commit.

``sru_rm8``
-----------

Its final DEF is byte for byte that of run r30e (md5
37a07f449a66fc78d8b42481b3fda2bc), though the two layouts of this run
shared the machine. Every layout, timing, power and view figure equals
r30e's. With the bench of this release, 16 of 20 control mutants were caught
(15 in r30e): the first-slot check of ``busy_half`` catches survivor 101
of r30e.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sru_rm8: 31 passed; not applicable: frozen, antenna, levels
    PASS insertion_delay: SS worst 352.3 ps, limit 380 ps
    PASS insertion_delay: FF worst 246.6 ps, limit 380 ps
    PASS scan_shift: 12 chains, 96 bits each at 10.0 ns
    PASS spine_bank: bank 7: 388 of 496 registers in the spine between its halves

.. image:: images/layout-rm8-r30.png
   :width: 480

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Design, check
     - Slack
     - Path
   * - ``sru``, setup func SS
     - +13.4 ps
     - ``probe_rsp_ready`` to ``u_install.replay_released[3]``, through a
       48 ps hold cell of the routed ECO (as in r28)
   * - ``sru``, hold func FF
     - +5.1 ps
     - ``fill_req_data[89]`` to ``u_fill_port.req_entries[89]`` (as in r28)
   * - ``sru_rm8``, setup func SS
     - +16.5 ps
     - ``fill_req_valid`` to the enable of the fill request queue's clock
       gate (``u_fill_port.u_req_gate.u_icg_copy_0``)
   * - ``sru_rm8``, hold func FF
     - +4.9 ps
     - a scan hop in reverse-map arbiter 6
       (``u_rm_xbar.gen_arbiter[6].granted[0]`` to ``granted[1]``)

Both designs against r28
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sru``, r28
     - ``sru``, r31
     - ``sru_rm8``, r31
   * - synthesized cells
     - 85,253
     - 85,253
     - 63,249
   * - placed cells, cell area
     - 105,632, 15,477 um2
     - 105,632, 15,477 um2
     - 80,564, 11,681 um2
   * - outline, utilization routed
     - 364.93 x 316.44 um, 62.5%
     - same
     - 354.13 x 312.12 um, 61.9%
   * - power on the workload
     - 192.0 mW
     - 192.0 mW
     - 178.2 mW (macros 143.0, clock 12.1)
   * - setup WNS at SS, func and shift
     - +13.4, +4,326 ps
     - +13.4, +4,326 ps
     - +16.5, +4,292 ps
   * - hold WNS at FF, func and shift
     - +5.1, +5.1 ps
     - +5.1, +5.1 ps
     - +4.9, +4.9 ps
   * - insertion delay at SS, worst
     - 367.9 ps
     - 367.9 ps
     - 352.3 ps
   * - insertion delay at FF, worst
     - 260.1 ps
     - 260.1 ps
     - 246.6 ps
   * - port skew
     - 49.7 ps
     - 49.7 ps
     - 45.1 ps
   * - static IR drop
     - 1.82%
     - 1.82%
     - 1.97%
   * - SLVT share
     - 13.8%
     - 13.8%
     - 16.7%
   * - SS model, ``clk`` minimum period, func and shift
     - 811.0, 802.3 ps
     - 811.0, 802.3 ps
     - 805.5, 801.9 ps
   * - FF model, ``clk`` minimum period
     - 591.2 ps
     - 591.2 ps
     - 606.0 ps
   * - arcs raised by the margin step
     - 0 in 4 models
     - 0 in 4 models
     - 0 in 4 models
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 99.3%, 99.0%
   * - lookups, reverse-map operations a cycle
     - 3.276, 2.671
     - 3.276, 2.671
     - 2.598, 2.496
   * - global route overflow, router DRC
     - 0, 0
     - 0, 0
     - 1 track on 1 edge at global route, 0

The release run ended at 03:02, 2 hours 29 minutes after it started, with
no failed check. The layouts side by side took 7 minutes, the views,
sign-off, own checks and proofs of ``sru`` 74 minutes (00:40 to 01:54), and
those of ``sru_rm8`` 68 minutes, whose last 14 shared the machine with the
CI run.

CI
--

``make ci`` runs 19 steps, 10 for ``sru`` and 9 for ``sru_rm8``, side by
side. On a fresh clone of the release commit 3e7e126 with an empty HOME,
started at 02:48 while the release run finished its last checks, 14 steps
passed and one failed before the run was stopped at 03:04, with the two
function steps and the two layout steps still running. The failed step was
the X check of ``sru_rm8``:

::

    FAIL xcheck rtl: no result line, see build/checks/xcheck_rtl.log

Its check folder came from the environment, where the make of ``sru``
had exported its own, so the two X checks wrote one log at once. Within
one design, and in the release run, where the designs run one after the
other, the folder was harmless. Commit ef02800 gives each design its own
folder whatever the environment holds. CI was then started on a fresh clone
of ef02800 (below).

On a fresh clone of ef02800 with an empty HOME, ``.ci/run`` passed all 19
steps in 37 minutes (03:04 to 03:41), near the aim of 35:

::

    ci: sru ci: 10 passed, 0 failed
    ci: sru_rm8 ci: 9 passed, 0 failed

ef02800 changes only the check folder's default in ``checks/checks.mk``,
which moves where the own checks write and not what they check, so the
release run at 3e7e126 stands.
