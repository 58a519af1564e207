import argparse
import os

import numpy

from .estimate import round_cycles
from .lattice import BOUNDARY_QUBIT, BOUNDARY_ROWS, CHECKS, EAST, SLOT_OF_CHECK, WEST, WINDOW, qubit_index
from .noise import PatchNoise, syndrome_of_mask
from .top import TILES, Decoder, syndrome_beat

FLUSH_ROUNDS = WINDOW
TILE_COUNTERS_IN_META = ("EARLY_RETIRE", "STALL_PAIRS", "BUCKET_OVERFLOW", "SEARCH_FAIL")
TOP_COUNTERS_IN_META = ("ING_STALE", "ING_RANGE", "ING_MISSING", "FIRST_ROUND")
SEAM_CTRL = (2, 3, 3, 3, 3, 3, 3, 1)
WINDOW_CTRL = (0, 0, 2, 3, 3, 3, 3, 1)
RETIRED_CTRL = (2, 3, 1, 0, 0, 0, 0, 0)
DENSE_FIRST = 2
DENSE_ROUNDS = 3
DENSE_EVENTS = (0, 0, 7, 6, 7, 8, 6, 9)

# BUCKET CASE
# (11, -1) and (0, 12) are the only checks with a single space neighbour, so a wall of
# one check in each round turns the column into a tube.
TUBE_EAST = (11, -1)
TUBE_WALLS = (((9, 1), (11, 1)), ((11, 1), (11, 3)), ((9, -1), (9, 1)))
TUBE_FIRST = (7, 19)
ROOF = ((0, 4), (0, 8), (0, 10), (1, 1), (1, 5), (1, 7), (2, 0), (2, 2), (2, 10), (2, 12), (3, -1), (3, 9),
        (4, 6), (4, 12), (5, 1), (5, 3), (5, 5), (6, 0), (6, 6), (6, 10), (7, 5), (7, 7), (7, 11), (8, 0),
        (8, 4), (8, 6), (8, 8), (8, 12), (9, 3), (9, 7), (9, 9), (9, 11), (10, 6), (10, 8), (10, 10),
        (11, 1), (11, 3), (11, 7))
GATE_CTRL = (2, 1, 0, 0, 0, 0, 0, 0)
PAIR_CTRL = (0, 0, 0, 2, 1, 0, 0, 0)
WAIT_CTRL = (0, 0, 0, 0, 0, 2, 1, 0)
WAIT_TILE = 5
WAIT_ORDER = (6, 5, 0, 1, 2, 3, 4, 7)
WAIT_EVENTS = ((0, 4), (5, 5), (8, 2), (3, 9), (10, 10))
GAP_STEPS = (4, 5, 64)
LATE_RUNS = (5, 64)
LATE_EVENT_ROUNDS = 13
BEHIND_BLOCKS = (((3,), 4), ((3,), 5), ((3,), 8), ((3, 4), 5))
AHEAD_GAPS = (8, 12, 64)
AHEAD_SPAN = 4                                 # beats of the patch ahead
AHEAD_OTHERS = (1, 2, 5, 6, 7)
AHEAD_LEVEL = (0, 1, 2, 5, 6, 7, 3, 4)        # the pair last, so the others need not wait for it
LONG_CTRL = (0, 0, 0, 0, 2, 3, 3, 1)
LONG_GAP = 26
AHEAD_TAIL = 1
RESET_STALE = (1, 2, 3)
RESET_ROUNDS = 10
KEY_ROUND = 13
KEY_EVENTS = ((11, 5), (10, 6))
STALE_FLOOR = ((0, 2), (1, 3), (2, 0), (3, -1), (4, 2), (5, 1), (6, 2), (7, -1), (7, 1), (7, 3), (8, 0), (9, 3),
               (11, 1), (11, 3))


class Case:
    def __init__(self, name, beats, ctrl=(0,) * TILES, noises=None, stretches=()):
        self.name = name
        self.beats = beats
        self.ctrl = tuple(ctrl)
        self.noises = noises
        # (first beat, CTRL) of each later stretch, fed once the decoder has drained
        self.stretches = [(first, tuple(settings)) for first, settings in stretches]


def decode(case, trace=False):
    decoder = Decoder(case.ctrl, trace=trace)
    drained = []
    start = 0
    for first, ctrl in case.stretches:
        decoder.run(case.beats[start:first])
        drained.append([len(decoder.packets[t]) for t in range(TILES)])
        decoder.configure(ctrl)
        start = first
    decoder.run(case.beats[start:])
    if decoder.waiting():
        raise ValueError(f"case {case.name}: tiles {decoder.waiting()} are left waiting for a neighbour's round")
    return decoder, drained


