#!/usr/bin/env python3
"""The block's supply feed points against its bumps.

Reads the feed points of the block's sign-off configuration ([power]
sources.VDD and sources.VSS), the bump placement of the floorplan
(bumps.tcl) and the routed DEF, and checks for each rail that
- its feed points lie in groups of five on the centre line of one bump's
  16 um pad, and the bumps on the rail's own 50 um grid (VSS 25 um from
  VDD in x and y), all inside the outline with their pads;
- every bump of the grid inside the outline has its group, and both rails
  have the same number of bumps;
- every feed point lies on an M9 stripe of its own rail in the DEF.
Exits 1 on a miss and 2 on an input that can't be read. --plant moves one
VDD feed point onto the VSS grid first, to see the check fail.

usage: check_bumps.py [--plant] CONFIG.toml BUMPS.tcl ROUTED.def
"""
import re
import sys
import tomllib

PITCH = 50.0
PAD = 16.0
POINTS = 5


def fail_read(text):
    print(f"check_bumps: {text}")
    sys.exit(2)


def read_bumps(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_read(str(error))
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            values[words[1]] = float(words[2])
    for key in ("bump_x0", "bump_y0"):
        if key not in values:
            fail_read(f"{path}: no {key}")
    return values["bump_x0"], values["bump_y0"]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_read(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail_read(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    stripes = {"VDD": [], "VSS": []}
    special = text[text.find("SPECIALNETS"):]
    net = None
    for line in special.splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        found = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if found and net in stripes:
            half = int(found.group(1)) / 2.0 / scale
            x0, y0 = int(found.group(2)) / scale, int(found.group(3)) / scale
            x1 = x0 if found.group(4) == "*" else int(found.group(4)) / scale
            y1 = y0 if found.group(5) == "*" else int(found.group(5)) / scale
            stripes[net].append((min(x0, x1) - half, min(y0, y1), max(x0, x1) + half, max(y0, y1)))
        if line.startswith("END SPECIALNETS"):
            break
    if not stripes["VDD"] or not stripes["VSS"]:
        fail_read(f"{path}: no M9 stripes of VDD and VSS")
    return width, height, stripes


def main():
    args = sys.argv[1:]
    plant = args[:1] == ["--plant"]
    if plant:
        args = args[1:]
    if len(args) != 3:
        sys.exit(__doc__)
    try:
        power = tomllib.load(open(args[0], "rb")).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail_read(str(error))
    sources = power.get("sources", {})
    x0, y0 = read_bumps(args[1])
    width, height, stripes = read_def(args[2])
    if plant and sources.get("VDD"):
        layer, x, y = sources["VDD"][0]
        sources["VDD"][0] = [layer, x + PITCH / 2, y]
    misses = 0
    counts = {}
    for rail, shift in (("VDD", 0.0), ("VSS", PITCH / 2)):
        points = sources.get(rail)
        if not points:
            print(f"MISS {rail}: no feed points")
            misses += 1
            continue
        # the rail's bumps inside the outline, pads included
        grid = set()
        i = 0
        while x0 + shift + i * PITCH <= width - PAD / 2:
            j = 0
            while y0 + shift + j * PITCH <= height - PAD / 2:
                bx, by = x0 + shift + i * PITCH, y0 + shift + j * PITCH
                if bx >= PAD / 2 and by >= PAD / 2:
                    grid.add((round(bx, 3), round(by, 3)))
                j += 1
            i += 1
        groups = {}
        for layer, x, y in points:
            if layer != "M9":
                print(f"MISS {rail}: feed point ({x}, {y}) on {layer}, not M9")
                misses += 1
                continue
            bump = min(grid, key=lambda b: abs(b[0] - x) + abs(b[1] - y), default=None)
            if bump is None or abs(bump[0] - x) > 0.01 or abs(bump[1] - y) > PAD / 2:
                print(f"MISS {rail}: feed point ({x}, {y}) under no {rail} bump of the grid")
                misses += 1
                continue
            groups.setdefault(bump, []).append((x, y))
            if not any(s[0] <= x <= s[2] and s[1] <= y <= s[3] for s in stripes[rail]):
                print(f"MISS {rail}: feed point ({x}, {y}) on no {rail} M9 stripe")
                misses += 1
        lacking = sorted(b for b in grid if len(groups.get(b, [])) != POINTS)
        if lacking:
            print(f"MISS {rail}: {len(lacking)} bumps without {POINTS} feed points, first at {lacking[0]}")
            misses += 1
        counts[rail] = len(grid)
        print(f"{'ok  ' if not lacking else 'MISS'} {rail}: {len(grid)} bumps on its 50 um grid from "
              f"({x0 + shift:.2f}, {y0 + shift:.2f}), {len(points)} feed points")
    if len(counts) == 2 and counts["VDD"] != counts["VSS"]:
        print(f"MISS bumps: VDD {counts['VDD']}, VSS {counts['VSS']}")
        misses += 1
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
