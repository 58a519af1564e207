#!/usr/bin/env python3

import argparse
import csv
import glob
import gzip
import hashlib
import math
import os
import re
import shutil
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "ir_placements.tcl"
STRAPLESS = ROOT / "tests" / "own" / "ir" / "strapless.tcl"
LIMIT_PCT = 3.0    # per rail, at 1.25 times peak power
SCALE = 1.25
THREADS = 2
# Each solver session holds about 3.5 GB, so four side by side stay beside
# the sustained-power bench within the memory of make signoff.
WORKERS = 4
TIMEOUT_S = 3600


class Missing(Exception):
    pass


# CONFIGURATION
def configuration(path):
    """A sign-off configuration with its included files merged in."""
    if not path.exists():
        raise Missing(f"{path} is missing")
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    merged = {}
    if "include" in data:
        merged = configuration(ROOT / data["include"])
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = merged[key] | value
        else:
            merged[key] = value
    return merged


def nominal_volts(platform):
    """The nom_voltage of the kit's typical libraries, which must agree."""
    found = set()
    for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            match = re.search(r"nom_voltage\s*:\s*([\d.]+)", stream.read(20000))
        if match:
            found.add(float(match[1]))
    if len(found) != 1:
        raise Missing(f"the typical libraries under {platform}/lib/NLDM state nom_voltage {sorted(found) or 'nowhere'}")
    return found.pop()


def power_argument(text, name):
    """A figure in mW, or the path of a per-instance table."""
    try:
        value = float(text)
    except ValueError:
        path = Path(text)
        if not path.exists():
            raise Missing(f"{name}: {path} is missing")
        return str(path.resolve())
    if not value > 0:
        raise Missing(f"{name} must be above 0 mW")
    return text


# ONE PLACEMENT
def solve(setup, placement, folder, scale, hook=""):
    """Runs the solver for one placement and returns its result, or the reason it gave none."""
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("vdd.csv", "vss.csv", "outline.tsv", "loads.tsv"):
        (folder / stale).unlink(missing_ok=True)
    env = os.environ | {
        "IR_PLACEMENT": str(placement), "IR_OUT": str(folder), "IR_SCALE": str(scale),
        "IR_TOP_ODB": setup["top_odb"], "IR_TILE_ODB": setup["tile_odb"], "IR_PLATFORM": setup["platform"],
        "IR_TILE_POWER": setup["tile_power"], "IR_TOP_POWER": setup["top_power"],
        "IR_MACRO_MW": " ".join(f"{name} {mw}" for name, mw in setup["macro_mw"].items()),
        "IR_SOURCES": setup["sources"], "IR_VOLTS": str(setup["volts"]), "IR_HOOK": hook,
    }
    log_path = folder / "solver.log"
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), str(TCL)],
                                  stdout=log, stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start
    text = log_path.read_text(errors="replace")
    result = {"placement": placement, "seconds": seconds, "log": log_path}
    if code != 0 or f"solved placement {placement}" not in text:
        errors = re.findall(r"^(?:\[ERROR .*|Error: .*)$", text, re.M)
        result["error"] = f"the solver stopped ({code}): {errors[-1] if errors else 'no error line'}"
        result["unconnected"] = bool(re.search(r"PSM-00(38|39|69)\]", text))
        return result

    tile = re.search(r"^placement \d+: (\S+) at \(([\d.]+), ([\d.]+)\)$", text, re.M)
    if not tile or not (folder / "loads.tsv").exists():
        result["error"] = f"the solver gave no tile name or no loads.tsv (see {log_path})"
        return result
    result["tile"], result["origin"] = tile[1], (float(tile[2]), float(tile[3]))
    outline = read_outline(folder / "outline.tsv")
    tiles = {name for kind, name, *_ in outline["rows"] if kind == "tile"}
    with open(folder / "loads.tsv") as stream:
        loads = {line.split("\t")[0] for line in stream}

    # DROPS BY REGION
    # Only instances that draw current are judged. The other tiles are lumped
    # loads, whose one figure each is no cell's voltage, so they are left out.
    points = {}
    for rail in ("VDD", "VSS"):
        path = folder / f"{rail.lower()}.csv"
        if not path.exists():
            result["error"] = f"the solver wrote no {path.name}"
            return result
        with open(path) as stream:
            for row in csv.DictReader(stream):
                try:
                    name = row["Instance"].replace("\\", "")
                    volts = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                except (KeyError, TypeError, ValueError):
                    result["error"] = f"{path.name} has a row that does not parse: {row}"
                    return result
                if not math.isfinite(volts):
                    result["error"] = f"{path.name} gives {name} no finite voltage"
                    return result
                if name in tiles or name not in loads:
                    continue
                drop = setup["volts"] - volts if rail == "VDD" else volts
                region = "tile" if name.startswith(result["tile"] + "/") else "top"
                points.setdefault(name, {"x": x, "y": y, "region": region})[rail] = 100 * drop / setup["volts"]
    if len(points) != len(loads - tiles) or any("VDD" not in point or "VSS" not in point for point in points.values()):
        result["error"] = f"the voltage files cover {len(points)} of the {len(loads - tiles)} loaded cells on both rails"
        return result
    worst = {}
    for region in ("tile", "top"):
        for rail in ("VDD", "VSS"):
            name, point = max(((name, point) for name, point in points.items() if point["region"] == region),
                              key=lambda item: item[1][rail])
            worst[region, rail] = (point[rail], name, point["x"], point["y"])
    result["worst"] = worst
    result["points"] = points
    result["outline"] = outline
    return result


