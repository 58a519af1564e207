import argparse
import os
import pathlib
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KIT_LEFS = [KIT / "lef" / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef",
                                            "fakeram7_256x34.lef", "fakeram_256x64.lef")]
TILE_LEF = BUILD / "scd_tile" / "views" / "scd_tile.lef"

SLVT_LIMIT_PCT = 25.0
# The specification fixes the outline at 52%. The window is the one that the
# tile's floorplan check allows, since the specification gives no tolerance.
UTILIZATION_PCT = 52.0
UTILIZATION_MARGIN_PCT = 2.0
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def load(path):
    if not path.is_file():
        raise SystemExit(f"cell_mix: missing input {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in KIT_LEFS + [TILE_LEF]:
            if lef.is_file():
                odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"cell_mix: {path} holds no design")
    return chip.getBlock()


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES)


def count_cells(block):
    cells = 0
    slvt = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
        elif not is_physical(master):
            cells += 1
            slvt += master.getName().endswith("_SL")
    return cells, slvt, macros


# Cells with taps, and macros, over the core. Fill and decap are left out,
# although none is placed at the stage that this is taken on.
def utilization(block):
    dbu2 = block.getDbUnitsPerMicron() ** 2
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getType() == "CORE_WELLTAP" or not is_physical(master):
            cell_area += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        raise SystemExit(f"cell_mix: {block.getName()} has no core rows")
    return 100.0 * (cell_area + macro_area) / core_area, cell_area / dbu2, macro_area / dbu2, core_area / dbu2


def share(slvt, cells):
    if cells == 0:
        raise SystemExit("cell_mix: no standard cells counted")
    return 100.0 * slvt / cells


def judge_slvt(name, cells, slvt):
    pct = share(slvt, cells)
    verdict = "pass" if pct <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{name} SLVT share: {slvt:,} of {cells:,} cells, {pct:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%) {verdict}")
    return pct, verdict == "pass"


def judge_utilization(name, path, block):
    pct, cell_area, macro_area, core_area = utilization(block)
    ok = abs(pct - UTILIZATION_PCT) <= UTILIZATION_MARGIN_PCT
    print(f"{name} utilization: {pct:.1f}% on {path.name} (cells and taps {cell_area:,.1f} um2, "
          f"macros {macro_area:,.1f} um2, core {core_area:,.1f} um2; "
          f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_MARGIN_PCT:.0f}%) {'pass' if ok else 'FAIL'}")
    return pct, ok


def run(args):
    # SLVT SHARE
    tile_cells, tile_slvt, tile_macros = count_cells(load(args.tile))
    print(f"tile macros on {args.tile.name}: {', '.join(f'{count} {name}' for name, count in sorted(tile_macros.items()))}")
    tile_share, tile_share_ok = judge_slvt("tile", tile_cells, tile_slvt)

    top_cells, top_slvt, top_macros = count_cells(load(args.top))
    tiles = top_macros.get("scd_tile", 0)
    if tiles != 8:
        raise SystemExit(f"cell_mix: {args.top} holds {tiles} scd_tile instances, not 8")
    print(f"top on {args.top.name}: {top_cells:,} own cells, {top_slvt:,} SLVT, and {tiles} tiles")
    all_share, all_share_ok = judge_slvt("top with its tiles", top_cells + tiles * tile_cells,
                                         top_slvt + tiles * tile_slvt)

    # UTILIZATION
    tile_util, tile_util_ok = judge_utilization("tile", args.tile_placed, load(args.tile_placed))
    top_util, _, _, _ = utilization(load(args.top_placed))
    print(f"top utilization: {top_util:.1f}% on {args.top_placed.name} (tiles as macros; no target)")

    ok = tile_share_ok and all_share_ok and tile_util_ok
    print(f"cell_mix {'PASS' if ok else 'FAIL'} SLVT tile {tile_share:.1f}% top {all_share:.1f}%, "
          f"utilization tile {tile_util:.1f}% top {top_util:.1f}%")
    return 0 if ok else 1


# SELF-TEST
# Two small placements: one with 40% SLVT cells at the planned utilization,
# and one with no SLVT cell at half of it. Each must fail on its own figure.
def selftest():
    cases = ROOT / "tests" / "own"
    heavy = load(cases / "cell_mix_slvt.def")
    cells, slvt, _ = count_cells(heavy)
    _, heavy_share_ok = judge_slvt("cell_mix_slvt.def", cells, slvt)
    _, heavy_util_ok = judge_utilization("cell_mix_slvt.def", cases / "cell_mix_slvt.def", heavy)

    sparse = load(cases / "cell_mix_sparse.def")
    cells, slvt, _ = count_cells(sparse)
    _, sparse_share_ok = judge_slvt("cell_mix_sparse.def", cells, slvt)
    _, sparse_util_ok = judge_utilization("cell_mix_sparse.def", cases / "cell_mix_sparse.def", sparse)

    if not heavy_share_ok and heavy_util_ok and sparse_share_ok and not sparse_util_ok:
        print("cell_mix selftest PASS: the SLVT share and the utilization each fail where they should")
        return 0
    print("cell_mix selftest FAIL: a bad placement was not caught, or a good figure failed")
    return 1


def main():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of the tile and the top")
    parser.add_argument("--tile", type=pathlib.Path, default=BUILD / "scd_tile" / "8_final.odb",
                        help="tile database or DEF for the SLVT share")
    parser.add_argument("--top", type=pathlib.Path, default=BUILD / "scd_top" / "8_final.odb",
                        help="top database or DEF for the SLVT share")
    parser.add_argument("--tile-placed", type=pathlib.Path, default=BUILD / "scd_tile" / "5_place.odb",
                        help="globally placed tile for the utilization")
    parser.add_argument("--top-placed", type=pathlib.Path, default=BUILD / "scd_top" / "5_place.odb",
                        help="globally placed top for the utilization")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    return run(args)


sys.exit(main())
