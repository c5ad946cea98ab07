import argparse
import fnmatch
import re
import sys
from pathlib import Path

import odb

# expected pin sides of the lane tile in its N orientation; first match wins
LANE_SIDES = [
    ("cfg_contract_error", "east"),
    ("head_*", "east"),
    ("clk", "east"),
    ("rst_n", "east"),
    ("bus_*", "south"),
    ("cfg_*", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]
SIDE_LAYERS = {"south": "M5", "north": "M5", "east": "M4", "west": "M4"}
CORNER_UM = 2.0
MIN_MARGIN_UM = 1.0
PASS_THROUGH = ("BUF", "HB")
CHAINS = {"lane": {"clk": 2}}
AVOID_LAST = ["*stage1*"]

failures = []
passes = []


def check(ok, text):
    (passes if ok else failures).append(text)
    print(("ok    " if ok else "FAIL  ") + text)


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu ** 2


def synthesized_area(db, block, dbu):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        match = re.fullmatch(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)", master.getName())
        if match:
            master = db.findMaster("SDF{}x{}_ASAP7_75t_{}".format(*match.groups()))
        total += area_um2(master, dbu)
    return total


def box_um(box, dbu):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def side_of(box, die):
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    touching = [side for side, hit in (("south", y0 <= dy0), ("north", y1 >= dy1), ("west", x0 <= dx0),
                                       ("east", x1 >= dx1)) if hit]
    return touching[0] if len(touching) == 1 else None


def driver_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            inputs = driver_inputs(inst)
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
    return None


def passes_through(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH) and len(driver_inputs(inst)) == 1


def reached(net, pin):
    """Pins named pin on scan flops, and output ports, that a net reaches through buffers."""
    found = []
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == pin and inst.getMaster().getName().startswith("SDF"):
                found.append(("flop", inst))
            elif passes_through(inst):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


def scan_hops(net):
    return [hop for hop in reached(net, "SI") if hop[0] == "flop" or hop[1].startswith("scan_out")]


def source_port(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None or not passes_through(driver.getInst()):
            return None
        net = driver_inputs(driver.getInst())[0].getNet()
    return None


def check_outline(config, synthesized_odb, placed_odb):
    db, block = load(synthesized_odb)
    dbu = block.getDbUnitsPerMicron()
    synthesized = synthesized_area(db, block, dbu)

    db, block = load(placed_odb)
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    target = float(config["FLOORPLAN_UTILIZATION"])
    starting = 100 * synthesized / core_area
    check(abs(starting - target) <= 1.0,
          f"starting utilization {starting:.1f}% ({synthesized:.0f} um2 synthesized with scan flops) "
          f"against {target:g}%")
    cells = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts() if not inst.getMaster().isBlock())
    print(f"      placed utilization {100 * cells / core_area:.1f}% ({cells:.0f} um2 with taps)")
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width - height) < 0.001, f"square outline ({width:.2f} x {height:.2f} um)")
    margin = min(core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check(margin >= MIN_MARGIN_UM, f"core margin {margin:.2f} um")
    return block, dbu, die, core


def check_cells(block, dbu, core):
    # centres, because global placement does not legalise
    outside = [inst.getName() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not inside(centre(box_um(inst.getBBox(), dbu)), core)]
    check(not outside, f"every cell centre inside the core ({len(outside)} outside{': ' + ', '.join(outside[:4]) if outside else ''})")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(not macros, f"no macros in the tile ({len(macros)} found)")


def centre(box):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return x, y, x, y


def inside(box, area):
    return box[0] >= area[0] - 1e-6 and box[1] >= area[1] - 1e-6 and box[2] <= area[2] + 1e-6 \
        and box[3] <= area[3] + 1e-6


def check_pins(block, dbu, die, config):
    top = config["MAX_ROUTING_LAYER"]
    tech_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed = tech_layers[:tech_layers.index(top) + 1]
    wrong_side, wrong_layer, near_corner, supply = [], [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    if layer != top:
                        supply.append(f"{name} on {layer}")
                    continue
                base = re.sub(r"\[\d+\]$", "", name)
                expected = next((side for pattern, side in LANE_SIDES if fnmatch.fnmatchcase(base, pattern)), None)
                where = box_um(box, dbu)
                side = side_of(where, die)
                if side != expected:
                    wrong_side.append(f"{name} on {side}, not {expected}")
                if layer not in allowed or (side and layer != SIDE_LAYERS[side]):
                    wrong_layer.append(f"{name} on {layer}")
                along = (where[0] + where[2]) / 2 if side in ("south", "north") else (where[1] + where[3]) / 2
                low, high = (die[0], die[2]) if side in ("south", "north") else (die[1], die[3])
                if along - low < CORNER_UM or high - along < CORNER_UM:
                    near_corner.append(name)
    check(not wrong_side, f"pin sides ({len(wrong_side)} wrong{': ' + ', '.join(wrong_side[:4]) if wrong_side else ''})")
    check(not wrong_layer, f"pin layers ({len(wrong_layer)} wrong{': ' + ', '.join(wrong_layer[:4]) if wrong_layer else ''})")
    check(not near_corner, f"corner keep-outs of {CORNER_UM} um ({len(near_corner)} pins inside)")
    check(not supply, f"supply pins on {top} ({', '.join(supply[:4]) if supply else 'all'})")


def check_layers(block, config, limit):
    check(config.get("MAX_ROUTING_LAYER") == limit, f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')} "
                                                     f"against {limit}")
    names = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    above = set(names[names.index(limit) + 1:])
    high = sorted({box.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires()
                   for box in swire.getWires() if box.getTechLayer() is not None
                   and box.getTechLayer().getName() in above})
    check(not high, f"supply grid within {limit} ({', '.join(high) if high else 'nothing above'})")


def check_chains(level, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in block.getInsts() if re.match(r"DFF[HL]QN", inst.getMaster().getName())]
    check(not plain, f"every flop a scan flop ({len(plain)} plain)")

    enable = [inst.getName() for inst in flops if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not enable, f"scan enable on every scan flop ({len(enable)} not)")

    chained = set()
    for clock, count in CHAINS[level].items():
        lengths = []
        for chain in range(count):
            bterm = block.findBTerm(f"scan_in[{chain}]")
            order = []
            problems = []
            hops = scan_hops(bterm.getNet() if bterm else None)
            while True:
                if len(hops) != 1:
                    problems.append(f"{len(hops)} next stages after {order[-1].getName() if order else 'the port'}")
                    break
                kind, item = hops[0]
                if kind == "port":
                    if item != f"scan_out[{chain}]":
                        problems.append(f"ends on {item}")
                    break
                if item.getName() in chained:
                    problems.append(f"{item.getName()} twice")
                    break
                chained.add(item.getName())
                order.append(item)
                hops = scan_hops(item.findITerm("QN").getNet())
            roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in order}
            if roots != {clock}:
                problems.append(f"clocks {sorted(str(root) for root in roots)}")
            if order and any(fnmatch.fnmatchcase(order[-1].getName(), pattern) for pattern in AVOID_LAST):
                problems.append(f"ends on synchroniser stage {order[-1].getName()}")
            check(not problems, f"chain {chain} on {clock}: {len(order)} flops, scan_in[{chain}] to "
                                f"scan_out[{chain}]{' (' + '; '.join(problems) + ')' if problems else ''}")
            lengths.append(len(order))
        check(max(lengths) - min(lengths) <= 1, f"chains on {clock} balanced ({lengths})")
    check(len(chained) == len(flops), f"every scan flop on a chain ({len(flops) - len(chained)} left over)")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed level to its floorplan and scan targets: "
                    "openroad -python -exit tests/check_floorplan.py LEVEL CONFIG SYNTHESIZED PLACED")
    parser.add_argument("level", choices=["lane"])
    parser.add_argument("config", help="the level's ORFS config.mk")
    parser.add_argument("synthesized", help="the synthesized database (1_synth.odb)")
    parser.add_argument("placed", help="a database from global placement on")
    args = parser.parse_args(sys.argv[1:])

    config = settings(args.config)
    block, dbu, die, core = check_outline(config, args.synthesized, args.placed)
    check_cells(block, dbu, core)
    check_pins(block, dbu, die, config)
    check_layers(block, config, "M5")
    check_chains(args.level, block)

    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
