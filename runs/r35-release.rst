r35: release 1.5, three designs
===============================

Release 1.5 is commit aaa5443. In a worktree beside the lock with an empty
build folder, at commit 5b3a260, whose sources and scripts aaa5443 keeps
unchanged (it adds the record rows below and a row of the runs table),
``make signoff`` built the layouts of ``sru``, ``sru_eco1`` and ``sru_rm8``
side by side in ten minutes. That first attempt, with
``SIGNOFF_FLAGS="--release --record"``, ran no sign-off, because the command
compares a release with the record and writes the record only in a run of
its own:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record rows of ``sru`` and ``sru_rm8`` were then renewed by ``signoff
run --only bench,power --record`` on those layouts (commit 6137fe1). The
worktree was moved to aaa5443, and ``make signoff SIGNOFF_FLAGS=--release``
ran from 16:14 to 18:12. Its stamps found every layout up to date, and it
ran for each design in turn the hand-off views, the whole sign-off at the
release bars, the project's own checks and, for ``sru``, the unit proofs. All three ended ``SIGNOFF PASS``. Of the own checks, one
failed: the shift-mode timing model of ``sru_eco1`` at SS, as in run r33b
and traced in run r34. It stays in ``signoff/pending``.

The final DEFs are byte for byte those of earlier runs, so every layout,
timing, power and view figure is theirs: ``sru``
1ef77b15b141f1089044463c01ee54d1 (release 1.4, run r31), ``sru_eco1``
a90779b3c9592d93c4c3bf6cfc2a635e (run r33b) and ``sru_rm8``
37a07f449a66fc78d8b42481b3fda2bc (release 1.4). The bench now builds one
routine a test (run r34), and the three sign-offs with their own checks
took 118 minutes together, against 2 h 17 min for the sign-off of
``sru_eco1`` alone in run r33b.

``sru``
-------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS sru: 31 passed; not applicable: frozen, antenna, levels
    PASS insertion_delay: SS worst 367.9 ps, limit 380 ps
    PASS timing_model: SS shift 981 ports, 0 values outside 1% or 1 ps, largest difference 0.79 ps at probe_rsp_data[4] setup
    SBY 16:58:26 [arbiter_fair] DONE (PASS, rc=0)

Every own check and the four unit proofs passed. The workload run's 5%
window raises the power on the workload from 192.0 to 195.1 mW and the IR
drop to 2.01% (14.1 mV). Mutants 28 of 30 and 18 of 20.

``sru_eco1``
------------

::

    PASS  lock         1 of 1 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed, 1054 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        12 of 12 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS sru_eco1: 32 passed; not applicable: antenna, levels
    PASS vt_mix: SLVT 19.5% of 113695 cells, limit 25%
    PASS insertion_delay: SS worst 370.9 ps, limit 380 ps
    PASS insertion_delay: FF worst 261.9 ps, limit 380 ps
    PASS scan_shift: 12 chains, 96 bits each at 10.0 ns
    PASS pin order: 983 pins of views/sru_eco1.pins match build/sru_eco1/final.def, build/sru_eco1/checks/pins/abstract.lef
    pass  18463 of 18463 registers on the chains, 68 unused spare flops off them
    FAIL timing_model: SS shift 981 ports, 1 values outside 1% or 1 ps, largest difference 2.79 ps at lookup0_rsp_ready setup

The goals hold the ECO's targets that sign-off measures:
``bench_reverse_ops_per_cycle_syn5`` 2.759 (at least 2.6),
``bench_lookups_per_cycle_syn5`` 3.247 (at least 3.0), setup at SS +27.9 ps
in func and +4,320 ps in shift (at least +11.4 ps), hold at FF +5.2 ps in
both modes (at least +3.1 ps). Power 204.5 mW, IR drop 2.24% (15.7 mV),
mutants 28 of 30 and 18 of 20, line and branch coverage 100%.

.. image:: images/layout-eco1-r33.png
   :width: 480

The picture is the final layout of run r33b, which this run rebuilt byte
for byte.

``sru_rm8``
-----------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 600 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS sru_rm8: 31 passed; not applicable: frozen, antenna, levels
    PASS insertion_delay: SS worst 352.3 ps, limit 380 ps
    PASS timing_model: SS shift 981 ports, 0 values outside 1% or 1 ps, largest difference 0.72 ps at probe_rsp_data[3] setup