def read_outline(path):
    rows = []
    dbu = 1000.0
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "dbu":
                dbu = float(fields[1])
            else:
                rows.append(fields[:2] + [float(value) for value in fields[2:]])
    return {"rows": [row[:2] + [value / dbu for value in row[2:]] for row in rows]}


# MAPS
def write_map_csv(result, path, bin_um=2.0):
    """The worst drop of each rail in each 2 um square that holds a cell."""
    bins = {}
    for point in result["points"].values():
        key = (int(point["x"] // bin_um), int(point["y"] // bin_um))
        entry = bins.setdefault(key, [0.0, 0.0])
        entry[0] = max(entry[0], point["VDD"])
        entry[1] = max(entry[1], point["VSS"])
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["x_um", "y_um", "vdd_drop_pct", "vss_drop_pct"])
        for (column, row), (vdd, vss) in sorted(bins.items(), key=lambda item: (item[0][1], item[0][0])):
            writer.writerow([f"{(column + 0.5) * bin_um:.1f}", f"{(row + 0.5) * bin_um:.1f}", f"{vdd:.4f}", f"{vss:.4f}"])


GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110", "E": "11111 10000 10000 11110 10000 10000 11111",
    "I": "01110 00100 00100 00100 00100 00100 01110", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
}


def colour(pct):
    """Blue through green and yellow to red over 0 to the limit, magenta above it."""
    if pct > LIMIT_PCT:
        return (255, 0, 255)
    stops = [(0.0, (20, 40, 160)), (0.33, (0, 170, 170)), (0.55, (60, 200, 60)), (0.8, (240, 220, 0)), (1.0, (230, 30, 20))]
    share = max(0.0, pct / LIMIT_PCT)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(first, second))
    return stops[-1][1]


