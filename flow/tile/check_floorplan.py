import argparse
import pathlib
import re
import sys
import tempfile

import odb

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW = ROOT / "flow" / "tile"
DATABASE = ROOT / "build" / "scd_tile" / "5_place.odb"

UTILIZATION = 52.0
UTILIZATION_MARGIN = 2.0
SOUTH_PORTS = ["clk", "ring_clk", "rst_n", "ring_rst_n", "disp_*", "res_*", "ring_in*", "ring_out*",
               "scan_*", "test_mode", "seam_w_present", "seam_e_present", "seam_w_merge", "seam_e_merge"]
SEAM_PAIRS = [("seam_e_tx_data", "seam_w_rx_data", 64), ("seam_e_rx_data", "seam_w_tx_data", 64),
              ("seam_e_tx_valid", "seam_w_rx_valid", 0), ("seam_e_tx_credit", "seam_w_rx_credit", 0),
              ("seam_e_rx_valid", "seam_w_tx_valid", 0), ("seam_e_rx_credit", "seam_w_tx_credit", 0)]
CHAIN_CLOCKS = ["clk", "clk", "clk", "ring_clk"]
TOP_SIGNAL_LAYER = "M5"
TOP_SUPPLY_LAYER = "M6"


def flow_setting(file, pattern):
    match = re.search(pattern, (FLOW / file).read_text(), re.M)
    if not match:
        raise SystemExit(f"no setting /{pattern}/ in flow/tile/{file}")
    return match.group(1)


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return ""
    return ""


def area_of(master):
    return master.getWidth() * master.getHeight()


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