Every own check passed. Power on the workload rose from 178.2 to 187.8 mW
with the 5% window, and the IR drop is 2.24% (15.7 mV). Mutants 27 of 30
and 17 of 20. In the steady state at 5% the derivative gives 2.044
reverse-map operations a cycle in sign-off's build, under its 2.4 target,
and keeps release 1.4's RTL.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Design, check
     - Slack
     - Path
   * - ``sru``, setup func SS
     - +13.4 ps
     - ``probe_rsp_ready`` to ``u_install.replay_released[3]`` (as in r31)
   * - ``sru``, hold func FF
     - +5.1 ps
     - ``fill_req_data[89]`` to ``u_fill_port.req_entries[89]`` (as in r31)
   * - ``sru_eco1``, setup func SS
     - +27.9 ps
     - ``fill_req_valid`` to the enable of the fill request queue's clock
       gate (``u_fill_port.u_req_gate.u_icg``)
   * - ``sru_eco1``, hold func and shift FF
     - +5.2 ps
     - ``result_ppn[0]`` to ``s2_ppn[5]`` in reverse-map bank 1
   * - ``sru_eco1``, setup shift SS
     - +4,320 ps
     - ``reg_addr[10]`` to ``u_regs.reg_rdata[1]`` on ``reg_clk``
   * - ``sru_rm8``, setup func SS
     - +16.5 ps
     - ``fill_req_valid`` to the enable of the fill request queue's clock
       gate (as in r31)
   * - ``sru_rm8``, hold func FF
     - +4.9 ps
     - a scan hop in reverse-map arbiter 6 (as in r31)

Reverse-map operations by synonym rate
--------------------------------------

The table gives reverse-map operations a cycle on the workload for
``sru`` (release 1.4's RTL) and ``sru_eco1``. The early window starts about
800 cycles into the traffic; the steady-state window starts 20,000 cycles
after the switch to the given rate.

.. list-table::
   :header-rows: 1

   * - ``+synonym_pct``, window
     - ``sru``
     - ``sru_eco1``
     - Run
   * - 0, early
     - 2.748
     - 2.764
     - interface specification; r32
   * - 1, early
     - 2.684
     - 2.769
     - interface specification; r32
   * - 2, early
     - 2.663
     - 2.764
     - interface specification; r32
   * - 5, early
     - 2.511
     - 2.777
     - interface specification; r32
   * - 10, early
     - 2.416
     - 2.757
     - interface specification; r32
   * - 5, steady state, seeds 1 to 3
     - 2.163, 2.146, 2.121; sign-off 2.147
     - 2.769, 2.786, 2.762; sign-off 2.759
     - this run
   * - 10, steady state, seeds 1 to 3
     - 2.066, 2.075, 2.058
     - 2.249, 2.328, 2.226
     - r34

Early-window figures are means of seeds 1 to 3 with the simulator of
``make bench``, as are the steady-state runs of seeds 1 to 3, which were
repeated at 5% on this commit. There 5.2% to 6.1% of the probes of
``sru`` were answered synonym, and 2.2% to 2.4% of those of ``sru_eco1``.
Why the ECO's share is lower was not traced. At 10% in the steady state
``sru_eco1`` is bound by the sweep places.

CI
--

CI was not run on aaa5443 before the release run. It ran on 7af25c0
(run r34), and the commits between change the testbench's structure, with
every run's output the same, the bench's dependency on the ECO's sources,
the order in which CI starts its designs, and the records. CI on a fresh
clone of aaa5443 with an empty ``HOME`` ran after the release run, from
18:14 to 19:06, and passed every step:

.. code-block:: text

   ci: sru ci: 10 passed, 0 failed
   ci: sru_rm8 ci: 9 passed, 0 failed
   ci: sru_eco1 ci: 10 passed, 0 failed
   real    52m25.387s

The bench of each design now takes under three minutes in CI, against 22
to 52 in run r34. ``sru_rm8`` ended at 18:36 and ``sru_eco1`` started then,
beside the end of ``sru`` at 18:44. The layout checks of ``sru_eco1`` (27
minutes) after those of the first pair are what keep CI over the 45
minutes aimed at. Memory peaked at 32.9 GB.
