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

def lookup_throughput(remap_banks, cycles, rng, latency=6,
                      response_depth=8):
    """Saturated lookup ports; each port issues its queue head in order."""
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

        for bank in range(remap_banks):
            ports = requests[bank]
            if not ports:
                continue
            port = min(ports, key=lambda p: (p - pointer[bank]) % LOOKUP_PORTS)
            pointer[bank] = (port + 1) % LOOKUP_PORTS
            outstanding[port].append(cycle + latency)
            heads[port] = rng.randrange(remap_banks)
            grants += 1

    return grants / cycles


def reverse_throughput(rm_banks, cycles, rng, buffer_depth=2, writers=L2_PORTS):
    """Saturated fill, probe and eviction ports over the reverse-map banks.

    Only the ports named in writers put an entry in the write buffer, but
    every op needs a free slot as it leaves stage 2.
    """
    ports = len(L2_PORTS)
    heads = [rng.randrange(rm_banks) for _ in range(ports)]
    pointer = [0] * rm_banks
    stage1 = [None] * rm_banks
    stage2 = [None] * rm_banks
    buffer = [0] * rm_banks
    grants = 0

    for cycle in range(cycles):
        requests = [[] for _ in range(rm_banks)]
        for port in range(ports):
            requests[heads[port]].append(port)

        granted = [None] * rm_banks
        for bank in range(rm_banks):
            ports_here = requests[bank]
            if not ports_here:
                continue
            # look-ahead credit of the crossbar
            waiting = buffer[bank] + (stage2[bank] is not None)
            if stage1[bank] is not None and waiting > buffer_depth - 1:
                continue
            port = min(ports_here, key=lambda p: (p - pointer[bank]) % ports)
            pointer[bank] = (port + 1) % ports
            heads[port] = rng.randrange(rm_banks)
            granted[bank] = L2_PORTS[port] in writers
            grants += 1

        for bank in range(rm_banks):
            if stage1[bank] is None and buffer[bank] > 0:
                buffer[bank] -= 1
            if stage2[bank] is not None:
                if buffer[bank] == buffer_depth:
                    raise RuntimeError("stage 2 op finds no free buffer slot")
                buffer[bank] += stage2[bank]
            stage2[bank] = stage1[bank]
            stage1[bank] = granted[bank]

    return grants / cycles


def main():
    parser = argparse.ArgumentParser(description="SRU throughput on uniformly random pages")
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cases = (
        (2, L2_PORTS),
        (2, ("fill", "eviction")),
        (2, ("fill",)),
        (1, L2_PORTS),
    )
    print(f"{'RM_BANKS':>8} {'write buffer':>12} {'writing ops':>16} {'lookups/cycle':>14} {'RM ops/cycle':>13}")
    for rm_banks in (16, 8):
        for depth, writers in cases:
            rng = random.Random(args.seed)
            lookups = lookup_throughput(rm_banks // 2, args.cycles, rng)
            operations = reverse_throughput(rm_banks, args.cycles, rng, depth, writers)
            names = "all" if writers == L2_PORTS else ", ".join(writers)
            print(f"{rm_banks:>8} {depth:>12} {names:>16} {lookups:>14.3f} {operations:>13.3f}")


if __name__ == "__main__":
    main()