def check(block, tech):
    misses = []
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # UTILIZATION
    cells = sum(area_of(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(area_of(inst.getMaster()) for inst in macros)
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cells + macro_area) / core_area
    print(f"utilization {utilization:.1f}% (cells {cells / dbu ** 2:.0f} um2, macros {macro_area / dbu ** 2:.0f} um2, "
          f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um)")
    if abs(utilization - UTILIZATION) > UTILIZATION_MARGIN:
        misses.append(f"utilization {utilization:.1f}% is outside {UTILIZATION} +- {UTILIZATION_MARGIN}")

    # MACRO KEEP-OUTS
    halo = round(float(flow_setting("floorplan.tcl", r"^set halo ([\d.]+)")) * dbu)
    for inst in macros:
        box = inst.getBBox()
        for row in block.getRows():
            area = row.getBBox()
            if (area.xMin() < box.xMax() + halo and box.xMin() - halo < area.xMax()
                    and area.yMin() < box.yMax() + halo and box.yMin() - halo < area.yMax()):
                misses.append(f"row {row.getName()} lies inside the keep-out of {inst.getName()}")
                break

    # MACRO ORIENTATION
    # fakeram pins are on the left edge, so MY faces them east and R0 west.
    for inst in macros:
        box = inst.getBBox()
        orient = inst.getOrient()
        if box.xMin() <= core.xMin() + 54 and orient != "MY":
            misses.append(f"{inst.getName()} on the west edge is {orient}, so its pins do not face east")
        if box.xMax() >= core.xMax() - 54 and orient != "R0":
            misses.append(f"{inst.getName()} on the east edge is {orient}, so its pins do not face west")

    # PIN SIDES
    south_layers = {"M3", "M5"}
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            misses.append(f"port {name} has no pin")
            continue
        layer = box.getTechLayer().getName()
        if name.startswith("seam_") and not name.endswith(("_present", "_merge")):
            edge = die.xMax() if name.startswith("seam_e_") else die.xMin()
            if edge not in (box.xMin(), box.xMax()) or layer != "M4":
                misses.append(f"seam pin {name} is not on its long edge in M4")
        elif matches(name, SOUTH_PORTS):
            if box.yMin() != die.yMin() or layer not in south_layers:
                misses.append(f"pin {name} is not on the south edge in M3 or M5")
        else:
            misses.append(f"port {name} has no side in the floorplan")

    # PIN WIDTHS
    # A pin is drawn at its layer's wire width: ASAP7's width tables allow no
    # other on M1 to M3, and the router finds no access to a wider M3 pin.
    for bterm in signals:
        box = pin_box(bterm)
        if box is None:
            continue
        layer = box.getTechLayer()
        narrow = min(box.getDX(), box.getDY())
        if narrow != layer.getWidth():
            misses.append(f"pin {bterm.getName()} is {narrow / dbu:.3f} um wide on {layer.getName()}, "
                          f"whose width is {layer.getWidth() / dbu:.3f} um")

    # SEAM MIRRORING
    def centre(name):
        bterm = block.findBTerm(name)
        box = pin_box(bterm) if bterm else None
        return None if box is None else (box.yMin() + box.yMax()) // 2

    for east, west, width in SEAM_PAIRS:
        names = [(f"{east}[{k}]", f"{west}[{k}]") for k in range(width)] if width else [(east, west)]
        for east_name, west_name in names:
            if centre(east_name) is None or centre(east_name) != centre(west_name):
                misses.append(f"{east_name} and {west_name} are not at the same height")

    # SCAN CHAINS
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    if plain_flops:
        misses.append(f"{len(plain_flops)} flops are not scan flops, {plain_flops[0]} first")
    scan_enable = block.findBTerm("scan_en").getNet()
    for name in scan_flops:
        if block.findInst(name).findITerm("SE").getNet() != scan_enable:
            misses.append(f"{name}/SE is not on scan_en")
            break
    chained = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        end = block.findBTerm(f"scan_out[{index}]")
        last = None
        while net is not None and end not in net.getBTerms():
            inputs = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
            if len(inputs) != 1:
                misses.append(f"chain {index} breaks after {length} flops at net {net.getName()}")
                break
            last = inputs[0].getInst()
            if last.getName() in chained:
                misses.append(f"chain {index} passes {last.getName()} twice")
                break
            chained.add(last.getName())
            if clock_port(last.findITerm("CLK")) != clock:
                misses.append(f"chain {index} holds {last.getName()}, which is not clocked by {clock}")
            net = last.findITerm("QN").getNet()
            length += 1
        else:
            if net is None:
                misses.append(f"chain {index} ends unconnected after {length} flops")
            elif last is not None and ".meta$" in last.getName():
                misses.append(f"chain {index} ends on the synchronizer first stage {last.getName()}")
        print(f"chain {index} ({clock}): {length} flops")
    if chained != scan_flops:
        misses.append(f"{len(scan_flops - chained)} scan flops are in no chain")

    # ROUTING LAYERS
    signal_layers = flow_setting("kit.tcl", r"set_routing_layers -signal (\S+)").split("-")
    if signal_layers[-1] != TOP_SIGNAL_LAYER:
        misses.append(f"signals are routed up to {signal_layers[-1]}, not {TOP_SIGNAL_LAYER}")
    top_signal = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for bterm in signals:
        box = pin_box(bterm)
        if box is not None and box.getTechLayer().getRoutingLevel() > top_signal:
            misses.append(f"pin {bterm.getName()} is above {TOP_SIGNAL_LAYER}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    supply_layers.add(layer.getRoutingLevel())
    top_supply = tech.findLayer(TOP_SUPPLY_LAYER).getRoutingLevel()
    if not supply_layers or max(supply_layers) != top_supply:
        misses.append(f"the grid does not end on {TOP_SUPPLY_LAYER}")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        pins = [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not pins or any(box.getTechLayer().getName() != TOP_SUPPLY_LAYER for box in pins):
            misses.append(f"{net_name} pins are not all on {TOP_SUPPLY_LAYER}")
    return misses


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db


def run(path):
    db = load(path)
    misses = check(db.getChip().getBlock(), db.getTech())
    for miss in misses:
        print(f"MISS {miss}")
    print(f"{len(misses)} misses in {path.name}")
    return misses


def selftest():
    # Move the first east seam pin to the south edge of a copy, and widen the
    # south M3 pin disp_data[0] to 0.024 um; the check must catch both.
    with tempfile.TemporaryDirectory() as folder:
        db = load(DATABASE)
        block = db.getChip().getBlock()
        die = block.getDieArea()
        bpin = block.findBTerm("seam_e_tx_data[0]").getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        x = (die.xMin() + die.xMax()) // 2
        odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, layer, x, die.yMin(), x + 24, die.yMin() + 200)
        bpin = block.findBTerm("disp_data[0]").getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        if layer.getName() != "M3":
            print(f"SELFTEST FAIL: disp_data[0] is on {layer.getName()}, not M3")
            return 1
        x = (box.xMin() + box.xMax()) // 2
        y0, y1 = box.yMin(), box.yMax()
        odb.dbBox.destroy(box)
        odb.dbBox_create(bpin, layer, x - 12, y0, x + 12, y1)
        bad = pathlib.Path(folder) / "moved_pin.odb"
        odb.write_db(db, str(bad))
        misses = run(bad)
    failed = 0
    if not any("seam_e_tx_data[0]" in miss for miss in misses):
        print("SELFTEST FAIL: a seam pin on the south edge went unnoticed")
        failed = 1
    if not any("disp_data[0] is 0.024 um wide" in miss for miss in misses):
        print("SELFTEST FAIL: a 0.024 um M3 pin went unnoticed")
        failed = 1
    if failed:
        return 1
    print("SELFTEST PASS: the moved pin and the wide pin were caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hold the placed tile to its floorplan and scan targets")
    parser.add_argument("database", nargs="?", type=pathlib.Path, default=DATABASE)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    return 1 if run(args.database) else 0


sys.exit(main())
