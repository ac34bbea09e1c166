Synonym remap unit interface
============================

This is the specification of everything seen at the ports and registers of
``sru``. The structure behind it is described in the block specification. Widths, field orders and hash functions are those of
``rtl/sru_pkg.sv``, and figures here assume ``RM_BANKS`` = 16 unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 847 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register reset, active low
   * - ``lookupN_req_valid``, ``lookupN_req_ready``, ``lookupN_req_data``
     - in, out, in
     - 1, 1, 58
     - ``clk``
     - west
     - lookup request, N = 0 to 3
   * - ``lookupN_rsp_valid``, ``lookupN_rsp_ready``, ``lookupN_rsp_data``
     - out, in, out
     - 1, 1, 59
     - ``clk``
     - west
     - lookup response
   * - ``replay_valid``, ``replay_ready``, ``replay_data``
     - out, in, out
     - 1, 1, 60
     - ``clk``
     - west
     - replay to the load-store unit
   * - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_data``
     - in, out, in
     - 1, 1, 92
     - ``clk``
     - east
     - fill from the L2
   * - ``fill_rsp_valid``, ``fill_rsp_ready``, ``fill_rsp_data``
     - out, in, out
     - 1, 1, 35
     - ``clk``
     - east
     - fill response
   * - ``probe_req_valid``, ``probe_req_ready``, ``probe_req_data``
     - in, out, in
     - 1, 1, 92
     - ``clk``
     - east
     - miss probe from the L2
   * - ``probe_rsp_valid``, ``probe_rsp_ready``, ``probe_rsp_data``
     - out, in, out
     - 1, 1, 59
     - ``clk``
     - east
     - probe response
   * - ``evict_req_valid``, ``evict_req_ready``, ``evict_req_data``
     - in, out, in
     - 1, 1, 41
     - ``clk``
     - east
     - eviction from the L2 (no response)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - ``reg_clk``
     - south
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - south
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 12
     - ``clk``, ``reg_clk``
     - south
     - scan enable and chain inputs, 0 in functional use
   * - ``scan_out``
     - out
     - 12
     - ``clk``, ``reg_clk``
     - south
     - chain outputs, tied low in the RTL and stitched by the flow

Payloads
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Payload
     - Bits
     - Fields
   * - lookup request
     - 58
     - ``[57:42]`` asid, ``[41:6]`` vpn, ``[5:0]`` line
   * - lookup response
     - 59
     - ``[58]`` remapped, ``[57:42]`` asid, ``[41:6]`` vpn, ``[5:0]`` line
   * - replay
     - 60
     - ``[59:58]`` kind, ``[57:42]`` asid, ``[41:6]`` vpn, ``[5:0]`` line
   * - fill request, probe request
     - 92
     - ``[91:76]`` asid, ``[75:40]`` vpn, ``[39:34]`` line, ``[33:0]`` ppn
   * - fill response
     - 35
     - ``[34]`` victim, ``[33:0]`` ppn
   * - probe response
     - 59
     - ``[58]`` synonym, ``[57:42]`` asid, ``[41:6]`` vpn, ``[5:0]`` line
   * - eviction request
     - 41
     - ``[40:34]`` lines, ``[33:0]`` ppn

The replay kind is ``01`` when the leading asid differs from the probe's
asid and ``10`` when it is the same. ``00`` is never sent. The line field of
a fill request is carried and never read.

Handshake
~~~~~~~~~

Every valid/ready port transfers at a rising ``clk`` edge at which valid and
ready are both high. Once valid is high, it stays high with its data
unchanged until the transfer. This holds for the unit as master and is
required of the environment as master. No valid may depend combinationally
on the ready that it waits for. While ``rst_n`` is low, every valid and
ready output of the unit is low, from the moment ``rst_n`` falls.

Reverse-map operations
----------------------

A page *matches* a way of its set when the way is not FREE and the way's PPN
equals the request's PPN. The request is the matching way's *own page* when
the way's leading asid and vpn equal the request's asid and vpn. A LIVE way
always holds a count from 1 to 64.

