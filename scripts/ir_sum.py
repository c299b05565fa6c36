#!/usr/bin/env python3
"""Static IR drop of the tile and the block added per rail, against 3% at 1.25 times virus power."""
import argparse
import json
import os
import re
import sys
import tomllib

LIMIT_PCT = 3.0
MARGIN = 1.25
RAILS = ("VDD", "VSS")
PAD_UM = 16.0

# the ASAP7 TT Liberty's supply, used only when a report gives no drop in mV
KIT_VOLTS = 0.7

DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def unreadable(text):
    print(f"{os.path.basename(sys.argv[0])}: {text}")
    sys.exit(2)


def read_level(folder):
    path = f"{folder}/report.json"
    try:
        report = json.load(open(path))
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        unreadable(f"{path}: {error}")
    level = {"name": report.get("name", folder), "figures": figures, "power_mw": figures.get("power_mw")}
    if level["power_mw"] is None:
        unreadable(f"{path}: no power_mw")
    level["tiles_mw"] = figures.get("macro_power_mw", 0.0)

    # supply at the corner: the worst drop in mV over the same drop in percent
    if figures.get("ir_drop_mv") and figures.get("ir_drop_pct"):
        level["volts"] = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
        level["volts_from"] = "the report"
    else:
        level["volts"] = KIT_VOLTS
        level["volts_from"] = "the kit's TT Liberty, since the report gives none"

    power = {item.get("name"): item.get("text", "") for item in checks.get("power", {}).get("items", [])}
    corner = re.search(r"corner (\S+)", power.get("total", ""))
    level["corner"] = corner.group(1) if corner else "not named in the report"

    items = {item.get("name"): item.get("text", "") for item in checks.get("ir", {}).get("items", [])}
    for rail in RAILS:
        found = DROP.match(items.get(f"drop/{rail}", ""))
        if not found:
            unreadable(f"{path}: no drop/{rail} item that reads as a drop")
        level[rail] = {
            "pct": float(found.group(1)),
            "mv": float(found.group(2)),
            "at": found.group(3),
            "x": float(found.group(4)),
            "y": float(found.group(5)),
        }
    return level


def read_bumps(config):
    try:
        sources = tomllib.load(open(config, "rb"))["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        unreadable(f"{config}: no [power] sources ({error})")

    # a bump's feed points lie within its pad, and a rail's bumps stand
    # further apart than a pad's width
    bumps = {}
    for rail in RAILS:
        groups = []
        for layer, x, y in sources.get(rail, []):
            home = next((group for group in groups if abs(group[0][0] - x) <= PAD_UM and abs(group[0][1] - y) <= PAD_UM), None)
            if home is None:
                groups.append([(x, y)])
            else:
                home.append((x, y))
        if not groups:
            unreadable(f"{config}: no feed points of {rail}")
        bumps[rail] = groups
    return bumps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile", nargs="?", default="build/signoff/rel_tile.full")
    parser.add_argument("block", nargs="?", default="build/signoff/padauk_rel.full")
    parser.add_argument("--config", default="signoff/padauk_rel.toml", help="the block's sign-off configuration, for its bumps")
    args = parser.parse_args()
    tile = read_level(args.tile)
    block = read_level(args.block)
    bumps = {rail: len(groups) for rail, groups in read_bumps(args.config).items()}
    if abs(tile["volts"] - block["volts"]) > 0.005:
        unreadable(f"the levels were run at different supplies, {tile['volts']:.3f} and {block['volts']:.3f} V")

    print(f"Static IR drop of each level's worst point, in percent of {block['volts']:.3f} V.")
    print(f"Static drop scales with current, so the 1.25x column is {MARGIN} times the 1x figure.")
    print("The sum is conservative, since the two worst points need not lie together.")
    print()
    print(f"{'rail':<5} {'level':<11} {'1x':>7} {'1.25x':>7}  worst point")
    misses = []
    for rail in RAILS:
        total = 0.0
        for level in (tile, block):
            drop = level[rail]
            total += drop["pct"] * MARGIN
            print(f"{rail:<5} {level['name']:<11} {drop['pct']:6.3f}% {drop['pct'] * MARGIN:6.3f}%  {drop['mv']} mV at {drop['at']} ({drop['x']}, {drop['y']})")
        verdict = "ok  " if total <= LIMIT_PCT else "MISS"
        print(f"{rail:<5} {'sum':<11} {'':>7} {total:6.3f}%  {verdict} at most {LIMIT_PCT}%")
        if total > LIMIT_PCT:
            misses.append(f"MISS {rail}: {total:.3f}% at 1.25 times virus power, over {LIMIT_PCT}%")
    print()

    print(f"virus power: {tile['name']} {tile['power_mw']:.3f} mW, {block['name']} {block['power_mw']:.3f} mW "
          f"({block['tiles_mw']:.3f} mW of it in the tiles)")
    print(f"supply: {block['volts']:.3f} V at corner {block['corner']}, from {block['volts_from']}")
    milliamps = block["power_mw"] / block["volts"]
    for rail in RAILS:
        each = milliamps / bumps[rail]
        print(f"{rail} bumps of the block: {bumps[rail]}, {milliamps:.1f} mA in all, "
              f"{each:.2f} mA a bump at 1x and {each * MARGIN:.2f} mA at 1.25x")

    for line in misses:
        print(line)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
