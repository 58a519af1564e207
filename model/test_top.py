from .top import Decoder, Ingress, syndrome_beat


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
