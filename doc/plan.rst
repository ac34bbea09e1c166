Synonym remap unit specification
================================

The synonym remap unit (``sru``) detects synonyms in a core whose L1 and L2
caches are both virtually tagged. A synonym is a pair of virtual pages that
map to one physical page. The unit keeps a reverse map from every physical
page resident in the L2 to its leading virtual page and a count of its
resident lines, and a remap table of the synonyms it has seen. Later accesses
to a known synonym are redirected to the leading virtual page.

Every core has one unit, placed between the load-store unit (west, abutting)
and the L2 controller (east). The block is hardened as one flat level on
ASAP7 with an 847 ps core clock (``clk``) and a 10 ns register clock
(``reg_clk``). This document is the reference for every limit. It refines
"Synonym remap unit: architecture" and meets "Neptunite-SRU requirements",
and where it differs from the architecture, this document holds. Ports,
registers and the rules seen at them are given in the interface
specification.

Operation
---------

The load-store unit sends every miss of its queue to one of four lookup
ports. A lookup that hits a valid remap entry returns the leading address
(remapped), and any other lookup returns its own address unchanged.

The L2 probes the reverse map on each miss before it fills. When the
missing line's physical page is live under another virtual page, the probe
answers synonym with the leading address, the unit installs a remap entry
for the requesting page, and it sends the load-store unit a replay carrying
the leading address. Fills count lines into a page and evictions count them
out. A fill that finds its set full is answered with a victim page, whose
lines the L2 evicts before it fills again.

When a page's count reaches zero and a remap entry may point to it, a sweep
clears every remap entry that points to the page's reverse-map slot before
the slot is freed. A walker visits the remap rows in bank cycles that
lookups and installs leave idle.

Address formats
---------------

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Notes
   * - ``asid``
     - 16
     - address space identifier
   * - ``vpn``
     - 36
     - 48-bit virtual address, 4 KB pages
   * - ``line``
     - 6
     - 64-byte line within the page
   * - ``va_line``
     - 42
     - ``{vpn, line}``
   * - ``ppn``
     - 34
     - 46-bit physical address
   * - ``count``, ``lines``
     - 7
     - 0 to 64 lines of a page

The reverse-map bank of a page is ``rm_bank_of(ppn)``, the XOR of the low
``RM_BANK_BITS`` bits of the PPN with the bits starting at bit 12, and its
set is ``rm_set_of(ppn) = ppn[11:RM_BANK_BITS]``. The remap index is the XOR
of ``vpn[10:0]``, ``vpn[21:11]``, ``vpn[32:22]`` and ``asid[10:0]``. Its low
``REMAP_BANK_BITS`` bits select the remap bank and the rest select the row.
These functions, the field orders and the entry layouts are fixed in
``rtl/sru_pkg.sv``.

Memories
--------

Every memory is the kit macro ``fakeram_256x128`` (16.72 x 84.0 um, 256 rows
of 128 bits, single port, no write mask, 218 ps read, 50 ps input setup),
behind the wrapper ``sru_sram``. The macro model is typical only.

.. list-table::
   :header-rows: 1

   * - Table
     - Banks
     - Organization
     - Macros
     - Entry (bits)
   * - reverse map
     - ``RM_BANKS`` = 16
     - 2 ways of 256 sets a bank, 8,192 pages
     - 32
     - ``rm_entry_t``: state, has_remap, count, full PPN tag, leading asid
       and vpn (96)
   * - remap table
     - ``RM_BANKS`` / 2 = 8
     - direct mapped, 256 rows a bank, 2,048 entries
     - 8
     - ``remap_entry_t``: valid, asid, vpn, leading asid and vpn,
       reverse-map slot (118)

