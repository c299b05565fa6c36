#!/usr/bin/env python3
"""Share of SLVT cells in the routed netlists, per level and for the whole
block (the block's own cells plus eight tiles), against the specification's
limit of 32%.

Counts cell instances by their threshold flavour (the master's _SL, _L or _R
suffix); fillers, taps and decaps carry no logic and are left out. Exits 1
when a share is over the limit, and 2 when a netlist can't be read or holds
no counted cell.

usage: vt_share.py [--limit 0.32] TILE_NETLIST BLOCK_NETLIST
"""
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\s+\S", re.M)
SKIP = ("FILLER", "TAPCELL", "DECAP")
TILES = 8


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"vt_share: {error}")
    flavours = {"SL": 0, "L": 0, "R": 0}
    for name, flavour in CELL.findall(text):
        if name.startswith(SKIP):
            continue
        flavours[flavour] += 1
    if not sum(flavours.values()):
        print(f"vt_share: no counted cell in {path}")
        sys.exit(2)
    return flavours


def main():
    args = sys.argv[1:]
    limit = 0.32
    if args[:1] == ["--limit"]:
        limit = float(args[1])
        args = args[2:]
    if len(args) != 2:
        sys.exit(__doc__)
    tile = count(args[0])
    block = count(args[1])
    whole = {key: TILES * tile[key] + block[key] for key in tile}
    failed = 0
    for name, flavours in (("rel_tile", tile), ("padauk_rel own cells", block),
                           ("padauk_rel with 8 tiles", whole)):
        total = sum(flavours.values())
        share = flavours["SL"] / total
        verdict = "ok  " if share <= limit else "MISS"
        failed += verdict == "MISS"
        print(f"{verdict} {name}: {flavours['SL']} of {total} cells SLVT ({100 * share:.1f}%, "
              f"at most {100 * limit:.0f}%); LVT {flavours['L']}, RVT {flavours['R']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