Fill
~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Reverse-map change
     - Response ``{victim, ppn}``
   * - matches a LIVE way, own page, count below 64
     - count + 1
     - ``{0, req.ppn}``
   * - matches a LIVE way, own page, count 64
     - none
     - refusal ``{1, req.ppn}``
   * - matches a LIVE way, another page
     - none
     - refusal ``{1, req.ppn}``
   * - matches a SWEEP way
     - none
     - refusal ``{1, req.ppn}``
   * - absent, a FREE way exists
     - install in the first FREE way (way 0 first): LIVE, count 1, leader =
       request asid and vpn, has_remap 0
     - ``{0, req.ppn}``
   * - absent, no FREE way, at least one LIVE way
     - none
     - victim ``{1, way ppn}``, the LIVE way with the smaller count, way 0
       on a tie
   * - absent, both ways SWEEP
     - none
     - refusal ``{1, req.ppn}``

A refusal and a victim look alike on the wire. The L2 tells them apart by
comparing the returned PPN with the PPN of its fill. A victim stays LIVE
until the L2's evictions bring its count to zero.

Probe
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Reverse-map change
     - Response ``{synonym, asid, vpn, line}``
     - Other effects
   * - matches a LIVE way, another page
     - has_remap = 1
     - ``{1, lead_asid, lead_vpn, req.line}``
     - replay ``{kind, lead_asid, lead_vpn, req.line}``, and an install
       that maps ``req.asid`` and ``req.vpn`` to the leader and its slot
       when ``CTRL.synonym_enable`` is 1
   * - own page, absent, or SWEEP
     - none
     - ``{0, req.asid, req.vpn, req.line}``
     - none

The replay is sent whether or not ``CTRL.synonym_enable`` is set. The enable
gates only the install.

Eviction
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Reverse-map change
     - ``count_errors``
   * - LIVE, ``lines`` = 0
     - none
     - no
   * - LIVE, 0 < ``lines`` < count
     - count - ``lines``
     - no
   * - LIVE, ``lines`` = count
     - count 0, and FREE when has_remap is 0, else SWEEP with a sweep
       started
     - no
   * - LIVE, ``lines`` > count
     - as for ``lines`` = count
     - +1
   * - SWEEP
     - none, no second sweep
     - +1 when ``lines`` is not 0
   * - absent
     - none
     - +1

Lookup
~~~~~~

The lookup reads the row ``remap_row_of(asid, vpn)`` of remap bank
``remap_bank_of(asid, vpn)``. It answers ``{1, lead_asid, lead_vpn,
req.line}`` when all of the following hold, and ``{0, req.asid, req.vpn,
req.line}`` otherwise:

* the entry is valid and its asid and vpn equal the request's,
* the entry's slot matches no valid sweep place,
* ``CTRL.synonym_enable`` is 1,
* no remap flush is in progress.

Installs and sweeps
~~~~~~~~~~~~~~~~~~~

An install writes its row unconditionally, replacing any entry there. It is
dropped instead, and counted in ``installs_dropped``, when its slot matches a
valid sweep place in the cycle of the check, when a flush is in progress, or
when the 4-entry install queue is full. An install that is not dropped is
written no later than 25 cycles after its probe's response becomes valid,
and can be written before that response transfers. Installs go ahead of
lookups, and a forced walker slot holds each of the at most four queued
installs for up to 6 cycles.

A sweep takes one of 8 places. The eviction port issues an eviction only
while the free places exceed its evictions in flight, and an eviction that
starts no sweep returns its place. The walker clears every remap entry whose
slot matches a valid place. When a place is freed, no remap entry points to
its slot, and the sweep-done writer has written the reverse-map entry FREE.
A sweep ends within 65 x 256 + 512 = 17,152 cycles even under saturating
lookups, at both sizes. Where every row of a saturated half holds an entry
to clear, the clear of a row waits for the next forced slot, each row takes
67 cycles, and the sweep ends within 67 x 256 + 512 = 17,664 cycles. At 8 reverse-map banks each half of a remap bank
(row bit 8) has its own walker, which is granted when no lookup, install or
clear uses that half, so the two halves are walked in parallel.

Ordering
--------

