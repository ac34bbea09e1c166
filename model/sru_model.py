#!/usr/bin/env python3
"""Reference model of the synonym remap unit."""

import argparse
import multiprocessing
import random
from dataclasses import dataclass, field

PAGE_LINES = 64
SWEEP_PLACES = 8
LOOKUP_PORTS = 4
L2_PORTS = ("fill", "probe", "eviction")

FREE, LIVE, SWEEP = 0, 1, 2

EVENTS = (
    "lookups", "remap_hits", "fills", "fill_victims", "probes", "synonyms",
    "installs_dropped", "evictions", "count_errors", "sweeps_started",
    "sweeps_done", "conflict_stalls",
)

REPLAY_CROSS_ASID = 1
REPLAY_SAME_ASID = 2


class Geometry:

    def __init__(self, rm_banks=16):
        if rm_banks not in (8, 16):
            raise ValueError("RM_BANKS must be 8 or 16")
        self.rm_banks = rm_banks
        self.remap_banks = rm_banks // 2
        self.rm_bank_bits = rm_banks.bit_length() - 1
        self.remap_bank_bits = self.remap_banks.bit_length() - 1
        self.rm_set_bits = 12 - self.rm_bank_bits
        self.remap_row_bits = 11 - self.remap_bank_bits

    def rm_bank_of(self, ppn):
        mask = self.rm_banks - 1
        return (ppn & mask) ^ ((ppn >> 12) & mask)

    def rm_set_of(self, ppn):
        return (ppn >> self.rm_bank_bits) & ((1 << self.rm_set_bits) - 1)

    @staticmethod
    def remap_index_of(asid, vpn):
        return (vpn ^ (vpn >> 11) ^ (vpn >> 22) ^ asid) & 0x7FF

    def remap_bank_of(self, asid, vpn):
        return self.remap_index_of(asid, vpn) & (self.remap_banks - 1)

    def remap_row_of(self, asid, vpn):
        return self.remap_index_of(asid, vpn) >> self.remap_bank_bits

    def slot(self, bank, set_index, way):
        return (bank << (self.rm_set_bits + 1)) | (set_index << 1) | way


@dataclass
class RmEntry:
    state: int = FREE
    has_remap: int = 0
    count: int = 0
    ppn: int = 0
    lead_asid: int = 0
    lead_vpn: int = 0


@dataclass
class RemapEntry:
    valid: int = 0
    asid: int = 0
    vpn: int = 0
    lead_asid: int = 0
    lead_vpn: int = 0
    slot: int = 0


@dataclass
class Place:
    valid: bool = False
    ppn: int = 0
    slot: int = 0


@dataclass
class Replay:
    kind: int
    asid: int
    vpn: int
    line: int


@dataclass
class Counters:
    values: list = field(default_factory=lambda: [0] * len(EVENTS))
    enable: bool = True

    def add(self, name, amount=1):
        if self.enable:
            index = EVENTS.index(name)
            self.values[index] = (self.values[index] + amount) & 0xFFFFFFFF

    def clear(self):
        self.values = [0] * len(EVENTS)


