from .group import groups, ingress_seams, merged_sides, run_group
from .lattice import CHECKS, WEST
from .tile import COUNTER_MAX, COUNTERS, Tile, packet_beats

TILES = 8
MISSING_LIMIT = 64
GROUP_SPAN = 3
TOP_COUNTERS = ("ING_STALE", "ING_RANGE", "ING_MISSING", "FIRST_ROUND")


def syndrome_beat(patch, round_number, events, last=True):
    tdata = events | ((round_number & 0xFFFF) << 84) | ((patch & 0xF) << 100)
    return tdata, last


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


class Ingress:
    def __init__(self):
        self.expected = None
        self.rounds = [[] for _ in range(TILES)]
        self.counters = dict.fromkeys(TOP_COUNTERS, 0)
        self.seams = [False] * (TILES - 1)

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def group(self, patch):
        first = patch
        while first > 0 and self.seams[first - 1]:
            first -= 1
        last = patch
        while last < TILES - 1 and self.seams[last]:
            last += 1
        return range(first, last + 1)

    def fill(self, patch, count):
        first = self.expected[patch]
        for k in range(count):
            self.rounds[patch].append(((first + k) & 0xFFFF, 0))
        self.count("ING_MISSING", count)
        self.expected[patch] = (first + count) & 0xFFFF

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

        difference = signed16(round_number - self.expected[patch])
        if difference < 0:
            self.count("ING_STALE")
            return
        if difference > MISSING_LIMIT:
            self.count("ING_RANGE")
            return

        # Rounds of the group more than the span behind this one are lost
        for other in self.group(patch):
            lag = signed16(round_number - self.expected[other])
            if other != patch and lag > GROUP_SPAN:
                self.fill(other, lag - GROUP_SPAN)

        self.fill(patch, difference)
        self.rounds[patch].append((round_number, events))
        self.expected[patch] = (round_number + 1) & 0xFFFF


class Decoder:
    def __init__(self, ctrl=(0,) * TILES, shuffle=None, trace=False):
        self.tiles = [Tile(index, shuffle=shuffle, trace=[] if trace else None) for index in range(TILES)]
        self.ingress = Ingress()
        self.packets = [[] for _ in range(TILES)]
        self.taken = [0] * TILES                   # rounds taken in
        self.grown = [0] * TILES                   # rounds whose growth has stopped
        self.intake_packets = [[] for _ in range(TILES)]
        self.configure(ctrl)

    # CTRL takes effect at the next intake. A tile that has taken a round and waits
    # for its neighbour's would take the old setting into that round's growth.
    def configure(self, ctrl):
        if self.waiting() and list(ctrl) != self.ctrl:
            raise ValueError(f"CTRL changed while tiles {self.waiting()} wait for a neighbour's round")
        self.ctrl = list(ctrl)
        self.groups = groups(self.ctrl)
        self.sides = [merged_sides(self.ctrl, index) for index in range(TILES)]
        self.ingress.seams = ingress_seams(self.ctrl)
        return self

    def waiting(self):
        return [index for index in range(TILES) if self.taken[index] > self.grown[index]]

    def take(self, tile):
        index = tile.index
        round_number, events = self.ingress.rounds[index][self.taken[index]]
        self.intake_packets[index].append(len(self.packets[index]))
        self.packets[index].extend(tile.intake(round_number, events, self.sides[index]))
        self.taken[index] += 1

    def run(self, beats):
        for tdata, last in beats:
            self.ingress.beat(tdata, last)
        rounds = self.ingress.rounds

        for group in self.groups:
            tiles = [self.tiles[index] for index in group]
            while all(len(rounds[index]) > self.grown[index] for index in group):
                for tile in tiles:
                    if self.taken[tile.index] == self.grown[tile.index]:
                        self.take(tile)
                run_group(tiles)
                for index in group:
                    self.grown[index] += 1

            # A merged tile takes its next round in and then waits in phase 1 for
            # a neighbour that lacks it. A tile whose merged neighbours all have the
            # round could leave phase 1 and take further rounds, which is not modelled.
            ahead = [tile for tile in tiles if len(rounds[tile.index]) > self.grown[tile.index]]
            ahead_indices = {tile.index for tile in ahead}
            for tile in ahead:
                neighbours = {tile.index - 1 if side == WEST else tile.index + 1 for side in self.sides[tile.index]}
                if neighbours <= ahead_indices:
                    raise ValueError(f"merged tiles {group} were given different numbers of rounds")
            for tile in ahead:
                if self.taken[tile.index] == self.grown[tile.index]:
                    self.take(tile)
        return self

    # Packets out before the intake that follows the last round with events
    def settled(self, index):
        rounds = self.ingress.rounds[index]
        last_events = max((n for n, (_, events) in enumerate(rounds) if events), default=-1)
        if last_events + 1 < len(self.intake_packets[index]):
            return self.intake_packets[index][last_events + 1]
        return None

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
