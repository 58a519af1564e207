DISTANCE = 13
QUBITS = DISTANCE * DISTANCE
CHECKS = 84
SLOTS = 85
BOUNDARY_SLOT = 84
WINDOW = 24
BANKS = 8
ROWS = 256
BOUNDARY_ROWS = 7

NONE = 0x7FF
BOUNDARY = 0x6FF
SEAM = 0x5FF

WEST = 0
EAST = 1


def sign(value):
    return (value > 0) - (value < 0)


def qubit_index(x, y):
    return DISTANCE * y + x


# CHECKS AND SLOTS

def check_of_slot(slot):
    row = slot // 6
    k = slot % 6
    return 2 * k + (row + 1) % 2, row - 1


CHECK = [check_of_slot(s) for s in range(CHECKS)]
SLOT_OF_CHECK = {check: s for s, check in enumerate(CHECK)}


def is_check(px, py):
    return (px, py) in SLOT_OF_CHECK


def edge_qubit(px, py, dx, dy):
    return qubit_index(px + (dx == 1), py + (dy == 1))


# space neighbours as (slot, data qubit)
SPACE_NEIGHBOURS = []
for _px, _py in CHECK:
    _list = []
    for _dx, _dy in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
        if is_check(_px + _dx, _py + _dy):
            _list.append((SLOT_OF_CHECK[(_px + _dx, _py + _dy)], edge_qubit(_px, _py, _dx, _dy)))
    SPACE_NEIGHBOURS.append(tuple(_list))
SPACE_NEIGHBOURS = tuple(SPACE_NEIGHBOURS)

# BOUNDARY ROWS

BOUNDARY_CHECK = (
    tuple((0, 2 * j) for j in range(BOUNDARY_ROWS)),
    tuple((11, 2 * j - 1) for j in range(BOUNDARY_ROWS)),
)
BOUNDARY_QUBIT = (
    tuple(qubit_index(0, 2 * j) for j in range(BOUNDARY_ROWS)),
    tuple(qubit_index(12, 2 * j) for j in range(BOUNDARY_ROWS)),
)

# (side, row) of a boundary check, None for the bulk
BOUNDARY_KEY = [None] * CHECKS
for _side in (WEST, EAST):
    for _j, _check in enumerate(BOUNDARY_CHECK[_side]):
        BOUNDARY_KEY[SLOT_OF_CHECK[_check]] = (_side, _j)
BOUNDARY_KEY = tuple(BOUNDARY_KEY)


def home_key(slot):
    px, py = CHECK[slot]
    side = WEST if px <= 5 else EAST
    return side, min(6, max(0, (py + 1) // 2))


# SYNDROME MATRIX

def check_qubits(slot):
    px, py = CHECK[slot]
    qubits = []
    for x in (px, px + 1):
        for y in (py, py + 1):
            if 0 <= x < DISTANCE and 0 <= y < DISTANCE:
                qubits.append(qubit_index(x, y))
    return qubits


def syndrome_matrix():
    import numpy

    matrix = numpy.zeros((CHECKS, QUBITS), dtype=numpy.uint8)
    for s in range(CHECKS):
        for q in check_qubits(s):
            matrix[s, q] = 1
    return matrix


# BANK MAP

def bank_base(slot):
    if slot == BOUNDARY_SLOT:
        return 0
    px, py = CHECK[slot]
    return ((3 * px - py) // 2) % BANKS


BANK_BASE = tuple(bank_base(s) for s in range(SLOTS))


def vertex_address(window_slot, slot):
    bank = (BANK_BASE[slot] + 3 * (window_slot % 8)) % BANKS
    row = SLOTS * (window_slot // 8) + slot
    return (bank << 8) | row


def vertex_location(address):
    bank = address >> 8
    row = address & 0xFF
    slot = row % SLOTS
    window_slot = 8 * (row // SLOTS) + (3 * (bank - BANK_BASE[slot])) % 8
    return window_slot, slot


ADDRESS = tuple(tuple(vertex_address(w, s) for s in range(SLOTS)) for w in range(WINDOW))

# PATHS

def walk(px, py, xt, yt):
    mask = 0
    steps = 0
    while (px, py) != (xt, yt):
        dx = xt - px
        dy = yt - py
        if dx and dy:
            sx, sy = sign(dx), sign(dy)
        elif dx:
            sx, sy = sign(dx), (1 if py <= 5 else -1)
        else:
            sx, sy = (1 if px <= 5 else -1), sign(dy)
        mask ^= 1 << edge_qubit(px, py, sx, sy)
        px += sx
        py += sy
        steps += 1
    return mask, steps


def pair_path(slot_a, slot_b):
    return walk(*CHECK[slot_a], *CHECK[slot_b])


def boundary_path(slot, side, row):
    mask, steps = walk(*CHECK[slot], *BOUNDARY_CHECK[side][row])
    return mask ^ (1 << BOUNDARY_QUBIT[side][row]), steps + 1
