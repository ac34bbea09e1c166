Design review
=============

The architecture was reviewed against "Neptunite-SRU requirements" before
design work began, by working concrete cases through it and recomputing its
budgets. Rows R1 to R11 are the faults found in the first version of
"Synonym remap unit: architecture", which now carries their fixes. Rows S1
to S6 come from a second review of the same kind, on translation changes,
line counts, replays and port budgets. Their fixes are the remap flush, the
count limit, the replay reservation and pairing rules and the port budget
reference. Rows R12 to R15 come from a review of the change that gates the
macro clocks and removes the hold padding, read against the requirements,
the block specification, runs r21 and r23 and the libraries. Rows R16 to
R20 come from a review of a trial top that would hold the block through its
views. R16 to R18 showed that such a top cannot test the views as planned,
so it was not built, and R19 and R20 are gaps in the views that were
closed. Rows R21 to R25 come from a review of the derivative at
``RM_BANKS`` = 8, read against the requirements and the 16-bank design,
hunting faults in ordinary operation, at limits and mode changes and
against the budgets. Rows R26 to R30 come from a review of the functional
ECO that removes the eviction port's place reservation (``sru_eco1``),
read against the requirements' rules for an ECO, the interface
specification, the models, the RTL of the sweep and walker and sign-off's
frozen and equivalence checks. Rows R31 to R37 come from a review of the
change that raises the sweep places of ``sru_eco1`` from 16 to 32, once the
bench aimed its synonym probes at pages that the L2 holds, read against the
requirements, the block specification, the interface specification, the
ECO's RTL and its released layout. Every fix is part of the specification
(the block specification and the interface specification).

