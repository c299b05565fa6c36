#!/usr/bin/env python3
"""The block's supply feed points against its bump array.

Reads the feed points of the block's sign-off configuration ([power]
sources.VDD and sources.VSS), the bump array of the floorplan (bumps.tcl)
and the routed DEF, and checks that
- the bumps, whichever rail, form one array in which every pair of
  neighbours stands exactly 50 um apart and no two bumps stand closer;
- every site of that array whose 16 um pad fits inside the outline holds a
  bump, and no bump's pad leaves the outline;
- the rails are divided as a checkerboard, so each has half the sites;
- every feed point lies under the pad of a bump of its own rail, on an M9
  stripe of that rail in the DEF, and each bump feeds every M9 stripe of its
  rail under its pad at five points on the stripe's centre line.
A bump's place is the centre of its feed points, which lie symmetric about
the pad's centre. Exits 1 on a miss and 2 on an input that can't be read.
--plant first moves one VDD bump's feed points 25 um in x and y, where the
old per-rail grids put the other rail, to see the check fail.

usage: check_bumps.py [--plant] CONFIG.toml BUMPS.tcl ROUTED.def
"""
import math
import re
import sys
import tomllib

PITCH = 50.0
PAD = 16.0
POINTS = 5
RAILS = ("VDD", "VSS")
NEAR = 0.005


def fail_read(text):
    print(f"check_bumps: {text}")
    sys.exit(2)


def read_bumps(path):
    values, sites = {}, []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_read(str(error))
    for line in lines:
        site = re.fullmatch(r"lappend bump_sites \{(VDD|VSS) (\S+) (\S+)\}", line.strip())
        value = re.fullmatch(r"set (\w+) ([-0-9.]+)", line.strip())
        if site:
            sites.append((site.group(1), float(site.group(2)), float(site.group(3))))
        elif value:
            values[value.group(1)] = float(value.group(2))
    for key in ("bump_x0", "bump_y0"):
        if key not in values:
            fail_read(f"{path}: no {key}")
    if not sites:
        fail_read(f"{path}: no bump_sites")
    return values["bump_x0"], values["bump_y0"], sites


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
    stripes = {rail: [] for rail in RAILS}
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
    if not all(stripes.values()):
        fail_read(f"{path}: no M9 stripes of VDD and VSS")
    return width, height, stripes


