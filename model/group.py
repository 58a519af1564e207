from .lattice import EAST, WEST

OPPOSITE = {WEST: EAST, EAST: WEST}


def merged_seams(ctrl):
    seams = []
    for left in range(len(ctrl) - 1):
        east = bool(ctrl[left] & 2)
        west = bool(ctrl[left + 1] & 1)
        if east != west:
            raise ValueError(f"seam {left}-{left + 1} merged on one side only")
        if east:
            seams.append(left)
    return seams


def ingress_seams(ctrl):
    # The ingress takes a seam as merged when either tile merges it
    return [bool(ctrl[left] & 2) or bool(ctrl[left + 1] & 1) for left in range(len(ctrl) - 1)]


def groups(ctrl):
    seams = set(merged_seams(ctrl))
    result = []
    current = [0]
    for index in range(1, len(ctrl)):
        if index - 1 in seams:
            current.append(index)
        else:
            result.append(current)
            current = [index]
    result.append(current)
    return result


def merged_sides(ctrl, index):
    seams = merged_seams(ctrl)
    sides = set()
    if index - 1 in seams:
        sides.add(WEST)
    if index in seams:
        sides.add(EAST)
    return sides


def run_group(tiles):
    if len(tiles) == 1 and not tiles[0].merged:
        tiles[0].run_alone()
        return

    neighbour = {}
    for position, tile in enumerate(tiles):
        neighbour[tile.index] = {}
        if WEST in tile.merged:
            neighbour[tile.index][WEST] = tiles[position - 1]
        if EAST in tile.merged:
            neighbour[tile.index][EAST] = tiles[position + 1]

    # every tile takes part in phase 1, as if each neighbour's phase 0 was busy
    active = list(tiles)
    while active:
        for tile in active:
            tile.begin_phase()
            tile.grow()
            tile.resolve()
        busy = {tile.index: bool(tile.growing) for tile in active}
        claims = {tile.index: tile.claims_out() for tile in active}
        in_round = {tile.index for tile in active}

        for tile in active:
            claims_in = {}
            for side, other in neighbour[tile.index].items():
                if other.index in in_round:
                    claims_in[side] = claims[other.index][OPPOSITE[side]]
            tile.settle(claims_in)
            tile.write_remote(claims_in)
            tile.end_phase()

        active = [tile for tile in active if busy[tile.index]]

    for tile in tiles:
        tile.bucket = []