Bench runs are the testbench tests of the same name, and the two Murphi
models run under ``make model``. Runs r5 to r17 are the layout and sign-off
runs recorded in ``runs/``. Whether a covering test passes is recorded with
the runs and in the sign-off report, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All places are held by sweeps, and an eviction finds count 0 with
       has_remap set in bank 5. If it waited in the bank for a place, the
       sweep-done writer could never enter bank 5 to free one, and the
       reverse map would deadlock.
     - high
     - Nothing waits inside a bank. There are 8 places, and an eviction
       issues only while free places exceed evictions in flight.
     - ``model/sru_bank_pipeline.m``, bench ``sweeps``
   * - R2
     - A fill writes at edge 3, a probe to the same row sets has_remap at
       edge 4, and a third operation was granted for edge 3. The fill's
       write finds no free SRAM cycle and is lost. A one-entry buffer also
       limits throughput to 2.57 operations a cycle.
     - high
     - Two-entry write buffer per bank, and the arbiter grants only against
       free entries, counting every operation that may write.
     - ``model/sru_bank_pipeline.m``, bench ``same_page``, bench
       ``workload`` (``reverse_ops_per_cycle`` of at least 2.6)
   * - R3
     - A full set holds a live page (count 12) and a page at count 0 under
       sweep. Naming the swept page as victim makes every fill to the set
       spin for a whole sweep (up to 16,640 cycles), and an underflowed way
       held at zero would stay the victim forever.
     - high
     - Only LIVE ways (count 1 or more) are victims. With none, the fill is
       refused at once. Underflow is handled as an ordinary zero.
     - bench ``victims``, bench ``sweeps``
   * - R4
     - A fill for a page under sweep waits at the head of the in-order fill
       queue for about 230 cycles and blocks every fill behind it.
     - medium
     - The fill is refused at once, so the queue moves.
     - bench ``sweeps``
   * - R5
     - With the synonym enable clear, a probe answers no synonym, the fill is
       refused because the page is live under another leader, and the L2
       probes again without end.
     - high
     - The enable gates only installs and remapped lookup answers.
       Detection and replays stay on, and the enable resets to 1.
     - bench ``registers``, bench ``resets`` (``reg_rst_n`` alone in
       mid-traffic)
   * - R6
     - ``rst_n`` falls after an edge, but the ready registers clear only
       three edges later, so each request port accepts transfers that are
       then lost without a response.
     - medium
     - The reset synchronizers assert at once and force every ready and
       ``reg_ack`` low from the moment the reset falls.
     - bench ``resets``
   * - R7
     - A gated queue's clock enable stays low during reset, so its
       synchronous reset never reaches the flops and they leave reset
       unknown.
     - medium
     - ``sru_clock_gate`` ORs the domain reset into its enable.
     - ``checks/xcheck.sh``, a four-state simulation from reset of the
       RTL, the synthesized and the final netlist
   * - R8
     - The slot grid fixes the width at 374 um, so at 60% utilization the
       aspect reaches 1.2 or more, and 1.25 to 1.29 with a smaller logic
       area.
     - medium
     - The outline is set from the trial synthesis after the scan swap, the
       east strip shrinks to 22 um, and the spine height and strip widths
       are the adjustments.
     - ``checks/outline.py`` and the floorplan check in CI, run r16
       (aspect 1.153 at 63.1% utilization)
   * - R9
     - Clock ribs at twice the minimum M6 width (0.064 um) violate M6.W.3,
       which allows only listed widths.
     - medium
     - The rib rule uses the legal width of 0.16 um with double spacing.
     - ``signoff`` DRC on the routed block, run r17
   * - R10
     - The 8 um rows beside the macros in each channel get no taps, so about
       70% of row segments have no tap within reach, and placement fails.
     - high
     - The floorplan generator places a tap in every channel row segment,
       found by query.
     - ``signoff run --early`` on the placed DEF in CI
   * - R11
     - Sixteen per-bank request and result buses of about 140 wires cross
       the spine at column 6, 2,240 wires against 2,224 to 2,916 tracks.
     - medium
     - One broadcast request bus per port with a grant per bank, and one
       result bus per port, about 420 wires per spine.
     - global route of runs r5 to r16, without overflow
   * - R12
     - The wrapper's ``ICGx1`` in place of the macro clock buffer drives
       the 25 fF macro clock pin with about 100 ps of delay and a 200 ps
       transition at TT, over the 60 ps limit on clock pins, and moves the
       macro pins behind the register leaves, which brings back the
       macro-input hold buffers.
     - high
     - The layout upsizes each macro gate to ``ICGx8DC_ASAP7_75t_L`` at the
       macro pin, hangs it on the nearest register tap and puts delay
       buffers ahead of it, so that each macro pin stays about 50 ps ahead
       of the register leaves. The clock tree script finds the macro pins
       behind their gates and stops if one is not.
     - sign-off clocks and slack, ``check-insertion-ss`` and
       ``check-insertion-ff`` on all 40 macro pins, ``make hold-classes``
       (runs r24 to r26)
   * - R13
     - The macro Liberty's clock-pin energy does not depend on the chip
       enable, so a power target measures the model's placeholder rather
       than the design, and the walker and init keep macros enabled.
     - medium
     - No power target. Every macro pin is behind a gate, and the enable
       and clocked duty by class and the power split are recorded as
       estimates.
     - ``check-macro-duty`` on the power workload, sign-off power report
       (run r26)
   * - R14
     - The port-input skew is a hold-view figure with the late derate and
       the mean-arrival reference in it. Aiming the first registers at the
       mean recovers at most about 20 ps, so the clock alone does not meet
       hold.
     - medium
     - Register leaves that take input ports are aimed 20 ps ahead of the
       register arrival, within the sign-off bar on port registers, and the
       hold repair keeps nothing in hand beyond its margin. The result is
       judged at the global route.
     - ``make hold-classes`` before and after, setup on the input paths
       (runs r23 and r25)
   * - R15
     - At the release bars nothing may be open. New mutants in the gate
       enables cannot be answered by an extra bench or a unit proof, and the
       record check fails on figures that moved by more than 2%.
     - high
     - Release only on SIGNOFF PASS, else the README keeps 1.1 as the
       release. The gate takes the chip enable itself, so its mutants are
       caught by the locked bench or proved by sign-off. The run table is
       renewed before the release commit.
     - ``signoff run --only mutants`` (mutants 8, 11 and 94 in the gate
       enables caught), the release run r26
   * - R16
     - Port budgets count from the mean clock arrival at the top's own
       registers. A top with none counts them from its ``clk`` port, while
       the block's timing arcs carry its insertion delay, so
       ``fill_rsp_data[0]`` leaves at 595 ps at SS against about 422 ps
       required and every input's hold arc fails against a minimum input
       delay of 0.
     - high
     - A trial top needs the neighbours' port registers on a tree matched to
       the block's, which makes it a new design. Not built.
     - none. The integration notes say that the top must balance the
       neighbours' clock arrivals with the block's.
   * - R17
     - The IR drop limit is shared between levels. A top with its own 3%
       beside the block's 3% passes at a total near 4.8%.
     - medium
     - Not built. The integration notes keep the block's 3% and leave the
       chip the rest of its budget.
     - integration notes, Power
   * - R18
     - Sign-off wants a buffer or pad at each switching port. A west edge
       with no top cell, where the load-store unit abuts, fails the
       electrical check.
     - medium
     - Not built.
     - none
   * - R19
     - A top grid counted from the top's origin at the block's pitch puts
       VDD straps onto the block's VSS strap ends unless the block's origin
       sits on the 12.5 um strap period.
     - high
     - The integration notes give the strap offsets on M8 and M9 and require
       the block's origin on the 12.5 um period.
     - integration notes, Power
   * - R20
     - The hand-off carried timing models in function mode only. In shift
       mode ``reg_clk``'s mean arrival at SS is 18.9 ps early and 23.0 ps
       late against 67.0 ps and 79.7 ps in function mode, and the scan
       paths behind ``scan_en`` are timed in shift only, so a top that times
       scan shift through the function model is wrong.
     - high
     - Shift-mode models at SS and FF, written from the shift constraints
       one corner a session and checked as the function models are.
     - ``make check-model-shift-ss`` and ``check-model-shift-ff``, fault
       ``model_shift_setup_arc_longer``
   * - R21
     - At ``RM_BANKS`` = 8, with fills, evictions and probes all taking a
       write-buffer credit, the throughput model gives 2.25 reverse-map
       operations a cycle. The bench reads 1% to 3% under the model, and the
       model leaves out sweep-done writes and sweep-place waits, so the
       bench would land near 2.2 against the 2.4 required.
     - high
     - The model at 8 takes the stacked rules and the workload's sweep rate
       first and must give at least 2.48 before the RTL changes, else a third
       buffer entry or out-of-order issue at 8. Probes keep their credit,
       because a synonym probe must set has_remap.
     - throughput model at 8 (``make model``), bench ``workload`` at 8
       (run r29), sign-off goal ``bench_reverse_ops_per_cycle`` of
       ``sru_rm8``
   * - R22
     - With the walker in the idle half and one registered select, a lookup
       reads row 12 (half 0) while the walker reads row 300 (half 1). The
       sweep-set check sees only row 12, so row 300 keeps a remap entry to a
       slot that is freed and refilled, and a later lookup is answered with
       the wrong leading page. With an install to half 1 and no lookup, the
       walker and the install share one single-port macro.
     - high
     - Each half has its own enable, row, write data and sweep-set check on
       its own read data. Its walker pointer advances only after a checked
       read, and a half is idle only with no granted access of any kind
       (lookup, install, sweep clear).
     - bench ``idle_half`` at 8, the RTL assertion of one access a half a
       cycle, ``model/sru_bank_pipeline.m`` with the stacked rules
   * - R23
     - The forced walker slot counts cycles per bank. Lookups that keep half
       0 busy leave half 1 to the walker every cycle, so the 64-cycle bound
       never fires, half 0 is never visited, every sweep waits and all 8
       places fill within about 1,600 cycles.
     - medium
     - The 64-cycle count is kept for each half, and the bench's sweep bound
       is derived from the per-half walker.
     - bench ``busy_half`` at 8: the first walker slot in a saturated half
       within 130 cycles, which ``tests/cases/stack_force_per_bank.patch``
       misses (334 cycles)
   * - R24
     - The column 6 pair of a reverse-map bank at 8 has its halves on
       opposite spines, about 120 um apart rather than the 40 um budgeted,
       so about 70 ps of wire against about 24 ps.
     - low
     - The budget takes 120 um for that pair, and its select, update logic
       and write buffer are placed at the south spine between the halves.
     - placed timing of that bank in the derivative's first layout
   * - R25
     - Building and signing off both designs side by side runs out of
       memory: a whole sign-off took about 36 GB at 90,000 cells, on a
       48 GB machine.
     - medium
     - The two sign-off runs go one after the other. Only the layouts share
       the machine, at pinned thread counts.
     - the release run of both designs, CI time recorded
   * - R26
     - A sweep that frees its place once its last visible entry is cleared.
       Page X is led by A, a synonym probe from B queues the install of B
       to A, and the eviction of X's last line takes place 2. No entry
       names the slot yet, so place 2 is freed and the slot written FREE.
       The install then passes its check and writes B to A, and once a fill
       reuses the slot every lookup of B is remapped to A.
     - high
     - No early release. A sweep keeps its place until every row is
       visited. A rule that shortens a sweep runs the message model with
       ``INSTALL_BOUND`` false, and the interface specification gives the
       minimum sweep length.
     - message model with ``INSTALL_BOUND`` false on the ECO's rule, an RTL
       assertion that no install queued before a place became valid is
       still queued when the place is freed, and the bench case of a
       synonym probe followed at once by the last eviction
   * - R27
     - A model bar of 2.65 at 5% against a per-seed target of 2.6. The
       bench reads 1% to 3% under the model and its lowest seed sits 2.8%
       under the mean, so a rule at 2.65 lands at a bench mean of 2.57 to
       2.62, with a lowest seed near 2.50. A bound of no more installs
       dropped than release 1.4 fails on one extra drop by chance.
     - medium
     - A model bar of 2.70 at 5%. The patched RTL runs the workload at 5%
       on seeds 1 to 3 and three more before any layout, each of seeds 1
       to 3 at 2.62 or more. Installs dropped are bounded as a share of
       the probes answered synonym.
     - the model table by seed in "Models", and
       ``tests/cases/throughput_sweep.sh`` on the patched copy at 0 to 10
   * - R28
     - A [frozen] table that keeps placement and excepts only added cells
       fails on every dead gate that the ECO removes, and in the
       spare-cell path on any removed gate, resize, buffer or new fill.
     - medium
     - Every removed cell, added flop and clock gate is listed under except
       with its reason. Where spares are used, dead gates stay in place and
       tied, repair only reconnects spares, and the start's fill is kept.
     - ``signoff run --only frozen`` on a one-gate trial ECO, with
       cells_added, cells_removed, cells_resized and cells_moved recorded
   * - R29
     - New flops from the patched synthesis are plain flops, since the swap
       to scan flops belongs to the floorplan stage, and the 68 spare flops
       sit off every chain. The floorplan check counts only scan flops and
       excuses spares, and the scan shift check shifts only the listed
       chains, so an unscanned patch passes both.
     - medium
     - New flops are scan flops stitched into the chain of their clock leaf,
       the 11 ``clk`` chains stay within 4 flops of each other, the chain
       list and integration notes are renewed, and the floorplan check
       counts every sequential cell except the synchronizer flops and
       unconnected spares.
     - scan shift check on the ECO netlist with its new chain list, and the
       floorplan check on the ECO DEF, seen to fail on an unscanned added
       flop
   * - R30
     - Copying whole fan-in cones of changed registers replaces critical
       stages. For a larger place table it is the whole lookup read stage,
       for a decision at the bank the update stage of all 16 reverse-map
       banks, and for an earlier forced slot the lookup issue loop, several
       thousand cells against 884 spares, without the flow's buffers and
       sizes that closed paths synthesis had left at -149 and -136 ps.
     - high
     - Each candidate's ECO size (cells, flops, stage) comes from a trial
       synthesis and is weighed beside its model figure, and the patch
       enters at nets that exist in both netlists, so only the difference
       is placed. If no candidate fits the free rows near its loads at the
       timing budget, judged at the first trial's global route, the change
       is made in the RTL and the layout rebuilt at the frozen outline, pin
       order and abstract.
     - cells_added and cells_removed, and the SS slack of the touched stage
       after the first ECO round against the release
   * - R31
     - The walker test puts each page's two entries 8 rows apart and half a
       macro further, so from the 17th place on a page's first row is
       another page's second, the later install replaces the earlier, and
       the test fails on its own setup (256 errors at 32 places).
     - high
     - Pages from the 17th on sit 4 rows further, which keeps up to 32
       places on distinct rows and every row of the first 16 as before.
     - bench ``walker`` at every size, with the same output at 8 places
   * - R32
     - The released layout has +42.8 ps on the remap read stage, +53.4 ps on
       the install check and +50.4 ps on the sweep-done select into the
       bank arbiters, against a floor of +11.4 ps. At 32 places each compare
       gains a level and each slot bit twice the load, and the synthesis
       estimate falls from +3 ps to -38 ps.
     - high
     - The layout is rebuilt and judged against the floor. The sweep-done
       writer picks its next place a cycle ahead, which takes the select
       over every place out of the request path into the bank arbiters.
     - sign-off slack at SS and FF, and the ECO's slack goals
   * - R33
     - Every place's valid bit and slot are carried to the 8 remap banks and
       the install check. At x = 80 um the released layout already has 508
       of 778 south-spine crossings on that bus, and doubling it leaves M4
       at 684 of 680 tracks.
     - high
     - Judged at the first layout. At 32 places global routing ended at 16
       tracks of overflow and the router at no violation, so the broadcast
       was kept.
     - global route overflow and router violations of the ``sru_eco1``
       layout
   * - R34
     - The frozen outline leaves 1,769 um2 at the 65% utilization bound.
       Trial synthesis at 32 places adds about 1,400 um2 over 16, and the
       layout grows it by about a third.
     - medium
     - 32 places routed at 65.0%, on the bound of ``checks/outline.py``, so
       the places were cut to 28, which still meet the target on every
       seed.
     - ``checks/outline.py`` on the placed and routed DEF
   * - R35
     - The added places take load enables on the free-running clock, which
       at 32 places leaves about 2,000 flops without a clock gate. The
       reason given, keeping the released clock tree, lapsed when the layout
       was rebuilt.
     - low
     - Every place sits behind its own clock gate, as the first 8 did.
     - synthesis register and clock gate counts, sign-off power
   * - R36
     - The trial figures quoted for 32 places differ from the reviewer's
       runs of the same seeds, because the traffic also depends on the
       simulator's seed.
     - low
     - Figures are quoted from ``tests/cases/throughput_sweep.sh``, whose
       simulator seed is fixed, with the lowest seed given.
     - the sweep's logs
   * - R37
     - The interface specification, the block specification and the README
       name 16 places, 8 added places on enables and 873 added registers,
       and give the figure at 10% of the 16-place design.
     - low
     - Renewed for the chosen place count.
     - document read
   * - S1
     - A remap entry outlives a change of its own page's translation, so a
       lookup redirects to a leader that no longer maps to the same page.
     - high
     - Remap flush command in CTRL. Software issues it after any translation
       change and waits for ``flush_busy`` = 0.
     - bench ``registers``, ``model/sru_messages.m``
   * - S2
     - Lines refilled ahead of a queued eviction raise the count past its
       range, and the 7-bit count wraps.
     - high
     - A fill to an own page at count 64 is refused.
     - bench ``victims``
   * - S3
     - Probes issued without reserving replay-queue space find the queue
       full when the load-store unit holds replays, and a replay is lost.
     - high
     - A probe issues only with a replay place reserved, which is returned
       when the probe finds no synonym.
     - ``model/sru_bank_pipeline.m``, bench ``backpressure``
   * - S4
     - Port delays referred to the ``clk`` pin ignore the clock latency on
       both sides of the boundary, so input paths sign off with up to the
       insertion delay of slack that does not exist.
     - medium
     - Port delays are referred to the mean clock arrival at the registers
       through the sign-off command's SDC procedure ``at_mean_arrival``, in
       the flow, in sign-off and in the delivered SDC.
     - ``signoff`` timing on the routed block (run r17), and
       ``signoff run --early`` in CI
   * - S5
     - A replay carries only the leading address, so the load-store unit
       cannot tell which of its misses it belongs to.
     - high
     - Replays leave in probe-request order, and the L2 reports each synonym
       miss in that order, so the two pair one to one.
     - bench ``backpressure``, bench ``same_page``, ``model/sru_messages.m``
   * - S6
     - An eviction to a page already under sweep starts a second sweep of
       the same slot, whose done write can free the slot after it has been
       reused.
     - high
     - Such an eviction changes nothing, starts no sweep and returns its
       place. It counts as an error only when its line count is not zero.
     - bench ``victims``, ``model/sru_messages.m``
