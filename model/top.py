from .group import groups, merged_sides, run_group
from .lattice import CHECKS
from .tile import COUNTER_MAX, COUNTERS, Tile, packet_beats

TILES = 8
MISSING_LIMIT = 64
TOP_COUNTERS = ("ING_STALE", "ING_RANGE", "ING_MISSING", "FIRST_ROUND")


def syndrome_beat(patch, round_number, events, last=True):
    tdata = events | ((round_number & 0xFFFF) << 84) | ((patch & 0xF) << 100)
    return tdata, last


class Ingress:
    def __init__(self):
        self.expected = None
        self.rounds = [[] for _ in range(TILES)]
        self.counters = dict.fromkeys(TOP_COUNTERS, 0)

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def beat(self, tdata, last):
        events = tdata & ((1 << CHECKS) - 1)
        round_number = (tdata >> 84) & 0xFFFF
        patch = (tdata >> 100) & 0xF

        if patch >= TILES or not last:
            self.count("ING_RANGE")
            return
        if self.expected is None:
            self.expected = [round_number] * TILES
            self.counters["FIRST_ROUND"] = round_number

        expected = self.expected[patch]
        difference = (round_number - expected) & 0xFFFF
        if difference >= 0x8000:
            difference -= 0x10000

        if difference < 0:
            self.count("ING_STALE")
            return
        if difference > MISSING_LIMIT:
            self.count("ING_RANGE")
            return
        for k in range(difference):
            self.rounds[patch].append(((expected + k) & 0xFFFF, 0))
        self.count("ING_MISSING", difference)
        self.rounds[patch].append((round_number, events))
        self.expected[patch] = (round_number + 1) & 0xFFFF


class Decoder:
    def __init__(self, ctrl=(0,) * TILES, shuffle=None, trace=False):
        self.ctrl = list(ctrl)
        self.tiles = [Tile(index, shuffle=shuffle, trace=[] if trace else None) for index in range(TILES)]
        self.groups = groups(self.ctrl)
        self.sides = [merged_sides(self.ctrl, index) for index in range(TILES)]
        self.ingress = Ingress()
        self.packets = [[] for _ in range(TILES)]
        self.settled = [None] * TILES              # packets out before the intake after the last events

    def run(self, beats):
        for tdata, last in beats:
            self.ingress.beat(tdata, last)
        rounds = self.ingress.rounds

        for group in self.groups:
            lengths = {len(rounds[index]) for index in group}
            if len(lengths) > 1:
                raise ValueError(f"merged tiles {group} were given different numbers of rounds")

        last_events = [max((n for n, (_, events) in enumerate(r) if events), default=-1) for r in rounds]
        for n in range(max(len(r) for r in rounds)):
            for group in self.groups:
                if n >= len(rounds[group[0]]):
                    continue
                tiles = [self.tiles[index] for index in group]
                for tile in tiles:
                    if n == last_events[tile.index] + 1:
                        self.settled[tile.index] = len(self.packets[tile.index])
                    round_number, events = rounds[tile.index][n]
                    for packet in tile.intake(round_number, events, self.sides[tile.index]):
                        self.packets[tile.index].append(packet)
                run_group(tiles)
        return self

    def beats(self, tile):
        result = []
        for round_number, pairs, mask in self.packets[tile]:
            result.extend(packet_beats(round_number, tile, pairs, mask))
        return result

    def tile_counters(self, tile):
        return dict(self.tiles[tile].counters)

    def top_counters(self):
        return dict(self.ingress.counters)


__all__ = ["Decoder", "Ingress", "syndrome_beat", "TILES", "COUNTERS", "TOP_COUNTERS"]
