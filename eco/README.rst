Functional ECO
==============

A functional ECO changes the logic of the released block. The frozen RTL
and flow of ``sru`` stay as they are, so ``make`` still rebuilds the
released database, and the change is a patch of the sources:
``make DESIGN=sru_eco1`` applies ``eco/sru_eco1.patch`` to a copy of ``rtl/``
and ``tb/`` in ``build/sru_eco1/src/`` (``eco/source.mk``) and synthesizes
the copy as ``sru`` is synthesized. The design file
``designs/sru_eco1.json`` lists the patched copy as the RTL and bench.

The layout of an ECO is made in one of two ways, chosen by the Makefile.
An edited ECO (``ECO_EDITED``) changes the routed and filled database of
``sru`` (``build/sru/final.odb``) until its netlist has the function of the
new synthesis: only new cells are placed and only the touched nets are
routed again (``eco/eco.mk``, this file's sections below). A rebuilt ECO is
laid out by the flow of ``sru`` from the patched netlist, at the frozen
outline, pin order, grid and abstract, with the flow settings of ``sru``
and its own results folder (``flow/config_sru_eco1.mk``). ``sru_eco1`` is
rebuilt, because its edit did not route (run r33), and it is built,
checked and signed off in ``make signoff`` and ``make ci`` like the other
designs.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make DESIGN=sru_eco1 source``
     - the patched copy of the sources; ``ECO_PATCH=FILE`` takes another
       patch in place of ``eco/sru_eco1.patch``
   * - ``make DESIGN=sru_eco1 final``
     - the layout of the ECO: rebuilt, or for an edited ECO the edit,
       route and close steps on the start database and the final stage
   * - ``make DESIGN=sru_eco1 check-eco-floorplan``
     - every sequential cell of the final DEF but the synchronizers and
       unconnected spares is a scan flop on a chain
   * - ``make DESIGN=NAME eco-check``, ``eco-bad-inputs``,
       ``check-eco-frozen``, ``frozen-update``
     - for an edited ECO: the final netlist against the new synthesis at
       every endpoint, that check and the floorplan check on damaged
       copies, and the frozen table written from the edits

For an edited ECO the start is built first through the targets of ``sru``,
so a clean build folder works. Every step has a stamp of its inputs, as the
layout stages have, and saves its database in the results folder:
``5_5_eco_edit``, ``5_6_eco_route`` and ``5_7_eco``. A changed step reruns
from its own saved input.

The difference
--------------

No tool computes a functional patch, so ``eco/netlist_diff.py`` compares
the start netlist (``build/sru/final.v``, with scan, clock tree, hold
buffers, spares and fill) with the new synthesis (``build/sru_eco1/synth.v``)
and writes the edits. Cell functions come from the slow-corner Liberty files
that synthesis reads.

Registers, clock gate outputs, macro outputs and input ports are cut points.
Registers pair by name without the suffix that synthesis adds for the reset
and enable (``$_SDFF_PP0_``), so a register whose reset value changes keeps
its partner. Clock gate copies of the tree pair with their original by name,
and ``scan_en`` is held at 0. Both netlists are simulated over 8,192 random
patterns, half of them biased towards 0 or 1 by block so that wide decoders
toggle. An endpoint (the next state of a register, a clock gate input, a
macro input or an output port) whose signature differs has changed. The
scan outputs are left out, since the layout rewires them.

Random patterns miss a change that shows only in a rare state of the
registers. In ``sru_eco1`` the write of every reverse-map bank came to depend
on ``place_free``, and 896 of the 1,629 changed endpoints looked unchanged
over the patterns. An endpoint that looks unchanged is therefore proved
unchanged by a SAT check (Z3) when its cone reaches a net with no net of the
same or inverse signature in the other netlist, or a register that only one
netlist has. The endpoints are checked in batches, several checks at a time.
Each counterexample replaces a pattern, from the lowest bit up, and both
netlists are simulated again, so the endpoints that it tells apart count as
changed. An endpoint that no check settles is printed as unproved.

Changed endpoints are fixed at rectification points where possible. A point
is a start net whose driver is replaced by a net of the new netlist, so that
the logic below it, sized and buffered in the release, stays and only its
loads move. For each start net in the fan-in of a changed endpoint, the cone
below it is simulated with the net inverted on every pattern. That gives,
per pattern, the values of the net that keep each correct endpoint below it
correct. Changed endpoints below it are taken in turn while some value is
left on every pattern, and these are the endpoints that the point fixes. On
the patterns where only one value remains, a new net or its inverse must
match it. Such a net is looked up among all nets of the new netlist, and its
cost is the number of gates in its cone down to start nets of the same
signature. The point that fixes most endpoints for each gate is taken first,
its value is put into the start model, and the search is repeated until no
point fixes anything. Before a point is taken, every endpoint below it, and
every start net below it that new logic reads, is proved equal to the new
netlist by SAT. A refuted point is passed by, and its counterexample becomes
a pattern. Nets of the scan path, nets that new logic reads and the output of
a buffer that alone loads its input are never points.

The output of a removed register must lose every load but the scan input of
the next flop. A start net that still reads such an output is never taken
as a stop, and an endpoint that still reads one counts as changed until a
point or a copied cone cuts it off. Any other load that is left stops the
tool.

The endpoints that the points leave, and the inputs of added registers, have
the cone of the new netlist walked back. It stops at a net whose signature
equals that of a start net, or its complement, once the two cones are proved
equal by a SAT check, and otherwise copies the gate. The candidate with the
smallest cone is tried first. A candidate that only looks alike over the
patterns is refuted and passed by. A match that no proof settles within its
time or cone limit is printed as unproved. Sign-off's ``equiv`` against
``files.synth``, the new synthesis, is what proves the result as a whole.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Use
   * - ``--batch``
     - 64
     - endpoints proved unchanged in one SAT check
   * - ``--examples``
     - 16
     - counterexamples drawn from a batch before both netlists are
       simulated again
   * - ``--jobs``
     - 4
     - SAT checks run at once
   * - ``--care-patterns``
     - 64
     - patterns on which a point must take one value, since a match on
       fewer is mostly chance
   * - ``--matches``
     - 16
     - new nets of each polarity weighed for a point
   * - ``--point-limit``, ``--cone-limit``
     - 60,000, 20,000
     - nets in the proof of a point and of a stop
   * - ``--proof-seconds``
     - 60
     - time limit of each SAT check

At most 2,048 counterexamples are taken. The results do not depend on
``--jobs``.

The tool stops with exit 2 on anything that it cannot read or pair: a cell
that the Liberty files lack, an undriven net that is read, a loop, a changed
clock of a register, an added or removed clock gate, macro or port, or a
register whose flop changes its form. With ``--check`` it compares two
netlists, with the same SAT checks of endpoints that look unchanged, and
exits 1 if any endpoint differs or stays unproved, which ``make eco-check``
does with the final netlist.

The edits are written one a line, fields parted by tabs:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``net NAME``
     - a new net
   * - ``cell NAME MASTER``
     - a new gate, named ``eco1_g<n>``
   * - ``register NAME MASTER``
     - a new register with its synthesized name, as an ``SDFHx1`` of its
       threshold
   * - ``pin INSTANCE PIN REF``
     - a connection; ``REF`` is ``net:NAME``, or ``old:NAME ...`` for start
       nets that carry the same signal
   * - ``move INSTANCE PIN REF``
     - a start pin that takes another net
   * - ``port PORT REF``
     - an output port that takes another net
   * - ``clock NAME LEAVES``
     - clock leaves of the start that carry a new register's clock
   * - ``rename OLD NEW``, ``remove NAME``
     - registers renamed and removed
   * - ``dead NAME``
     - start gates expected to lose all their loads

A start pin that drives a register through hold buffers is not moved
itself: the input of the first buffer takes the new net, so the buffers
stay. At a rectification point every load of the start net moves, so the
buffers below it stay as well, and its old driver is listed as dead.

The ECO steps
-------------

``eco/edit.tcl`` reads the start, times it on sign-off's parasitics of the
release (``build/sru/final.spef``) and removes the fillers. Between
``global_route -start_incremental`` and ``-end_incremental`` it renames
registers, creates the new nets, gates and registers, and connects them. A
new gate goes to the middle of its loads, and of the start nets that carry
the same signal the one whose driver lies nearest takes the new load. A
spare cell of the same function within ``ECO_SPARE_UM`` (25 um) of that
place is used in place of a new gate: its inputs leave their tie nets and
its place stays. Start gates left without loads are removed back to nets
that still have one. Every start cell is locked while
``detailed_placement`` legalizes the new cells, and the wires of each net
whose pins changed are destroyed.

A new register is an ``SDFHx1`` on the clock leaf nearest it that carries
its clock. It joins the chain that has flops on that leaf, ahead of the flop
after the leaf's last one, so that every chain keeps its last flop. Of such
chains the shortest that stays within 4 flops of the shortest ``clk`` chain
is chosen. Its scan enable comes from the flop that follows it. A removed
register leaves its chain, and what followed it takes its scan input. The
renewed chain list is written as the flow writes it, and the final stage
copies it to ``build/sru_eco1/scan_chains.txt``.

The spare flops are not used for new registers. A new register keeps the
synthesized name by which the equivalence check pairs it, and a spare flop
hangs on an ungated ``clk`` leaf, which a register behind a clock gate
cannot use without a change to the tree.

``eco/route.tcl`` routes the touched nets. The kit has no diode cell, so an
antenna violation is mended with bridges by the router. Violations left
stop the step. The routed database is then written as DEF and extracted by
sign-off's extractor (``flow/extract.tcl``). ``eco/close.tcl`` reads those
parasitics and then the constraints, since the port budgets count from the
mean clock arrival when they are read. A negative setup slack, or a hold
slack under the flow's margin (``HOLD_SLACK_MARGIN``, 5 ps), starts a
repair, in which every cell of the database is held so that only new
buffers are added and legalized, and their nets are routed. The step then
places the fillers.

Sign-off
--------

``signoff/sru_eco1.toml`` signs off the ECO with the limits of ``sru``. Its
``[frozen]`` table compares the final layout with the rebuilt release
(``build/sru/final.def``, since sign-off cannot read the place and route
tool's database) and keeps the ports, pin shapes and order, outline,
placement and clock tree. The removed gates, each added register and both
names of each renamed one are listed under ``except``. Each run of the edit step
writes that list to ``build/sru_eco1/eco/frozen_except.txt``, and the
configuration must take it before a sign-off.

Trial patches
-------------

Two patches in ``eco/trial/`` test the mechanics and are not design
changes. ``one_gate.patch`` sets ``counter_clear`` in reset instead of
clearing it, which replaces one gate and renames the register.
``new_register.patch`` delays ``flush_start`` through a new register, which
adds a register on a scan chain and one gate, and with ``ECO_SPARE_UM=80``
puts that gate on a spare NOR2. Either is built with
``make DESIGN=sru_eco1 ECO_PATCH=eco/trial/NAME.patch``. The second, built
with ``HOLD_SLACK_MARGIN=8``, also starts the repair of the close step.

Limits
------

* A change of a register's clock, or an added or removed clock gate, macro
  or port, is refused.
* A removed register whose output reaches the next scan input through a
  buffer or inverter of the repair is refused.
* No trial has yet removed a register or moved an output port.
