Mutant survivors and the unreached walker branch
================================================

The mutant check of the function sign-off at run r20 left four survivors
(0, 28, 100 and 103 of the draw), and no bench run reached the branch of the
remap bank walker at lines 270 and 271 of ``sru_remap_bank.sv``, where an
install writes the row that the walker has found swept and still has to
clear. The RTL and the mutant draw were left as they were. One bench run was
added, which is the twelfth and last that sign-off allows, and the three
other survivors were taken to the equivalence checker.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Answer
     - Result
   * - mutant 0
     - bit 20 of ``conflict_stalls`` stuck at 0 at the adder input
     - run ``+test=stalls +seed=12``
     - caught
   * - lines 270 and 271
     - not reached
     - run ``+test=stalls +seed=12``
     - reached, lines and branches 100%
   * - mutant 28
     - in reverse-map bank 3, a select bit of the write-buffer bypass
       cleared instead of held when its gated clock ticks without a grant
     - proof, ``mutant-proof-28``
     - no answer within the budget, survivor stays
   * - mutant 100
     - ``probe_sent`` of the reverse-map crossbar without its reset
     - proof, ``mutant-proof-100``
     - no answer within the budget, survivor stays
   * - mutant 103
     - bit 4 of the next init row inverted, so init visits the rows in
       another order
     - proof, ``mutant-proof-103``
     - not equivalent at the macro pins, survivor stays

New bench run
-------------

The stalls run first repeats the walker chase of the walker run on two
remap banks with the installs five cycles apart instead of three. The
walker reads only in cycles without an install, so at three cycles an
install can never arrive exactly three cycles after the read of its row,
which is the only cycle in which the clear is still pending without a walk
grant. At five cycles it does, once at row 1 of each bank with every seed
tried (12, 13 and 14). Every install must then answer remapped after the
sweep, which fails if the pending clear is not marked stale.

It then holds all four lookup ports on one remap bank and the fill, probe
and eviction ports on one reverse-map bank, and starts remap flushes back to
back, which hold every lookup. That gives about 5.9 conflict stalls a cycle,
against a maximum of 7. The counter is read after each flush and must never
fall. With bit 20 stuck at the adder input the counter cannot pass
2^20 + 6, so the run also requires it to pass 2^20 + 64 within 300,000
cycles.

.. code-block:: text

   conflict_stalls 1050240 after 178019 cycles
   test stalls: 184252 cycles, 86649 lookups and 111954 reverse-map operations accepted
   BENCH PASS

The run takes 3.8 s in the sign-off build of the bench (Verilator), against
0.2 to 0.7 s for each of the other eleven runs, and all twelve together take
8.2 s, inside the 40 s that sign-off aims at. The mutant check limits each
mutant run to 10 s plus five times its own time, and gatesim repeats it at
about 2.6k cycles a second, so the run adds about 70 s to each of the eight
gatesim starts. Design.json still gives the bench as 5 s, which the added run
exceeds. No check was seen to read that figure.

The patches ``mutant_0.patch`` and ``mutant_clear_kept.patch`` in
``tests/cases`` are the bad inputs of the run. The first is mutant 0 as RTL,
the second drops lines 270 and 271. On the simulator both fail the stalls
run, and the walker run still passes on the second:

.. code-block:: text

   mutant 0, +test=stalls +seed=12: BENCH FAIL: 2 errors
     ERROR ... cycle 182279: conflict_stalls fell from 1047316 to 1664
   mutant clear_kept, +test=stalls +seed=12: BENCH FAIL: 2 errors
     ERROR ... cycle 2059: install that met the walker: lookup asid efaa vpn 79daa3c90 answered remapped 0 ...
   mutant clear_kept, +test=walker +seed=11: BENCH PASS

The walker run's chase became the task ``chase_walker``, called with the
old spacing of three, and gave the same log as before line for line.

Equivalence proofs
------------------

``tools/mutant_proofs.mk`` applies each ``tests/cases/mutant_NAME.patch`` to
a copy of ``rtl/``, synthesizes the copy with the block's own synthesis
script, and proves the netlist against the unchanged RTL with the job of
``make equiv`` (mode replace, from both resets, ``scan_en`` held at 0). The
checker compares every macro pin in every cycle, so both designs hold the
macro address and write data at 0 while the macro model ignores them.
Until the Makefile includes the file, the proofs run as:

