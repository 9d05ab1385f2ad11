#!/usr/bin/env python3
"""Routed length of every net in a DEF, in um: one 'name length' line each."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        print(f"net_lengths: missing input {sys.argv[1:]}", file=sys.stderr)
        return 1
    text = Path(sys.argv[1]).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        print("net_lengths: no UNITS or NETS section", file=sys.stderr)
        return 1
    scale = int(units[1])
    for item in re.split(r"\n\s*- ", section[1]):
        item = item.strip()
        if not item:
            continue
        name = item.split()[0].replace("\\", "")
        total = 0
        for route in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
            points = []
            for x, y in re.findall(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", route.split("+")[0].split(";")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            total += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        print(name, f"{total / scale:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
