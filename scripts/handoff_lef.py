#!/usr/bin/env python3
"""The block's abstract LEF for the die: its VDD and VSS pins become the
pieces of their M9 straps under the bumps' pads, one port a bump with a
rectangle for each strap of its rail under the pad. The edge pieces of the
M8 straps are no longer pins, and the straps stay obstructions.

Reads the bump array that the floorplan placed (bumps.tcl: every site with
its rail) and the feed points of the block's sign-off ([power] sources in
its configuration), and stops where a bump has no strap of its rail or a
feed point lies outside its bump's port.

usage: handoff_lef.py BLOCK.lef BUMPS.tcl CONFIG.toml > OUT.lef
"""
import re
import sys
import tomllib

PAD = 16.0
POINTS = 5


def read_bumps(path):
    bumps = {"VDD": [], "VSS": []}
    for line in open(path):
        site = re.fullmatch(r"lappend bump_sites \{(VDD|VSS) (\S+) (\S+)\}", line.strip())
        if site:
            bumps[site.group(1)].append((float(site.group(2)), float(site.group(3))))
    if not bumps["VDD"] or not bumps["VSS"]:
        sys.exit(f"handoff_lef: {path} lists no bump_sites of both rails")
    return bumps


def pin_block(text, rail):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (rail, rail), text, re.M | re.S)
    if not match:
        sys.exit(f"handoff_lef: no pin {rail} in the LEF")
    return match


def straps(block):
    found = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M9":
            found.append(tuple(float(value) for value in words[1:5]))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    bumps = read_bumps(sys.argv[2])
    sources = tomllib.load(open(sys.argv[3], "rb")).get("power", {}).get("sources", {})
    obstructions = []
    for rail in ("VDD", "VSS"):
        match = pin_block(text, rail)
        pieces = straps(match.group(0))
        if not pieces:
            sys.exit(f"handoff_lef: pin {rail} has no M9 strap")
        ports = []
        for x, y in bumps[rail]:
            under = [s for s in pieces if x - PAD / 2 <= s[0] and s[2] <= x + PAD / 2 and s[1] <= y - PAD / 2 and y + PAD / 2 <= s[3]]
            if not under:
                sys.exit(f"handoff_lef: the {rail} bump at ({x:.3f}, {y:.3f}) has no M9 strap under its pad")
            ports.append([(s[0], y - PAD / 2, s[2], y + PAD / 2) for s in under])
        points = sources.get(rail, [])
        for layer, px, py in points:
            if layer != "M9" or not any(r[0] <= px <= r[2] and r[1] <= py <= r[3] for port in ports for r in port):
                sys.exit(f"handoff_lef: the {rail} feed point ({px}, {py}) lies in no bump's port")
        rectangles = sum(len(port) for port in ports)
        if len(points) != POINTS * rectangles:
            sys.exit(f"handoff_lef: {len(points)} {rail} feed points for {rectangles} strap pieces under {len(ports)} bumps")
        lines = [f"  PIN {rail}", "    DIRECTION INOUT ;", f"    USE {'POWER' if rail == 'VDD' else 'GROUND'} ;"]
        for port in ports:
            lines += ["    PORT", "      LAYER M9 ;"] + ["        RECT  %.3f %.3f %.3f %.3f ;" % r for r in port] + ["    END"]
        lines.append(f"  END {rail}")
        text = text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():]
        obstructions += pieces
        print(f"{rail}: {len(ports)} bump ports on M9", file=sys.stderr)
    # the straps still block M9 for the die's own wires: the writer's
    # obstruction covers the whole layer, or else the straps go in
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs or "LAYER M9 ;" not in obs.group(1):
        shapes = "".join("     RECT  %.3f %.3f %.3f %.3f ;\n" % piece for piece in obstructions)
        if obs:
            text = text[:obs.start(1)] + "    LAYER M9 ;\n" + shapes + text[obs.start(1):]
        else:
            text = re.sub(r"^END (\S+)\n", lambda m: "  OBS\n    LAYER M9 ;\n" + shapes + "  END\n" + m.group(0),
                          text, count=1, flags=re.M)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
