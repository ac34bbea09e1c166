Runs r24 and r25: macro clock gates and hold buffers
====================================================

Release 1.1 (run r23) clocked all 40 macros in every cycle, since their
clock pins hung on register taps with no gate. The macro Liberty gives the
``clk`` pin 1.345 pJ on each edge whatever the chip enable, about 3.2 mW a
macro at 1.18 GHz, and r23 carried 4,755 hold buffers. Both runs below start
from the RTL of commit a01ce22, in which every macro has a clock gate of its
own, enabled by its chip enable. Timing figures marked "flow SPEF" were read
in OpenROAD on the flow's extracted parasitics with the committed
constraints. Those of r25 marked "sign-off" come from
``signoff run --only slack,clocks,electrical`` on the routed block.

Run r24: macro gates only
-------------------------

The clock tree hook now finds the gate in front of each macro pin, stops if
a macro pin has none, upsizes the gate from ``ICGx1`` to ``ICGx8DC`` at the
pin and holds it off the tree. After the tree the gate hangs on the nearest
register tap, and the leaf balance puts delay buffers ahead of it. The
upsized gate drives the 25 fF pin with a 34 ps transition at SS and about
39 ps of delay, against the 82.6 ps transition of r23's ``BUFx4f``.

The exact chip enable reaches the gate in time, so no registered superset
was needed and no macro is clocked in a cycle without its enable. The
worst enable setup of the 40 gates was +48.4 ps at SS (flow SPEF), in remap
bank 3, whose chip enable had +100.9 ps at the macro pin. The gate's clock
edge comes about 40 ps before the macro pin's, which the enable pays for.

Setup fell to +7.4 ps at SS (flow SPEF), and the block carried 5,278 hold
buffers (645 after the tree, 4,376 at global route, 259 in the routed ECO),
more than r23.

Run r25: hold buffers at their cause
------------------------------------

``make hold-classes`` on r23 put the 4,755 hold buffers in classes by the
path that each fixes, at FF. 1,186 of them were needed (their path would
miss hold without the delay of their chain). Two causes stood out.

The repair after global routing met its 5 ps hold margin in its tenth step
and went on for 21 more, adding 2,225 of its 3,895 buffers:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         10 |      31 |    1670 |            0 |    +0.2% |   7.453 |   0.000 | u_reg_rst_sync.u_second_stage/D
      final |     527 |    3895 |            0 |    +0.4% |   7.453 |   0.000 | u_reg_rst_sync.u_second_stage/D

The router's repair pads ends that already meet the margin unless it is told
to keep nothing in hand beyond it. Every timing repair of the flow now gets
that option (``tools/README.rst``, Timing repair). The margin stays 5 ps.

Port inputs were the largest needed class (1,083 buffers). An input may
change at the mean clock arrival, and the registers that take port data sat
at or after the mean, 37.5 ps later in the hold view at FF, so the whole hold
time came from data delay. The leaf balance now aims the register leaves in
which at least 80% of the registers take input port data 20 ps ahead of
the register target: 105 leaves, 2,113 registers, mostly the request queues
behind their own clock gates. After the tree only 105 ends missed hold,
against 914 in r24.

.. code-block:: text

   repair after the tree      Found 105 endpoints with hold violations.  Inserted 74 hold buffers.
   repair at global route     Found 1570 endpoints with hold violations. Inserted 1700 hold buffers.
   routed ECO                 Found 33 endpoints with hold violations.   Inserted 12 hold buffers.

Sign-off timing of r25 passed every item. Setup is +21.9 ps at SS (func),
where the worst path is now ``probe_rsp_ready`` into a response counter, and
hold +3.1 ps at FF in both modes, from ``lookup3_req_data[20]`` into a
lookup request queue. The port registers stay within the sign-off bar on
their clock arrival (32.0 ps from the mean at SS, at most 42.35 ps), and the
worst clock-pin slew at TT is 27.5 ps (at most 60).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 596 s
   PASS  slack        39 of 39 items passed, 597 s
   PASS  clocks       16 of 16 items passed, 1875 s
   pass port_skew/func/SS/clk 0.031965 ns (at most 0.04235), ... 0 of 3601 port registers over
   pass slew/func/TT 27.511 ps (at most 60), ... 0 of 17651 pins over
   pass setup/func/SS 0.021873 ns (at least 0), probe_rsp_ready to u_probe_port.gen_response.rsp_count[3]$_SDFF_PP0_/D
   pass hold/func/FF 0.003132 ns (at least 0), lookup3_req_data[20] to gen_lookup[3].u_lookup_port.queue_request[194]$_DFFE_PP_/D

The worst macro gate enable setup is +26.7 ps at SS (flow SPEF), in remap
bank 7.

Hold buffers by class
---------------------

``make hold-classes`` at FF, in the flow's view (the routed SDC with
``scan_en`` free), count, needed and median skew (capture less launch clock
arrival, in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - r23
     - r24
     - r25
   * - scan hop in shift
     - 488, 49, 17.1
     - 554, 77, 16.1
     - 94, 51, 33.0
   * - reg to reg, one leaf
     - 65, 0, 0.0
     - 312, 0, 0.0
     - 0
   * - reg to reg, one local tree
     - 0
     - 4, 0, 10.3
     - 0
   * - reg to reg, across trees under one tap
     - 70, 0, 24.2
     - 27, 0, 15.1
     - 0
   * - reg to reg, across taps
     - 465, 0, 42.0
     - 489, 5, 37.1
     - 81, 2, 41.7
   * - port in
     - 1,531, 1,083, 37.5
     - 1,515, 1,000, 47.9
     - 678, 629, 36.3
   * - port out
     - 493, 0, 20.2
     - 698, 0, 5.5
     - 174, 0, 8.6
   * - reset and synchronizer
     - 1, 0, 33.5
     - 4, 0, 27.4
     - 2, 0, 26.9
   * - macro in
     - 1,642, 54, 11.5
     - 1,675, 146, 18.4
     - 756, 87, 23.0
   * - total
     - 4,755, 1,186
     - 5,278, 1,228
     - 1,785, 769

The target of at most 2,378 hold buffers is met with 1,785. Of these, 1,016
are not needed on the routed block. They were added at global route for ends
that missed hold on the repair's estimated wires and meet it after routing
and extraction. One example is ``wd_in[49]`` of way 1 of reverse-map bank 7,
at -0.7 ps in the repair and at +29.9 ps of slack with its one buffer on the
routed block at FF. Why the estimate at global route is that much
pessimistic for the macro inputs and port outputs was not found.

The port-input class still holds 678 buffers, 629 of them needed, at a
median skew of 36.3 ps. The 80% rule leaves a register that takes port
data at the register target when most of its leaf does not, and hold in
the aimed leaves still needs some data delay at FF. The remaining buffers
were not traced to their leaves.

Not checked here
----------------

Power, IR drop, DRC, LVS and the function checks were not run on r24. On
r25 they ran in its whole sign-off and in the release run r26.
