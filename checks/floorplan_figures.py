import argparse
import sys
from pathlib import Path

import odb

OUTLINE_RATIO = 2.4
RATIO_TOLERANCE = 0.005
CHANNEL_MAX_UM = 10.0
# plain channels of the top (repeaters only): between tile columns 0 and 1, and 2 and 3, and the spine
COLUMN_CHANNELS = [("u_lane0", "u_lane2"), ("u_lane1", "u_lane3"), ("u_lane4", "u_lane6"), ("u_lane5", "u_lane7")]
SPINE = [("u_lane1", "u_lane0"), ("u_lane3", "u_lane2"), ("u_lane5", "u_lane4"), ("u_lane7", "u_lane6")]
TILE = "rast_lane"

failures = []


def check(ok, text):
    if not ok:
        failures.append(text)
    print(("ok    " if ok else "FAIL  ") + text)


def box_um(box, dbu):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def main():
    parser = argparse.ArgumentParser(description="Outline ratio and plain channel widths of the top: "
                                                 "openroad -python checks/floorplan_figures.py TOP.odb")
    parser.add_argument("odb", help="the top's database, from the floorplan on")
    args = parser.parse_args(sys.argv[1:])
    if not Path(args.odb).is_file():
        raise FileNotFoundError(f"no database {args.odb}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None:
        raise ValueError(f"{args.odb} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # outline
    x0, y0, x1, y1 = box_um(block.getDieArea(), dbu)
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    check(abs(ratio - OUTLINE_RATIO) <= RATIO_TOLERANCE,
          f"outline {width:.3f} x {height:.3f} um, width {ratio:.4f} times the height, against {OUTLINE_RATIO}")

    # tiles
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == TILE:
            if not inst.isPlaced():
                raise ValueError(f"tile {inst.getName()} is not placed")
            tiles[inst.getName()] = box_um(inst.getBBox(), dbu)
    if len(tiles) != 8:
        raise ValueError(f"{len(tiles)} instances of {TILE}, expected 8: {', '.join(sorted(tiles))}")
    for name, box in sorted(tiles.items()):
        print(f"      {name} at ({box[0]:.3f}, {box[1]:.3f}), {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, "
              f"{block.findInst(name).getOrient()}")

    # plain channels
    for kind, pairs in (("channel", COLUMN_CHANNELS), ("spine", SPINE)):
        for first, second in pairs:
            if first not in tiles or second not in tiles:
                raise ValueError(f"no tile {first if first not in tiles else second}")
            a, b = tiles[first], tiles[second]
            if kind == "channel":
                overlap = min(a[3], b[3]) - max(a[1], b[1])
                gap = b[0] - a[2]
            else:
                overlap = min(a[2], b[2]) - max(a[0], b[0])
                gap = b[1] - a[3]
            if overlap <= 0:
                check(False, f"{kind} {first} to {second}: the tiles do not face each other")
                continue
            check(0 <= gap <= CHANNEL_MAX_UM,
                  f"{kind} {first} to {second}: {gap:.3f} um, at most {CHANNEL_MAX_UM:g} um")


try:
    main()
except (OSError, ValueError, RuntimeError) as error:
    check(False, f"cannot run: {error}")
print(f"floorplan figures: {len(failures)} failed")
sys.exit(1 if failures else 0)
