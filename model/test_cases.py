import os

from .gen_cases import AHEAD_GAPS, LONG_GAP, all_cases, decode, write_case
from .group import groups
from .lattice import WINDOW
from .tile import BUCKET_SIZE
from .top import TILES, Decoder

CASES = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")


def test_committed_cases_match_the_generator(tmp_path):
    for case in all_cases():
        write_case(case, tmp_path)
        for name in ("syn.hex", "exp.hex", "meta.hex"):
            with open(os.path.join(tmp_path, case.name, name)) as fresh:
                with open(os.path.join(CASES, case.name, name)) as committed:
                    assert fresh.read() == committed.read(), f"{case.name}/{name}"


def test_meta_layout(tmp_path):
    for case in all_cases():
        decoder = write_case(case, tmp_path)
        words = [int(line, 16) for line in open(os.path.join(tmp_path, case.name, "meta.hex"))]
        assert len(words) == 62 + 17 * len(case.stretches)
        assert words[61] == len(case.stretches)
        for index, (first, ctrl) in enumerate(case.stretches):
            assert words[62 + 17 * index] == first
            assert words[71 + 17 * index:79 + 17 * index] == list(ctrl)
        assert words[0] == len(case.beats)
        beats = open(os.path.join(tmp_path, case.name, "exp.hex")).read().split()
        assert len(beats) == 4 * sum(words[1:9])
        assert len(open(os.path.join(tmp_path, case.name, "syn.hex")).read().split()) == words[0]
        assert words[9:17] == list(case.ctrl)
        assert words[49:53] == [decoder.ingress.counters[n] for n in ("ING_STALE", "ING_RANGE", "ING_MISSING", "FIRST_ROUND")]
        assert all(words[53 + t] <= words[1 + t] for t in range(TILES))


def test_seam_case_pairs_at_seams():
    case = {c.name: c for c in all_cases()}["seams"]
    decoder = Decoder(case.ctrl, trace=True)
    claims = [0] * TILES
    for tile in decoder.tiles:
        def claims_out(tile=tile, original=tile.claims_out):
            made = original()
            claims[tile.index] += sum(len(keys) for keys in made.values())
            return made
        tile.claims_out = claims_out
    decoder.run(case.beats)
    assert groups(case.ctrl) == [list(range(TILES))]
    assert all(tile.seam_pairs > 0 for tile in decoder.tiles)
    assert all(count > 0 for count in claims)

    # skewed load, the empty patch 0 beside a busy patch 1
    phases = [[len(record["phases"]) for record in tile.trace] for tile in decoder.tiles]
    assert sum(count == 1 for count in phases[0]) >= 30
    assert sum(a < b for a, b in zip(phases[0], phases[1])) >= 26
    assert sum(count >= 5 for count in phases[1]) >= 3
    assert any(a < b for a, b in zip(phases[2], phases[3]))


def test_window_case_bursts():
    case = {c.name: c for c in all_cases()}["window"]
    decoder = Decoder(case.ctrl, trace=True).run(case.beats)
    for tile in decoder.tiles:
        hops = [h for record in tile.trace for phase in record["phases"] for h, _ in phase["searches"]]
        assert max(hops) >= 3
        assert tile.counters["SEARCH_FAIL"] > 0
        if tile.index != 0:
            assert tile.counters["STALL_PAIRS"] > 0


def test_retired_case_grows_into_a_retired_region(monkeypatch):
    from . import tile as tile_module

    hits = []
    grow = tile_module.Tile.grow

    def counting_grow(self):
        for v in self.bucket:
            word = self.read(v)
            owner = (word >> 22) & 0xFF
            if word >> 30 not in (tile_module.EVENT_KIND, tile_module.GROWN_KIND) or self.state[owner] != tile_module.GROW:
                continue
            for n in self.neighbours(v)[2]:
                other = self.read(n)
                if other and self.state[(other >> 22) & 0xFF] == tile_module.RETIRED:
                    hits.append((self.index, self.phase))
        return grow(self)

    monkeypatch.setattr(tile_module.Tile, "grow", counting_grow)
    case = {c.name: c for c in all_cases()}["retired"]
    Decoder(case.ctrl).run(case.beats)
    assert hits and all(index == 1 for index, _ in hits)


def test_bucket_case_claims_past_bucket_address_bit_7():
    case = {c.name: c for c in all_cases()}["bucket"]
    decoder = Decoder(case.ctrl, trace=True).run(case.beats)
    for tile in decoder.tiles[1:TILES - 1]:
        tube_round = WINDOW - 1 if tile.index % 2 else 2 * WINDOW - 1
        phases = tile.trace[tube_round]["phases"]
        claims = [phase["claimed"] for phase in phases]
        assert max(claims) > 128
        assert sum(count > 128 for count in claims) >= 4
        assert phases[29]["pairs"] == 1 and tile.seam_pairs == 1
        assert tile.counters["BUCKET_OVERFLOW"] == 0


