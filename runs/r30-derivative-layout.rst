r30: the derivative at 8 reverse-map banks, from trial synthesis to sign-off
==========================================================================

The derivative ``sru_rm8`` was synthesized, given its outline and
floorplan, and laid out to the final stage with ``make DESIGN=sru_rm8``.
Runs r30a to r30d led to the outline and the placement of bank 7, and r30e
is the layout at the fixed outline that went to sign-off.

Trial synthesis (r30a)
----------------------

The first synthesis at 8 banks was of the RTL before the stacked-half
rules (commit 5d72ebd). The area after the scan swap is the synthesized
standard-cell area plus, for each register, the area that its swap to
SDFHx1 adds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sru_rm8``, 5d72ebd
     - ``sru_rm8``, stacked-half rules
     - ``sru``, release 1.3
   * - cells, 40 macros included
     - 59,315
     - 63,289
     - 85,293
   * - registers
     - 12,788
     - 13,568
     - 17,583
   * - standard-cell area (um2)
     - 8,541.8
     - 9,139.5
     - 12,283.8
   * - area after the scan swap (um2)
     - 9,473
     - 10,127
     - 13,564
   * - worst and total slack, ideal clocks
     - -140.5 ps, -14.7 ns
     - -120.6 ps, -63.8 ns
     - -128.8 ps

The first count was 5.9% over the plan's 56,000 cells, and the stacked-half
rules add another 6.7%. The plan's size is corrected to about 63,000 cells.
Most of the negative slack at synthesis is on the lookup read path (read,
2:1 select, tag compare), which the macro clocks' lead covers after the
tree.

Outline
-------

The generator keeps the slot grid of ``sru`` (three rows of seven slots,
blocks of 45.448 um at a 45.9 um pitch, so 320.85 um of slots). At 60% the
core is (10,127 + 56,179) / 0.6 = 110,510 um2. With both spines at their
30 um minimum the height is 3 x 84 + 2 x 30 = 312 um, snapped to 312.12 um
so that the north row's pins lie on M4 tracks, and the strips take the
rest, 16.6 um each.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area used (um2)
     - Die (um)
     - Aspect
     - Utilization placed, routed
   * - r30b to r30d
     - 9,473 (5d72ebd)
     - 350.676 x 312.120
     - 1.124
     - 61.3%, 61.8% (r30c); 62.0%, 62.5% (r30d)
   * - r30e, fixed
     - 10,127 (stacked-half rules)
     - 354.132 x 312.120
     - 1.135
     - see r30e

Floorplan
---------

Remap banks take one slot each, their two macros facing across the
channel. A reverse-map bank takes two neighbouring slots, one half in each,
with way 0 to the west and way 1 to the east.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - north
     - remap 3
     - RM 4, half 0
     - RM 4, half 1
     - RM 5, half 0
     - RM 5, half 1
     - RM 6, half 0
     - RM 6, half 1
   * - middle
     - remap 1
     - remap 2
     - RM 2, half 0
     - RM 2, half 1
     - RM 3, half 0
     - RM 3, half 1
     - RM 7, half 1
   * - south
     - remap 0
     - RM 0, half 0
     - RM 0, half 1
     - open
     - RM 1, half 0
     - RM 1, half 1
     - RM 7, half 0

Pins keep the order, sides and layers of ``views/sru.pins``, moved onto the
new outline by the generator (spine pins by -1.152 and -3.264 um, south pins
by -5.424 um) and written to ``views/sru_rm8.pins``.

Bank 7 across the south spine (r30b, r30c)
------------------------------------------

r30b held bank 7's registers in the south spine between its halves with an
inclusive placement region. The placer treats such a region as a fence, and
it kept the bank's own logic and the L2 port logic out of the spine mouth.
Placed slack fell from -42.5 to -85.5 ps (total -0.92 to -5.78 ns) and the
routed slack from +31.9 to +20.4 ps. r30c left the bank free. The placer
then puts it at the south spine between its halves on its own, so the
region was dropped, and ``checks/spine_bank.py`` (in ``ci-floorplan``)
fails if that changes. In r30d, 366 of bank 7's 496 registers lie in that
spine box, and its worst path from its macros has +57.8 ps at SS against
+50.3 to +84.2 ps for the other banks. The 120 um wire of design review
R24 therefore closes with margin.

Layouts
-------

Slack in the first rows is the flow's. The rows marked OpenROAD come from
an OpenROAD session of one corner on OpenRCX parasitics, with the sign-off
modes' constraints, which is not the sign-off command.