A reverse-map entry is FREE, LIVE or SWEEP. The slot of a page is its bank,
set and way (13 bits at 16 banks). A remap entry stores the full asid and vpn
as its tag, since the index is a fold that many pages share.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - ``sru_lookup_port``
     - ``gen_lookup[p].u_lookup_port``
     - 4-entry request queue issued in order, 8-entry response queue with
       issue credits
   * - ``sru_lookup_xbar``
     - ``u_lookup_xbar``
     - arbitration at each remap bank, broadcast request bus per port,
       result bus per port
   * - ``sru_remap_bank``
     - ``u_lookup_xbar.gen_remap_bank[b].u_remap_bank``
     - SRAM access, tag and sweep-set compare, walker clear, install write
   * - ``sru_l2_port``
     - ``u_fill_port``, ``u_probe_port``, ``u_evict_port``
     - 4-entry request queues, 8-entry response queues with credits, replay
       places for probes, sweep places for evictions
   * - ``sru_rm_xbar``
     - ``u_rm_xbar``
     - arbitration at each reverse-map bank with write-buffer credits
   * - ``sru_rm_bank``
     - ``u_rm_xbar.gen_rm_bank[b].u_rm_bank``
     - two-way read, compare, count update, 2-entry write buffer with bypass
   * - ``sru_install``
     - ``u_install``
     - 4-entry install queue and 8-entry replay queue
   * - ``sru_sweep``
     - ``u_sweep``
     - 8 sweep places, walker row pointers, sweep-done writer
   * - ``sru_init``
     - ``u_init``
     - clears every macro after reset and runs the remap flush
   * - ``sru_regs``
     - ``u_regs``
     - register file on ``reg_clk`` and the register crossing
   * - ``sru_reg_bridge``
     - ``u_regs.u_bridge``
     - ``clk`` side of the crossing, STATUS and counter reads, command pulses
   * - ``sru_counters``
     - ``u_regs.u_counters``
     - event counters on ``clk``
   * - ``sru_reset_sync``
     - ``u_rst_sync``, ``u_reg_rst_sync``
     - reset synchronizers
   * - ``sru_sram``, ``sru_clock_gate``, ``sru_sync``
     - inside the units
     - macro, clock gate and synchronizer wrappers

A lookup enters its port's queue in the west strip, is granted by the
arbiter of its remap bank, travels on the port's request bus to the bank and
returns on the port's result bus. Each port drives one request bus that
every bank sees, and each bank gets a grant, so the spines carry one bus per
port rather than one per bank.

Fills, probes and evictions enter the three L2 ports in the east strip and
are granted at their reverse-map bank in the same way. A probe that finds a
synonym sends its result to ``sru_install``, which queues the remap install
(routed to the remap bank of the requesting page) and the replay to the
load-store unit. An eviction that brings a remapped page to zero takes a
sweep place. The walker then clears the matching remap entries, and the
sweep-done writer frees the reverse-map entry through the ordinary bank
arbitration.

Nothing waits inside a bank. Every requester is granted only when all that
it needs downstream is reserved (response credit, write-buffer entry, replay
place, sweep place), so a bank pipeline never stalls after its grant.

Pipelines
---------

Lookup
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
     - Registered at
   * - edge 0
     - west strip
     - request accepted into the port's request queue
     - edge 0
   * - 0
     - west strip
     - head issues with a response credit, and each remap bank arbitrates
     - grant and request bus, edge 1
   * - 1
     - spine and channel
     - request bus to the bank, bank selects the granted port into the
       SRAM pins
     - SRAM, edge 2
   * - 2
     - remap bank
     - read, tag compare, sweep-set compare
     - result, edge 3
   * - 3
     - spine
     - result bus of the port (AND-OR over banks) to the west strip
     - edge 4
   * - 4
     - west strip
     - select into the response queue and output register
     - edge 5
   * - 5
     - port
     - ``rsp_valid`` high
     - accepted at edge 6

The lookup latency is therefore 6 cycles without a bank conflict, for every
bank from every port. The remap-bank arbiter serves init and flush above
all, then installs, then the four ports in round robin, then the walker. After
64 cycles without a slot the walker goes ahead of installs and lookups, and
an install to that bank waits a cycle at the head of the install queue.

Reverse-map operation
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
     - Registered at
   * - edge 0
     - east strip
     - request accepted into the port's request queue
     - edge 0
   * - 0
     - east strip
     - head issues with its credits, and each bank arbitrates over fill, probe,
       eviction and the sweep-done writer, only with a free write-buffer
       entry
     - grant, edge 1
   * - 1
     - spine and channel
     - request to the bank
     - both way macros, edge 2
   * - 2
     - reverse-map bank
     - read, bypass from the write buffer, compare, compute the new entry
     - write buffer, edge 3
   * - 3
     - spine
     - result to the east strip
     - edge 4
   * - 4
     - east strip
     - port output register
     - edge 5
   * - 5
     - port
     - ``rsp_valid`` high
     - accepted at edge 6