Every port returns its responses in its own request order. Replays leave in
probe-request order, and only after the edge at which their probe's response
transfers. Between
ports the order is free, with the exceptions in the table. Operations to one
reverse-map bank take effect in grant order, and each sees every earlier
operation to the same page.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - fill, probe and eviction to one page in the same cycle
     - The bank's round robin picks the order. The result equals applying
       them one at a time in that order, and any order is allowed. A test
       checks against a model applied in the unit's grant order, or accepts
       every permutation.
   * - operations to one page on different ports in different cycles
     - They take effect in grant order, which need not be the order in which
       the ports accepted them. An L2 that needs an order waits for the
       first response before it sends the second. Evictions have no
       response, so a fill may overtake an eviction of the same page. Unless
       it waits for a sweep place (in ``sru_eco1`` also behind an eviction
       that waits for one), an eviction takes effect within 10 cycles after
       it reaches the head of its queue. A fill at a count of 64 is refused,
       which keeps the count in range.
   * - operations to one reverse-map bank, other pages
     - One grant a cycle. The others wait in their queues and count as
       conflict stalls.
   * - back-to-back operations to one set and way
     - Each sees every earlier granted operation, through the write-buffer
       bypass.
   * - a fill and the sweep-done write to one set
     - Grant order. A fill granted first sees SWEEP, and one granted later
       sees FREE.
   * - lookups on different ports to one remap bank
     - Round robin. The order of answers between ports is free.
   * - a lookup and an install to one remap row
     - A lookup granted after the install sees it, one granted before does
       not. In the same cycle the install is granted first. Both answers are
       correct.
   * - two installs to one remap row
     - The later grant replaces the earlier.
   * - an install and a sweep of its slot
     - The install is dropped when the place is valid at its check. An entry
       written before the place became valid is cleared by the walker before
       the place is freed.
   * - a lookup and a sweep of its entry's slot
     - Not remapped once the place is valid. Before, the lookup may answer
       remapped.
   * - lookups, installs, the walker and a flush at one remap bank
     - Init and flush first, then installs, then lookups in round robin,
       then the walker. After 64 cycles without a slot the walker goes
       ahead of installs and lookups. At 8 reverse-map banks this holds for
       each half of the bank, with its own walker and its own count, and a
       forced walker holds back only the lookups and installs of its half.
   * - a CTRL write and traffic
     - The new enables take effect in the ``clk`` domain within 4 ``clk``
       cycles after the ``reg_clk`` edge that writes CTRL, which is no later
       than the edge at which ``reg_ack`` rises. Operations in that window
       may see either value.
   * - a reset and a register transfer
     - See Resets.

Latency and throughput
----------------------

Lookup latency is the number of ``clk`` edges from the edge that transfers the
request (edge 0) to the first edge at which the response can transfer. It is 6
cycles (``rsp_valid`` rises after edge 5) when the port's request queue is
empty, the response is accepted at once and no other requester wins the remap
bank in the arbitration cycle. Fill and probe responses take the same 6 cycles
under the same conditions with a free write-buffer entry.

Each port accepts at most one request a cycle. With every port saturated on
uniformly random pages and every response accepted at once, the unit
sustains at least 3.0 lookups a cycle over the four lookup ports and at
least 2.6 reverse-map operations a cycle over the fill, probe and eviction
ports. A lookup port holds 4 requests and 8 responses, and a request issues
only with a response credit, so a port whose responses are held stops
accepting once its request queue is full.

These figures hold on uniformly random pages. The reverse-map figure falls
once probes find synonyms, because every synonym page later costs a sweep,
and sweeps that hold the sweep places slow the eviction port. Throughput and
synonym rate below gives the figures and their cause.

Backpressure on a response stalls only that port. A held ``replay_ready``
also stalls the probe port, because a probe issues only with a reserved
place in the 8-entry replay queue. The place is returned when the probe
finds no synonym. Evictions wait while every free sweep place is reserved,
so with 8 sweeps running the eviction port stops until one of them ends.

Throughput and synonym rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's workload run saturates every port. After 800 cycles it
measures a window of 4,000 cycles with a share of the probes under a second
virtual page (``+synonym_pct``, 0 by default), then sets that share to
``+steady_synonym_pct`` (5 by default) and measures a second window of
4,000 cycles that starts 20,000 cycles later, once the pages that synonym
probes mark have built up. A probe under a second virtual page names a page
of which the L2 holds lines, as a core that shares a resident page would.
Fills name the second virtual page in 3% of cases, so a few probes are
answered synonym even at 0. The share of probes answered synonym sets the
reverse-map figure, and is given with every figure below. The figures are
the mean and range of seeds 1 to 3 from ``tests/cases/throughput_sweep.sh``
(``WINDOW=steady`` for the second window) on the simulator of ``make
bench``, at commit 6e11345 for ``sru`` and ``sru_rm8`` and at 23e72a9 for
``sru_eco1``.

