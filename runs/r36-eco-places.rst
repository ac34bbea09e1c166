r36: sweep places of ``sru_eco1`` on the restored workload
==========================================================

Release 1.5 met the 2.6 reverse-map operations a cycle of ``sru_eco1`` at
5% synonym probes on a load that answered only 2.2% to 2.4% of its probes
synonym, against 5.2% to 6.1% at ``sru``. The testbench's probes under a
second virtual page named random pages of its pool, most of them absent, so
the share answered depended on the design. Since commit 6e11345 they name
a page of which the bench's L2 holds lines, and the first window, which
measures the requirement's figures, runs on uniformly random pages
(``+synonym_pct`` 0). On that workload sign-off's build of the bench gave
the released ``sru_eco1`` 2.317 in the 5% window on seed 1, under its goal:

.. code-block:: text

   figures: bench_lookup_latency_cycles=6 bench_lookups_per_cycle=3.246 bench_reverse_ops_per_cycle=2.777 bench_lookups_per_cycle_syn5=3.235 bench_reverse_ops_per_cycle_syn5=2.317

The simulator of ``make bench`` gave 2.298 to 2.329 on seeds 1 to 3, with
6.5% of probes answered synonym and 15.2 to 15.6 of the 16 places held. The
places bind again: the workload starts about 185 sweeps in 4,000 cycles and
each holds its place for about 490 cycles.

Place count
-----------

Trial RTL with more places gave, on seeds 1 to 3 in the 5% window: 24
places 2.527 to 2.611, 32 places 2.729 to 2.763. The change was reviewed
before layout (design review table, R31 to R37). The review found that the
walker test failed on its own setup above 16 places (fixed in e22774b), and
predicted the read stage, the spine and the utilization as the limits.

.. list-table::
   :header-rows: 1

   * - Layout
     - Places
     - Routed utilization
     - Setup at SS, sign-off
     - Hold at FF, sign-off
     - Worst setup path
   * - r36a
     - 32, 24 of them on load enables
     - 65.0% (``checks/outline.py`` fails, bound 65%)
     - +4.2 ps
     - +4.1 ps
     - ``u_sweep.complete_seen[28]`` to the eviction port counters
   * - r36b
     - 28, all gated, done pick registered
     - 64.7%
     - +5.7 ps
     - +4.6 ps
     - ``fill_req_valid`` to ``u_fill_port.req_entries[216]``
   * - r36c
     - as r36b, setup repaired after hold
     - 64.7%
     - +17.7 ps
     - +5.2 ps
     - ``u_sweep.gen_place[21].slot[12]`` to the clock gate of place 7

Global routing of r36a ended at 16 tracks of overflow on 15 gcell edges and
the router at no violation, so the place bus over the south spine, which
the review counted at 684 of 680 M4 tracks, routed. The 32-place layout
failed only on area and on the sweep-done select, whose 32-way priority and
slot multiplexer fed the bank arbiters in the same cycle. The patch was cut
to 28 places, every place got its own clock gate, and the sweep-done writer
now registers its pick a cycle ahead.

In r36b the worst setup paths started at ``fill_req_valid``, which reached
its request queue through three hold buffers (33.7, 62.5 and 28.5 ps at
SS) that the routed ECO's hold repair had placed after its setup repair:

.. code-block:: text

     1    4.5986    0.0783    0.0625    0.9092 v hold48514/Y (HB1xp67_ASAP7_75t_R)
    30   25.5155    0.0576    0.0333    0.9425 ^ remap23702/Y (INVx8_ASAP7_75t_SL)
                                        0.0057   slack (MET)

The ECO stage of ``sru_eco1`` now repairs setup once more after the hold
repair, keeping every buffer, and then hold again (ee74c69). The flow's own
timer went from -2.2 ps to +5.7 ps, and sign-off from +5.7 ps to +17.7 ps.
The layouts of ``sru`` and ``sru_rm8``, rebuilt with the changed script,
are byte for byte those of release 1.5.

Workload figures at 28 places
-----------------------------