class SynonymRemapUnit:
    """Functional state of the unit: reverse map, remap table, sweep, registers."""

    def __init__(self, rm_banks=16):
        self.geometry = Geometry(rm_banks)
        self.synonym_enable = True
        self.counters = Counters()
        self.replays = []
        self.reset()

    def reset(self):
        g = self.geometry
        self.rm = [[[RmEntry(), RmEntry()] for _ in range(1 << g.rm_set_bits)]
                   for _ in range(g.rm_banks)]
        self.remap = [[RemapEntry() for _ in range(1 << g.remap_row_bits)]
                      for _ in range(g.remap_banks)]
        self.places = [Place() for _ in range(SWEEP_PLACES)]
        self.counters.clear()
        self.replays.clear()
        self.flush_busy = False

    # reverse map

    def _ways(self, ppn):
        g = self.geometry
        bank = g.rm_bank_of(ppn)
        set_index = g.rm_set_of(ppn)
        return bank, set_index, self.rm[bank][set_index]

    @staticmethod
    def _match(ways, ppn):
        for way, entry in enumerate(ways):
            if entry.state != FREE and entry.ppn == ppn:
                return way
        return None

    def fill(self, asid, vpn, line, ppn):
        """Returns (victim, ppn) as sent on the fill response."""
        bank, set_index, ways = self._ways(ppn)
        way = self._match(ways, ppn)
        response = (1, ppn)

        if way is not None:
            entry = ways[way]
            own = entry.lead_asid == asid and entry.lead_vpn == vpn
            if entry.state == LIVE and own and entry.count < PAGE_LINES:
                entry.count += 1
                response = (0, ppn)
        else:
            free = [w for w, e in enumerate(ways) if e.state == FREE]
            live = [w for w, e in enumerate(ways) if e.state == LIVE]
            if free:
                ways[free[0]] = RmEntry(LIVE, 0, 1, ppn, asid, vpn)
                response = (0, ppn)
            elif live:
                victim = min(live, key=lambda w: (ways[w].count, w))
                response = (1, ways[victim].ppn)

        self.counters.add("fills")
        if response[0]:
            self.counters.add("fill_victims")
        return response

    def probe(self, asid, vpn, line, ppn):
        """Returns (synonym, asid, vpn, line) as sent on the probe response."""
        bank, set_index, ways = self._ways(ppn)
        way = self._match(ways, ppn)
        self.counters.add("probes")

        if way is not None:
            entry = ways[way]
            own = entry.lead_asid == asid and entry.lead_vpn == vpn
            if entry.state == LIVE and not own:
                entry.has_remap = 1
                kind = REPLAY_CROSS_ASID if entry.lead_asid != asid else REPLAY_SAME_ASID
                self.replays.append(Replay(kind, entry.lead_asid, entry.lead_vpn, line))
                if self.synonym_enable:
                    slot = self.geometry.slot(bank, set_index, way)
                    self.install(asid, vpn, entry.lead_asid, entry.lead_vpn, slot)
                self.counters.add("synonyms")
                return (1, entry.lead_asid, entry.lead_vpn, line)

        return (0, asid, vpn, line)

    def evict(self, lines, ppn):
        bank, set_index, ways = self._ways(ppn)
        way = self._match(ways, ppn)
        self.counters.add("evictions")

        if way is None:
            self.counters.add("count_errors")
            return
        entry = ways[way]
        if entry.state == SWEEP:
            if lines != 0:
                self.counters.add("count_errors")
            return
        if lines == 0:
            return
        if lines < entry.count:
            entry.count -= lines
            return

        if lines > entry.count:
            self.counters.add("count_errors")
        entry.count = 0
        if not entry.has_remap:
            ways[way] = RmEntry()
            return

        # The eviction port holds a place for every eviction in flight.
        place = next((p for p in self.places if not p.valid), None)
        if place is None:
            raise RuntimeError("sweep started without a free place")
        entry.state = SWEEP
        place.valid = True
        place.ppn = ppn
        place.slot = self.geometry.slot(bank, set_index, way)
        self.counters.add("sweeps_started")

    # remap table

    def _slot_swept(self, slot):
        return any(p.valid and p.slot == slot for p in self.places)

    def install(self, asid, vpn, lead_asid, lead_vpn, slot):
        g = self.geometry
        if self.flush_busy or self._slot_swept(slot):
            self.counters.add("installs_dropped")
            return False
        bank = g.remap_bank_of(asid, vpn)
        row = g.remap_row_of(asid, vpn)
        self.remap[bank][row] = RemapEntry(1, asid, vpn, lead_asid, lead_vpn, slot)
        return True

    def lookup(self, asid, vpn, line):
        """Returns (remapped, asid, vpn, line) as sent on the lookup response."""
        g = self.geometry
        entry = self.remap[g.remap_bank_of(asid, vpn)][g.remap_row_of(asid, vpn)]
        self.counters.add("lookups")
        hit = (entry.valid and entry.asid == asid and entry.vpn == vpn
               and not self._slot_swept(entry.slot) and self.synonym_enable
               and not self.flush_busy)
        if hit:
            self.counters.add("remap_hits")
            return (1, entry.lead_asid, entry.lead_vpn, line)
        return (0, asid, vpn, line)

    # sweep and flush

    def complete_sweeps(self):
        """Runs every started sweep to its end: walk, then free the entry."""
        for place in self.places:
            if not place.valid:
                continue
            for bank in self.remap:
                for row, entry in enumerate(bank):
                    if entry.valid and entry.slot == place.slot:
                        bank[row] = RemapEntry()
            bank_index, set_index, ways = self._ways(place.ppn)
            way = place.slot & 1
            if ways[way].state != SWEEP:
                raise RuntimeError("sweep done for a slot not under sweep")
            ways[way] = RmEntry()
            place.valid = False
            self.counters.add("sweeps_done")

    def flush(self):
        for bank in self.remap:
            for row in range(len(bank)):
                bank[row] = RemapEntry()

    # register port

    def read_register(self, address):
        address &= 0xFFC
        if address == 0x000:
            return (0x5352 << 16) | (0x01 << 8) | self.geometry.rm_banks
        if address == 0x004:
            return int(self.synonym_enable) | (int(self.counters.enable) << 1)
        if address == 0x008:
            return 1 | (int(self.flush_busy) << 1)
        if 0x040 <= address < 0x040 + 4 * len(EVENTS):
            return self.counters.values[(address - 0x040) // 4]
        return 0

    def write_register(self, address, data):
        address &= 0xFFC
        if address != 0x004:
            return
        self.synonym_enable = bool(data & 1)
        self.counters.enable = bool(data & 2)
        if data & 4:
            self.counters.clear()
        if data & 8:
            self.flush()


# throughput

REQUEST_DEPTH = 4
RESPONSE_DEPTH = 8
RESULT_CYCLES = 5
MACRO_ROWS = 256
WALK_FORCE = 64
EVICTION = L2_PORTS.index("eviction")
DONE = len(L2_PORTS)

# bench workload run at RM_BANKS = 8 before the stacked rules, seed 1, 4,000 cycles
BENCH_PROBES = 3421
BENCH_SYNONYMS = 57
BENCH_EVICTIONS = 1552
BENCH_SWEEPS = 15
BENCH_WINDOW = 4000


@dataclass
class Rules:
    name: str
    buffer_depth: int = 2
    stacked_drains: bool = False
    half_walker: bool = False
    out_of_order: bool = False


@dataclass
class Workload:
    probe_writes: float = BENCH_SYNONYMS / BENCH_PROBES
    sweep_share: float = BENCH_SWEEPS / BENCH_EVICTIONS
    sweep_rate: float = 0.0


@dataclass
class ReverseResult:
    operations: float
    evictions: float = 0.0
    places_held: float = 0.0
    credit_waits: float = 0.0
    sweeps: int = 0
    sweep_cycles: float = 0.0


@dataclass
class SweepPlace:
    start: list
    bank: int
    half: int
    cycle: int


def lookup_throughput(remap_banks, cycles, rng, latency=6, response_depth=8,
                      busy=None, stack=1, half_rng=None):
    """Saturated lookup ports; each port issues its queue head in order.

    A list given as busy gets, for every cycle, the mask of remap-bank halves
    granted to a lookup (bit bank * stack + half).
    """
    heads = [rng.randrange(remap_banks) for _ in range(LOOKUP_PORTS)]
    outstanding = [[] for _ in range(LOOKUP_PORTS)]
    pointer = [0] * remap_banks
    grants = 0

    for cycle in range(cycles):
        for port in range(LOOKUP_PORTS):
            while outstanding[port] and outstanding[port][0] <= cycle:
                outstanding[port].pop(0)

        requests = [[] for _ in range(remap_banks)]
        for port in range(LOOKUP_PORTS):
            if len(outstanding[port]) < response_depth:
                requests[heads[port]].append(port)

        mask = 0
        for bank in range(remap_banks):
            ports = requests[bank]
            if not ports:
                continue
            port = min(ports, key=lambda p: (p - pointer[bank]) % LOOKUP_PORTS)
            pointer[bank] = (port + 1) % LOOKUP_PORTS
            outstanding[port].append(cycle + latency)
            heads[port] = rng.randrange(remap_banks)
            grants += 1
            if busy is not None:
                half = half_rng.randrange(stack) if stack > 1 else 0
                mask |= 1 << (bank * stack + half)

        if busy is not None:
            busy.append(mask)

    return grants / cycles


def reverse_throughput(rm_banks, cycles, rng, events, rules, writers=L2_PORTS,
                       workload=None, busy=None, warmup=0):
    """Saturated fill, probe and eviction ports over the reverse-map banks.

    Every op needs a free buffer slot as it leaves stage 2, but only a
    writing op leaves an entry. Without a workload, the ports named in
    writers always write and nothing else does. With one, probes write at
    the workload's synonym share, evictions start sweeps at its sweep share,
    and the walker runs in the remap-bank slots that busy leaves idle.
    """
    stack = 16 // rm_banks
    ports = len(L2_PORTS)
    requesters = ports + 1 if workload else ports
    depth = rules.buffer_depth
    queue_depth = REQUEST_DEPTH if rules.out_of_order else 1
    if workload:
        write_share = (1.0, workload.probe_writes, 1.0)
    else:
        write_share = tuple(1.0 if name in writers else 0.0 for name in L2_PORTS)

    arrivals = [0] * ports

    def request(port):
        bank = rng.randrange(rm_banks)
        half = events.randrange(stack) if stack > 1 else 0
        arrivals[port] += 1
        return (bank, half, arrivals[port])

    queues = [[request(port) for _ in range(queue_depth)] for port in range(ports)]
    response_due = [{} for _ in range(ports)]
    next_response = [1] * ports

    pointer = [0] * rm_banks
    stage1 = [None] * rm_banks
    stage2 = [None] * rm_banks
    buffer = [[] for _ in range(rm_banks)]

    # sweep places and walker
    places = [None] * SWEEP_PLACES
    evictions_in_flight = 0
    eviction_credit = True
    done_busy = False
    if rules.half_walker:
        units = (rm_banks // 2) * stack
        unit_masks = [1 << unit for unit in range(units)]
        rows = MACRO_ROWS
    else:
        units = rm_banks // 2
        unit_masks = [((1 << stack) - 1) << (unit * stack) for unit in range(units)]
        rows = MACRO_ROWS * stack
    visits = [0] * units
    waiting = [0] * units

    grants = evictions = held = no_credit = sweeps = 0
    sweeps_due = 0.0
    sweep_cycles = []

    for cycle in range(warmup + cycles):
        measuring = cycle >= warmup
        if workload:
            sweeps_due += workload.sweep_rate

        if rules.out_of_order:
            for port in range(ports):
                due = response_due[port]
                while due.get(next_response[port], cycle + 1) <= cycle:
                    del due[next_response[port]]
                    next_response[port] += 1

        # look-ahead credit of the crossbar
        open_bank = [stage1[bank] is None or len(buffer[bank]) + (stage2[bank] is not None) < depth
                     for bank in range(rm_banks)]

        requests = [[] for _ in range(rm_banks)]
        choice = [0] * ports
        for port in range(ports):
            if port == EVICTION and workload and not eviction_credit:
                continue
            queue = queues[port]
            if rules.out_of_order:
                # oldest request to an open bank, leaving a response slot for each older one
                outstanding = len(response_due[port])
                for index, (bank, _, _) in enumerate(queue):
                    if open_bank[bank] and outstanding + index < RESPONSE_DEPTH:
                        choice[port] = index
                        requests[bank].append(port)
                        break
            else:
                requests[queue[0][0]].append(port)

        done_place = None
        if workload and not done_busy:
            for index, place in enumerate(places):
                if place and all(visits[u] - place.start[u] >= rows for u in range(units)):
                    done_place = index
                    requests[place.bank].append(DONE)
                    break

        granted = [None] * rm_banks
        for bank in range(rm_banks):
            here = requests[bank]
            if not here or not open_bank[bank]:
                continue
            who = min(here, key=lambda p: (p - pointer[bank]) % requesters)
            pointer[bank] = (who + 1) % requesters
            if who == DONE:
                granted[bank] = (DONE, True, places[done_place].half, done_place)
                done_busy = True
                continue

            _, half, arrival = queues[who].pop(choice[who])
            queues[who].append(request(who))
            share = write_share[who]
            writes = share >= 1.0 or (share > 0.0 and events.random() < share)
            granted[bank] = (who, writes, half, None)
            if rules.out_of_order:
                response_due[who][arrival] = cycle + RESULT_CYCLES
            if who == EVICTION and workload:
                evictions_in_flight += 1
            if measuring:
                grants += 1
                evictions += who == EVICTION

        for bank in range(rm_banks):
            entries = buffer[bank]
            read = stage1[bank]
            if entries:
                if rules.stacked_drains:
                    # one drain per half, into a half that no read uses
                    for half in range(stack):
                        if (read is None or read[2] != half) and half in entries:
                            entries.remove(half)
                elif read is None:
                    entries.pop(0)

            leaving = stage2[bank]
            if leaving is not None:
                if len(entries) == depth:
                    raise RuntimeError("stage 2 op finds no free buffer slot")
                who, writes, half, place = leaving
                if writes:
                    entries.append(half)
                if who == EVICTION and workload:
                    evictions_in_flight -= 1
                    if workload.sweep_rate:
                        starts = writes and sweeps_due >= 1.0
                    else:
                        starts = writes and events.random() < workload.sweep_share
                    if starts:
                        sweeps_due = max(sweeps_due - 1.0, 0.0)
                        free = [k for k, p in enumerate(places) if p is None]
                        if not free:
                            raise RuntimeError("sweep started without a free place")
                        places[free[0]] = SweepPlace(list(visits), bank, half, cycle)
                        sweeps += measuring
                elif who == DONE:
                    if measuring:
                        sweep_cycles.append(cycle - places[place].cycle)
                    places[place] = None
                    done_busy = False

            stage2[bank] = read
            stage1[bank] = granted[bank]

        if not workload:
            continue

        # walker, in slots that no lookup uses, forced after WALK_FORCE cycles
        live = [p for p in places if p]
        mask = busy[cycle]
        for unit in range(units):
            if not any(visits[unit] - p.start[unit] < rows for p in live):
                waiting[unit] = 0
            elif not mask & unit_masks[unit] or waiting[unit] == WALK_FORCE:
                visits[unit] += 1
                waiting[unit] = 0
            else:
                waiting[unit] += 1

        # the eviction credit is registered
        free_places = sum(p is None for p in places)
        eviction_credit = free_places > evictions_in_flight
        if measuring:
            held += len(live)
            no_credit += not eviction_credit

    return ReverseResult(
        operations=grants / cycles,
        evictions=evictions / cycles,
        places_held=held / cycles,
        credit_waits=no_credit / cycles,
        sweeps=sweeps,
        sweep_cycles=sum(sweep_cycles) / len(sweep_cycles) if sweep_cycles else 0.0,
    )


SATURATED_CASES = (
    (2, L2_PORTS),
    (2, ("fill", "eviction")),
    (2, ("fill",)),
    (1, L2_PORTS),
)

RULE_SETS = (
    Rules("planned"),
    Rules("+ stacked drains", stacked_drains=True),
    Rules("+ per-half walker", stacked_drains=True, half_walker=True),
    Rules("+ third buffer entry", 3, stacked_drains=True, half_walker=True),
    Rules("+ out-of-order issue", stacked_drains=True, half_walker=True, out_of_order=True),
    Rules("per-half walker only", half_walker=True),
    Rules("walker, third entry", 3, half_walker=True),
)


def saturated_table(cycles, seed):
    print(f"{'RM_BANKS':>8} {'write buffer':>12} {'writing ops':>16} {'lookups/cycle':>14} {'RM ops/cycle':>13}")
    for rm_banks in (16, 8):
        for depth, writers in SATURATED_CASES:
            rng = random.Random(seed)
            events = random.Random(f"{seed} events")
            lookups = lookup_throughput(rm_banks // 2, cycles, rng)
            result = reverse_throughput(rm_banks, cycles, rng, events, Rules("", depth), writers)
            names = "all" if writers == L2_PORTS else ", ".join(writers)
            print(f"{rm_banks:>8} {depth:>12} {names:>16} {lookups:>14.3f} {result.operations:>13.3f}")


def derivative_table(cycles, seed, warmup):
    print(f"{'RM_BANKS':>8} {'rules':>22} {'lookups':>8} {'all write':>10} {'workload':>9}"
          f" {'evictions':>10} {'places':>7} {'no credit':>10} {'sweeps':>7} {'sweep cycles':>13}"
          f" {'paced':>7} {'sweeps':>7}")
    for rm_banks in (8, 16):
        stack = 16 // rm_banks
        busy = []
        lookup_throughput(rm_banks // 2, warmup + cycles, random.Random(seed), busy=busy,
                          stack=stack, half_rng=random.Random(f"{seed} halves"))
        seen = {}
        for rules in RULE_SETS:
            # stacked rules and the third entry exist only at 8 banks
            if rm_banks == 16:
                rules = Rules(rules.name, out_of_order=rules.out_of_order)
            key = (rules.buffer_depth, rules.stacked_drains, rules.half_walker, rules.out_of_order)
            if key not in seen:
                rng = random.Random(seed)
                events = random.Random(f"{seed} events")
                lookups = lookup_throughput(rm_banks // 2, cycles, rng)
                saturated = reverse_throughput(rm_banks, cycles, rng, events, rules)
                rng = random.Random(seed)
                events = random.Random(f"{seed} events")
                loaded = reverse_throughput(rm_banks, cycles, rng, events, rules,
                                            workload=Workload(), busy=busy, warmup=warmup)
                rng = random.Random(seed)
                events = random.Random(f"{seed} events")
                paced = reverse_throughput(rm_banks, cycles, rng, events, rules,
                                           workload=Workload(sweep_rate=BENCH_SWEEPS / BENCH_WINDOW),
                                           busy=busy, warmup=warmup)
                seen[key] = (lookups, saturated, loaded, paced)
            lookups, saturated, loaded, paced = seen[key]
            print(f"{rm_banks:>8} {rules.name:>22} {lookups:>8.3f} {saturated.operations:>10.3f}"
                  f" {loaded.operations:>9.3f} {loaded.evictions:>10.3f} {loaded.places_held:>7.2f}"
                  f" {loaded.credit_waits:>10.3f} {loaded.sweeps:>7} {loaded.sweep_cycles:>13.0f}"
                  f" {paced.operations:>7.3f} {paced.sweeps:>7}")


# release design under the bench's workload
# An eviction granted in cycle t is resolved by the sweep unit at the edge
# that ends cycle t + 4, and its place is taken there. A sweep-done write
# frees its place at the same point of its own pipeline.

RELEASE_BANKS = 16
LOOKUP_LATENCY = 6
WALKER_LATENCY = 3
RESOLVE_CYCLES = 4
INSTALL_CYCLES = 5


@dataclass
class SweepRules:
    name: str
    places: int = SWEEP_PLACES
    walk_force: int = WALK_FORCE
    reserve: bool = True
    resolve: int = RESOLVE_CYCLES
    retry_holds_entry: bool = False


@dataclass
class BenchRun:
    rate: int
    seed: int
    counts: dict

    def share(self, part, whole):
        return self.counts[part] / self.counts[whole] if self.counts[whole] else 0.0

    @property
    def workload(self):
        return SweepWorkload(
            fill_writes=1.0 - self.share("fill_refusals", "fills"),
            probe_writes=self.share("probe_synonyms", "probe_answers"),
            sweep_share=self.share("sweeps_started", "evictions"),
        )

    @property
    def operations(self):
        return self.counts["reverse_ops_per_cycle"]

    @property
    def place_waits(self):
        return self.counts["credit_waits"]

    @property
    def conflict_waits(self):
        ports = ("fill_not_ready", "probe_not_ready", "evict_not_ready")
        return sum(self.counts[name] for name in ports) - self.counts["credit_waits"]


@dataclass
class SweepWorkload:
    fill_writes: float = 1.0
    probe_writes: float = 0.0
    sweep_share: float = 0.0


@dataclass
class SweepResult:
    operations: float
    lookups: float
    evictions: float
    places_held: float
    sweeps: float
    sweep_cycles: float
    place_waits: float
    conflict_waits: float
    not_done: float
    retries: float

    @property
    def binding(self):
        return "sweep places" if self.place_waits > self.conflict_waits else "reverse-map banks"


BENCH_COUNTS = (
    "reverse_ops_per_cycle", "lookups_per_cycle", "fills", "fill_refusals", "probe_answers",
    "probe_synonyms", "evictions", "sweeps_started", "sweep_places_held", "credit_waits",
    "fill_not_ready", "probe_not_ready", "evict_not_ready", "window_cycles", "probes",
)


def read_bench(folder, window="early"):
    """Workload runs of throughput_sweep.sh that passed, by rate and seed."""
    runs = {}
    for line in open(f"{folder}/runs.txt"):
        rate, seed, status, log = line.split()
        text = open(f"{folder}/{log.rsplit('/', 1)[-1]}").read().splitlines()
        if status != "0" or "BENCH PASS" not in text:
            continue
        counts = {}
        for entry in text:
            words = entry.split()
            if len(words) == 3 and words[0] in ("COUNT", "FIGURE"):
                counts[words[1]] = float(words[2])
        # a steady run reports its counts in the second window, whose figures carry the rate
        if window == "steady":
            for figure in ("reverse_ops_per_cycle", "lookups_per_cycle"):
                counts[figure] = counts.pop(f"{figure}_syn{rate}", None)
        missing = [name for name in BENCH_COUNTS if counts.get(name) is None]
        if missing:
            raise ValueError(f"{log}: passed without {', '.join(missing)}")
        operations = (counts["fills"] + counts["probes"] + counts["evictions"]) / counts["window_cycles"]
        if abs(operations - counts["reverse_ops_per_cycle"]) > 0.0005 + 1e-9:
            raise ValueError(f"{log}: counts give {operations:.3f} operations a cycle, "
                             f"the figure {counts['reverse_ops_per_cycle']:.3f}")
        runs[(int(rate), int(seed))] = BenchRun(int(rate), int(seed), counts)
    return runs


def sweep_workload(rules, workload, cycles, warmup, seed):
    """Saturated ports of the release design with sweeps on the workload.

    Each request is drawn from its own port's random stream, so rule sets
    run on the same requests. An eviction carries whether it will bring a
    remapped page to zero.
    """
    rm_banks = RELEASE_BANKS
    remap_banks = rm_banks // 2
    ports = len(L2_PORTS)
    requesters = ports + 1
    depth = 2
    fill, probe = 0, 1

    lookup_rng = [random.Random(f"{seed} lookup {port}") for port in range(LOOKUP_PORTS)]
    port_rng = [random.Random(f"{seed} {name}") for name in L2_PORTS]
    install_rng = random.Random(f"{seed} install")

    def request(port):
        rng = port_rng[port]
        bank = rng.randrange(rm_banks)
        if port == fill:
            return (bank, rng.random() < workload.fill_writes, False)
        if port == probe:
            return (bank, rng.random() < workload.probe_writes, False)
        return (bank, True, rng.random() < workload.sweep_share)

    # lookup side
    lookup_head = [rng.randrange(remap_banks) for rng in lookup_rng]
    lookup_due = [[] for _ in range(LOOKUP_PORTS)]
    lookup_pointer = [0] * remap_banks
    installs = []

    # reverse-map side
    heads = [request(port) for port in range(ports)]
    waiting = [REQUEST_DEPTH] * ports
    retries = []
    pointer = [0] * rm_banks
    stage1 = [None] * rm_banks
    stage2 = [None] * rm_banks
    buffer = [0] * rm_banks
    events = {}

    # sweep places, walkers and the sweep-done writer
    place_start = [None] * rules.places
    place_bank = [0] * rules.places
    place_cycle = [0] * rules.places
    claimed = 0
    in_flight = 0
    credit = True
    done_busy = False
    visits = [0] * remap_banks
    wait = [0] * remap_banks
    walk_due = [[] for _ in range(remap_banks)]

    operations = lookups = evictions = held = sweeps = 0
    place_waits = conflict_waits = not_done = retried = 0
    sweep_cycles = []

    for cycle in range(warmup + cycles):
        measuring = cycle >= warmup
        live = [k for k in range(rules.places) if place_start[k] is not None]
        wants = [any(visits[b] - place_start[k][b] < MACRO_ROWS for k in live) for b in range(remap_banks)]
        forced = [wants[b] and wait[b] == rules.walk_force for b in range(remap_banks)]

        # remap banks: install, then a forced walker, then lookups, then the walker
        for port in range(LOOKUP_PORTS):
            due = lookup_due[port]
            while due and due[0] <= cycle:
                due.pop(0)
        asking = [[] for _ in range(remap_banks)]
        for port in range(LOOKUP_PORTS):
            if len(lookup_due[port]) < RESPONSE_DEPTH:
                asking[lookup_head[port]].append(port)
        install_bank = None
        if installs and installs[0][0] <= cycle and not forced[installs[0][1]]:
            install_bank = installs.pop(0)[1]
        for bank in range(remap_banks):
            walk = False
            if bank == install_bank:
                pass
            elif forced[bank]:
                walk = True
            elif asking[bank]:
                port = min(asking[bank], key=lambda p: (p - lookup_pointer[bank]) % LOOKUP_PORTS)
                lookup_pointer[bank] = (port + 1) % LOOKUP_PORTS
                lookup_due[port].append(cycle + LOOKUP_LATENCY)
                lookup_head[port] = lookup_rng[port].randrange(remap_banks)
                lookups += measuring
            elif wants[bank]:
                walk = True
            if walk:
                walk_due[bank].append(cycle + WALKER_LATENCY)

        # row visits of this cycle count for the places valid in it
        done_now = [False] * remap_banks
        for bank in range(remap_banks):
            if walk_due[bank] and walk_due[bank][0] == cycle:
                walk_due[bank].pop(0)
                if wants[bank]:
                    done_now[bank] = True

        # reverse-map banks
        open_bank = [stage1[bank] is None or buffer[bank] + (stage2[bank] is not None) < depth
                     for bank in range(rm_banks)]
        offered = [None] * ports
        offered[fill] = heads[fill]
        offered[probe] = heads[probe]
        if retries:
            offered[EVICTION] = retries[0]
            place_waits += measuring
        elif waiting[EVICTION] and (credit or not rules.reserve):
            offered[EVICTION] = heads[EVICTION]
        elif measuring and rules.reserve:
            place_waits += 1

        requests = [[] for _ in range(rm_banks)]
        for port in range(ports):
            if offered[port] is not None:
                requests[offered[port][0]].append(port)
        done_place = None
        if not done_busy:
            for k in live:
                if all(visits[b] - place_start[k][b] >= MACRO_ROWS for b in range(remap_banks)):
                    done_place = k
                    requests[place_bank[k]].append(DONE)
                    break

        granted = [None] * rm_banks
        issued = [False] * ports
        for bank in range(rm_banks):
            here = requests[bank]
            if not here or not open_bank[bank]:
                continue
            who = min(here, key=lambda p: (p - pointer[bank]) % requesters)
            pointer[bank] = (who + 1) % requesters
            if who == DONE:
                granted[bank] = (DONE, True, False, done_place)
                done_busy = True
                continue
            issued[who] = True
            _, writes, sweep = offered[who]
            granted[bank] = (who, writes, sweep, None)
        if measuring:
            conflict_waits += sum(offered[p] is not None and not issued[p] for p in range(ports))

        for port in range(ports):
            if not issued[port]:
                continue
            if port == EVICTION:
                in_flight += 1
                if retries:
                    retries.pop(0)
                    retried += measuring
                    continue
                evictions += measuring
            operations += measuring
            heads[port] = request(port)
            waiting[port] -= 1

        # stage 2 outcomes, then the pipeline moves
        for bank in range(rm_banks):
            if stage1[bank] is None and buffer[bank]:
                buffer[bank] -= 1
            leaving = stage2[bank]
            if leaving is not None:
                if buffer[bank] == depth:
                    raise RuntimeError("stage 2 op finds no free buffer slot")
                who, writes, sweep, tag = leaving
                if who == EVICTION:
                    resolved = cycle + rules.resolve - 2
                    if sweep and not rules.reserve:
                        free = sum(start is None for start in place_start)
                        if free - claimed > 0:
                            claimed += 1
                        else:
                            writes = False
                            sweep = None
                            not_done += measuring
                    events.setdefault(resolved, []).append(("evict", sweep, bank, leaving))
                elif who == probe and writes:
                    events.setdefault(cycle + INSTALL_CYCLES - 2, []).append(("install", None, None, None))
                elif who == DONE:
                    events.setdefault(cycle + RESOLVE_CYCLES - 2, []).append(("free", tag, None, None))
                buffer[bank] += writes
            stage2[bank] = stage1[bank]
            stage1[bank] = granted[bank]

        # edge at the end of the cycle
        for bank in range(remap_banks):
            if done_now[bank]:
                visits[bank] += 1
            if done_now[bank] or not wants[bank]:
                wait[bank] = 0
            elif not forced[bank]:
                wait[bank] += 1

        freed = []
        for kind, value, bank, op in events.pop(cycle, []):
            if kind == "install":
                installs.append((cycle + 1, install_rng.randrange(remap_banks)))
            elif kind == "free":
                freed.append(value)
                done_busy = False
            else:
                in_flight -= 1
                if value is None:
                    retries.append((bank, True, True))
                elif value:
                    slot = next((k for k in range(rules.places) if place_start[k] is None), None)
                    if slot is None:
                        raise RuntimeError("sweep started without a free place")
                    place_start[slot] = list(visits)
                    place_bank[slot] = bank
                    place_cycle[slot] = cycle
                    if not rules.reserve:
                        claimed -= 1
                    sweeps += measuring
        for k in freed:
            if measuring:
                sweep_cycles.append(cycle - place_cycle[k])
            place_start[k] = None

        # an eviction that keeps its queue entry until answered holds it back from the bench
        kept = in_flight + len(retries) if rules.retry_holds_entry else 0
        for port in range(ports):
            if waiting[port] + (kept if port == EVICTION else 0) < REQUEST_DEPTH:
                waiting[port] += 1

        free = sum(start is None for start in place_start)
        credit = free > in_flight
        if measuring:
            held += sum(start is not None for start in place_start)

    return SweepResult(
        operations=operations / cycles,
        lookups=lookups / cycles,
        evictions=evictions / cycles,
        places_held=held / cycles,
        sweeps=sweeps * BENCH_WINDOW / cycles,
        sweep_cycles=sum(sweep_cycles) / len(sweep_cycles) if sweep_cycles else 0.0,
        place_waits=place_waits * BENCH_WINDOW / cycles,
        conflict_waits=conflict_waits * BENCH_WINDOW / cycles,
        not_done=not_done * BENCH_WINDOW / cycles,
        retries=retried * BENCH_WINDOW / cycles,
    )


CANDIDATES = (
    SweepRules("release"),
    SweepRules("A", reserve=False),
    SweepRules("A, entry kept until answered", reserve=False, retry_holds_entry=True),
    SweepRules("B, 12 places", places=12),
    SweepRules("B, 16 places", places=16),
    SweepRules("C, forced after 32", walk_force=32),
    SweepRules("C, forced after 16", walk_force=16),
    SweepRules("D, forced after 4", walk_force=4),
    SweepRules("D, place taken at stage 2", resolve=2),
    SweepRules("D, A and C16", reserve=False, walk_force=16),
    SweepRules("D, A and B12", reserve=False, places=12),
    SweepRules("D, B12 and stage 2", places=12, resolve=2),
    SweepRules("A, 16 places", reserve=False, places=16),
    SweepRules("A, 24 places", reserve=False, places=24),
    SweepRules("A, 28 places", reserve=False, places=28),
    SweepRules("A, 32 places", reserve=False, places=32),
)


def run_case(case):
    rules, workload, cycles, warmup, seed = case
    return sweep_workload(rules, workload, cycles, warmup, seed)


def run_cases(cases, jobs):
    if jobs == 1:
        return [run_case(case) for case in cases]
    with multiprocessing.Pool(jobs) as pool:
        return pool.map(run_case, cases)


def bench_table(bench, cycles, warmup, jobs):
    keys = sorted(bench)
    results = run_cases([(SweepRules("release"), bench[key].workload, cycles, warmup, key[1]) for key in keys], jobs)
    print(f"{'rate':>4} {'seed':>4} {'bench':>6} {'model':>6} {'ratio':>6} {'held':>5} {'model':>5}"
          f" {'sweeps':>6} {'model':>6} {'waits':>6} {'model':>6} {'binding, bench':>18} {'binding, model':>18}")
    ratios = []
    for key, result in zip(keys, results):
        run = bench[key]
        binding = "sweep places" if run.place_waits > run.conflict_waits else "reverse-map banks"
        ratios.append(run.operations / result.operations)
        print(f"{key[0]:>4} {key[1]:>4} {run.operations:>6.3f} {result.operations:>6.3f} {ratios[-1]:>6.3f}"
              f" {run.counts['sweep_places_held']:>5.2f} {result.places_held:>5.2f}"
              f" {run.counts['sweeps_started']:>6.0f} {result.sweeps:>6.1f}"
              f" {run.place_waits:>6.0f} {result.place_waits:>6.0f} {binding:>18} {result.binding:>18}")
    print(f"bench over model: mean {sum(ratios) / len(ratios):.3f}, {min(ratios):.3f} to {max(ratios):.3f}")


def candidate_table(bench, cycles, warmup, jobs, trials, names=(), window="early"):
    keys = sorted(bench)
    rates = sorted({rate for rate, _ in keys})
    chosen = [rules for rules in CANDIDATES if not names or rules.name in names]
    trial_runs = [(name, read_bench(folder, window)) for name, folder in trials]
    cases = [(rules, bench[key].workload, cycles, warmup, key[1]) for rules in chosen for key in keys]
    own = [(index, key) for index, (_, trial) in enumerate(trial_runs) for key in sorted(trial)]
    cases += [(next(r for r in CANDIDATES if r.name == trial_runs[index][0]), trial_runs[index][1][key].workload,
               cycles, warmup, key[1]) for index, key in own]
    results = iter(run_cases(cases, jobs))
    table = {(rules.name, key): next(results) for rules in chosen for key in keys}
    own_table = {item: next(results) for item in own}

    def mean(values):
        return sum(values) / len(values)

    print(f"{'candidate':>30} {'rate':>4}  by seed               mean  lookups  held  evictions  sweeps  length"
          f"  waits  not done  retries")
    for rules in chosen:
        for rate in rates:
            results = [table[(rules.name, key)] for key in keys if key[0] == rate]
            print(f"{rules.name:>30} {rate:>4}  " + " ".join(f"{r.operations:.3f}" for r in results)
                  + f"  {mean([r.operations for r in results]):.3f}  {mean([r.lookups for r in results]):>7.3f}"
                  f" {mean([r.places_held for r in results]):>5.2f} {mean([r.evictions for r in results]):>10.3f}"
                  f" {mean([r.sweeps for r in results]):>7.1f} {mean([r.sweep_cycles for r in results]):>7.0f}"
                  f" {mean([r.place_waits for r in results]):>6.0f} {mean([r.not_done for r in results]):>9.0f}"
                  f" {mean([r.retries for r in results]):>8.0f}")

    # candidates built as trial RTL, against their own bench runs
    # the model on the release's shares, then on the trial's own
    for index, (name, trial) in enumerate(trial_runs):
        print()
        print(f"{name}: rate, seed, bench, model, ratio, held (bench, model), sweeps (bench, model),"
              f" waits (bench, model), binding (bench, model), then on the trial's own shares"
              f" model, ratio, held, sweeps, waits, binding, sweep share")
        for key in sorted(trial):
            run = trial[key]
            binding = "sweep places" if run.place_waits > run.conflict_waits else "reverse-map banks"
            line = f"{key[0]:>4} {key[1]:>4} {run.operations:>6.3f}"
            result = table.get((name, key))
            if result is None:
                line += " " * 59
            else:
                line += (f" {result.operations:>6.3f} {run.operations / result.operations:>6.3f}"
                         f" {run.counts['sweep_places_held']:>5.2f} {result.places_held:>5.2f}"
                         f" {run.counts['sweeps_started']:>4.0f} {result.sweeps:>6.1f}"
                         f" {run.place_waits:>5.0f} {result.place_waits:>5.0f}")
                line += f" {binding[:5]:>5} {result.binding[:5]:>5}"
            result = own_table[(index, key)]
            line += (f" | {result.operations:>6.3f} {run.operations / result.operations:>6.3f}"
                     f" {result.places_held:>5.2f} {result.sweeps:>6.1f} {result.place_waits:>5.0f}"
                     f" {result.binding[:5]:>5} {run.workload.sweep_share:.4f}")
            print(line)


def main():
    parser = argparse.ArgumentParser(description="SRU throughput on uniformly random pages")
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", metavar="DIR",
                        help="workload runs of tests/cases/throughput_sweep.sh on the release RTL")
    parser.add_argument("--candidates", action="store_true", help="run every candidate rule set on them")
    parser.add_argument("--trial", action="append", default=[], metavar="NAME=DIR",
                        help="bench runs of a candidate's trial RTL, compared with its model figures")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--window", choices=("early", "steady"), default="early",
                        help="window of the bench runs, as WINDOW of the sweep script")
    parser.add_argument("--rules", action="append", default=[], metavar="NAME",
                        help="run only these candidates")
    args = parser.parse_args()

    if args.bench:
        bench = read_bench(args.bench, args.window)
        if args.candidates:
            trials = [tuple(item.split("=", 1)) for item in args.trial]
            candidate_table(bench, args.cycles, args.warmup, args.jobs, trials, args.rules, args.window)
        else:
            bench_table(bench, args.cycles, args.warmup, args.jobs)
        return

    saturated_table(args.cycles, args.seed)
    print()
    derivative_table(args.cycles, args.seed, args.warmup)


if __name__ == "__main__":
    main()