.. list-table:: First window, ``sru``
   :header-rows: 1

   * - ``+synonym_pct``
     - Answered synonym
     - Lookups a cycle
     - Reverse-map operations a cycle
     - L2 conflict stalls
     - Sweep place waits
     - Places held
     - Binding resource
   * - 0
     - 0.9%
     - 3.261 (3.244 to 3.283)
     - 2.731 (2.716 to 2.754)
     - 884
     - 193
     - 2.3
     - reverse-map banks
   * - 1
     - 1.7%
     - 3.261 (3.254 to 3.270)
     - 2.572 (2.522 to 2.599)
     - 715
     - 1,000
     - 4.1
     - sweep places
   * - 2
     - 2.5%
     - 3.262 (3.236 to 3.299)
     - 2.424 (2.401 to 2.439)
     - 636
     - 1,668
     - 5.2
     - sweep places
   * - 5
     - 6.0%
     - 3.240 (3.222 to 3.257)
     - 2.203 (2.199 to 2.209)
     - 454
     - 2,734
     - 6.4
     - sweep places
   * - 10
     - 10.7%
     - 3.225 (3.200 to 3.238)
     - 2.064 (2.059 to 2.075)
     - 360
     - 3,383
     - 7.2
     - sweep places

L2 conflict stalls are the cycles in which the fill, probe or eviction port
was not ready while its queue head waited for a bank grant. Sweep place
waits are the cycles in which a head held no credit, which is the sum of the
not-ready cycles of all seven request ports less the ``conflict_stalls``
counter. The waits were at the eviction port. Places held is the mean of
``sweeps_started`` less ``sweeps_done``, sampled about every 170 cycles.
Lookups are bound by remap-bank conflicts at every rate, with about 3,000
not-ready cycles over the four ports, and ``installs_dropped`` stayed at 0
or 1 in every run.

A sweep holds its place for about 460 cycles, nearly twice the 256-cycle
minimum, because the walker gets a remap bank only in cycles that lookups
leave idle. The eviction port also reserves a place for each eviction from
its grant until its bank resolves it, about four cycles, so with P places
held it issues at most (8 - P) / 4 evictions a cycle. Bank conflicts alone
would leave about 2.78 operations a cycle. ``sru`` therefore meets 2.6 on
uniformly random pages and falls below it once more than about 1.5% of
probes are answered synonym.

.. list-table:: Second window, reverse-map operations a cycle and share answered synonym
   :header-rows: 1

   * - ``+steady_synonym_pct``
     - ``sru``
     - ``sru_rm8``
     - ``sru_eco1``
   * - 1
     - 2.299 (2.263 to 2.345), 2.4%
     - 2.214 (2.178 to 2.243), 2.6%
     - 2.770 (2.765 to 2.779), 1.8%
   * - 2
     - 2.195 (2.183 to 2.213), 3.2%
     - 2.134 (2.122 to 2.144), 3.1%
     - 2.760 (2.752 to 2.770), 2.8%
   * - 3
     - 2.156 (2.130 to 2.201), 4.1%
     - 2.063 (2.056 to 2.076), 4.1%
     - 2.757 (2.748 to 2.770), 3.7%
   * - 4
     - 2.110 (2.098 to 2.128), 5.8%
     - 2.030 (2.009 to 2.045), 5.6%
     - 2.758 (2.743 to 2.771), 4.6%
   * - 5
     - 2.132 (2.122 to 2.139), 6.3%
     - 2.012 (2.009 to 2.013), 6.3%
     - 2.699 (2.679 to 2.717), 5.8%
   * - 10
     - 2.053 (2.041 to 2.065), 11.1%
     - 1.955 (1.950 to 1.966), 11.9%
     - 2.320 (2.319 to 2.321), 11.2%

In the second window every place of ``sru`` and ``sru_rm8`` is held for
most of the window (6.9 of 8 at 5%), and both stay below their reverse-map
targets at every rate from 1 on. ``sru_eco1`` holds 22.7 of its 28 places
at 5% and 27.4 at 10%, where the places bind again. Lookups stay at 3.21 to
3.26 a cycle at 16 banks and 2.53 to 2.61 at 8. Sign-off's build of the
testbench draws other random traffic, and gives ``sru`` 2.781 in the first
window and 2.085 in the second on seed 1, and ``sru_rm8`` 2.490 and 2.005.