.. code-block:: text

   make -f Makefile -f tools/mutant_proofs.mk MUTANT_PROOF_DIR=/var/cache/sru-build/tests/proofs/make \
       MUTANT_BUDGET_S=2400 MUTANT_EQUIVALENT="103 100 28" mutant-proofs

The patches of mutants 28, 100 and 103 pass all twelve runs on the
simulator, as the mutants of the draw do. The masking of the macro pins
rests on the macro model, which reads the address only with the chip enable
high and the write data only in a write, and was not proved itself.

The four jobs took 68 minutes at 4 threads and ended as below, so the
target fails:

.. code-block:: text

   mutant proofs: 103 ended at exit 1, expected 0
   mutant proofs: 100 ended at exit 2, expected 0
   mutant proofs: 28 ended at exit 2, expected 0
   mutant proofs: 1 passed, 3 failed

Mutant 103 is not equivalent at the macro pins. The checker found the
difference in 3 minutes (exit 1), at bit 4 of the address of way 0 of
reverse-map bank 0 in the first write of init.

The mutant's init writes zero to all 256 rows in 256 cycles in another
order (row 16, 1, 18, 3 and so on) and ends in the same cycle, and init_row
is read only during init. At the block's ports it is therefore equivalent
only through the macro contents, which the checker does not model, since it
compares macros at their pins. No test can catch it, and no proof of its
equivalence at the ports was made, so it stays a survivor.

Mutant 28 changes a select that is reloaded with every operation before it
is used. Its difference reaches the write-buffer slots, which are loaded
during reset, and it stays there until the slots are used again. A proof
needs a relation that ties the slot contents to the buffer count, which the
checker did not find in 30 minutes (exit 2). A proof of the reverse-map
bank alone, run by hand, failed at once on grants that are not one-hot,
which the crossbar never makes but the bank's own inputs allow. Mutant 100 needs a similar relation after each later
reset, when ``probe_sent`` may keep a bit that loads the probe shadows while
init holds every request. The checker gave no answer for it after 29
minutes (exit 2, with no relation between the registers found). A job that
allows no reset after the first one, under which both mutants would reduce
to a one-to-one relation, is refused by the checker, because the reset input
would then be held in reset.

The proof job was seen to fail on two bad inputs. ``mutant_ready_in_init``
makes the L2 request ports ready during init and must end at exit 1. It
did, in 6 minutes, at ``evict_req_ready``. ``mutant_28_loaded`` clears the
select of mutant 28 where it is loaded, which the victims run catches on the
simulator (2 errors), but the checker gave no answer for it either (exit 2
after 32 minutes, with no relation between the registers found). It is kept
out of the default list for that reason and can be run as
``mutant-proof-28_loaded``.

Function sign-off
-----------------

``signoff run signoff/sru.toml --only design,bench,mutants,coverage --out
build/tests/so-function -j 4`` took 28 minutes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  bench        16 of 16 items passed, 989 s
   PASS  mutants      2 of 2 items passed, 1696 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - now
   * - mutants caught, all
     - 28 of 30, 1 proved equivalent
     - 29 of 30, 1 proved equivalent
   * - mutants caught, control
     - 18 of 20, 1 proved equivalent
     - 18 of 20, 1 proved equivalent
   * - lines covered
     - 660 of 662
     - 662 of 662
   * - branches covered
     - 278 of 279
     - 279 of 279
   * - bench runs, time in the sign-off build
     - 11, 5.2 s
     - 12, 8.2 s

Mutant 0 is caught by ``test=stalls,seed=12``. Mutants 28, 100 and 103 are
still survivors. Gatesim was not run.

Unit proofs
-----------

For release 1.1 each of the three survivors was first tried against the
bench, then proved on the unit that holds it. The bench attempts were the
resets runs with seeds 7, 8, 21 and 22, the victims run (seed 3) and the
same-page run (seed 2) on the patched RTL of mutants 28 and 100, then the
same runs with randomized register start values, and a run of mutant 100
from the simulator's random two-state start. All passed on the mutants. The
random start was inconclusive, because the RTL as written also fails 30
assertions before the first reset from such a start.