# STREAMS

def noisy_stream(seed, probabilities, rounds):
    rng = numpy.random.default_rng(seed)
    noises = [PatchNoise(p, rng) for p in probabilities]
    table = []
    for r in range(rounds):
        table.append([noise.measure() for noise in noises])
    table.append([noise.final() for noise in noises])
    for r in range(FLUSH_ROUNDS):
        table.append([0] * TILES)
    return table, noises


def interleave(table, first_round, patches=range(TILES)):
    beats = []
    for r, row in enumerate(table):
        for patch in patches:
            beats.append(syndrome_beat(patch, first_round + r, row[patch]))
    return beats


def clean_case(name, seed, probabilities, rounds, first_round, ctrl=(0,) * TILES):
    table, noises = noisy_stream(seed, probabilities, rounds)
    return Case(name, interleave(table, first_round), ctrl, noises)


def peak_case():
    # The busiest of eight 1% streams is replayed in every patch, so that the tiles
    # decode the same burst in step and no tile waits at the ingress for a slower one.
    table, noises = noisy_stream(1002, [0.01] * TILES, 40)
    events = [sum(bin(row[patch]).count("1") for row in table) for patch in range(TILES)]
    busiest = events.index(max(events))
    replay = [[row[busiest]] * TILES for row in table]
    return Case("peak", interleave(replay, 500), noises=[noises[busiest]] * TILES)


