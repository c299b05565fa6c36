#!/usr/bin/env python3
"""Judge the worst slacks that the flow's timer computed against a limit.

  slack_check.py PREFIX COUNT FILE [--limit-ps PS]

The timing scripts print, beside the figures rounded for reading, one line
of exact slacks per mode and corner, each figure in seconds as the timer
holds it (Tcl's %.17g, which reads back to the same double):

  flat exact 5_eco func fast: setup 1.4659e-10 s, hold -3.9672851562499997e-15 s

The check takes the lines that start with PREFIX, needs COUNT of them, and
reads every figure that stands before a unit token "s" ("s," or "s;" too).
A figure may be "none" (no path through the cells asked for). It fails on a
figure below the limit (0 ps unless --limit-ps is given), on a line that
holds no figure, on a figure that is not a number, and on a count other than
COUNT, and prints the worst figure in ps with every digit it has.
"""
import math
import sys


def figures(line):
    """(name, value) pairs of one line, value None for 'none'; raise on junk."""
    body = line.split(":", 1)
    if len(body) != 2:
        raise ValueError("no ':' before the figures")
    tokens = body[1].replace(",", " ").replace(";", " ").split()
    found = []
    for i, token in enumerate(tokens):
        if token != "s":
            continue
        if i < 2:
            raise ValueError("a unit with no figure before it")
        text, name = tokens[i - 1], tokens[i - 2]
        if text == "none":
            found.append((name, None))
            continue
        value = float(text)
        if math.isnan(value):
            raise ValueError("a figure that is not a number")
        found.append((name, value))
    if not found:
        raise ValueError("no figure")
    return found


def main(argv):
    args = list(argv[1:])
    limit_ps = 0.0
    if "--limit-ps" in args:
        at = args.index("--limit-ps")
        limit_ps = float(args[at + 1])
        del args[at:at + 2]
    if len(args) != 3:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    prefix, count, path = args[0], int(args[1]), args[2]
    limit = limit_ps * 1e-12
    lines = [l.rstrip("\n") for l in open(path) if l.startswith(prefix)]
    bad = False
    worst = None
    for line in lines:
        try:
            found = figures(line)
        except ValueError as err:
            print(f"MISS unparsed line ({err}): {line}")
            bad = True
            continue
        for name, value in found:
            if value is None:
                continue
            if worst is None or value < worst[0]:
                worst = (value, name, line.split(":", 1)[0])
            if value < limit:
                print(f"MISS {line.split(':', 1)[0]}: {name} {value * 1e12:.6g} ps, under {limit_ps:g} ps")
                bad = True
    if len(lines) != count:
        print(f"MISS {len(lines)} lines start with '{prefix}', {count} expected")
        bad = True
    if worst is None:
        print("MISS no figure read")
        return 1
    verdict = "MISS" if bad else "pass"
    print(f"{verdict} {len(lines)} lines, worst {worst[1]} {worst[0] * 1e12:.6g} ps ({worst[2]}), limit {limit_ps:g} ps")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
