Run r32: the rule of the functional ECO
=======================================

Run r32 chose the change that the functional ECO ``sru_eco1`` makes to the
released ``sru``, so that the reverse-map figure holds 2.6 operations a
cycle at 5% synonym probes. It ran the throughput model against the bench,
the candidate rules in the model and as RTL, and the Murphi models on the
rule before its RTL was written. No layout was built in this run.

Model against the bench
-----------------------

The throughput model was extended with the sweep places, the walker's
idle-slot grants and the eviction reservation as the RTL has them ("Models",
section Release design under sweep load). On the released RTL at
``+synonym_pct`` 0, 1, 2, 5 and 10 with seeds 1 to 3
(``tests/cases/throughput_sweep.sh``), the bench figure was 1.002 times the
model's on average, from 0.991 to 1.014, and the binding resource agreed in
14 of 15 runs. The earlier rule-set tables read 1% to 3% over the bench
because they held each reservation for two cycles instead of four.

Candidates
----------

In the model at 5%, the not-done rule at the bank (A) gave 2.714 on the
mean of seeds 1 to 3 (2.682 on seed 3), 12 places (B12) 2.705, 16 places
(B16) 2.761, and an earlier forced walker slot nothing, since the walker
almost never waits 16 cycles. Trial syntheses of the B and C patches
(``eco/trial/``) gave B16 691 flops and 4,632 cells more than the release,
in the sweep unit and in the slot compare of lookup stage 2 of every remap
bank, and the patch of A 183 registers and 310 cells, mostly in the
eviction port. A was chosen first for its size, and its bench figures in the
window that starts 800 cycles into the traffic were 2.763, 2.739 and 2.726
on seeds 1 to 3.

Steady state
------------

The bench then gained a second window at 5% that starts 20,000 cycles after
the switch, because the pages that synonym probes mark build up over many
page lifetimes (testbench, section Figures). The released design reads
2.123 there, against 2.511 in the early window. Every patch was run in that
window with the simulator of ``make bench``:

.. code-block:: text

   release   seed 1            2.163
   A         seeds 1 to 6      2.172 2.148 2.228 2.248 2.198 2.180
   B12       seed 1            2.313
   A + B12   seed 1            2.340
   B16       seeds 1 to 6      2.732 2.642 2.668 2.647 2.693 2.621
   A + B16   seeds 1 to 6      2.755 2.774 2.753 2.779 2.772 2.764

Once the marked pages have built up, 8 places held about 470 cycles each
cannot serve the sweeps, whatever the eviction port does. The early window,
which the model's workload shares come from, hid that. A with 16 places was
chosen: it has 0.13 to spare on every seed, where B16 alone has 0.02 on
seed 2. The lookups stay at 3.24 to 3.27 a cycle and the latency at 6.

The patch
---------

``eco/sru_eco1.patch`` sets ``SWEEP_PLACES`` to 16, removes the eviction
credit, answers an eviction that needs a sweep while no place is free as
not done at its bank, and keeps each issued eviction in the port until it
is answered (interface specification, Eviction without a place
reservation). The eight added places take load enables on the free-running
clock, so the released clock tree keeps its 190 gates. The trial synthesis
has 91,114 cells against 85,293. With the patch, all twelve runs of
``designs/sru_eco1.json`` pass, among them the new ``waiting`` run in place
of the second seed of ``backpressure``, and each of the four planted faults
fails several runs (testbench, section Waiting evictions).

The first window at 0 to 10% (``throughput_sweep.sh``, seeds 1 to 3) gave
2.764, 2.769, 2.764, 2.777 and 2.757 operations a cycle. Five of the fifteen
runs were marked failed by the script itself, because the derived count
``credit_waits`` read -1 to -3 where the patch has no credit left to wait
for. That is a fault of the script's reading of a negative count, which was
not changed here.

Murphi
------

Both models took the not-done rule before its RTL: a new configuration of
the bank pipeline model (one place, retries, and a check that a retried
eviction can always complete) and one of the message model. All nine checks
pass, and each new check fails on its broken rule ("Models", section Eviction
retry). The message model with ``INSTALL_BOUND`` false stops at
the known install race, with or without the retry, so the rule still rests
on the install bound of a sweep, which the patched RTL asserts. The models
hold one place and do not depend on the place count.
