#!/usr/bin/env python3
"""Sort the failing setup endpoints of sign-off timing runs into path classes."""
import argparse
import re
import sys

CLASSES = [
    ("north", re.compile(r"^(fab_|prb_)")),
    ("south", re.compile(r"^(axi_|rst_cfg_n)")),
    ("west", re.compile(r"^(rel_req_|swp_|rst_core_n)")),
    ("east", re.compile(r"^(dgc_|wbk_)")),
    ("band", re.compile(r"^(tok_|stat_|rst_sync_n|rel_hold)")),
    ("scan", re.compile(r"^scan_")),
]


def port_class(pin):
    for name, pattern in CLASSES:
        if pattern.match(pin):
            return name
    return None


def path_class(start, end):
    for pin in (start, end):
        if "/" not in pin:
            found = port_class(pin)
            if found:
                return found + (" in" if pin == start else " out")
    tile = re.compile(r"^u_tile_\d+/(\w+)")
    for pin in (start, end):
        match = tile.match(pin)
        if match and not match.group(1).startswith("clk"):
            found = port_class(match.group(1)) or "other"
            return "tile pin, " + found
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="+", help="LABEL=timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()
    for item in args.tsv:
        label, path = item.split("=", 1)
        rows = {}
        count = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
                    continue
                count += 1
                rows.setdefault(path_class(fields[6], fields[5]), []).append((float(fields[4]), fields[6], fields[5]))
        if count == 0:
            sys.exit(f"{path}: no setup slack rows")
        failing = sum(1 for paths in rows.values() for slack, _, _ in paths if slack < 0)
        print(f"{label}: {failing} of {count} setup endpoints fail")
        for name, paths in sorted(rows.items(), key=lambda item: min(item[1])[0]):
            paths.sort()
            missed = [slack for slack, _, _ in paths if slack < 0]
            print(f"  {name:28s} worst {paths[0][0] * 1000:7.1f} ps, {len(missed):5d} of {len(paths):5d} fail, "
                  f"total {sum(missed) * 1000:8.1f} ps")
            for slack, start, end in paths[:args.worst] if missed else []:
                print(f"      {slack * 1000:7.1f} ps  {start} -> {end}")


if __name__ == "__main__":
    main()
