import os

from .gen_cases import all_cases, write_case
from .top import Decoder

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
        assert len(words) == 53
        assert words[0] == len(case.beats)
        beats = open(os.path.join(tmp_path, case.name, "exp.hex")).read().split()
        assert len(beats) == 4 * sum(words[1:9])
        assert len(open(os.path.join(tmp_path, case.name, "syn.hex")).read().split()) == words[0]
        assert words[9:17] == list(case.ctrl)
        assert words[49:53] == [decoder.ingress.counters[n] for n in ("ING_STALE", "ING_RANGE", "ING_MISSING", "FIRST_ROUND")]


def test_seam_case_pairs_at_seams():
    case = {c.name: c for c in all_cases()}["seams"]
    decoder = Decoder(case.ctrl, trace=True).run(case.beats)
    assert decoder.tiles[1].seam_pairs > 0 and decoder.tiles[2].seam_pairs > 0
    assert all(len(record["phases"]) == 1 for record in decoder.tiles[0].trace)
    assert sum(len(record["phases"]) >= 5 for record in decoder.tiles[1].trace) >= 3
