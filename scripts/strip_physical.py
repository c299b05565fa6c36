#!/usr/bin/env python3
"""A routed netlist for simulation: without its fillers, taps and decaps,
which carry no logic. --cut-chain also ties the SI pin of the first scan flop
to 0, a planted defect for the scan shift check.

usage: strip_physical.py [--cut-chain] NETLIST.v > OUT.v
"""
import re
import sys

args = sys.argv[1:]
cut = args[:1] == ["--cut-chain"]
if cut:
    args = args[1:]
if len(args) != 1:
    sys.exit(__doc__)
text = open(args[0]).read()
text = re.sub(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+[^;]*;\s*\n", "", text, flags=re.M)
if cut:
    text, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)
    if not count:
        sys.exit("strip_physical: no scan flop to cut")
sys.stdout.write(text)
