#!/usr/bin/env python3
"""Reference model of the synonym remap unit."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description="SRU throughput on uniformly random pages")
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    saturated_table(args.cycles, args.seed)
    print()
    derivative_table(args.cycles, args.seed, args.warmup)


if __name__ == "__main__":
    main()