From ``tests/cases/throughput_sweep.sh`` at 23e72a9, simulator of ``make
bench``, mean and range of seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - Window, rate
     - 16 places (release 1.5)
     - 28 places
     - Answered synonym, 28 places
   * - first, 0
     - 2.772 (2.764 to 2.781)
     - 2.777 (2.765 to 2.788)
     - 0.9%
   * - second, 5
     - 2.310 (2.298 to 2.329)
     - 2.699 (2.679 to 2.717)
     - 5.8%
   * - second, 5, seeds 4 to 6
     - not run
     - 2.685 to 2.708
     - 5.3%
   * - second, 10
     - 2.162 (2.139 to 2.200)
     - 2.320 (2.319 to 2.321)
     - 11.2%

Lookups stayed at 3.22 to 3.27 a cycle, the lookup latency at 6 cycles and
the installs dropped at 0 or 1 a run. The throughput model on the ECO's own
shares gives 2.722 to 2.733 at 5%, and on the release's shares 2.652 to
2.706, under the 2.70 that the plan asked of a rule before its RTL
(``model/README.rst``, Synonym probes on held pages).

Sign-off
--------

``make DESIGN=sru_eco1 signoff-design SIGNOFF_FLAGS=--record`` ran on the
r36c layout at 556463f, with the renewed views. Every check passed but
the faults:

::

    PASS  bench        16 of 16 items passed, 372 s
    PASS  slack        39 of 39 items passed, 969 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 2146 s
    PASS  ir           2 of 2 items passed, 2292 s
    PASS  clocks       16 of 16 items passed, 3884 s
    PASS  goals        12 of 12 items passed, 0 s
    ERROR faults       10 of 12 items passed, 742 s
    SIGNOFF FAIL sru_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

Two faults failed because their commands failed on the clean design. The
layout equivalence job, register by register, ended without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, such as a copy or a cloned clock gate

The clock tree copies 146 clock gates, among them those of the sweep
places, whose registers reach most outputs. The job of ``sru_eco1`` now
lets registers be copied or moved (cd9eb58): EQUIVALENT on the clean
netlists, and exit 2 naming ``u_regs.ctrl_counter_enable`` on the netlist
with the crossed CTRL enables. ``sru`` keeps the paired job, which passed.
The other fault runs ``check-model-shift-ff``, which now fails on the clean
design too: the shift-mode models are pessimistic at ``lookup1_rsp_ready``
setup by 3.01 ps at SS and 1.66 ps at FF. On release 1.5's layout only the
SS model failed, by 2.79 ps at ``lookup0_rsp_ready``, which run r34 traced
to the model writer. Both are in ``signoff/pending``. ``signoff run --only
faults`` at cd9eb58 then gave:

::

    OPEN  faults       11 of 12 items passed, 694 s

Own checks: every one passed but the two shift-mode models (X checks, Vt
mix 18.7% SLVT, outline 63.7% placed and 64.7% routed, insertion delay
378.0 ps at SS and 268.6 ps at FF, scan shift of 12 chains, pin order,
macro duty, spine bank, delivered SDCs, function models within 0.72 ps,
abstract grid, ECO floorplan check with 11 chains of 1,770 or 1,771
flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (16 places)
     - r36c (28 places)
   * - ``reverse_ops_per_cycle_syn5``, sign-off's build, seed 1
     - 2.759 (old workload), 2.317 (restored)
     - 2.668
   * - setup at SS, hold at FF
     - +27.9 ps, +5.2 ps
     - +17.7 ps, +5.2 ps
   * - synthesized cells
     - 91,513
     - 99,221
   * - placed cells
     - 113,695
     - 124,242
   * - power on the workload
     - 204.5 mW
     - 207.2 mW
   * - static IR drop
     - 2.24%
     - 2.24% (VSS, 15.7 mV)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 16 of 20

Not run or not checked
----------------------

The Murphi models were not run again: they hold one or two places, and the
done writer's pick register is not in them. The bench's assertion that the
issued place is complete, and the existing place assertions, held in every
run above.
