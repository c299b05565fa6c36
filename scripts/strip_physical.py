#!/usr/bin/env python3
"""A routed netlist for simulation: without its fillers, taps and decaps,
which carry no logic. --cut-chain also ties the SI pin of the first scan flop
to 0, or that of the named instance with --cut-chain=INSTANCE, a planted
defect for the scan shift check.

usage: strip_physical.py [--cut-chain[=INSTANCE]] NETLIST.v > OUT.v
"""
import re
import sys

args = sys.argv[1:]
option, _, instance = (args[0] if args else "").partition("=")
cut = option == "--cut-chain"
if cut:
    args = args[1:]
if len(args) != 1:
    sys.exit(__doc__)
text = open(args[0]).read()
text = re.sub(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+[^;]*;\s*\n", "", text, flags=re.M)
if cut and instance:
    cell = re.search(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(([^;]*);", text, flags=re.M)
    if not cell or ".SI(" not in cell.group(1):
        sys.exit(f"strip_physical: no scan flop {instance} to cut")
    body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", cell.group(1), count=1)
    text = text[:cell.start(1)] + body + text[cell.end(1):]
elif cut:
    text, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)
    if not count:
        sys.exit("strip_physical: no scan flop to cut")
sys.stdout.write(text)