def group_bumps(sources):
    """Feed points of one rail that share a pad, with the centre of each group."""
    bumps = []
    for rail in RAILS:
        groups = []
        for layer, x, y in sources.get(rail, []):
            home = next((group for group in groups if abs(group[0][1] - x) <= PAD and abs(group[0][2] - y) <= PAD), None)
            if home is None:
                groups.append([(layer, x, y)])
            else:
                home.append((layer, x, y))
        for group in groups:
            x = sum(point[1] for point in group) / len(group)
            y = sum(point[2] for point in group) / len(group)
            bumps.append({"rail": rail, "x": x, "y": y, "points": group})
    return bumps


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
    sources = {rail: [list(point) for point in power.get("sources", {}).get(rail, [])] for rail in RAILS}
    x0, y0, sites = read_bumps(args[1])
    width, height, stripes = read_def(args[2])
    misses = []

    if plant and sources["VDD"]:
        _, first_x, first_y = sources["VDD"][0]
        for point in sources["VDD"]:
            if abs(point[1] - first_x) <= PAD and abs(point[2] - first_y) <= PAD:
                point[1] += PITCH / 2
                point[2] += PITCH / 2
    for rail in RAILS:
        if not sources[rail]:
            misses.append(f"{rail}: no feed points")
    bumps = group_bumps(sources)
    if not bumps:
        fail_read(f"{args[0]}: no [power] sources")

    # one array at the pitch, whichever rail
    for bump in bumps:
        others = [math.dist((bump["x"], bump["y"]), (other["x"], other["y"])) for other in bumps if other is not bump]
        nearest = min(others, default=math.inf)
        if abs(nearest - PITCH) > NEAR:
            misses.append(f"{bump['rail']} bump at ({bump['x']:.3f}, {bump['y']:.3f}): nearest bump {nearest:.2f} um away, not {PITCH:g}")
        off = [(bump["x"] - x0) / PITCH, (bump["y"] - y0) / PITCH]
        if any(abs(value - round(value)) * PITCH > NEAR for value in off):
            misses.append(f"{bump['rail']} bump at ({bump['x']:.3f}, {bump['y']:.3f}): off the array from ({x0:.3f}, {y0:.3f})")
        if not (PAD / 2 <= bump["x"] <= width - PAD / 2 and PAD / 2 <= bump["y"] <= height - PAD / 2):
            misses.append(f"{bump['rail']} bump at ({bump['x']:.3f}, {bump['y']:.3f}): pad outside the outline")

    # every site inside the outline used, with the floorplan's rail
    placed = {(round(bump["x"], 2), round(bump["y"], 2)): bump["rail"] for bump in bumps}
    first_column = math.ceil((PAD / 2 - x0) / PITCH - 1e-9)
    last_column = math.floor((width - PAD / 2 - x0) / PITCH + 1e-9)
    first_row = math.ceil((PAD / 2 - y0) / PITCH - 1e-9)
    last_row = math.floor((height - PAD / 2 - y0) / PITCH + 1e-9)
    columns, rows = last_column - first_column + 1, last_row - first_row + 1
    floorplan = {(round(x, 2), round(y, 2)): rail for rail, x, y in sites}
    empty = 0
    counts = {rail: 0 for rail in RAILS}
    for column in range(first_column, last_column + 1):
        for row in range(first_row, last_row + 1):
            site = (round(x0 + column * PITCH, 2), round(y0 + row * PITCH, 2))
            rail = placed.get(site)
            if rail is None:
                empty += 1
                if empty == 1:
                    misses.append(f"site ({site[0]:.2f}, {site[1]:.2f}) holds no bump")
                continue
            counts[rail] += 1
            if floorplan.get(site) != rail:
                misses.append(f"site ({site[0]:.2f}, {site[1]:.2f}): {rail} feed points, the floorplan's bump is {floorplan.get(site)}")
            if rail != ("VDD" if (column + row) % 2 == 0 else "VSS"):
                misses.append(f"site ({site[0]:.2f}, {site[1]:.2f}): {rail} breaks the checkerboard")
    if empty:
        misses.append(f"{empty} of {columns * rows} sites hold no bump")
    if len(floorplan) != columns * rows:
        misses.append(f"the floorplan lists {len(floorplan)} bumps for {columns * rows} sites")
    if counts["VDD"] != counts["VSS"]:
        misses.append(f"bumps: VDD {counts['VDD']}, VSS {counts['VSS']}")

    # feed points on the rail's own M9 stripes under each pad
    for bump in bumps:
        rail, x, y = bump["rail"], bump["x"], bump["y"]
        under = [stripe for stripe in stripes[rail]
                 if x - PAD / 2 <= stripe[0] and stripe[2] <= x + PAD / 2 and stripe[1] <= y - PAD / 2 and y + PAD / 2 <= stripe[3]]
        fed = {}
        for layer, px, py in bump["points"]:
            stripe = next((s for s in stripes[rail] if s[0] <= px <= s[2] and s[1] <= py <= s[3]), None)
            if layer != "M9" or stripe is None:
                misses.append(f"{rail} feed point ({px}, {py}) on no {rail} M9 stripe")
                continue
            if abs(px - (stripe[0] + stripe[2]) / 2) > NEAR or abs(py - y) > PAD / 2:
                misses.append(f"{rail} feed point ({px}, {py}) off its stripe's centre line or outside the pad")
            fed[stripe] = fed.get(stripe, 0) + 1
        if not under or sorted(fed) != sorted(under) or any(count != POINTS for count in fed.values()):
            misses.append(f"{rail} bump at ({x:.3f}, {y:.3f}): {len(under)} stripes under its pad, "
                          f"{len(fed)} fed with {sorted(set(fed.values()))} points")

    for rail in RAILS:
        own = [bump for bump in bumps if bump["rail"] == rail]
        print(f"{rail}: {len(own)} bumps, {len(sources[rail])} feed points")
    print(f"array: {columns} x {rows} sites at {PITCH:g} um from ({x0:.3f}, {y0:.3f}) inside {width:.2f} x {height:.2f} um, "
          f"{len(placed)} bumps, nearest neighbours "
          f"{min(math.dist((a['x'], a['y']), (b['x'], b['y'])) for a in bumps for b in bumps if a is not b):.2f} um")
    for line in misses:
        print(f"MISS {line}")
    if not misses:
        print("ok   every neighbouring pair at 50 um, every site used, checkerboard, feed points on their own rail's straps")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
