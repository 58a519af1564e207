import random

import numpy

from .lattice import ADDRESS, BOUNDARY_QUBIT, SLOT_OF_CHECK, WEST, edge_qubit, qubit_index
from .noise import PatchNoise
from .tile import GROW, RETIRED, Tile
from .top import TILES, Decoder, syndrome_beat


def bits(*checks):
    return sum(1 << SLOT_OF_CHECK[c] for c in checks)


def run_rounds(tile, rounds, first=0):
    packets = []
    for n, events in enumerate(rounds):
        packets += tile.intake(first + n, events)
        tile.run_alone()
    return packets


def flush(tile, first):
    return run_rounds(tile, [0] * 24, first)


def test_adjacent_events_pair():
    tile = Tile()
    packets = run_rounds(tile, [bits((5, 5), (6, 6))])
    assert packets == []
    packets = flush(tile, 1)
    assert packets[0] == (0, 1, 1 << edge_qubit(5, 5, 1, 1))
    assert all(p[1] == 0 and p[2] == 0 for p in packets[1:])


def test_lone_event_pairs_with_boundary():
    tile = Tile()
    run_rounds(tile, [bits((0, 4))])
    assert tile.partner[0] == ("boundary", WEST, 2)
    packets = flush(tile, 1)
    assert packets[0] == (0, 1, 1 << BOUNDARY_QUBIT[WEST][2])


def test_time_pair_drops_boundary():
    tile = Tile()
    run_rounds(tile, [bits((5, 5)), bits((5, 5))])
    assert tile.partner[0] == ("region", 1)
    assert tile.partner[1] == ("region", 0)
    packets = flush(tile, 2)
    assert packets[0] == (0, 1, 0)
    assert packets[1] == (1, 0, 0)


def test_retired_region_keeps_its_id():
    tile = Tile()
    run_rounds(tile, [bits((5, 5)), bits((5, 5))] + [0] * 22)
    packets = run_rounds(tile, [bits((5, 5))], 24)
    assert packets == [(0, 1, 0)]
    assert tile.state[1] == RETIRED
    assert tile.event_address[0] == ADDRESS[0][SLOT_OF_CHECK[(5, 5)]]
    assert tile.partner[0][0] == "boundary"
    assert tile.read(tile.event_address[1]) >> 30 == 3


def test_window_retires_after_24_rounds():
    tile = Tile()
    packets = run_rounds(tile, [0] * 24)
    assert packets == []
    packets = run_rounds(tile, [0], 24)
    assert packets == [(0, 0, 0)]
    assert tile.counters["ROUNDS_RETIRED"] == 1


def test_early_retirement():
    tile = Tile()
    rng = numpy.random.default_rng(5)
    rounds = [sum(1 << int(s) for s in rng.choice(84, 65, replace=False)) for _ in range(5)]
    packets = run_rounds(tile, rounds)
    assert tile.counters["EARLY_RETIRE"] == len(packets) >= 2


def test_three_claimers_touch_the_lowest_other():
    for seed in (None, 1, 2, 3):
        tile = Tile(shuffle=random.Random(seed) if seed else None)
        tile.intake(0, bits((3, 3), (3, 7), (7, 7)))
        tile.begin_phase()
        tile.grow()
        tile.resolve()
        tile.end_phase()
        assert tile.touch_min == {}
        tile.begin_phase()
        tile.grow()
        assert tile.tie_triples == 1
        assert tile.touch_min == {0: 1, 1: 0, 2: 0}
        assert (tile.read(tile.next_bucket[0]) >> 22) & 0xFF in (0, 1, 2)


def noisy_beats(seed, probability, rounds):
    rng = numpy.random.default_rng(seed)
    noises = [PatchNoise(probability, rng) for _ in range(TILES)]
    beats = []
    for r in range(rounds):
        for patch in range(TILES):
            beats.append(syndrome_beat(patch, r, noises[patch].measure()))
    for patch in range(TILES):
        beats.append(syndrome_beat(patch, rounds, noises[patch].final()))
    for r in range(24):
        for patch in range(TILES):
            beats.append(syndrome_beat(patch, rounds + 1 + r, 0))
    return beats, noises


def outcome(decoder):
    return ([decoder.packets[t] for t in range(TILES)],
            [decoder.tile_counters(t) for t in range(TILES)])


def test_processing_order_does_not_matter():
    beats, _ = noisy_beats(11, 0.01, 40)
    for ctrl in ((0,) * TILES, (2, 3, 1, 0, 2, 1, 0, 0)):
        reference = outcome(Decoder(ctrl).run(beats))
        for seed in range(3):
            shuffled = outcome(Decoder(ctrl, shuffle=random.Random(seed)).run(beats))
            assert shuffled == reference


def test_no_region_left_growing_between_rounds():
    beats, _ = noisy_beats(12, 0.01, 30)
    decoder = Decoder((2, 3, 1, 0, 2, 1, 0, 0))
    original = [tile.intake for tile in decoder.tiles]

    def checked(tile, intake):
        def wrapper(*arguments):
            assert not tile.growing
            assert GROW not in tile.state
            return intake(*arguments)
        return wrapper

    for tile, intake in zip(decoder.tiles, original):
        tile.intake = checked(tile, intake)
    decoder.run(beats)


def test_seam_pair_in_the_same_phase():
    beats = [syndrome_beat(0, 0, bits((11, 3))), syndrome_beat(1, 0, bits((0, 4)))]
    for r in range(1, 25):
        beats += [syndrome_beat(0, r, 0), syndrome_beat(1, r, 0)]
    decoder = Decoder((2, 1, 0, 0, 0, 0, 0, 0)).run(beats)
    assert decoder.tiles[0].seam_pairs == 1
    assert decoder.tiles[1].seam_pairs == 1
    assert decoder.packets[0][0] == (0, 1, 1 << qubit_index(12, 4))
    assert decoder.packets[1][0] == (0, 1, 1 << qubit_index(0, 4))


def test_idle_neighbour_leaves_the_round():
    beats = []
    for r in range(30):
        beats += [syndrome_beat(0, r, 0), syndrome_beat(1, r, bits((5, 5)) if r == 0 else 0),
                  syndrome_beat(2, r, 0)]
    decoder = Decoder((2, 3, 1, 0, 0, 0, 0, 0)).run(beats)
    # with no boundary on either side the lone event grows until the stall or the phase limit
    assert decoder.tiles[1].counters["STALL_PAIRS"] == 1
    assert decoder.tiles[0].phase == 1