.. list-table::
   :header-rows: 1

   * - Figure
     - r30b, bank 7 fenced
     - r30c
     - r30d, stacked-half rules
   * - placement setup, ideal clocks
     - -85.5 ps, -5.78 ns
     - -42.5 ps, -0.92 ns
     - -19.4 ps, -0.03 ns
   * - global route overflow
     - 1 track
     - 2 edges
     - 1 track on 1 edge
   * - router DRC after route and ECO
     - 0
     - 0
     - 0
   * - OpenROAD func SS setup, hold
     - +20.4, +15.2 ps
     - +31.9, +14.7 ps
     - +23.2, +28.0 ps
   * - OpenROAD func FF setup, hold
     - +180.3, +4.7 ps
     - +188.6, +5.3 ps
     - +180.9, +5.2 ps
   * - OpenROAD shift SS setup, FF hold
     - +4,508.8, +5.6 ps
     - +4,510.2, +6.2 ps
     - +4,518.2, +8.6 ps
   * - insertion delay, worst SS, FF
     - 352.8, 251.7 ps
     - 343.4, 239.5 ps
     - 359.0, 255.6 ps
   * - cells without fill and taps, SLVT share
     - 76,121, 14.9%
     - 75,093, 12.9%
     - 80,316, 18.9%
   * - hold buffers
     - not counted
     - 684
     - 685

In r30d the worst setup end at SS is ``probe_req_valid`` into
``u_probe_port.req_entries[285]`` (+23.2 ps), a short path through two hold
buffers whose capture leaf is 44 ps ahead of the mean arrival. The worst
hold end at FF is a scan hop inside lookup port 2 (+5.2 ps, 31.5 ps of leaf
skew). A layout to the final stage takes about 6.5 minutes on 8 threads,
synthesis included.

Fixed outline and sign-off (r30e)
---------------------------------

The outline was fixed from the synthesis of the RTL with the stacked-half
rules, 354.132 x 312.120 um, and the derivative was laid out again and
signed off by a whole run (``make DESIGN=sru_rm8 signoff
SIGNOFF_FLAGS=--record``, not at the release bars). It ended in
``SIGNOFF PASS``, 30 checks, faults 12 of 12, rebuilt 11 of 11, and every
own check passed.

::

    PASS  slack        39 of 39 items passed
    PASS  faults       12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sru_rm8: 30 passed; not applicable: frozen, antenna, levels, record
    PASS insertion_delay: SS worst 352.3 ps, limit 380 ps
    PASS insertion_delay: FF worst 246.6 ps, limit 380 ps
    PASS outline: routed, 354.13 x 312.12 um, aspect 1.135, utilization 61.9%
    PASS vt_mix: SLVT 16.7% of 80564 cells, limit 25%
    PASS spine_bank: bank 7: 388 of 496 registers in the spine between its halves

.. image:: images/layout-rm8-r30.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sru`` (r28)
     - ``sru_rm8`` (r30e)
   * - setup at SS, func
     - +13.4 ps
     - +16.5 ps (``fill_req_valid`` to the enable of the fill request
       queue's clock gate)
   * - hold at FF, func and shift
     - +5.1 ps
     - +4.9 ps (a scan hop in reverse-map arbiter 6)
   * - shift setup at SS
     - +4,326 ps
     - +4,292 ps
   * - insertion delay, worst SS, FF
     - 367.9, 260.1 ps
     - 352.3, 246.6 ps
   * - port skew, clock skew
     - 49.7 ps, not recorded
     - 45.1 ps, 54.5 ps
   * - power on the workload (TT), macros
     - 192.0 mW, 150.5 mW
     - 178.2 mW, 143.0 mW
   * - static IR drop
     - 1.82%
     - 1.97% (13.8 mV, VSS)
   * - synthesized cells, placed cells
     - 85,253, 105,632
     - 63,249, 80,564
   * - standard-cell area
     - 15,477 um2
     - 11,681 um2
   * - SLVT share
     - 13.8%
     - 16.7%
   * - wire length
     - 1.33 m
     - 1.04 m
   * - mutants caught, all and control
     - 93.3%, 80% (with the bench of this release)
     - 90%, 75%
   * - lines and branches covered
     - see r28
     - 99.3%, 99.0%
   * - lookups, reverse-map operations a cycle
     - 3.276, 2.671
     - 2.598, 2.496

Nothing failed. The mutant survivors at 8 are listed with those of ``sru``
in ``runs/mutant-survivors.rst``. The die area is not yet among the
derivative's locked limits.