def seams_case():
    # One period of the boundary rows, which step every four rounds over seven rows
    rounds = 28
    rng = numpy.random.default_rng(1005)
    noises = [PatchNoise(p, rng) for p in (0.0, 0.015, 0.003, 0.008, 0.012, 0.002, 0.006, 0.01)]
    table = []
    for r in range(rounds):
        # A boundary qubit flipped on each side of a seam gives one event at
        # each end of the seam's row, which both tiles reach in their first phase.
        # Two rows at once make the claim encoders choose.
        if r % 4 == 1:
            for left in range(TILES - 1):
                for row in ((r // 4 + left) % BOUNDARY_ROWS, (r // 4 + left + 3) % BOUNDARY_ROWS):
                    noises[left].error[BOUNDARY_QUBIT[EAST][row]] ^= 1
                    noises[left + 1].error[BOUNDARY_QUBIT[WEST][row]] ^= 1

        # The qubit beside tile 0's east boundary check gives a local pair that
        # forms in the phase in which tile 1 claims the same seam row.
        if r % 4 == 3:
            row = 1 + (r // 4) % 5
            noises[0].error[qubit_index(11, 2 * row)] ^= 1
            noises[1].error[BOUNDARY_QUBIT[WEST][row]] ^= 1
        table.append([noise.measure() for noise in noises])
    table.append([noise.final() for noise in noises])
    table += [[0] * TILES for _ in range(FLUSH_ROUNDS)]
    return Case("seams", interleave(table, 2000), SEAM_CTRL, noises)


def malformed_case():
    first = 300
    table, _ = noisy_stream(6006, [0.005] * TILES, 25)
    rng = numpy.random.default_rng(6007)
    beats = []
    for r, row in enumerate(table):
        number = first + r
        for patch in range(TILES):
            if patch == 3 and r in (18, 19, 20):
                continue
            if patch == 4 and r == 15:
                beats.append(syndrome_beat(4, number, row[4], last=False))
            beats.append(syndrome_beat(patch, number, row[patch]))
            if patch == 1 and r == 5:
                beats.append(beats[-1])
            if patch == 2 and r == 10:
                beats.append(syndrome_beat(2, number - 4, int(rng.integers(1 << 40))))
            if patch == 6 and r == 24:
                beats.append(syndrome_beat(6, number + 101, row[6]))
        if r == 12:
            beats.append(syndrome_beat(9, number, row[0]))
    return Case("malformed", beats)


def check(px, py):
    return 1 << SLOT_OF_CHECK[(px, py)]


def window_case():
    first = 65500
    rounds = 30
    rng = numpy.random.default_rng(7007)
    noise = PatchNoise(0.005, rng)

    # patch 0: a time-like pair, a lone event that fails its search through it, then the same
    # address and region ID again after the pair's round retires
    patch0 = [0] * rounds
    patch0[0] = check(5, 5)
    patch0[1] = check(5, 5)
    patch0[2] = check(7, 5)
    for r in range(3, 24):
        patch0[r] = noise.measure() if r % 3 == 0 else 0
    patch0[24] = check(5, 5)
    patch0[25] = check(5, 5) | check(3, 3)
    patch0[26] = check(4, 4) | check(6, 6)
    for r in range(27, rounds):
        patch0[r] = noise.measure()

    # patch 1: bursts of 65 events, so the region table fills before the window does
    patch1 = [0] * rounds
    for r in range(6):
        slots = rng.choice(84, size=65, replace=False)
        patch1[r] = sum(1 << int(s) for s in slots)
    for r in range(6, rounds):
        patch1[r] = noise.measure()

    # patches 2 to 7: three dense rounds each, on a merged row so that odd regions
    # grow long, stall and search several hops. The merged tiles run their phases in
    # step, so all six take their dense rounds together.
    dense = numpy.random.default_rng(7008)
    patches = [patch0, patch1]
    for patch in range(2, TILES):
        events = [0] * rounds
        for r in range(DENSE_FIRST, DENSE_FIRST + DENSE_ROUNDS):
            slots = dense.choice(84, size=DENSE_EVENTS[patch], replace=False)
            events[r] = sum(1 << int(s) for s in slots)
        patches.append(events)

    table = [[patches[p][r] for p in range(TILES)] for r in range(rounds)]
    table += [[0] * TILES for _ in range(FLUSH_ROUNDS)]
    beats = []
    for r, row in enumerate(table):
        for patch in range(TILES):
            beats.append(syndrome_beat(patch, (first + r) & 0xFFFF, row[patch]))
    return Case("window", beats, WINDOW_CTRL)


def retired_case():
    # Tile 1 is merged on both sides with empty neighbours, so its regions never pair at a
    # boundary. A lone event fills round 0 and stalls. An event on the same check in round 21
    # grows back 21 rounds and pairs with it. When round 0 retires, that region becomes
    # RETIRED, and an event in round 24 grows back into its vertices.
    middle = check(5, 5)
    rounds = 25
    patches = [[0] * rounds for _ in range(TILES)]
    patches[1][0] = patches[1][21] = patches[1][24] = middle

    # Tiles 3 to 7 meet a round whose event count is at the early-retirement edge. Tile 3 has
    # exactly as many free IDs as events and slot 75 clear, tile 7 one ID too few with slot 75
    # set. Tiles 4 to 6 are 2 IDs short with 52 events in three slot ranges, so that the
    # running event count passes 16 to 31 or 48 to 63 at every slot from 15 on.
    rng = numpy.random.default_rng(9009)

    def dense(count, excluded=()):
        slots = rng.choice([s for s in range(CHECKS) if s not in excluded], size=count, replace=False)
        return sum(1 << int(s) for s in slots)

    def run(first, count):
        return sum(1 << s for s in range(first, first + count))

    patches[3][:4] = [dense(64), dense(64), dense(64), dense(64, excluded=(75,))]
    patches[7][:4] = [dense(64), dense(64), dense(65), dense(63, excluded=(75,)) | (1 << 75)]
    for patch, first in ((4, 0), (5, 32), (6, 16)):
        patches[patch][:4] = [dense(70), dense(70), dense(66), run(first, 52)]

    table = [[patches[p][r] for p in range(TILES)] for r in range(rounds)]
    table += [[0] * TILES for _ in range(FLUSH_ROUNDS)]
    return Case("retired", interleave(table, 9000), RETIRED_CTRL)


def checks(*points):
    return sum(check(px, py) for px, py in points)


def tube_rounds():
    # Walls from round 7 around the east tube and from round 19 around the west one
    # at (0, 12), whose pattern is the east one turned by 180 degrees. The two events
    # of each pair meet in their first phase, so nothing grows past them.
    rounds = []
    for n in range(WINDOW - 2):
        events = 0
        if n >= TUBE_FIRST[0]:
            events |= checks(*TUBE_WALLS[(n - TUBE_FIRST[0]) % 3])
        if n >= TUBE_FIRST[1]:
            events |= checks(*((11 - px, 11 - py) for px, py in TUBE_WALLS[(n - TUBE_FIRST[1]) % 3]))
        rounds.append(events)
    rounds.append(checks(*ROOF))
    rounds.append(check(*TUBE_EAST))
    return rounds


def bucket_case():
    # A lone event at the top of the east tube grows across its own round, down both
    # tubes and out into the free rounds below the roof, forward and back in time,
    # and claims 209 vertices in its 30th phase. The tiles run merged, so it never
    # meets a boundary. Odd tiles take rounds 0 to 23 and even tiles rounds 24 to 47,
    # so that no two neighbours grow at once.
    #
    # The west neighbour reaches seam row 3 of tube round 13 in its first phase.
    # The tile's region claims that row's check there in its 29th phase and pairs at
    # the seam in its 30th. A bucket queue that loses entries past 128 slows the
    # growth enough to miss it, and the region then pairs at its home key.
    tube = tube_rounds()
    rounds = 2 * WINDOW
    patches = [[0] * rounds for _ in range(TILES)]
    for tile in range(1, TILES - 1):
        start = 0 if tile % 2 else WINDOW
        patches[tile][start:start + WINDOW] = tube
        patches[tile - 1][start + KEY_ROUND] |= checks(*KEY_EVENTS)
    table = [[patches[p][r] for p in range(TILES)] for r in range(rounds)]
    table += [[0] * TILES for _ in range(FLUSH_ROUNDS)]
    return Case("bucket", interleave(table, 14000), SEAM_CTRL)


def stale_case():
    # Round 0 leaves two regions that stall and pair at their home keys. The tube region
    # reaches one of them in its 30th phase and pairs through a search in local
    # resolution, so its 207 claims of that phase are left in the bucket queue, and
    # round 24 brings an event on every check.
    tube = tube_rounds()
    tube[0] = checks(*STALE_FLOOR)
    tube.append((1 << CHECKS) - 1)
    table = [[0, events] + [0] * (TILES - 2) for events in tube]
    table += [[0] * TILES for _ in range(FLUSH_ROUNDS)]
    return Case("stale", interleave(table, 15000), RETIRED_CTRL)


# MERGED SEAMS

def seam_gate_case():
    # Tile 1 grows a lone event while unmerged. Once that round and every packet are
    # out, seam 0-1 is merged, and tile 1's first merged round must still see tile 0's
    # first message.
    first = 31000
    rounds = [[0] * TILES for _ in range(80)]
    rounds[0][1] = check(6, 6)
    beats = interleave(rounds, first)
    merged_from = len(beats)

    rounds = [[0] * TILES for _ in range(2 + 26)]
    rounds[0][1] = checks((0, 4), (11, 7), (0, 12))
    rounds[1][0] = check(11, 5)
    beats += interleave(rounds, first + 80)
    return Case("seam_gate", beats, stretches=[(merged_from, GATE_CTRL)])


def seam_wait_case():
    # Tile 5 grows a lone event while unmerged, and its round retires. Then seam 5-6 is
    # merged. Tile 5 gets a busy round, then its next round while tile 6 gets none, so it
    # takes that round in, retires its oldest and waits in phase 1 for tile 6. Tile 6's
    # beats go first in the busy round, so that its first MARK can reach tile 5 before
    # tile 5 takes the round in.
    first = 33000
    rounds = [[0] * TILES for _ in range(WINDOW + 1)]
    rounds[0][WAIT_TILE] = check(6, 6)
    beats = interleave(rounds, first)
    merged_from = len(beats)
    first += len(rounds)

    row = [0] * TILES
    row[WAIT_TILE] = checks(*WAIT_EVENTS)
    beats += interleave([row], first, WAIT_ORDER)
    beats += interleave([[0] * TILES], first + 1, [p for p in range(TILES) if p != WAIT_TILE + 1])
    resumed_from = len(beats)

    beats.append(syndrome_beat(WAIT_TILE + 1, first + 1, 0))
    beats += interleave([[0] * TILES for _ in range(FLUSH_ROUNDS)], first + 2)
    return Case("seam_wait", beats, stretches=[(merged_from, WAIT_CTRL), (resumed_from, WAIT_CTRL)])


def noisy_rows(rng, count):
    noises = [PatchNoise(0.005, rng) for _ in range(TILES)]
    return [[noise.measure() for noise in noises] for _ in range(count)]


def merge_gap_case():
    # Every patch of one merged row loses d rounds at once, and its next beats come in
    # patch order. The first beat of each step is d + 1 rounds ahead of the other
    # patches, which get their lost rounds from the group rule before their own beats.
    # The empty rounds of the last step retire the rounds with events.
    first = 50000
    rng = numpy.random.default_rng(11011)
    beats = interleave(noisy_rows(rng, 2), first)
    number = first + 1
    for gap in GAP_STEPS[:-1]:
        number += 1 + gap
        beats += interleave(noisy_rows(rng, 1), number)
    number += 1 + GAP_STEPS[-1]
    beats += interleave([[0] * TILES], number)
    return Case("merge_gap", beats, SEAM_CTRL)


def merge_late_case():
    # Patch 3 of the merged pair 3-4 loses runs of rounds, and its next beat comes in
    # round order with the rest. The rounds of the long run retire those with events.
    first = 52000
    rng = numpy.random.default_rng(12012)
    lost = set()
    start = 4
    for run in LATE_RUNS:
        lost.update(range(start, start + run))
        start += run + 4
    table = noisy_rows(rng, LATE_EVENT_ROUNDS) + [[0] * TILES for _ in range(start - LATE_EVENT_ROUNDS)]
    beats = []
    for r, row in enumerate(table):
        for patch in range(TILES):
            if not (patch == 3 and r in lost):
                beats.append(syndrome_beat(patch, first + r, row[patch]))
    return Case("merge_late", beats, PAIR_CTRL)


def merge_behind_case():
    # Patch 3 of the merged pair 3-4 sends its beats of s rounds after every other
    # patch has sent its own. From s = 5 on, its oldest beats come too late and are
    # stale. Last, the whole pair comes late, which the group rule leaves alone.
    first = 54000
    rng = numpy.random.default_rng(13013)
    beats = []
    r = 0
    for late, span in BEHIND_BLOCKS:
        table = [[row[p] if p in (3, 4) else 0 for p in range(TILES)] for row in noisy_rows(rng, span)]
        beats += interleave(table, first + r, [p for p in range(TILES) if p not in late])
        beats += interleave(table, first + r, late)
        r += span
    beats += interleave([[0] * TILES for _ in range(FLUSH_ROUNDS)], first + r)
    return Case("merge_behind", beats, PAIR_CTRL)


def merge_ahead_case():
    # Patch 4 of the merged pair 3-4 sends rounds R to R + 3 while patch 3 is still
    # at R, and tile 4 takes R in and waits for tile 3. A stretch ends there, so the
    # next beat, patch 3's round R + d, meets tile 4 with its FIFO full and owed the
    # empty rounds R + 4 to R + d - 4. Each step then brings every patch to one row.
    # Last, the same in the group of tiles 4 to 7, with patch 6 ahead of patch 5.
    number = 56000
    rng = numpy.random.default_rng(14014)
    noises = [PatchNoise(0.005, rng) for _ in range(TILES)]

    def beats_of(patch, numbers):
        return [syndrome_beat(patch, n, noises[patch].measure()) for n in numbers]

    def row(n, order=range(TILES)):
        return [beat for patch in order for beat in beats_of(patch, [n])]

    beats = row(number - 1)
    stretches = [(len(beats), PAIR_CTRL)]
    for gap in AHEAD_GAPS:
        beats += beats_of(4, range(number, number + AHEAD_SPAN))
        stretches.append((len(beats), PAIR_CTRL))
        beats += beats_of(3, [number + gap])
        beats += beats_of(0, [number, number + 1])
        for n in (number, number + 1):
            beats += [beat for patch in AHEAD_OTHERS for beat in beats_of(patch, [n])]
        number += gap + 2
        beats += row(number - 1, AHEAD_LEVEL)

    # Events in a group of four without boundaries on its inner tiles grow to the phase
    # limit, about 10,000 cycles a round, so these beats have none.
    stretches.append((len(beats), LONG_CTRL))
    beats += [syndrome_beat(6, n, 0) for n in range(number, number + AHEAD_SPAN)]
    stretches.append((len(beats), LONG_CTRL))
    beats.append(syndrome_beat(5, number + LONG_GAP, 0))
    tail = number + LONG_GAP + 1
    beats += interleave([[0] * TILES for _ in range(AHEAD_TAIL)], tail)
    return Case("merge_ahead", beats, PAIR_CTRL, stretches=stretches)


def merge_reset_case():
    # Fed from the first cycle after a core reset, with the pair 3-4 merged. Patch 4's
    # second beat is seven rounds ahead, so patch 3 loses rounds m + 1 to m + 3, and its
    # own beats of them, which have events, come later and are stale.
    first = 58000
    rng = numpy.random.default_rng(15015)
    table = noisy_rows(rng, RESET_ROUNDS)
    for r in RESET_STALE:
        table[r][3] |= check(5, 5) | check(2, 8)
    beats = [syndrome_beat(3, first, table[0][3]), syndrome_beat(4, first + 7, table[7][4])]
    beats += [syndrome_beat(3, first + r, table[r][3]) for r in range(1, RESET_ROUNDS)]
    beats += [syndrome_beat(4, first + r, table[r][4]) for r in range(8, RESET_ROUNDS)]
    others = [p for p in range(TILES) if p not in (3, 4)]
    beats += interleave(table, first, others)
    beats += interleave([[0] * TILES for _ in range(FLUSH_ROUNDS)], first + RESET_ROUNDS)
    return Case("merge_reset", beats, PAIR_CTRL)


def all_cases():
    return [
        clean_case("workload", 1001, [0.005] * TILES, 150, 1000),
        peak_case(),
        clean_case("stream", 1003, [0.005] * TILES, 30, 7),
        clean_case("stream2", 1004, [0.005] * TILES, 12, 40000),
        seams_case(),
        malformed_case(),
        window_case(),
        retired_case(),
        bucket_case(),
        stale_case(),
        clean_case("single_round", 1010, [0.01] * TILES, 1, 52000),
        seam_gate_case(),
        seam_wait_case(),
        merge_gap_case(),
        merge_late_case(),
        merge_behind_case(),
        merge_ahead_case(),
        merge_reset_case(),
    ]


# FILES

def meta_words(case, decoder, drained):
    words = [len(case.beats)]
    words += [len(decoder.packets[t]) for t in range(TILES)]
    words += list(case.ctrl)
    for name in TILE_COUNTERS_IN_META:
        words += [decoder.tiles[t].counters[name] for t in range(TILES)]
    words += [decoder.ingress.counters[name] for name in TOP_COUNTERS_IN_META]

    # Once a tile has sent more packets than this, its last round with events has stopped
    # growing, so every counter but ROUNDS_RETIRED is final.
    settled = [decoder.settled(t) for t in range(TILES)]
    words += [len(decoder.packets[t]) if settled[t] is None else settled[t] for t in range(TILES)]

    # Each later stretch: its first beat, the packets out before it, and its CTRL
    words.append(len(case.stretches))
    for (first, ctrl), packets in zip(case.stretches, drained):
        words += [first] + packets + list(ctrl)
    return words


def write_case(case, directory):
    decoder, drained = decode(case, trace=True)
    path = os.path.join(directory, case.name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "syn.hex"), "w") as out:
        for tdata, last in case.beats:
            out.write(f"{(int(last) << 128) | tdata:033x}\n")
    with open(os.path.join(path, "exp.hex"), "w") as out:
        for t in range(TILES):
            for beat in decoder.beats(t):
                out.write(f"{beat:016x}\n")
    with open(os.path.join(path, "meta.hex"), "w") as out:
        for word in meta_words(case, decoder, drained):
            out.write(f"{word:08x}\n")
    return decoder


def report(case, decoder):
    packets = [len(decoder.packets[t]) for t in range(TILES)]
    cycles = max(sum(round_cycles(record, 4) for record in tile.trace) for tile in decoder.tiles)
    print(f"{case.name}: {len(case.beats)} beats, packets {packets}, about {cycles} cycles at 4 lanes")
    for name in ("EARLY_RETIRE", "STALL_PAIRS", "BUCKET_OVERFLOW", "SEARCH_FAIL"):
        print(f"  {name:16s} {[decoder.tiles[t].counters[name] for t in range(TILES)]}")
    print(f"  {'seam pairs':16s} {[decoder.tiles[t].seam_pairs for t in range(TILES)]}")
    print(f"  {'3-way ties':16s} {[decoder.tiles[t].tie_triples for t in range(TILES)]}")
    print("  " + ", ".join(f"{k} {v}" for k, v in decoder.top_counters().items()))
    if case.noises is not None:
        failures = 0
        for t, noise in enumerate(case.noises):
            total = 0
            for _, _, mask in decoder.packets[t]:
                total ^= mask
            assert syndrome_of_mask(total) == syndrome_of_mask(noise.error_bits()), f"tile {t} syndrome"
            residual = total ^ noise.error_bits()
            failures += sum((residual >> (13 * y)) & 1 for y in range(13)) % 2
        print(f"  syndrome check passed, logical failures {failures} of {TILES} patches")


def main():
    """Write every case into tests/cases: python3 -m model.gen_cases [--out DIR] [--only NAME ...]"""
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    for case in all_cases():
        if arguments.only and case.name not in arguments.only:
            continue
        decoder = write_case(case, arguments.out)
        report(case, decoder)


if __name__ == "__main__":
    main()