Throughput at 8 reverse-map banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``sru_rm8`` must sustain at least 2.5 lookups and 2.4
reverse-map operations a cycle on the same workload, with the same lookup
latency of 6 cycles. The table gives its first window as above. The lookup
latency was 6 cycles in every run.

.. list-table:: First window, ``sru_rm8``
   :header-rows: 1

   * - ``+synonym_pct``
     - Answered synonym
     - Lookups a cycle
     - Reverse-map operations a cycle
     - L2 conflict stalls
     - Sweep place waits
     - Places held
   * - 0
     - 0.7%
     - 2.601 (2.580 to 2.612)
     - 2.491 (2.478 to 2.498)
     - 2,007
     - 27
     - 1.6
   * - 1
     - 1.5%
     - 2.608 (2.604 to 2.616)
     - 2.434 (2.397 to 2.460)
     - 1,893
     - 370
     - 3.1
   * - 2
     - 2.8%
     - 2.592 (2.564 to 2.612)
     - 2.286 (2.216 to 2.342)
     - 1,547
     - 1,311
     - 4.7
   * - 5
     - 5.9%
     - 2.594 (2.592 to 2.596)
     - 2.102 (2.080 to 2.115)
     - 1,147
     - 2,444
     - 6.2
   * - 10
     - 11.0%
     - 2.540 (2.525 to 2.550)
     - 1.986 (1.974 to 1.992)
     - 899
     - 3,158
     - 6.9

Lookups meet 2.5 at every rate and stay close to the model's 2.617. On
uniformly random pages the reverse-map operations are bound by bank
conflicts, with about 2,000 L2 conflict stalls in the window against about
880 at 16, and they meet 2.4. The stacked rules let a walker use the idle
half of each remap bank, so a place is freed about as fast as at 16, but the
8 places bind in the same way once about 1.5% of probes are answered
synonym.

Obligations of the neighbours
-----------------------------

The L2 controller must:

* probe before it fills a missing line,
* tell a refusal from a victim by the returned PPN, evict the victim page's
  lines and fill again after a victim, and drop the line and probe again
  later after a refusal,
* report in every eviction the number of that page's lines that it removed,
* report each synonym miss to the load-store unit in the order of the probe
  responses.

The load-store unit must:

* accept replays without waiting for any other port,
* pair the replays, which leave in probe-request order, one to one and in
  order with the synonym misses that the L2 reports,