def write_map_png(result, path, scale=2, bin_um=1.0):
    """Two panels, VDD above VSS, 2 pixels an um, with the colour scale beneath."""
    die = next(row for row in result["outline"]["rows"] if row[0] == "die")
    width, height = math.ceil(die[4] * scale), math.ceil(die[5] * scale)
    margin, bar = 24, 40
    canvas_w = width + 2 * margin
    canvas_h = 2 * (height + margin) + margin + bar + margin
    pixels = [[(40, 40, 40)] * canvas_w for _ in range(canvas_h)]

    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, y0), min(canvas_h, y1)):
            line = pixels[row]
            for column in range(max(0, x0), min(canvas_w, x1)):
                line[column] = rgb

    def text(x, y, words, rgb=(230, 230, 230), size=2):
        for character in words.upper():
            for row, bits in enumerate(GLYPHS.get(character, GLYPHS[" "]).split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size

    def frame(x0, y0, x1, y1, rgb):
        fill(x0, y0, x1, y0 + 1, rgb)
        fill(x0, y1 - 1, x1, y1, rgb)
        fill(x0, y0, x0 + 1, y1, rgb)
        fill(x1 - 1, y0, x1, y1, rgb)

    for panel, rail in enumerate(("VDD", "VSS")):
        top = margin + panel * (height + margin)

        def place(x_um, y_um):
            return margin + int(x_um * scale), top + height - 1 - int(y_um * scale)

        fill(margin, top, margin + width, top + height, (0, 0, 0))
        for kind, name, x0, y0, x1, y1 in result["outline"]["rows"]:
            if kind == "macro" and name in result["points"]:
                left, low = place(x0, y0)
                right, high = place(x1, y1)
                fill(left, high, right, low, colour(result["points"][name][rail]))
        bins = {}
        for name, point in result["points"].items():
            key = (int(point["x"] // bin_um), int(point["y"] // bin_um))
            bins[key] = max(bins.get(key, 0.0), point[rail])
        step = max(1, int(bin_um * scale))
        for (column, row), pct in bins.items():
            left, low = place(column * bin_um, row * bin_um)
            fill(left, low - step + 1, left + step, low + 1, colour(pct))
        for kind, name, x0, y0, x1, y1 in result["outline"]["rows"]:
            if kind == "tile":
                left, low = place(x0, y0)
                right, high = place(x1, y1)
                frame(left, high, right, low, (255, 255, 255) if name == result["tile"] else (110, 110, 110))
        worst = max(result["worst"]["tile", rail][0], result["worst"]["top", rail][0])
        text(margin, top - 18, f"{rail}  PLACEMENT {result['placement']}  WORST {worst:.2f}%")

    bar_top = 2 * (height + margin) + margin
    for column in range(width):
        fill(margin + column, bar_top, margin + column + 1, bar_top + 14, colour(LIMIT_PCT * column / (width - 1)))
    for value in range(int(LIMIT_PCT) + 1):
        x = margin + round((width - 1) * value / LIMIT_PCT)
        fill(x, bar_top + 14, x + 1, bar_top + 20, (230, 230, 230))
        text(min(x, margin + width - 24), bar_top + 24, f"{value}%")

    raw = b"".join(b"\x00" + bytes(channel for rgb in line for channel in rgb) for line in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", canvas_w, canvas_h, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 6)), (b"IEND", b"")]
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for kind, body in chunks:
            stream.write(struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))


# REPORT
def describe(result):
    if "error" in result:
        return f"placement {result['placement']}: FAIL, {result['error']} (see {result['log']})"
    worst = result["worst"]
    figures = ", ".join(f"{region} {rail} {worst[region, rail][0]:.3f}%" for region in ("tile", "top") for rail in ("VDD", "VSS"))
    return f"placement {result['placement']} ({result['tile']} at {result['origin'][0]:.3f} um): {figures} ({result['seconds']:.0f} s)"


def worst_of(result):
    return max(value[0] for value in result["worst"].values())


def prepare(args):
    tile_config = configuration(ROOT / "signoff" / "scd_tile.toml")
    top_config = configuration(ROOT / "signoff" / "scd_top.toml")
    tile_power = power_argument(args.tile_power, "--tile-power")
    top_power = power_argument(args.top_power, "--top-power")
    tile_odb = Path(args.tile_odb or ROOT / tile_config["files"]["odb"])
    top_odb = Path(args.top_odb or ROOT / top_config["files"]["odb"])
    for path in (tile_odb, top_odb):
        if not path.exists():
            raise Missing(f"{path} is missing")
    platform = os.environ.get("PLATFORM_DIR") or f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7"
    if not Path(platform, "setRC.tcl").exists():
        raise Missing(f"the kit's setRC.tcl is not under {platform}")
    # The SRAMs sit in the tile, so the tile's limits give their power; the
    # top's entries, where it still has them, must agree.
    macro_mw = tile_config.get("power", {}).get("macro_mw") or top_config.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise Missing("neither signoff/scd_tile.toml nor signoff/scd_top.toml with their limits gives [power.macro_mw]")
    if top_config.get("power", {}).get("macro_mw", macro_mw) != macro_mw:
        raise Missing("signoff/scd_tile.toml and signoff/scd_top.toml give different [power.macro_mw]")
    sources = top_config.get("power", {}).get("sources", {})
    if not sources.get("VDD") or not sources.get("VSS"):
        raise Missing("signoff/scd_top.toml gives no [power.sources] for VDD and VSS")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The flow may rewrite a database while eight placements run, so each
    # run reads a copy taken once.
    copies = {}
    for level, path in (("scd_tile", tile_odb), ("scd_top", top_odb)):
        copies[level] = out / f"{level}.odb"
        shutil.copyfile(path, copies[level])
        digest = hashlib.sha256(copies[level].read_bytes()).hexdigest()
        print(f"{level}: {path} (sha256 {digest[:16]})")
    source_file = out / "feed_points.txt"
    with open(source_file, "w") as stream:
        for net, points in sources.items():
            for layer, x, y in points:
                stream.write(f"{net} {layer} {x} {y}\n")
    return {
        "tile_odb": str(copies["scd_tile"].resolve()), "top_odb": str(copies["scd_top"].resolve()), "platform": platform,
        "tile_power": tile_power, "top_power": top_power,
        "macro_mw": macro_mw, "sources": str(source_file.resolve()), "volts": nominal_volts(platform), "out": out,
    }


def run(args, setup):
    for name in ("tile_power", "top_power"):
        if not Path(setup[name]).is_absolute():
            print(f"note: the {name.replace('_', ' ')} of {setup[name]} mW is spread over the logic cells by area, an estimate")
    def placement_run(placement):
        result = solve(setup, placement, setup["out"] / f"placement_{placement}", SCALE)
        if "error" not in result:
            write_map_csv(result, setup["out"] / f"ir_placement_{placement}.csv")
            write_map_png(result, setup["out"] / f"ir_placement_{placement}.png")
        print(describe(result), flush=True)
        return result

    with ThreadPoolExecutor(max_workers=min(args.workers, len(args.placements))) as pool:
        results = list(pool.map(placement_run, args.placements))

    with open(setup["out"] / "summary.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["placement", "tile", "region", "rail", "drop_pct", "instance", "x_um", "y_um"])
        for result in results:
            for (region, rail), (pct, name, x, y) in sorted(result.get("worst", {}).items()):
                writer.writerow([result["placement"], result["tile"], region, rail, f"{pct:.4f}", name, x, y])

    failed = [result for result in results if "error" in result]
    solved = [worst_of(result) for result in results if "error" not in result]
    worst = f"{max(solved):.3f}%" if solved else "unknown"
    if not failed and max(solved) <= LIMIT_PCT:
        print(f"ir_placements PASS worst {worst}")
        return 0
    print(f"ir_placements FAIL worst {worst}" + (f", {len(failed)} of {len(results)} placements not solved" if failed else ""))
    return 1


def selftest(args, setup):
    """Two bad inputs, each of which the check must fail."""
    placement = args.placements[0]
    folder = setup["out"]
    passed = True

    with ThreadPoolExecutor(max_workers=min(args.workers, 2)) as pool:
        tenfold_run = pool.submit(solve, setup, placement, folder / "tenfold", 10 * SCALE)
        strapless_run = pool.submit(solve, setup, placement, folder / "strapless", SCALE, hook=str(STRAPLESS))
        tenfold, strapless = tenfold_run.result(), strapless_run.result()

    print("tenfold current: " + describe(tenfold))
    if "error" in tenfold or worst_of(tenfold) <= LIMIT_PCT:
        print(f"selftest: the tenfold current did not fail on a measured drop above {LIMIT_PCT}%")
        passed = False

    print("M7 straps removed: " + describe(strapless))
    refused = "error" in strapless and strapless.get("unconnected")
    if not (refused or ("error" not in strapless and worst_of(strapless) > LIMIT_PCT)):
        print("selftest: the grid without M7 straps was neither refused as open nor failed on its drop")
        passed = False

    print(f"ir_placements selftest {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def placements(text):
    chosen = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        chosen += range(int(low), int(high or low) + 1)
    if not chosen or any(not 0 <= value <= 7 for value in chosen):
        raise argparse.ArgumentTypeError("placements lie in 0 to 7")
    return sorted(set(chosen))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and tile grids solved together, once for each tile placement.")
    parser.add_argument("--tile-power", required=True, help="peak mW of one tile's standard cells, or a table with instance and total_w columns")
    parser.add_argument("--top-power", required=True, help="peak mW of the top's own standard cells, or such a table")
    parser.add_argument("--tile-odb", help="default: the odb of signoff/scd_tile.toml")
    parser.add_argument("--top-odb", help="default: the odb of signoff/scd_top.toml")
    parser.add_argument("--placements", type=placements, default=list(range(8)), help="e.g. 0-7 or 3,5")
    parser.add_argument("--out", default=str(ROOT / "build" / "ir_placements"))
    parser.add_argument("--workers", type=int, default=WORKERS, help="solver sessions side by side")
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs on the first placement instead")
    args = parser.parse_args()
    if args.selftest:
        args.out = str(Path(args.out) / "selftest")
    try:
        setup = prepare(args)
    except Missing as missing:
        print(f"ir_placements FAIL: {missing}")
        return 1
    return selftest(args, setup) if args.selftest else run(args, setup)


if __name__ == "__main__":
    sys.exit(main())