def test_stale_case_leaves_more_than_a_bucket_at_intake():
    case = {c.name: c for c in all_cases()}["stale"]
    tile = Decoder(case.ctrl, trace=True).run(case.beats).tiles[1]
    phases = tile.trace[WINDOW - 1]["phases"]

    # 30 phases and no more, so the region paired in local resolution of its last one
    assert len(phases) == 30 and phases[-1]["pairs"] > 0
    assert phases[-1]["claimed"] + tile.trace[WINDOW]["events"] > BUCKET_SIZE


def mask_bits(mask):
    return [q for q in range(169) if (mask >> q) & 1]


def test_seam_gate_case_masks_after_the_merge():
    case = {c.name: c for c in all_cases()}["seam_gate"]
    decoder, drained = decode(case)
    assert drained == [[56] * TILES]
    first = case.beats[0][0] >> 84
    masks = {(t, number - first): mask for t in (0, 1) for number, _, mask in decoder.packets[t]}
    assert mask_bits(masks[(1, 80)]) == [66, 79, 92, 105, 116, 118, 131, 144, 157]
    assert mask_bits(masks[(0, 81)]) == [63, 64, 76]
    assert decoder.tiles[0].seam_pairs == 1


def test_seam_wait_case_leaves_one_tile_a_round_ahead():
    case = {c.name: c for c in all_cases()}["seam_wait"]
    decoder, drained = decode(case)
    ahead = [count - drained[1][6] for count in drained[1]]
    assert ahead == [1, 1, 1, 1, 1, 1, 0, 1]
    assert drained[1][5] == drained[0][5] + 2


def test_merge_cases_fill_and_drop_as_the_group_rule_says():
    cases = {c.name: c for c in all_cases()}
    counters = {name: decode(cases[name])[0].top_counters() for name in ("merge_gap", "merge_late", "merge_behind")}

    # every patch of the row loses d rounds a step, d - 3 of them filled by the group rule
    assert counters["merge_gap"]["ING_MISSING"] == TILES * (4 + 5 + 64)
    assert counters["merge_late"]["ING_MISSING"] == 5 + 64
    assert counters["merge_late"]["ING_STALE"] == 0
    assert counters["merge_behind"]["ING_STALE"] == counters["merge_behind"]["ING_MISSING"] == 1 + 4


def test_merge_ahead_case_fills_the_waiting_tile():
    case = {c.name: c for c in all_cases()}["merge_ahead"]
    decoder = Decoder(case.ctrl)
    waiting = []
    start = 0
    for first, ctrl in case.stretches:
        decoder.run(case.beats[start:first])
        waiting.append(decoder.waiting())
        decoder.configure(ctrl)
        start = first
    decoder.run(case.beats[start:])

    # tile 4 waits before each of patch 3's beats, tile 6 before patch 5's
    assert waiting == [[]] + [[4]] * len(AHEAD_GAPS) + [[], [6]]
    assert decoder.waiting() == []

    rounds = [dict(decoder.ingress.rounds[p]) for p in range(TILES)]
    number = (case.beats[0][0] >> 84 & 0xFFFF) + 1
    for gap in AHEAD_GAPS:
        assert all(rounds[4][n] == 0 for n in range(number + 4, number + gap - 3))
        assert all(rounds[3][n] == 0 for n in range(number, number + gap))
        number += gap + 2
    assert all(rounds[6][n] == 0 for n in range(number + 4, number + LONG_GAP - 3))
    assert decoder.top_counters()["ING_STALE"] == 0


def test_merge_reset_case_drops_the_lost_rounds():
    case = {c.name: c for c in all_cases()}["merge_reset"]
    decoder, _ = decode(case)
    first = case.beats[0][0] >> 84 & 0xFFFF
    rounds = decoder.ingress.rounds[3]
    assert [events for _, events in rounds[1:4]] == [0, 0, 0]
    lost = [tdata & ((1 << 84) - 1) for tdata, _ in case.beats[2:5]]
    assert [tdata >> 84 for tdata, _ in case.beats[2:5]] == [(3 << 16) | (first + r) for r in (1, 2, 3)]
    assert all(lost)
    counters = decoder.top_counters()
    assert counters["ING_STALE"] == 3 and counters["ING_MISSING"] == 10