* hold its lookup and replay handshakes as above.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` rises. The unit raises ``reg_ack``,
with ``reg_rdata`` valid while ``reg_ack`` is high for a read. The master
then drops ``reg_req``, the unit drops ``reg_ack``, and the master may raise
``reg_req`` again only after ``reg_ack`` is low.

Addresses are byte addresses, word aligned, and ``reg_addr[1:0]`` is ignored.
Unmapped addresses read 0, ignore writes and are acknowledged. Writes to
read-only registers are ignored. ID and CTRL are answered in the ``reg_clk``
domain. STATUS, counters and CTRL commands cross to ``clk`` by a level
handshake, and a command has taken effect in the ``clk`` domain when
``reg_ack`` rises.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5352_0110
     - ``[31:16]`` 0x5352, ``[15:8]`` version 0x01, ``[7:0]`` ``RM_BANKS``
       (0x5352_0108 at 8 banks)
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0003
     - control, below
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - ``[0]`` init_done, ``[1]`` flush_busy
   * - 0x040 + 4k
     - counter k, k = 0 to 11
     - RO
     - 0
     - 32-bit event count, wrapping

.. list-table:: CTRL
   :header-rows: 1

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - synonym_enable
     - 1
     - gates remap installs and remapped lookup answers
   * - 1
     - counter_enable
     - 1
     - counters count while 1
   * - 2
     - counter_clear
     - 0
     - write 1 clears every counter, reads 0
   * - 3
     - remap_flush
     - 0
     - write 1 starts a flush unless one is running, reads 0
   * - 31:4
     -
     - 0
     - read 0

Every CTRL write sets bits 0 and 1 from the written data, so a command write
must carry the enables that are wanted. CTRL is reset by ``reg_rst_n`` and
reaches ``clk`` through synchronizers.

Counters
~~~~~~~~

Each counter adds its events while ``counter_enable`` is 1. A counter read
is exact once the ports are idle and every response has been accepted.
While traffic runs, a read may omit the events of the last few cycles.

.. list-table::
   :header-rows: 1

   * - k
     - Address
     - Counter
     - Event
   * - 0
     - 0x040
     - lookups
     - lookup request accepted
   * - 1
     - 0x044
     - remap_hits
     - lookup response with remapped 1
   * - 2
     - 0x048
     - fills
     - fill response
   * - 3
     - 0x04C
     - fill_victims
     - fill response with victim 1, refusals included
   * - 4
     - 0x050
     - probes
     - probe response
   * - 5
     - 0x054
     - synonyms
     - probe response with synonym 1
   * - 6
     - 0x058
     - installs_dropped
     - install not written (queue full, slot under sweep, flush in
       progress, or queued when a flush started)
   * - 7
     - 0x05C
     - evictions
     - eviction resolved at its bank
   * - 8
     - 0x060
     - count_errors
     - eviction counted as an error in the eviction table
   * - 9
     - 0x064
     - sweeps_started
     - eviction that moves a way to SWEEP
   * - 10
     - 0x068
     - sweeps_done
     - sweep place freed
   * - 11
     - 0x06C
     - conflict_stalls
     - per cycle, the number of lookup and L2 port queue heads that were
       valid, had their credits and were not granted

Remap flush
-----------

Writing CTRL with ``remap_flush`` = 1 starts a flush if none is running and
init has finished. A flush written during init is ignored, because init clears
the remap rows as well. The flush drops every queued install and clears every
row of every remap bank, one row a cycle in all banks in parallel, in 256
cycles (512 at ``RM_BANKS`` = 8). Until it ends, every install is dropped, the
remap banks grant nothing else, and ``STATUS.flush_busy`` reads 1. Lookups
wait in their queues, and the lookup ports stay ready until their queues fill.
Lookups accepted after the flush ends answer from the cleared table.

A remap entry is only correct while both pages keep their translations.
After any change of a translation, software must therefore write
``remap_flush`` = 1 and poll STATUS until ``flush_busy`` reads 0 before it
uses the new translation. The flush has started when ``reg_ack`` rises for
its write, so the first STATUS read after it cannot miss the flush.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Each passes a synchronizer that asserts the domain reset as soon as
its input falls and releases it after 2 edges of its clock. All other flops
are reset synchronously, and clock gates are enabled during reset. The
clock of a domain must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` periods
     - Clears every queue and pipeline (requests in flight are lost without
       a response), the reverse map and remap table (by init), the counters
       and STATUS. CTRL is kept.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` periods
     - ``reg_ack`` falls at once and the register side forgets its
       transfer. CTRL returns to its reset value (``synonym_enable`` 1) at
       the first ``reg_clk`` edge after ``reg_rst_n`` falls, and the ``clk``
       domain sees it as it sees a CTRL write. Traffic on the ``clk`` ports
       continues.
   * - both
     - both of the above
     - Everything is reset. The two may be released in any order.

The minimum lengths are enough because the domain reset is asserted
asynchronously and every other flop needs only one clock edge with it
asserted. Four periods leave that edge after the reset has spread through
its buffer tree, with margin. The clock-side acknowledge of the register
crossing falls within 3 ``clk`` cycles of the request falling, well inside
4 ``reg_clk`` periods, so the register side leaves reset with the crossing
idle. The tables are cleared after release, by init, so their size does not
set the length.

No port accepts a transfer while the logic behind it is in reset. Request
readys are low while ``rst_n`` is low and during init, and ``reg_ack`` is
low while ``reg_rst_n`` is low. After ``rst_n`` rises, the synchronizer
releases after 2 ``clk`` edges and init clears every macro in 256 cycles
(512 at ``RM_BANKS`` = 8). The request readys then rise, no later than 270
``clk`` cycles after ``rst_n`` rises (526 at 8), and ``STATUS.init_done``
reads 1. A request presented in the first cycle after a reset ends is held
by its master and served when the port becomes ready.

.. list-table:: Register transfer during a reset
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` alone during a STATUS, counter or command access
     - The access waits until the ``clk`` domain is out of reset and then
       completes once. A read returns the value after the reset, or, when
       the ``clk`` domain had already answered it, the value that the
       register held then. A command write may take effect once or twice.
       ``reg_ack`` is never lost or duplicated.
   * - ``rst_n`` alone during an ID or CTRL access
     - Not affected.
   * - ``reg_rst_n`` alone during any access
     - The transfer is abandoned and ``reg_ack`` falls at once. The ``clk``
       side sees the request level fall and drops its acknowledge. A command
       write in flight may or may not have taken effect.
   * - ``reg_req`` held high through ``reg_rst_n``
     - After the reset the request is served as a new transfer.