Reading the RTL shows why no test can catch them. Mutant 28 acts only when
the stage 2 clock of bank 3 ticks without a grant, which with ``scan_en``
at 0 happens only at edges in reset, and what it clears is reloaded before
it is used. Mutant 100 loads a probe shadow after a reset, and every probe
answer takes the shadows loaded in the two edges after its own grant. Mutant
103 zeroes every row exactly once, in another order.

The proofs are k-induction runs in SymbiYosys, described with their premises
in ``tests/formal/README.rst``. ``make formal`` runs them (CI step
``ci-formal``, and ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Target
     - Claim
     - Result
   * - 28
     - ``formal-bank-fresh``
     - reverse-map bank 3 with and without the mutant drives the same
       outputs and macro pins in every step
     - PASS, about 2 min
   * - 100
     - ``formal-probe-shadow``
     - the mutant's cone in the reverse-map crossbar drives the same bits
       in every step
     - PASS, 30 s
   * - 103
     - ``formal-init-order``
     - both init units visit every row exactly once before ``init_done``,
       and every output but ``init_row`` is the same in every step
     - PASS, 3 s

Each was seen to fail on a bad input (the table in the proofs' README).
They rest on premises that are read from the RTL and not proved: both
designs start in the same state, ``scan_en`` is held at 0, the bank's
``tail_free`` rule holds (checked in every bench run), the macro model
ignores the address without the chip enable and the data without a write,
and ``init_row`` has no reader outside init. Sign-off's mutant check cannot
read these proofs, so it still prints 28, 100 and 103 as survivors: 29 of 30
caught overall and 18 of 20 in control logic. The whole-block equivalence
jobs of the three are no longer run by default.

Draw on the gated RTL
---------------------

The macro clock gates of release 1.2 added expressions to ``sru_sram``, and
the draw, which follows each expression's text, renumbered the mutants after
them. ``signoff run signoff/sru.toml --only mutants,coverage`` on commit
a01ce22 took 13 minutes:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 780 s
   survivor 28 (all): rtl/sru_rm_bank.sv:222: ... source[1] stuck at 0 ...
   survivor 99 (control): rtl/sru_rm_xbar.sv:273: ... in the logic of u_rm_xbar.probe_sent
   survivor 102 (control): rtl/sru_init.sv:36: bit 4 of the value after 'if (rst) begin' inverted ...
   survivor 110 (control): rtl/sru_rm_xbar.sv:94: ... rst inverted as the condition of 'if (rst) begin',
       in the logic of u_rm_xbar.gen_arbiter[12].priority_port

That is 29 of 30 caught overall and 17 of 20 in control logic, with mutant
101 (``s2_valid`` of bank 2 stuck at 1 where it loads the result flag)
proved equivalent by sign-off. The three mutants drawn in the new gate
enables were all caught by the bench: 8 (a remap macro's gate enable stuck
at 0, run ``sweeps``), 11 and 94 (the ``scan_en`` term of a way's chip
enable inverted or stuck at 1, run ``backpressure``).

Mutants 99 and 102 are the changes that the first draw numbered 100 and
103, and their unit proofs above still apply. Mutant 110 is new: it holds
the priority pointer of reverse-map bank 12 at port 0 outside reset, so the
bank grants by fixed priority. The interface leaves grant order free, and a
port would have to keep requesting bank 12 until another starved for a run
to see it. Its answer is the unit proof ``formal-arbiter-fair``
(``tests/formal/README.rst``, Mutant 110), which proves for every port of
bank 12 that a waiting port loses to each other port at most once, and
which fails on ``tests/cases/mutant_110.patch``. Sign-off cannot read it, so
its mutant check still lists 28, 99, 102 and 110.

Draw after the stacked-half rules
---------------------------------

The stacked-half rules rewrote the walker code that both sizes share (a
walker per remap macro in place of one per bank), so the draw moved at 16
banks too, though the 16-bank netlist did not change. The bench of this
release gave at 16 banks (``signoff run signoff/sru.toml --only
lock,design,bench,coverage,mutants``) 28 of 30 caught and 16 of 20 in
control logic, and at 8 banks (run r30e) 27 of 30 and 15 of 20. Both pass
the bars.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Size
     - Change
     - Answer
   * - 25 at 16, 21 at 8
     - both
     - bypass select ``source[1]`` of reverse-map bank 3 stuck at 0
     - the earlier mutant 28, unit proof ``mutant-proof-28``
   * - 101 at 16, 102 at 8
     - both
     - ``probe_sent`` without its reset
     - the earlier mutant 100 (later 99), unit proof ``mutant-proof-100``
   * - 104 at 16, 105 at 8
     - both
     - a bit of the next init row inverted, so init visits the rows in
       another order
     - the earlier mutant 103 (later 102), unit proof ``mutant-proof-103``
   * - 11
     - both
     - bit 5 of walker 1's wait count inverted where it increments
     - none yet
   * - 91 at 16, 93 at 8
     - both
     - place 3's visit count advancing in every cycle, so the place can
       complete after 256 cycles without every row visited
     - none yet
   * - 99 at 16, 101 at 8
     - both
     - walker 7's wait count cleared in every cycle, so its forced slot
       never comes
     - none yet
   * - 19
     - 8
     - bit 7 of the next issue row of half 1's walker in remap bank 0 stuck
       at 0
     - none yet
   * - 92
     - 8
     - the init row's half test inverted for half 0 of reverse-map bank 7
     - none yet

The last five came with the new draw and have neither a better test nor a
proof. Most sit in the walker's wait and visit counters, whose effect shows
only as a longer sweep inside the bench's bound.

Tests for the survivors of that draw
------------------------------------

The walker run gained a last part that holds each walker's half busy while
eight sweeps take every place at once (testbench, section Sweeps in every
place). It catches 91 at 16 banks and 93 at 8, whose place is freed after
about 260 cycles with an entry left behind, and 99 at 16 (and 101 at 8),
whose forced slot never comes. ``signoff run ... --only
design,bench,mutants`` then gave 28 of 30 and 18 of 20 in control logic at
16 banks (survivors 11, 25, 101 and 104) and 27 of 30 and 17 of 20 at 8
(survivors 11, 19, 21, 92, 102 and 105). Each mutant is kept as a patch in
``tests/cases`` and was seen to fail the walker run in the simulator of
``make bench`` at every size where it exists.

Three remain without a test, since none of them changes what the interface
specification lets a test check:

* 11 sends walker 1's wait count through other values, but the count still
  reaches 64 after exactly 64 increments, and only the compare with 64
  reads it. An exhaustive check of the five RTL lines copied by hand (65
  reachable pairs of states) found no difference, and failed on a wrong
  copy. A proof on ``sru_sweep`` itself did not finish in 15 to 20 minutes,
  so this rests on the copy, not on the RTL.
* 19 only lengthens a sweep at 8 banks: the workload run made 1,009 reads of
  a wrong row against none, and the saturated sweep of the walker run took
  665 cycles against 545. The specification bounds a sweep from above only.
* 92 clears half 0 of reverse-map bank 7 in the second half of init rather
  than the first, so every row is zero before init ends, as with the
  init-order mutant answered by ``mutant-proof-103``.

Draw on ``sru_eco1`` with 28 places
-----------------------------------

Raising the places of ``sru_eco1`` to 28 (run r36) changed its logic and
with it the mutant draw. Sign-off's mutant check caught 28 of 30 and 16 of
20 in control logic, with one more proved equivalent, above its bars of 26
and 14. No test was written for the survivors in run r36, and they stand
here as found:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 21
     - all
     - ``sru_remap_bank.sv:173``, bit 0 of remap bank 7's read data stuck
       at 1 in the lookup's compare of an entry's slot with the sweep places
   * - 27
     - all
     - ``sru_rm_bank.sv:199``, bit 1 of reverse-map bank 3's ``source``
       stuck at 0
   * - 97
     - control
     - ``sru_sweep.sv:129``, bit 3 of walker 3's visit count of place 18
       inverted
   * - 99
     - control
     - ``sru_sweep.sv:134``, ``!walker_complete[i][w]`` stuck at 1 in the
       visit count of place 10
   * - 106
     - control
     - ``sru_rm_xbar.sv:284``, the reset of ``probe_sent`` stuck at 0
   * - 109
     - control
     - ``sru_init.sv:36``, bit 4 of ``init_row``'s reset value inverted

Mutant 109 starts init at another row, like the init-order mutant that
``mutant-proof-103`` answered on ``sru``, but no proof was run for it.
Whether each of the others changes what the interface specification lets
a test see was not worked out.