The write buffer holds two entries. It drains one entry to its way's macro
in any cycle with no read at that bank, and a read of a buffered row takes
the youngest buffered copy. The arbiter counts every granted operation not
yet in the buffer against the free entries, since fills, evictions and
probes (which set has_remap) can all write. At ``RM_BANKS`` = 8 a drain may
also use the stacked macro that a read leaves idle. A probe synonym reaches
the install and replay queues, which sit one to two cycles from the west
strip.

Init, flush and sweep
~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` is released, ``sru_init`` writes zero to every row of all
40 macros in parallel, in 256 cycles (512 at ``RM_BANKS`` = 8). The remap
flush clears every remap row in the same way, one row a cycle in each remap
bank, in ``2^REMAP_ROW_BITS`` = 256 cycles (512 at 8). A sweep needs 256 row
visits in every remap bank, and at 8 in each half of it, where the two halves
are walked in parallel. With lookups saturating a bank, the walker takes a
forced slot every 65 cycles, so a sweep ends within about 16,640 cycles (the
bench's bound adds 512 cycles for the eviction, the sweep-done write and its polling).

Throughput and sizing
---------------------

Each port issues at most one request a cycle. With every port saturated on
uniformly random pages, a queueing estimate gives about 3.27 lookups a cycle
(4 in-order ports over 8 remap banks) and about 2.73 reverse-map operations
a cycle (3 ports over 16 banks, two-entry write buffers, every operation
counted as a write). The targets are 3.0 and 2.6, so both margins are under
10%. The testbench workload run measures them (``lookups_per_cycle`` and
``reverse_ops_per_cycle``). If either falls short, a port will issue a
younger request to a free bank and restore the order in its response queue.

``RM_BANKS`` (in ``sru_pkg``) sets the reverse-map bank count, 16 as planned
and accepted from 8 to 16. Remap banks are always half that number. At 8,
each bank stacks its macros two deep (``STACK`` = 2), so capacity and macro
count are unchanged. The logic shrinks by about a third, and throughput
falls to about 2.5 lookups and 2.4 operations a cycle, below the targets
of ``sru``. That size is built as the derivative ``sru_rm8``, with its own
targets (section Derivative at 8 reverse-map banks).

Sizes and margins
-----------------

Area
~~~~

The macros take 40 x 16.72 x 84.0 = 56,180 um2. The logic is about 84,000
cells, with an area of about 14,000 um2 after the scan swap, a quarter of
the macro area. Both logic figures are the plan's estimates and will be
replaced by the trial synthesis. Utilization counts cells and macros against
the core area.

Outline
~~~~~~~

A bank block holds two macros facing each other across a 12 um logic
channel, so a slot is 2 x 16.72 + 12 = 45.44 um wide and 84 um tall. Three
rows of seven slots with a 22 um strip at the west and east edges give a
width of 7 x 45.44 + 2 x 22 = 362.08 um. The height is 3 x 84 + 2 s, where s
is the spine height.

.. list-table::
   :header-rows: 1

   * - Case
     - Spine (um)
     - Outline (um)
     - Aspect
     - Utilization
   * - spines at 40 um
     - 40.0
     - 362.08 x 332.0
     - 1.09
     - 58.4% at 14,000 um2 of logic
   * - 60% at the estimated logic area (plan's estimate)
     - 35.5
     - 362.08 x 323.0
     - 1.12
     - 60%
   * - narrowest spine
     - 30.0
     - 362.08 x 312.0
     - 1.16
     - 60% at 11,600 um2 of logic
   * - widest spine
     - 50.0
     - 362.08 x 352.0
     - 1.03
     - 60% at 20,300 um2 of logic
   * - ``RM_BANKS`` = 8, strips of 16.1 um
     - 30.0
     - 350.3 x 312.0
     - 1.12
     - 60% at 9,400 um2 of logic

At 60% the core area is (56,180 + A) / 0.6 for a logic area A. The spine
height is the first adjustment and is kept between 30 and 50 um, which
covers logic areas from about 11,600 to 20,300 um2 at the nominal width.
Outside that range the strips change, between 12 and 40 um, and the aspect
stays between 1.03 and 1.16 throughout. Each spine carries about 420 signal
wires, and even a 30 um spine offers about 620 horizontal tracks on M4
(48 nm pitch) and 470 on M6 (64 nm pitch).

The outline is set from the trial synthesis's cell area after the scan swap
and is fixed at RTL freeze. The floorplan generator snaps slots, strips and
spines to the placement grid, which turns the plan's estimate into
362.34 x 322.92 um.

Stage budgets at SS
~~~~~~~~~~~~~~~~~~~

The SRAM view is typical only, so its arcs carry a 10% derate, which makes
the 218 ps read 240 ps and the 50 ps setup 55 ps. Buffered wire at SS costs
about 0.6 ps/um (150 ps for 250 um). All figures are the plan's estimates
against the 847 ps period.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - Margin (ps)
   * - lookup read (cycle 2)
     - read 240, tag and sweep compare and select 200, setup, uncertainty
       and skew 80
     - 327
   * - reverse-map update (cycle 2)
     - read 240, bypass 40, compare 120, count 100, select 50, setup 55
     - 242
   * - request and result wire (cycles 1 and 3)
     - 250 um of wire 150, the rest for launch, bank select and capture
     - over 500

The 5% OCV derate takes about 30 ps of the reverse-map update margin. Read
data leave a macro along its whole 84 um pin edge, so the far bits cross up
to 84 um of channel inside the compare budget. The farthest reverse-map bank
channel (column 1) lies about 272 um from the east pins, about 165 ps of
wire, and the remap banks lie within about 90 um of the west pins.

The west ports leave 847 - 340 = 507 ps inside the block for each input and
output path, and the east ports 847 - 420 = 427 ps. Port registers are
placed in the strips.

Floorplan
---------

Slots
~~~~~

Rows are numbered from the south and columns from the west.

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
     - remap
     - RM
     - RM
     - RM
     - RM
     - RM
     - RM
   * - middle
     - remap
     - remap
     - RM
     - RM
     - RM
     - RM
     - RM
   * - south
     - remap
     - RM
     - RM
     - open
     - RM
     - RM
     - RM

A remap slot holds two remap banks (one macro each) and a reverse-map (RM)
slot holds one reverse-map bank (way 0 and way 1). The open slot holds the
clock entry, the register block, sweep and init logic. At ``RM_BANKS`` = 8
a bank spans the two macros of a slot pair. The assignment of bank numbers
to slots is free, since every bank has the same latency.

The macro pins lie on one long edge, with clock, address and control at one
end and read data spread along the edge. Every macro faces its channel, and
its control end faces a spine. South and middle row macros keep their kit
orientation in y, so their control ends face the spine above them, and north
row macros are flipped in y to face the spine below them. The west macro of
each block is mirrored in x.

The platform halo leaves 8 um of rows in each channel. The stock tap step
skips these, so the floorplan generator places a tap in every channel row
segment.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - west
     - lookup 0 to 3, replay
     - the two spine mouths, on M4 and M6
   * - east
     - fill, probe, eviction
     - the two spine mouths, on M4 and M6
   * - south
     - clocks, resets, register port, scan
     - below column 3, on M5

The pin placer first ordered the pins within these places to shorten their
wires. That order, as run r20 left it, is now the block's pin order
(``views/sru.pins``): one line a pin with its edge, layer, centre along the
edge and size. The load-store unit and the L2 route to these pins, so the
floorplan places every pin from the file as fixed and leaves none to the pin
placer. ``views/pin_order.py`` wrote the file and checks the routed DEF and
the abstract against it.

Signals use M1 to M7. Horizontal routes over macros use only M6, so east-west
buses run in the spines and north-south links run over macros on M5 and M7.
M8 and M9 carry the chip grid. The floorplan is written by a Python
generator that finds macros by query on their instance names, for example
``u_rm_xbar.gen_rm_bank[5].u_rm_bank.u_way1.gen_macro[0].u_macro``.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a functional fix after tape-in freeze
can be made in metal only. After global placement, 34 clusters are placed
about 40 um apart along the logic areas: eight in each strip, eight in each
spine and two in the open slot. Each cluster holds the cells below, 884
cells in all (1.0% of the 85,914 synthesized cells) and 96 um2 of area
(0.6% of the standard-cell area).

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``, ``INVx2_ASAP7_75t_L``
     - 4 each
   * - ``BUFx2_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``,
       ``AO22x1_ASAP7_75t_L``
     - 2 each
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop)
     - 2
   * - ``TIELOx1_ASAP7_75t_L``
     - 4, each tying 13 spare inputs low

Outputs are left open. The gates, ties and tie nets are held from removal
and resizing. The spare flops hang on ``clk`` like any other register, so
that a flop used later is already on a balanced leaf, and are held once the
tree is built. They are not on a scan chain. ``views/sru.spares`` lists
every spare cell with its place, from the routed DEF.

Clocking
--------

One ``clk`` pin sits at the south edge of column 3. A root buffer at the
pin drives two trunk buffers in the column 3 channel, one halfway up to the
south spine and one at the south spine, which feeds the north spine. At each
spine three buffers at the trunk drive a west, a centre and an east branch
buffer, placed in the middle of the columns that they serve, so that no
buffer drives more than about 110 um of wire. Every bank channel and strip
has a tap buffer for its registers and one for its clock gates, hung on the
branch of its spine, and the empty slot has its own pair on the centre
branch of the south spine. All taps therefore lie five buffers from the pin.
The trunk and branch nets use a non-default rule of 0.16 um width on M6 (M6
allows only listed widths) with double spacing, and clock nets route on M5
to M7.

The tree builder grows a local tree on every tap net and behind every clock
gate. The registers behind one gate can lie far apart, for example a bank's
result registers between the bank and the east ports, so the layout copies
a gate for each further tap that holds at least four of its registers, and
moves each gate among the registers that it keeps. A gate that keeps a few
far registers otherwise gets a tree across both groups that is two levels
deeper than a local one. After the tree is built, each macro clock gate
hangs on the nearest register tap, and register leaves that arrive early get
delay buffers until they lie within 12 ps of the arrival that 97% of the
register leaves reach. The macro gates are held off the tree while it is
built, because the tree builder would otherwise give the macros a tree of
their own that runs far ahead of the flops.

Every macro has a clock gate of its own in ``sru_sram``, enabled by exactly
that macro's chip enable, so a macro is clocked only in the cycles in which
it reads or writes. The gate is placed at the macro clock pin and drives it
directly. It is upsized in the layout to ``ICGx8DC_ASAP7_75t_L``, because
the ``ICGx1`` of the wrapper would give about a 200 ps transition into the
25 fF pin against the 60 ps limit on clock pins. Delay buffers for a macro go
ahead of its gate, which moves the gate's clock edge later and leaves its
enable more time.

Macro clock pins are aimed 50 ps ahead of the register arrival, and get delay
buffers only when they arrive earlier still. Every macro input must hold for
50 ps after the macro clock, so with the macros level with the registers the
write data out of each bank's write buffer needed several hold buffers on
each of the 5,520 macro inputs. An early macro clock meets that hold
requirement with the clock itself, and the read path out of the macro gains
the same 50 ps. The gate's enable is timed like any register path, with the
core clock's uncertainty and derates and no exception.

An input may change at the mean clock arrival (its minimum input delay is 0
there), so a register that takes it at or after the mean must get its whole
hold time from data delay. Register leaves in which at least 80% of the
registers take data from a ``lookup``, ``replay``, ``fill``, ``probe`` or
``evict`` input are therefore aimed 20 ps ahead of the register arrival
rather than at it. These are mostly the request queues of the ports, whose
clock gates serve nothing else. The aim keeps every port register within the
sign-off bar on the clock arrival of registers on port paths.

The farthest sinks lie near the north corners of the strips, about 180 um
across and 316 um up from the pin, so the longest source-to-sink path is
about 500 um. The insertion delay from the ``clk`` pin to every flop and
macro clock pin must not exceed 380 ps at SS. ``checks/insertion_delay.sh``
reports it at SS and FF from the extracted final layout, with the late
derate of the constraints, as worst, mean and spread.

``reg_clk`` enters beside ``clk`` and has its own small tree for the register
block. Clock gates (``sru_clock_gate`` around ``ICGx1_ASAP7_75t_L``) gate
each queue, bank pipeline register group, counter group and macro. Their
test enable is ``scan_en``. For register groups the domain reset is ORed into
the enable, so a gated group is clocked during reset.

A macro gate has no reset term, since the macro holds nothing that a reset
clears. Its behaviour follows the chip enable in each phase:

.. list-table::
   :header-rows: 1

   * - phase
     - macro clock
     - reason
   * - reset of ``clk``
     - running
     - init restarts with reset and enables every macro at row 0
   * - init
     - running for all 256 rows
     - every row of every macro is written with zeros
   * - operation
     - only in cycles with the chip enable
     - the gate takes the chip enable itself
   * - scan shift
     - running, chip enable low
     - ``scan_en`` opens every gate, as for register groups, and holds the
       chip enable low, so the macro neither reads nor writes

Power grid
----------

The grid runs M1 and M2 followpins, straps on M5, M6 and M7, and the chip
grid's M8 and M9 straps, which the block carries over its own outline. Macro
M4 supply pins join the M5 straps over each macro. Vias from M6 up follow
the kit's cut pitches.

The static drop limit is 3% of the supply on each rail, 21 mV at the typical
corner (0.70 V). It is computed at the workload's power, with 2.5 mW for
each macro (100 mW for 40), since the macro models carry no power. The
supply is fed at bump sites on M9. As a stated assumption of this
specification, each rail's bumps lie on a 50 um pitch under 16 um pads,
which gives about 42 feed points per rail over the outline.

Test
----

Full scan runs in 12 chains. Chains 0 to 10 are on ``clk`` and balanced,
and chain 11 holds the ``reg_clk`` flops. Flops are swapped to scan flops
after the floorplan and stitched by location after global placement. Once
the tree is built, each chain keeps its flops but is put in clock leaf
order: the flops of a leaf follow one another, and the chain goes from its
latest leaf to the nearest leaf whose clock arrives no more than 12 ps
later. By the estimate after the tree, a shift step between leaves then
captures at most 12 ps after it launches, which the scan flop's
clock-to-output delay of about 35 ps at FF covers without a hold buffer.

Every flop is on a chain except the four flops of the two reset
synchronizers and the 68 spare flops. These are ``DFFASRHQNx1_ASAP7_75t_L`` cells with an
asynchronous set and reset, for which the kit has no scan equivalent, and
they must hold the domain resets released while the chains shift. No chain
ends on the first stage of a synchronizer, because the last flop drives
``scan_out`` directly and a first stage may be metastable right after
capture.

SRAM chip enables are held off while ``scan_en`` is high. Shift runs at
100 MHz on both clocks.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - Port delays
   * - ``func``
     - 847 ps
     - 10 ns, asynchronous
     - 0
     - west 340 ps, east 420 ps, register and scan ports 50% of their
       clock
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - every port 50% of its clock

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock in both
modes. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also
at FF. Port delays are referred to the mean clock arrival at the block's
registers, not to the ``clk`` pin. The minimum input and output delays are
zero. Paths between ``clk`` and ``reg_clk`` pass only through the
synchronizers and the held data of the register crossing. In ``func`` they
are bounded by a maximum delay of one ``clk`` period (10 ns in ``shift``)
with no hold check. The asynchronous assertion of each reset is bounded the
same way, so that it reaches every ready, valid and ``reg_ack`` output it
gates within one period of its clock (10 ns for ``reg_rst_n``). The
constraints are ``constraints/sru_func.sdc`` and
``constraints/sru_shift.sdc``.

The block is one flat level with no hardened sub-blocks, so the flat timing
that sign-off reports on the routed block is its complete timing.

Protocol models
---------------

The message rules and the reverse-map bank pipeline are model-checked in
Murphi at the smallest sizes at which requests collide, and ``make model``
runs them. Both check ownership (one way per page, lines only under the
leading page), counts, the remap table (every valid entry names a live or
swept slot of its own page) and freedom from deadlock.

``model/sru_messages.m`` applies every reverse-map operation atomically at
its grant, in any order between the ports, and treats a message that a state
does not expect as an error. Configuration 0 has two virtual pages on one
physical page in a two-way set, for synonyms and sweeps. Configuration 1
adds a third virtual page on a second physical page and keeps one way, so
that fills meet victims and refusals under sweep. The model includes one
flush and one clearing and setting of the synonym enable. It leaves out the bank
pipeline, the number of banks, the register port and the resets.

``model/sru_bank_pipeline.m`` holds one reverse-map bank and one remap bank
cycle by cycle: the two-stage read, the two-entry write buffer with its
bypass and drain, the arbiter with its write-buffer credits, the install and
replay queues, two sweep places, the walker, which takes a slot by force
after two cycles without one (64 in the design), and the sweep-done
writer. Pages hold at most one line. It
leaves out the other banks, the port queues beyond their heads, the flush and
the lookup answers.

One decision rests on timing that the message model cannot see. A sweep
may end only after every install that was queued before its place became
valid has reached its remap bank. Without that bound the model finds this
trace: a probe finds a synonym and queues an install, the page's last line
is evicted and a sweep starts, the walker visits every row, and the
sweep-done writer frees the slot while the install still waits, so the
install then writes an entry that points to a free slot. In the design an
install reaches its bank within a few cycles, because installs come first at
remap-bank arbitration and the install queue holds 4 entries, while a sweep
needs 256 row visits in every remap bank. The model therefore keeps the
bound.

Both configurations of both models pass under ``make model``, each in under
five minutes. The state counts and the broken rules that show the checks are
not vacuous are listed in "Models", section Results.

Derivative at 8 reverse-map banks
---------------------------------

The derivative ``sru_rm8`` is the same RTL built with ``SRU_RM_BANKS`` = 8.
It has four remap banks and eight reverse-map banks, and every way and
every remap bank is two macros deep (512 rows, ``STACK`` = 2). Row bit 8
selects the macro, called the half. Capacity, ports, clocks, modes, pin
sides and the 40 macros do not change. Its design file is
``designs/sru_rm8.json``, its sign-off configuration
``signoff/sru_rm8.toml``, and it is built with ``make DESIGN=sru_rm8``
into its own build folder. Its targets are those of ``sru`` except the
following.

.. list-table::
   :header-rows: 1

   * - Target
     - ``sru``
     - ``sru_rm8``
   * - lookups a cycle, bench workload
     - at least 3.0
     - at least 2.5
   * - reverse-map operations a cycle, bench workload
     - at least 2.6
     - at least 2.4
   * - lookup latency
     - at most 6 cycles
     - at most 6 cycles
   * - cells, as planned
     - about 84,000
     - about 63,000 (trial synthesis; the first estimate was 56,000)

Stacked halves
~~~~~~~~~~~~~~

Each half has its own chip enable, row address and write data, so one half
can be read while the other is written or walked. The wrapper registers a
one-hot select of the half that was read, in eight copies of 16 bits of read
data each, and selects the read data by AND and OR. The following rules
exist only where ``STACK`` = 2, and the 16-bank netlist is unchanged by
them.

* A reverse-map write-buffer entry drains into its own half at any edge at
  which the granted read uses the other half. With no read, both halves can
  drain at one edge. Each half drains its oldest entry, so an entry never
  passes an older one of its own half, and the read bypass still takes the
  youngest matching entry. The arbiter's credit rule is unchanged: fills,
  evictions and probes each take an entry before their grant.
* Each half of a remap bank has its own walker with its own row pointer and
  its own sweep-set check on its own read data. The walker of a half is
  granted when no lookup, install or sweep clear is granted to that half.
  Its pointer advances only after the check of a read (or the clear that a
  match leads to). A sweep is complete when every walker of every remap
  bank has visited its 256 rows since the place was taken.
* The forced walker slot is counted for each half. After 64 cycles in which
  a walker wanted its half without a slot, it goes ahead of the lookups and
  installs of that half only.
* The RTL asserts that no macro half sees more than one access (init,
  read, install, walker read or clear, drain) in a cycle.

With the lookups of one half saturated, the walker of that half takes one
forced slot every 65 cycles, so a sweep ends within 65 x 256 + 512 =
17,152 cycles at both sizes. A forced slot holds the half until the check
of its row, four cycles, and the walker reads a row in each of them, so a
sweep with nothing to clear ends far sooner (about 4,570 cycles). A row
whose entry must be cleared waits for the next forced slot for its clear and
takes 67 cycles, so a sweep in which every row must be cleared ends within
67 x 256 + 512 = 17,664 cycles. The other half is visited in idle cycles in
parallel, and at least 256 cycles after the place is taken.

The write buffer has two entries. A third entry at 8 banks is a build
option (``SRU_WB_ENTRIES`` = 3), which the pipeline model checks but the
derivative does not use, because the stacked rules reach the throughput
target with two.

Throughput
~~~~~~~~~~

The throughput model at 8 banks, with the bench's write mix and sweeps at
the workload's rate (about 15 in 4,000 cycles), gives the following
(seed 1, "Models", section Rules chosen for 8 banks).

.. list-table::
   :header-rows: 1

   * - Rules at 8 banks
     - Lookups a cycle
     - Reverse-map operations a cycle
   * - planned, one walker a bank
     - 2.617
     - 2.271
   * - stacked drains
     - 2.617
     - 2.317
   * - stacked drains and per-half walker (chosen)
     - 2.617
     - 2.481
   * - as chosen, with a third buffer entry
     - 2.617
     - 2.598

The planned rules fall short because a sweep needs 512 row visits in each
remap bank and lookups leave a bank idle in only about a third of the
cycles, so a sweep held its place about 1,590 cycles and the eviction port
waited for places in half of the cycles. The per-half walker cuts a sweep
to about 407 cycles. The bench's workload figures at both sizes are in the
interface specification, section Throughput.

Functional ECO ``sru_eco1``
---------------------------

Released ``sru`` meets 2.6 reverse-map operations a cycle on uniformly
random pages, and falls below it once more than about 1.5% of probes are
answered synonym (interface specification, section Throughput and synonym
rate). Each synonym page later costs a sweep, a sweep holds one of the 8
places for about 460 cycles, and the eviction port reserves a place for each
eviction for about four cycles, so with P places held it issues at most
(8 - P) / 4 evictions a cycle. Once the pages that synonym probes mark have
built up, the 8 places cannot serve the sweeps, and at 5% of probes under a
second page the figure falls to about 2.13. ``sru_eco1`` removes the
reservation and raises the places to 28. The eviction port issues freely,
and the bank answers an eviction that needs a sweep while no place is free
as not done, so that the eviction is issued again once a place is freed
(interface specification, section Eviction without a place reservation).
Nothing waits inside a bank, and a sweep keeps its place until every row is
visited.

The place count follows from the sweep load. At 5% the workload starts
about 185 sweeps in 4,000 cycles, each held for about 490 cycles, so about
23 places are held on average. 16 places hold 15.4 and give 2.30, 24 give
2.53 to 2.61 in trial runs, and 28 give 2.68 to 2.72 on seeds 1 to 6. 32
places gave 2.73 to 2.76 but routed at 65.0% utilization, on the bound of
the frozen outline. Every place sits behind its own clock gate, and the
sweep-done writer picks the next complete place a cycle ahead of its
request, which keeps the select over 28 places out of the bank arbiters'
request path.

Places that become valid between the same two row visits complete at the
same visit, and the sweep-done writer frees one place at a time, so the last
of 28 waits for 27 done writes. A done write takes at most 10 cycles from
its request to the next one. The round robin and write-buffer credit of its
bank grant the request within 5 cycles against fills, probes and evictions.
The grant is followed by stage 1, stage 2, the bank's result register and
the crossbar's result register, and the place is freed at the next edge,
which also loads the next pick, so the pick adds no cycle. A sweep of
``sru_eco1`` therefore ends up to 27 x 10 = 270 cycles later than the
bounds derived above for one sweep, within 17,152 + 270 = 17,422 cycles, and
within 17,664 + 270 = 17,934 cycles where every row of a saturated half must
be cleared. The writer takes the lowest-numbered complete place first, and
a freed place needs 256 row visits of every walker before it can be picked
again. That takes at least 261 cycles when every place was held, and 259
when another place was free, which leaves one place fewer to go ahead, so
no more than 27 done writes go ahead of a sweep.

The RTL and scripts of ``sru`` stay as they are, so that ``make`` rebuilds
the released database byte for byte. The RTL change and the bench changes
that it needs are the patch ``eco/sru_eco1.patch``, which ``make
DESIGN=sru_eco1`` applies to a copy of the sources. The change was first
tried as an edit of the routed database of ``sru``, in which only the
difference of the new synthesis from the released netlist is placed and
routed (``eco/README.rst``). The first version of the change, with 16
places, added 873 registers, against 68 spare flops, and its slot compares
land in lookup stage 2 of every remap bank, and the edit did not route (run
r33). The layout of ``sru_eco1`` is
therefore rebuilt from the patched RTL by the flow of ``sru``, at its frozen
outline, pin order, power grid and abstract, with the floorplan, clock
structure and scan plan of ``sru``.

``sru_eco1`` keeps every target of ``sru``, with its own targets on the
workload (interface specification, section Targets of ``sru_eco1``), and
setup at SS and hold at FF in both modes no more than 2 ps worse than
release 1.4's +13.4 ps and +5.1 ps. Its sign-off configuration
``signoff/sru_eco1.toml`` uses the limits of ``sru`` unchanged, with a
[frozen] table that holds ports, pins, pin order and outline to the
released database, and the synthesized patched netlist as the reference of
equivalence. Its hand-off views keep the cell
name ``sru``, the abstract and the pin order. ``sru_rm8`` keeps the
released RTL.
