Run r34: CI with three designs, the shift-mode timing model, and a faster testbench build
=========================================================================================

CI on the last landing failed on ``sru_eco1``: its steps that start from
the sources ran side by side with its layout, each made the patched copy
of the sources, and two of them raced on the copy's stamp:

.. code-block:: text

   mv: cannot stat 'build/sru_eco1/stamps/source.new': No such file or directory
   ci: ci-xcheck failed
   ci: ci-early failed
   ci: ci-floorplan failed

Commit 7af25c0 gives each stamp a temporary name of its own shell and makes
the patched copy once before CI's steps start. CI also gained a frozen step
for ``sru_eco1``, which holds its outline, ports, pins and pin order to
``sru``'s routed layout at the same stage (``[frozen]`` now starts from
``build/sru/$stage.def``).

CI at 7af25c0
-------------

CI ran on a fresh clone of 7af25c0 with an empty ``HOME`` (``env HOME=
CI=true bash .ci/run``). Every step passed:

.. code-block:: text

   ci: sru ci: 10 passed, 0 failed
   ci: sru_rm8 ci: 9 passed, 0 failed
   ci: sru_eco1 ci: 10 passed, 0 failed
   real    90m47.900s

``sru`` and ``sru_rm8`` ran side by side from 13:54 to 14:27, and
``sru_eco1`` alone from 14:28 to 15:25. The longest steps were:

.. list-table::
   :header-rows: 1

   * - Step
     - ``sru``
     - ``sru_rm8``
     - ``sru_eco1``
   * - layout to routed database
     - 7 min
     - 5 min
     - 5 min
   * - ``ci-layout`` (``constrained`` and ``sdc`` the longest)
     - 27 min
     - 19 min
     - 27 min
   * - ``ci-function`` (bench, mutants, coverage)
     - 25 min
     - 24 min
     - 57 min

Memory peaked at 43.3 GB of 47 GB while both ``ci-layout`` steps of the
first pair ran, and at 27.5 GB with ``sru_eco1`` alone, so three designs
cannot share the machine (run r33). The 45 minutes aimed at were not met.

Testbench build
---------------

The function steps waited mostly on the C++ compiler. The simulator of
sign-off built the testbench's one ``initial`` block that chose the test as
a single routine with every test's tasks inlined: 12.9 MB of C++ for
``sru`` and 19.7 MB with the ECO's ``waiting`` test, which took about 20
and 50 minutes to compile at ``-O1``. Commit 646b47a runs each test in its
own ``initial`` block. The largest routine is now 0.93 MB and the bench of
``sru`` compiles in 1 min 27 s on four jobs (``sru_eco1`` 1 min 49 s,
``sru_rm8`` 1 min 33 s). Every run of the three design files was repeated
with the new build and compared with the logs of this CI run (``sru``,
``sru_rm8``) and of run r33b (``sru_eco1``): all 36 logs are line for line
the same but for the simulator's time and memory lines. ``make bench`` with
the project's simulator passed 12 of 12 at each design.

The shift-mode timing model at SS
---------------------------------

Run r33b left one of the project's own checks failing on ``sru_eco1``: the
shift-mode timing model at SS times the setup of ``lookup0_rsp_ready``
2.79 ps worse than the routed block. The block's worst path from that port
ends at ``gen_lookup[0].u_lookup_port.fifo_count[2]`` through ten cells,
with 307.9 ps of data delay, 280.5 ps of capture clock and a 36.2 ps setup
time, which is a constraint of 63.63 ps. The model's setup arc reads
66.42 ps at zero input and clock transition.

The model was written again in scratch sessions from the r33b database and
the delivered shift SDC without its driving cells, as the hand-off does:

.. list-table::
   :header-rows: 1

   * - Session
     - Model's setup constraint
     - Block's slack of the port
   * - shift SDC as delivered (``scan_en`` held high)
     - 66.42 ps
     - 4577.85 ps
   * - the same after ``unset_case_analysis`` on ``scan_en``
     - 63.63 ps
     - 4577.85 ps
   * - func SDC (model of r33b)
     - 63.63 ps
     - 81.02 ps

The block's own timing of the port does not move with the case, on
one-corner or on-chip-variation analysis, with or without the clock-gating
checks, and after reading the parasitics again. The model writer alone
gives a larger constraint when ``scan_en`` is held high. The scan flop's
conditional setup arcs on D, which the case disables, are no larger than
its unconditional arc, so they do not explain the step. The cause inside
the writer was not found. The model is pessimistic, which is the safe side
for a chip's timing, and it was not corrected, since lowering an arc to the
block's figure at one transition could leave it optimistic at others. The
check stays listed in ``signoff/pending``.

The steady state at 10%
-----------------------

The README's figures for 10% synonym probes in the steady state came from a
scratch copy of the testbench whose second window takes its rate from a
plusarg (``+second_pct``). The copy was made again at 7af25c0 and run with
the simulator of ``make bench``:

.. code-block:: text

   design     seed  lookups  reverse-map ops  answered synonym  installs dropped
   sru        1     3.217    2.066            379 of 3,823      0
   sru        2     3.227    2.075            383 of 3,832      0
   sru        3     3.211    2.058            391 of 3,813      0
   sru_eco1   1     3.235    2.249            344 of 3,792      0
   sru_eco1   2     3.224    2.328            241 of 3,764      0
   sru_eco1   3     3.220    2.226            342 of 3,788      0

The copy was not committed.
