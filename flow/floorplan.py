import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

import odb

ROW_UM = 0.27
MARGIN_UM = 1.08
CORNER_UM = 2.0
PIN_DEPTH_UM = 0.192
PIN_WIDTH_UM = 0.024
MIN_PITCH_TRACKS = 2

# routing tracks of the pin layers (offset, pitch), as the platform's make_tracks sets them
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
SIDE_LAYER = {"south": "M5", "north": "M5", "east": "M4", "west": "M4"}

# Sides of the lane tile as drawn in its N orientation. The top places the north-west tiles N, the south-west FS,
# the north-east FN and the south-east S, so the south edge always faces the spine and the east edge the centre
# column. First match wins.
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


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ports_by_base(block):
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, bit = split_name(bterm.getName())
        ports.setdefault(base, []).append((bit, bterm.getName()))
    return {base: [name for _, name in sorted(bits, key=lambda b: -1 if b[0] is None else b[0])]
            for base, bits in ports.items()}


def interleave(names, parts):
    """Bit k of every part side by side: names[k], names[k + n], ... for parts of n bits."""
    if len(names) % parts:
        sys.exit(f"floorplan: {len(names)} bits do not split into {parts} parts")
    width = len(names) // parts
    return [names[part * width + bit] for bit in range(width) for part in range(parts)]


def cell_area_um2(block, dbu):
    """Standard-cell area with every plain flop counted as the scan flop that replaces it at the floorplan."""
    db = block.getDataBase()
    area = 0.0
    cells = 0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        match = re.fullmatch(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)", master.getName())
        if match:
            twin = db.findMaster("SDF{}x{}_ASAP7_75t_{}".format(*match.groups()))
            if twin is None:
                sys.exit(f"floorplan: no scan flop for {master.getName()}")
            master = twin
            flops += 1
        area += master.getWidth() * master.getHeight() / dbu ** 2
        cells += 1
    return area, cells, flops


def outline(area_um2, utilization):
    core = math.ceil(math.sqrt(area_um2 / utilization) / ROW_UM) * ROW_UM
    die = core + 2 * MARGIN_UM
    return round(die, 3), round(core, 3)


def lane_sides(ports):
    sides = {"south": [], "east": []}
    for base in ports:
        side = next((side for pattern, side in LANE_SIDES if fnmatch.fnmatchcase(base, pattern)), None)
        if side is None:
            sys.exit(f"floorplan: port {base} has no side")
        sides[side].append(base)

    def take(base):
        sides_of = [side for side, bases in sides.items() if base in bases]
        if not sides_of:
            sys.exit(f"floorplan: the design has no port {base}")
        sides[sides_of[0]].remove(base)
        return ports[base]

    def rest(side, pattern):
        return [name for base in sorted(b for b in sides[side] if fnmatch.fnmatchcase(b, pattern))
                for name in take(base)]

    # south, west to east: the two records bit by bit with the strobes in the middle, then configuration and test
    # toward the centre column
    records = interleave(take("bus_data"), 2)
    half = len(records) // 2
    south = records[:half] + take("bus_take") + take("bus_credit") + records[half:]
    south += rest("south", "cfg_scissor_*") + rest("south", "cfg_*")
    south += rest("south", "scan_in") + rest("south", "scan_en") + rest("south", "test_mode") + rest("south", "scan_*")

    # east, south to north: the merge loop nearest the spine, then clock, reset and the heads' data entry by entry
    flags = interleave(take("head_valid") + take("head_end") + take("head_null"), 3)
    east = take("head_pop") + flags + take("cfg_contract_error") + take("clk") + take("rst_n")
    east += interleave(take("head_data"), 4)

    left = [base for bases in sides.values() for base in bases]
    if left:
        sys.exit(f"floorplan: no order for ports {left}")
    return {"south": south, "east": east}


def spread(names, side, die_um):
    """Track-aligned positions along one edge, spread evenly between the corner keep-outs."""
    offset, pitch = TRACKS[SIDE_LAYER[side]]
    first = math.ceil((CORNER_UM - offset) / pitch)
    last = math.floor((die_um - CORNER_UM - offset) / pitch)
    step = (last - first) / max(len(names) - 1, 1)
    if step < MIN_PITCH_TRACKS:
        sys.exit(f"floorplan: {len(names)} pins do not fit on the {side} edge of {die_um} um")
    return [(name, round(offset + (first + round(index * step)) * pitch, 3)) for index, name in enumerate(names)]


def pin_commands(sides, die_um):
    lines = []
    for side, names in sides.items():
        layer = SIDE_LAYER[side]
        for name, along in spread(names, side, die_um):
            if side in ("south", "north"):
                y = PIN_DEPTH_UM / 2 if side == "south" else die_um - PIN_DEPTH_UM / 2
                location, size = (along, round(y, 3)), (PIN_WIDTH_UM, PIN_DEPTH_UM)
            else:
                x = PIN_DEPTH_UM / 2 if side == "west" else die_um - PIN_DEPTH_UM / 2
                location, size = (round(x, 3), along), (PIN_DEPTH_UM, PIN_WIDTH_UM)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]} {location[1]}}} "
                         f"-pin_size {{{size[0]} {size[1]}}}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Writes OUT/floorplan.mk (outline) and OUT/pins.tcl from a synthesized database; "
                    "run as openroad -python -exit flow/floorplan.py LEVEL ODB OUT --utilization PCT")
    parser.add_argument("level", choices=["lane"])
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--utilization", type=float, required=True, help="starting utilization in percent")
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    area, cells, flops = cell_area_um2(block, dbu)
    die, core = outline(area, args.utilization / 100)
    sides = lane_sides(ports_by_base(block))

    pins = "\n".join(pin_commands(sides, die)) + "\n"
    settings = (f"# {cells} cells, {flops} of them flops, {area:.1f} um2 with scan flops, "
                f"{area / cells:.3f} um2 a cell, {args.utilization:g}% of a {core} um core\n"
                f"export DIE_AREA = 0 0 {die} {die}\n"
                f"export CORE_AREA = {MARGIN_UM} {MARGIN_UM} {round(die - MARGIN_UM, 3)} {round(die - MARGIN_UM, 3)}\n")

    # files are rewritten only when they change, so that make reruns the floorplan only then
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in (("floorplan.mk", settings), ("pins.tcl", pins)):
        path = out / name
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
    print(f"floorplan: {cells} cells ({flops} flops), {area:.1f} um2, die {die} um, core {core} um, "
          + ", ".join(f"{len(names)} pins {side}" for side, names in sides.items()))


main()
