r37: sign-off of ``sru`` and ``sru_rm8`` on the restored workload
=================================================================

The testbench changed under ``sru`` and ``sru_rm8`` (commit 6e11345), while
their RTL and layouts did not. In a worktree beside the lock with an empty
build folder, the layouts of the three designs were built at 556463f and
were byte for byte those of run r36 (``sru``
1ef77b15b141f1089044463c01ee54d1 and ``sru_rm8``
37a07f449a66fc78d8b42481b3fda2bc, those of release 1.5, and ``sru_eco1``
6679d23a7a8bba118886dd23da8ec9d2). The worktree was moved to 816e407,
which adds the layout equivalence mode of ``sru_eco1``, the record rows
and the pending rows, and ``make DESIGN=NAME signoff-design
SIGNOFF_FLAGS=--release`` ran for ``sru`` and then for ``sru_rm8``. Its
stamps found the layouts up to date. ``sru_eco1`` was not signed off again
here. Its whole sign-off is run r36, and it has rows in
``signoff/pending``, which the release bars refuse.

``sru``
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 5 s
    PASS  bench        16 of 16 items passed, 226 s
    PASS  slack        39 of 39 items passed, 583 s
    PASS  gatesim      24 of 24 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1758 s
    PASS  ir           2 of 2 items passed, 1791 s
    PASS  clocks       16 of 16 items passed, 2416 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 548 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sru: 31 passed; not applicable: frozen, antenna, levels

Every own check passed (X checks, Vt mix 13.8%, outline, insertion delay
367.9 ps at SS and 260.1 ps at FF, scan shift, pin order, macro duty, spine
bank, delivered SDCs, the four timing models), and the four unit proofs
passed. Power on the workload 194.3 mW, IR drop 2.00% (14.0 mV on VSS),
mutants 28 of 30 and 18 of 20. The bench figures are those of the record:
2.781 reverse-map operations a cycle on uniformly random pages and 2.085 at
5% in the steady state, on seed 1.

``sru_rm8``
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 4 s
    PASS  bench        16 of 16 items passed, 232 s
    PASS  slack        39 of 39 items passed, 421 s
    PASS  gatesim      24 of 24 items passed, 903 s
    PASS  ir           2 of 2 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1401 s
    PASS  clocks       16 of 16 items passed, 1490 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 352 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sru_rm8: 31 passed; not applicable: frozen, antenna, levels


Every own check passed (X checks, Vt mix 16.7%, outline, insertion delay
352.3 ps at SS and 246.6 ps at FF, scan shift, pin order, macro duty, spine
bank, delivered SDCs, the four timing models, abstract grid). Power on the
workload 188.0 mW, IR drop 2.25% (15.8 mV on VSS), mutants 27 of 30 and 17
of 20. The bench figures are those of the record: 2.490 reverse-map
operations a cycle on uniformly random pages and 2.005 at 5% in the steady
state, on seed 1.

Both runs took 1 h 50 min together, from 06:23 to 08:13.