Eviction without a place reservation (``sru_eco1``)
---------------------------------------------------

``sru_eco1`` is ``sru`` with 28 sweep places in place of 8 and a new
eviction rule, made as a functional ECO of ``sru`` and laid out at its
outline, pins and abstract. Its ports, pins, payloads, registers and
counters are those of ``sru``, and every rule above holds for it except the
ones in this section. Where a rule above names 8 places, ``sru_eco1`` has
28.

The eviction port issues its queue head without a sweep-place credit. The
bank decides, when it applies the eviction, whether a sweep can start.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LIVE, ``lines`` at least count, has_remap 1, a place free
     - As in the table of Eviction: count 0, SWEEP, and a sweep started in
       that place.
   * - LIVE, ``lines`` at least count, has_remap 1, no place free
     - Not done. The entry, its count and ``count_errors`` are unchanged,
       and the eviction is issued again.
   * - every other case
     - As in the table of Eviction.

A place is free for this decision when it is not valid, no sweep decided
earlier has taken it, and the eviction that the banks decided in the cycle
before has not claimed it. That eviction claims a place whatever its outcome,
because its outcome comes too late to be counted. Two evictions therefore
never take the last place, and the unit never holds more than 28 sweeps. An
eviction can be answered not done while the last place is still free, in the
cycle after another eviction was decided.

An eviction answered not done waits in the eviction port, ahead of every
eviction that the port has not yet issued. Waiting evictions keep their port
order. Evictions that the port issued after it and before its answer (at
most three) take effect ahead of it, and any of them can also be answered
not done and wait. While an eviction waits, the port issues no queued
eviction. It issues the waiting ones again one at a time, each once a place
is free and no eviction of the port is in flight, so a retry always finds
its place. Up to 4 evictions can wait, beside the 4 entries of the request
queue, and the port accepts requests while that queue has room. The fill
and probe ports are not held, and nothing waits inside a bank.

The L2 sees a waiting eviction only through ``evict_req_ready`` and through
the answers to fills and probes of the same page, which find the entry as it
was before the eviction. The ``evictions`` counter counts an eviction once,
when it takes effect.

.. list-table:: Order of a waiting eviction
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a waiting eviction and a fill to its page
     - The fill takes effect first and sees the page LIVE with its count
       before the eviction. When the eviction takes effect, it subtracts its
       lines from the new count, and starts a sweep only if that reaches 0.
       This is an order that the table of Ordering already allows, since a
       fill may overtake an eviction of the same page.
   * - a waiting eviction and a probe to its page
     - The probe sees the page LIVE and answers by the usual rules. An
       install that it queues is dropped if the sweep's place is valid at
       its check, and is otherwise written and cleared by the walker before
       the place is freed.
   * - a waiting eviction and later evictions of the port
     - Queued ones wait behind it. Issued ones take effect ahead of it, or
       wait behind it in port order.
   * - a waiting eviction and a reset of ``rst_n``
     - Lost without effect, like every other request in flight.

A sweep keeps its place until every walker has visited every row since the
place became valid, and the sweep-done writer has written the entry FREE.
No place is freed earlier, because the unit keeps no count of the remap
entries that name a slot, and an install still in its queue can write an
entry after the last visible one has been cleared. A place is therefore held
for at least 256 cycles, and every install queued before the place became
valid has left the install queue before the place is freed. The sweep-done
writer frees one place at a time, so a sweep that completes together with
others ends up to 27 x 10 = 270 cycles later than the bounds of Installs and
sweeps, within 17,422 cycles, or 17,934 cycles where every row of a
saturated half holds an entry to clear.

Targets of ``sru_eco1``
~~~~~~~~~~~~~~~~~~~~~~~

Every target of ``sru`` holds for ``sru_eco1``. On the workload of the
testbench (Throughput and synonym rate) it must also meet the following.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
   * - reverse-map operations a cycle in the second window at
       ``+steady_synonym_pct`` 5, each of seeds 1 to 3
     - at least 2.6
   * - the same at 10
     - recorded, with its binding resource
   * - lookups a cycle at every rate from 0 to 10
     - at least 3.0
   * - lookup latency
     - 6 cycles
   * - installs dropped at every rate
     - at most 2% of the probes answered synonym
