#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack")


def tile_of(pin, cell):
    if cell == "rast_lane":
        return pin.split("/")[0]
    match = re.match(r"(u_lane\d)/", pin)
    return match.group(1) if match else None


def split(path_lines):
    """One path: clock-to-flag, top wires, top logic and the tile's pop share, in ps."""
    points = []
    required = {"setup": 0.0, "uncertainty": 0.0, "pessimism": 0.0}
    in_data, in_required, slack = False, False, None
    for line in path_lines:
        if "data arrival time" in line:
            in_data, in_required = False, True
            continue
        if in_required:
            value = line.split()[:1]
            if "library setup time" in line:
                required["setup"] = -float(value[0])
            elif "clock uncertainty" in line:
                required["uncertainty"] = -float(value[0])
            elif "clock reconvergence pessimism" in line:
                required["pessimism"] = -float(value[0])
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
        match = POINT.match(line)
        if match and not in_required:
            delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            if "clock" in line.split("(")[0] and not points:
                continue
            points.append((delay, time, pin, cell))
    if not points or slack is None:
        return None

    # the start is the first point inside a tile; the first top point ends the tile's share
    start_tile = tile_of(points[0][2], points[0][3])
    first_top = next(index for index, point in enumerate(points) if tile_of(point[2], point[3]) is None)
    last_top = max(index for index, point in enumerate(points) if tile_of(point[2], point[3]) is None)
    clock_to_flag = points[first_top - 1][1]
    wires, logic = 0.0, 0.0
    for index in range(first_top, last_top + 2):
        delay, _, pin, cell = points[index]
        if index == last_top + 1 or not re.search(r"/(Y|CON|SN|QN|Q|GCLK)$", pin):
            wires += delay
        elif cell.startswith("BUF"):
            wires += delay
        else:
            logic += delay
    arrival = points[-1][1]
    pop = arrival - points[last_top + 1][1] + required["setup"] + required["uncertainty"] + required["pessimism"]
    end_tile = tile_of(points[-1][2], points[-1][3])
    return {"start": points[0][2], "end": points[-1][2], "start_tile": start_tile, "end_tile": end_tile,
            "clock_to_flag": clock_to_flag, "wires": wires, "logic": logic, "pop": pop,
            "total": clock_to_flag + wires + logic + pop, "slack": slack}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    arguments = parser.parse_args()
    text = Path(arguments.log).read_text().splitlines()
    paths, current = [], None
    for line in text:
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    rows = [row for row in (split(path) for path in paths) if row]
    if len(rows) != 8:
        sys.exit(f"loop_split: {len(rows)} loop paths read from {arguments.log}, not 8")
    print(f"{'pop of':8} {'from':32} {'flag':>7} {'wires':>7} {'logic':>7} {'pop':>7} {'total':>7} {'slack':>7}")
    for row in rows:
        print(f"{row['end_tile']:8} {row['start']:32} {row['clock_to_flag']:7.1f} {row['wires']:7.1f} "
              f"{row['logic']:7.1f} {row['pop']:7.1f} {row['total']:7.1f} {row['slack']:7.1f}")


if __name__ == "__main__":
    main()
