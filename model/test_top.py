import pytest

from .group import ingress_seams
from .lattice import EAST, WEST
from .top import TILES, Decoder, Ingress, syndrome_beat


def feed(beats):
    ingress = Ingress()
    for tdata, last in beats:
        ingress.beat(tdata, last)
    return ingress


def test_first_beat_sets_every_patch():
    ingress = feed([syndrome_beat(3, 500, 1), syndrome_beat(0, 500, 2), syndrome_beat(7, 501, 0)])
    assert ingress.counters == {"ING_STALE": 0, "ING_RANGE": 0, "ING_MISSING": 1, "FIRST_ROUND": 500}
    assert ingress.rounds[3] == [(500, 1)]
    assert ingress.rounds[0] == [(500, 2)]
    assert ingress.rounds[7] == [(500, 0), (501, 0)]


def test_stale_range_and_missing():
    beats = [syndrome_beat(0, 10, 0), syndrome_beat(0, 11, 5), syndrome_beat(0, 11, 5),
             syndrome_beat(0, 7, 0), syndrome_beat(9, 12, 0), syndrome_beat(0, 12, 0, last=False),
             syndrome_beat(0, 12 + 65, 0), syndrome_beat(0, 12 + 64, 3)]
    ingress = feed(beats)
    assert ingress.counters == {"ING_STALE": 2, "ING_RANGE": 3, "ING_MISSING": 64, "FIRST_ROUND": 10}
    rounds = ingress.rounds[0]
    assert rounds[:2] == [(10, 0), (11, 5)]
    assert rounds[2] == (12, 0) and rounds[-2] == (75, 0) and rounds[-1] == (76, 3)
    assert len(rounds) == 67


def test_round_number_wraps():
    ingress = feed([syndrome_beat(2, 0xFFFF, 0), syndrome_beat(2, 0, 1), syndrome_beat(2, 0xFFF0, 0)])
    assert ingress.rounds[2] == [(0xFFFF, 0), (0, 1)]
    assert ingress.counters["ING_STALE"] == 1


def test_missing_rounds_reach_the_tile_as_empty_packets():
    beats = [syndrome_beat(0, 100, 0), syndrome_beat(0, 103, 0)]
    beats += [syndrome_beat(0, 104 + r, 0) for r in range(24)]
    decoder = Decoder().run(beats)
    assert [packet[0] for packet in decoder.packets[0]] == [100, 101, 102, 103]
    assert decoder.beats(0)[0] == 100 and decoder.beats(5) == []


def merged_pair_ingress(ctrl=(0, 0, 0, 2, 1, 0, 0, 0)):
    ingress = Ingress()
    ingress.seams = ingress_seams(ctrl)
    return ingress


def test_group_fills_the_rounds_lost_beyond_the_span():
    ingress = merged_pair_ingress()
    beats = [syndrome_beat(p, 200, 0) for p in range(TILES)]
    beats += [syndrome_beat(p, 200 + r, 0) for r in range(1, 6) for p in range(TILES) if p != 3]
    for tdata, last in beats:
        ingress.beat(tdata, last)

    # round 205 of patch 4 is four ahead of patch 3's expected 201, so 201 is lost
    assert ingress.rounds[3] == [(200, 0), (201, 0)]
    assert ingress.expected[3] == 202
    assert ingress.counters["ING_MISSING"] == 1
    assert len(ingress.rounds[2]) == 6 and ingress.expected[2] == 206

    # the lost round's own beat is now stale, the next one is taken
    ingress.beat(*syndrome_beat(3, 201, 7))
    ingress.beat(*syndrome_beat(3, 202, 7))
    assert ingress.counters["ING_STALE"] == 1
    assert ingress.rounds[3][-1] == (202, 7)


def test_span_of_three_rounds_needs_no_fill():
    ingress = merged_pair_ingress()
    for tdata, last in [syndrome_beat(p, 10 + r, 0) for r in range(4) for p in range(TILES) if p != 3]:
        ingress.beat(tdata, last)
    assert len(ingress.rounds[3]) == 0 and ingress.counters["ING_MISSING"] == 0


def test_either_ctrl_merges_a_seam_for_the_ingress():
    assert ingress_seams((0, 0, 0, 2, 0, 0, 0, 0))[3]
    assert ingress_seams((0, 0, 0, 0, 1, 0, 0, 0))[3]
    assert not any(ingress_seams((1, 0, 0, 0, 0, 0, 0, 2)))
    ingress = merged_pair_ingress((0, 0, 0, 0, 1, 0, 0, 0))
    ingress.beat(*syndrome_beat(4, 0, 0))
    ingress.beat(*syndrome_beat(4, 6, 0))
    assert [n for n, _ in ingress.rounds[3]] == [0, 1, 2]


def test_fill_crosses_the_round_number_wrap():
    ingress = merged_pair_ingress()
    ingress.beat(*syndrome_beat(4, 0xFFFE, 0))
    ingress.beat(*syndrome_beat(4, 3, 0))
    assert [n for n, _ in ingress.rounds[3]] == [0xFFFE, 0xFFFF]
    assert ingress.counters["ING_MISSING"] == 2 + 4


def test_merged_tile_takes_its_round_and_waits_for_the_neighbour():
    ctrl = (0, 0, 0, 0, 0, 2, 1, 0)
    rounds = [[syndrome_beat(p, r, 0) for p in range(TILES)] for r in range(25)]
    decoder = Decoder(ctrl).run([beat for row in rounds for beat in row])
    assert [len(p) for p in decoder.packets] == [1] * TILES

    decoder.run([syndrome_beat(p, 25, 0) for p in range(TILES) if p != 6])
    assert decoder.waiting() == [5]
    assert [len(p) for p in decoder.packets] == [2, 2, 2, 2, 2, 2, 1, 2]
    with pytest.raises(ValueError):
        decoder.configure((0,) * TILES)

    decoder.configure(ctrl).run([syndrome_beat(6, 25, 0)])
    assert decoder.waiting() == [] and len(decoder.packets[6]) == 2


def test_ctrl_change_between_stretches_merges_the_next_round():
    beats = [syndrome_beat(0, 0, 0), syndrome_beat(1, 0, 0)]
    decoder = Decoder().run(beats)
    assert not decoder.tiles[0].merged
    decoder.configure((2, 1, 0, 0, 0, 0, 0, 0)).run([syndrome_beat(0, 1, 0), syndrome_beat(1, 1, 0)])
    assert decoder.tiles[0].merged == {EAST} and decoder.tiles[1].merged == {WEST}
    assert decoder.tiles[0].phase == 1


def test_tile_ahead_in_a_group_of_four_waits_for_its_neighbours():
    ctrl = (0, 0, 0, 0, 2, 3, 3, 1)
    decoder = Decoder(ctrl).run([syndrome_beat(p, 40, 0) for p in range(TILES)])
    decoder.run([syndrome_beat(6, 41 + r, 0) for r in range(4)])
    assert decoder.waiting() == [6]

    decoder.run([syndrome_beat(5, 41 + 8, 0)] + [syndrome_beat(p, 50, 0) for p in range(TILES)])
    assert decoder.waiting() == []
    assert [n for n, _ in decoder.ingress.rounds[6]] == list(range(40, 51))
    assert len(decoder.packets[6]) == 0 and decoder.grown == [11] * TILES

    # tiles 5 to 7 ahead of tile 4 leave tile 6 free to finish its round, which is not modelled
    with pytest.raises(ValueError):
        Decoder(ctrl).run([syndrome_beat(p, 40, 0) for p in (5, 6, 7)])
