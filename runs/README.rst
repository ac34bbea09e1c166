Runs
====

Each row is a run of the flow at full size (``RM_BANKS`` = 16, 40 macros)
at 847 ps. Slack is at SS with the flow's own parasitics unless the stage
says otherwise (synthesis figures use ideal clocks and a fan-out wire
estimate). From r5 on, slack is taken after the routed ECO stage on its
extracted parasitics, cell area counts standard cells only, and overflow is
against the real track capacity of global routing.

RTL freeze
----------

The RTL is frozen as it stands at commit a01ce22, which gives every macro a
clock gate of its own. The freeze moved there from f028b1b because the macro
clocks had no gates, which the requirements ask for throughout, and the
power report of run r23 charged each macro clock pin about 3.2 mW in every
cycle, enabled or not (runs r24 and r25). The change before that, which a
failing test called for, lets a walker that has waited 64 cycles go ahead of
installs. The freeze fixes the outline: a die of 364.932 x 316.440 um
(115,479 um2) at aspect 1.153, with 61.8% utilization after placement and
63.1% after routing in runs r18 to r20. After the freeze, an RTL change
needs a reason from a report, a review or a failing test.

A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - r1
     - synthesis
     - -317
     - -650
     - n/a
     - n/a
     - n/a
     - 11,737 (80,662 cells)
     - `r1-trial-synthesis.rst`_
   * - r2
     - placement
     - -53
     - -95.7
     - n/a
     - 14
     - n/a
     - not recorded
     - `r2-r3-placement.rst`_
   * - r3
     - placement, then tree once
     - +25.5 (tree: +2.9)
     - 0
     - +10.0 (after tree)
     - 1
     - n/a
     - 70,968 with macros (61.4%)
     - `r2-r3-placement.rst`_
   * - r4
     - synthesis
     - -149
     - -40.4
     - n/a
     - n/a
     - n/a
     - 12,215 (85,190 cells)
     - `r4-retiming.rst`_
   * - r5
     - GDS, after the routed ECO
     - -7.5
     - -1.29
     - +9.7
     - 0
     - 0
     - 17,237
     - `r5-r16-clock-tree.rst`_
   * - r6
     - GDS, after the routed ECO
     - +2.9
     - 0
     - +9.8
     - 0
     - 0
     - 16,487
     - `r5-r16-clock-tree.rst`_
   * - r7
     - GDS, after the routed ECO
     - +1.4
     - 0
     - +9.8
     - 0
     - 0
     - 16,720
     - `r5-r16-clock-tree.rst`_
   * - r8
     - GDS, after the routed ECO
     - -5.2
     - -0.02
     - +5.3
     - 0
     - 0
     - 17,153
     - `r5-r16-clock-tree.rst`_
   * - r9
     - GDS, after the routed ECO
     - +2.5
     - 0
     - +9.8
     - 0
     - 0
     - 16,392
     - `r5-r16-clock-tree.rst`_
   * - r10
     - GDS, after the routed ECO
     - -0.6
     - -0.002
     - +9.3
     - 0
     - 0
     - 16,601
     - `r5-r16-clock-tree.rst`_
   * - r11
     - GDS, after the routed ECO
     - -0.6
     - -0.002
     - +9.3
     - 0
     - 0
     - 16,601
     - `r5-r16-clock-tree.rst`_
   * - r12
     - GDS, after the routed ECO
     - -2.1
     - -0.03
     - +9.5
     - 0
     - 0
     - 16,725
     - `r5-r16-clock-tree.rst`_
   * - r13
     - GDS, after the routed ECO
     - +20.5
     - 0
     - +9.8
     - 0
     - 0
     - 16,451
     - `r5-r16-clock-tree.rst`_
   * - r14
     - GDS, after the routed ECO
     - +10.0
     - 0
     - +9.8
     - 0
     - 0
     - 16,798
     - `r5-r16-clock-tree.rst`_
   * - r15
     - GDS, after the routed ECO
     - +7.3
     - 0
     - +9.8
     - 0
     - 0
     - 16,334
     - `r5-r16-clock-tree.rst`_
   * - r16
     - GDS, after the routed ECO
     - +8.8
     - 0
     - +9.8
     - 0
     - 0
     - 16,730 (63.1% with macros)
     - `r5-r16-clock-tree.rst`_
   * - r17
     - whole sign-off of r16, SIGNOFF FAIL (structure, crossings, gatesim)
     - +9.6 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 0
     - 16,161
     - `r17-first-signoff.rst`_
   * - r18
     - frozen RTL to GDS and whole sign-off, SIGNOFF PASS
     - +7.1 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 16,093 (63.1% with macros)
     - `r18-signoff.rst`_
   * - r19
     - rebuild from an empty build folder and whole sign-off, SIGNOFF PASS
     - +7.1 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 16,093 (63.1% with macros)
     - `r19-rebuild-and-equivalence.rst`_
   * - r20
     - gate copies for small groups, GDS and whole sign-off, SIGNOFF PASS
     - +15.2 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 16,071 (63.1% with macros)
     - `r20-gate-copies.rst`_

   * - r21
     - fixed pins, spare cells, early SRAM clocks, scan order by arrival,
       views; whole sign-off, SIGNOFF PASS
     - +24.8 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0
     - 15,869 (62.9% with macros)
     - `r21-closure.rst`_
   * - r22
     - release 1.0 from an empty build folder, r21's layout, model margin;
       whole sign-off with --release, SIGNOFF PASS
     - +24.8 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0
     - 15,869 (62.9% with macros)
     - `r22-release.rst`_
   * - r23
     - release 1.1 from an empty build folder: no full adders, every port
       buffered, abstract open on M8 and M9; whole sign-off with --release,
       SIGNOFF PASS
     - +17.5 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 3
     - 0
     - 15,876 (62.9% with macros)
     - `r23-release.rst`_
   * - r24
     - macro clock gates: gates upsized at the macro pins and hung on the
       register taps; final
     - +7.4 (flow SPEF)
     - 0
     - +8.2 (flow SPEF, FF)
     - 2
     - 0
     - 15,856 (flow; 63.1% with macros)
     - `r24-r25-macro-gates-and-hold.rst`_
   * - r25
     - r24 with repair that keeps nothing beyond the hold margin and port
       register leaves aimed 20 ps early; final, sign-off timing
     - +21.9 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 15,595 (sign-off; 62.6% with macros)
     - `r24-r25-macro-gates-and-hold.rst`_
   * - r26
     - release 1.2 from an empty build folder in the checkout, r25's
       layout; whole sign-off with --release and the testbench lock,
       SIGNOFF PASS
     - +21.9 (sign-off)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - 15,595 (sign-off; 62.6% with macros)
     - `r26-release.rst`_
   * - r27a
     - r26 with estimates from the extraction rules at global route and
       the routed ECO on OpenRCX parasitics; final, flow timer on OpenRCX
     - +5.5
     - 0
     - +4.1 (FF)
     - 3 tracks on 3 gcell edges, free tracks left
     - 0
     - not recorded
     - `r27-estimates-and-extraction.rst`_
   * - r27b
     - r27a with an ECO setup margin of 17 ps; final
     - +10.3
     - 0
     - +4.7 (FF)
     - 3 tracks on 3 gcell edges, free tracks left
     - 0
     - not recorded
     - `r27-estimates-and-extraction.rst`_
   * - r27c
     - r27b with a setup margin of 25 ps at global route; final
     - +13.3
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - not recorded
     - `r27-estimates-and-extraction.rst`_
   * - r27d
     - r27c with an ECO setup margin of 22 ps; final, then sign-off
       --only slack and others with --record
     - +13.4 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 15,477 (sign-off)
     - `r27-estimates-and-extraction.rst`_
   * - r28
     - release 1.3 from an empty build folder in the checkout, r27d's
       layout; whole sign-off with --release and the testbench lock,
       SIGNOFF PASS
     - +13.4 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 15,477 (sign-off; 62.5% with macros)
     - `r28-release.rst`_
   * - r29
     - bench workload at 8 and 16 banks, synonym rates 0 to 5%, seeds 1
       to 3, before and after the stacked-half rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r29-workload-at-8.rst`_
   * - r31
     - release 1.4 from an empty build folder, both designs; r28's layout
       byte for byte; whole sign-off with --release, SIGNOFF PASS
     - +13.4 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 15,477 (sign-off)
     - `r31-release.rst`_
   * - r32
     - the ECO's rule: model against the bench at 0 to 10%, candidates in
       the model and as RTL, the steady state at 5%; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r32-eco-rule.rst`_
   * - r33a
     - ECO stage on the routed release: one-gate trial (frozen, equiv,
       slack pass); the chosen patch as an edit, 15,037 cells added
     - +13.9 (one-gate trial, sign-off)
     - n/a
     - +5.1 (one-gate trial, FF)
     - 16,160 tracks (chosen patch)
     - 153,843 (chosen patch)
     - n/a
     - `r33-eco-layout.rst`_
   * - r33b
     - ``sru_eco1`` rebuilt from the patched RTL at the frozen outline, pins
       and abstract; whole sign-off 30 passed, failed on one fault
     - +27.9 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 16,546 (sign-off)
     - `r33-eco-layout.rst`_
   * - r34
     - CI at 7af25c0, three designs, 29 steps passed in 91 minutes; the
       testbench built one routine a test; the shift-mode model's 2.79 ps
       traced to the model writer; no new layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r34-ci.rst`_
   * - r35
     - release 1.5, three designs at aaa5443; layouts byte for byte those
       of r31 and r33b; whole sign-off with --release, SIGNOFF PASS at
       each, one own check of ``sru_eco1`` pending
     - +27.9 (``sru_eco1``, sign-off)
     - 0
     - +5.2 (``sru_eco1``, sign-off, FF)
     - 0
     - 0
     - 16,546 (``sru_eco1``, sign-off)
     - `r35-release.rst`_
   * - r36a
     - ``sru_eco1`` with 32 sweep places, rebuilt at the frozen outline;
       final; routed utilization 65.0%, on the bound
     - +4.2 (sign-off)
     - 0
     - +4.1 (sign-off, FF)
     - 16 tracks on 15 gcell edges
     - 0
     - not recorded
     - `r36-eco-places.rst`_
   * - r36b
     - ``sru_eco1`` with 28 places, every place gated, done pick
       registered; final
     - +5.7 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 20 tracks on 20 gcell edges
     - 0
     - not recorded
     - `r36-eco-places.rst`_
   * - r36c
     - r36b with setup repaired again after the routed hold repair; whole
       sign-off 30 passed, faults 10 of 12, then 11 of 12 with one open
     - +17.7 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 20 tracks on 20 gcell edges
     - 0
     - 17,919 (sign-off)
     - `r36-eco-places.rst`_
   * - r37
     - ``sru`` at 816e407 from an empty build folder, layout byte for byte
       release 1.5's; whole sign-off with --release, SIGNOFF PASS, every
       own check and unit proof passed
     - +13.4 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - not rerun
     - 0
     - 15,477 (sign-off)
     - `r37-signoff.rst`_

The derivative ``sru_rm8`` (``RM_BANKS`` = 8) has runs of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - r30a
     - trial synthesis at 8 banks, before the stacked-half rules; 59,315
       cells
     - -140.5
     - -14.7
     - n/a
     - n/a
     - n/a
     - 8,542
     - `r30-derivative-layout.rst`_
   * - r30b
     - final, outline 350.7 x 312.1 um, bank 7 fenced in the south spine
     - +20.4 (OpenROAD)
     - 0
     - +4.7 (OpenROAD, FF)
     - 1 track
     - 0
     - not recorded
     - `r30-derivative-layout.rst`_
   * - r30c
     - r30b without the fence; final
     - +31.9 (OpenROAD)
     - 0
     - +5.3 (OpenROAD, FF)
     - 2 edges
     - 0
     - not recorded
     - `r30-derivative-layout.rst`_
   * - r30d
     - r30c with the stacked-half rules; final
     - +23.2 (OpenROAD)
     - 0
     - +5.2 (OpenROAD, FF)
     - 1 track
     - 0
     - not recorded
     - `r30-derivative-layout.rst`_
   * - r30e
     - outline fixed at 354.1 x 312.1 um; final, then a whole sign-off
       with --record, SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 1 track
     - 0
     - 11,681 (sign-off)
     - `r30-derivative-layout.rst`_
   * - r31
     - release 1.4, both designs; r30e's layout byte for byte; whole
       sign-off with --release, SIGNOFF PASS
     - +16.5 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 1 track
     - 0
     - 11,681 (sign-off)
     - `r31-release.rst`_
   * - r37
     - at 816e407 from an empty build folder, layout byte for byte release
       1.5's; whole sign-off with --release, SIGNOFF PASS, every own check
       passed
     - +16.5 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - not rerun
     - 0
     - 11,681 (sign-off)
     - `r37-signoff.rst`_

.. _r1-trial-synthesis.rst: r1-trial-synthesis.rst
.. _r2-r3-placement.rst: r2-r3-placement.rst
.. _r4-retiming.rst: r4-retiming.rst
.. _r5-r16-clock-tree.rst: r5-r16-clock-tree.rst
.. _r17-first-signoff.rst: r17-first-signoff.rst
.. _r18-signoff.rst: r18-signoff.rst
.. _r19-rebuild-and-equivalence.rst: r19-rebuild-and-equivalence.rst
.. _r20-gate-copies.rst: r20-gate-copies.rst
.. _r21-closure.rst: r21-closure.rst
.. _r22-release.rst: r22-release.rst
.. _r23-release.rst: r23-release.rst
.. _r24-r25-macro-gates-and-hold.rst: r24-r25-macro-gates-and-hold.rst
.. _r26-release.rst: r26-release.rst
.. _r27-estimates-and-extraction.rst: r27-estimates-and-extraction.rst
.. _r28-release.rst: r28-release.rst
.. _r29-workload-at-8.rst: r29-workload-at-8.rst
.. _r30-derivative-layout.rst: r30-derivative-layout.rst
.. _r31-release.rst: r31-release.rst
.. _r32-eco-rule.rst: r32-eco-rule.rst
.. _r33-eco-layout.rst: r33-eco-layout.rst
.. _r34-ci.rst: r34-ci.rst
.. _r35-release.rst: r35-release.rst
.. _r36-eco-places.rst: r36-eco-places.rst
.. _r37-signoff.rst: r37-signoff.rst
