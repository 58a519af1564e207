import itertools

import numpy

from .lattice import (
    ADDRESS, BANK_BASE, BOUNDARY, BOUNDARY_CHECK, BOUNDARY_KEY, BOUNDARY_QUBIT, BOUNDARY_SLOT, CHECK,
    CHECKS, EAST, NONE, SEAM, SLOT_OF_CHECK, SLOTS, SPACE_NEIGHBOURS, WEST, WINDOW, boundary_path,
    home_key, pair_path, syndrome_matrix, vertex_location,
)
from .noise import syndrome_of_mask

H = syndrome_matrix()


def test_slots_and_checks():
    assert len(set(CHECK)) == CHECKS
    for s, (px, py) in enumerate(CHECK):
        assert (px + py) % 2 == 0
        assert 0 <= px <= 11 and -1 <= py <= 12
        assert s == 6 * (py + 1) + (px - py % 2) // 2
        assert SLOT_OF_CHECK[(px, py)] == s
    assert sorted(CHECK[s] for s in range(6)) == [(x, -1) for x in (1, 3, 5, 7, 9, 11)]
    assert sorted(CHECK[s] for s in range(78, 84)) == [(x, 12) for x in (0, 2, 4, 6, 8, 10)]


def test_neighbours_share_their_edge_qubit():
    for s in range(CHECKS):
        for t, qubit in SPACE_NEIGHBOURS[s]:
            assert (s, qubit) in SPACE_NEIGHBOURS[t]
            assert set(numpy.flatnonzero(H[:, qubit])) == {s, t}


def test_boundary_rows():
    for side in (WEST, EAST):
        for row in range(7):
            s = SLOT_OF_CHECK[BOUNDARY_CHECK[side][row]]
            assert BOUNDARY_KEY[s] == (side, row)
            assert list(numpy.flatnonzero(H[:, BOUNDARY_QUBIT[side][row]])) == [s]
    assert sum(key is not None for key in BOUNDARY_KEY) == 14
    weights = H.sum(axis=0)
    assert set(weights) == {1, 2}
    for q in numpy.flatnonzero(weights == 1):
        assert q % 13 in (0, 12)


def test_bank_map_over_all_vertices():
    per_bank = [0] * 8
    rows = set()
    for w in range(WINDOW):
        for s in range(SLOTS):
            address = ADDRESS[w][s]
            per_bank[address >> 8] += 1
            rows.add(address & 0xFF)
            assert vertex_location(address) == (w, s)
    assert per_bank == [255] * 8
    assert 255 not in rows
    assert len({ADDRESS[w][s] for w in range(WINDOW) for s in range(SLOTS)}) == WINDOW * SLOTS
    for code in (NONE, BOUNDARY, SEAM):
        assert code & 0xFF == 255


def test_vertex_and_neighbours_in_distinct_banks():
    for w in range(WINDOW):
        for s in range(CHECKS):
            banks = [ADDRESS[w][s] >> 8]
            banks += [ADDRESS[w][t] >> 8 for t, _ in SPACE_NEIGHBOURS[s]]
            banks += [ADDRESS[(w - 1) % WINDOW][s] >> 8, ADDRESS[(w + 1) % WINDOW][s] >> 8]
            assert len(set(banks)) == len(banks)


def test_boundary_vertex_bank_conflicts():
    # the boundary word shares its bank with these two checks' own vertex, never with their neighbours
    sharing = {CHECK[s] for s in range(CHECKS) if BOUNDARY_KEY[s] is not None and BANK_BASE[s] == BANK_BASE[BOUNDARY_SLOT]}
    assert sharing == {(0, 0), (11, 1)}


def test_paths_explain_their_endpoints():
    for a, b in itertools.product(range(CHECKS), repeat=2):
        mask, _ = pair_path(a, b)
        expected = 0 if a == b else (1 << a) | (1 << b)
        assert syndrome_of_mask(mask) == expected
    for s in range(CHECKS):
        for side in (WEST, EAST):
            for row in range(7):
                mask, _ = boundary_path(s, side, row)
                assert syndrome_of_mask(mask) == 1 << s


def test_home_key():
    assert home_key(SLOT_OF_CHECK[(0, 0)]) == (WEST, 0)
    assert home_key(SLOT_OF_CHECK[(11, -1)]) == (EAST, 0)
    assert home_key(SLOT_OF_CHECK[(6, 12)]) == (EAST, 6)
    assert home_key(SLOT_OF_CHECK[(5, 5)]) == (WEST, 3)
