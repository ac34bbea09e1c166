Run r27: wire estimates, sign-off's extraction and shift models
===============================================================

Release 1.2 (run r26) carried 1,785 hold buffers, of which 1,016 were not
needed on the routed block, and its worst hold path read +5.9 ps in the
flow's final timing against +3.1 ps in sign-off. Run r27 found the cause of
both and ran four layouts (r27a to r27d) on the RTL and outline of release
1.2. r27d is the layout of release 1.3, which run r28 rebuilt from an empty
build folder.

Estimates at global route
-------------------------

The repair after global routing timed the block on the router's estimates.
Without extraction rules the router estimates from the platform's fitted
resistance and capacitance per layer, which price every wire at the
layer's minimum width, and its log says so:

.. code-block:: text

   [INFO EST-0322] Estimates go by set_wire_rc and set_layer_rc alone. After set_extraction_rules_file they foretell extraction.

The clock trunk and ribs run at 0.16 um on M6, 2.5 times the minimum width,
so the estimate made them far too resistive. On the r26 databases, the
estimate at global route against the routed block on the flow's own
extraction, every clock pin at FF and every hold end with less than 60 ps
of routed slack (31,528 ends):

.. list-table::
   :header-rows: 1

   * - Estimate less routed
     - platform values (r26)
     - extraction rules
   * - clock pin arrival, mean and standard deviation
     - +41.5 ps, 11.9 ps
     - -4.8 ps, 4.2 ps
   * - clock pin arrival, range
     - +0.4 to +59.8 ps
     - -15.5 to +2.5 ps
   * - hold slack, standard deviation
     - 6.3 ps
     - 3.4 ps
   * - hold slack at macro inputs, mean and worst
     - -4.0 ps, -37.2 ps
     - +1.3 ps, -15.7 ps

One example is ``wd_in[49]`` of way 1 of reverse-map bank 7. Its capture
clock at the macro pin came 52.7 ps later in the estimate than once routed
(264.8 against 212.1 ps), its launch 44.5 ps later, and the difference of
the two arrived on different ribs. The estimate now reads the platform's
extraction rules (``tools/estimate_rules.tcl``). The hold margin stays
5 ps.

Sign-off's extraction
---------------------

The worst hold path of r26 (``lookup3_req_data[20]`` into
``gen_lookup[3].u_lookup_port.queue_request[194]``) read +7.3 ps on the
flow's SPEF and +3.5 ps on sign-off's, both timed with the committed
constraints in the same timer. The two extractions differ on the wide trunk
wires, for example 28.1 against 35.3 ps from ``clock_branch_1_west`` to its
taps, which moves the port path's reference register and its capture
clock. The router's extractor and OpenRCX, which sign-off runs, read the
same rules and via resistances, so the difference lies in the extractors.
The flow now extracts the routed DEF and the final DEF with OpenRCX
(``flow/extract.tcl``), as sign-off does, and the byte count of its SPEF on
the r26 layout equals sign-off's. The routed ECO repairs on that SPEF, and
the hand-off views and the hold classes read it.

With estimates that no longer overstate the clock, the repair at global
route left the worst setup paths short once routed. Each layout was judged
on its routed block timed in the flow's timer on the new SPEF:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold buffers (inserted after the tree, at global route, in the ECO)
     - Setup at SS after global route, routed, final
     - Final hold at FF
   * - r26
     - release 1.2
     - 1,785 (74, 1,700, 12)
     - +0.6, \-, +21.9 ps (sign-off)
     - +3.1 ps (sign-off)
   * - r27a
     - rules at global route, ECO on OpenRCX, setup margin 5 ps
     - 533 (74, 266, 193)
     - +11.9, -13.6, +5.5 ps
     - +4.1 ps
   * - r27b
     - ECO setup margin 17 ps
     - 533 (74, 266, 193)
     - +11.9, -13.6, +10.3 ps
     - +4.7 ps
   * - r27c
     - setup margin 25 ps at global route
     - 520 (74, 279, 167)
     - +28.7, +4.5, +13.3 ps
     - +4.6 ps
   * - r27d
     - ECO setup margin 22 ps
     - 520 (74, 279, 167)
     - +28.7, +4.5, +14.2 ps
     - +4.7 ps

The ECO reached +17.1 ps in r27c and +17.6 ps in r27d in its setup
repair. Its hold repair runs after that and may spend setup slack
(``-allow_setup_violations``), and it put a hold cell on the
``probe_rsp_ready`` input (``hold30445``, an ``HB1xp67`` of 48 ps at SS),
which also starts the worst setup path, into
``u_install.replay_released[3]``. In r27d that path is the only one under
+18.6 ps. Sign-off reads it at +13.4 ps, 8.5 ps short of r26, against the
goal of no more than 5 ps. A setup repair after the hold repair, or a hold
repair that keeps setup, would close it and was not tried.

The hold classes of the final layout, the comparison of the flow's timing
with sign-off's and the shift model checks are recorded with the release
run, in ``runs/r28-release.rst``.

Not checked here
----------------

The estimate comparison above was made on r26's databases and not repeated
on r27d.
