#!/usr/bin/env python3
"""M6 use over each line-buffer bank, read from the routed DEF."""

import os
import re
import sys
from pathlib import Path

DEF = Path(os.environ.get("CHECK_DEF") or "build/trap_engine/7_final.def")
REPORTS = Path(os.environ.get("CHECK_REPORTS") or "build/checks")
BANK_MASTER = "fakeram_256x64"
BANK_WIDTH = 16.72
BANK_HEIGHT = 42.0
READ_BAND = 18.2
M6_PITCH = 0.064
PLANES = "CMYKD"


def fail(message):
    print(f"FAIL m6_budget: {message}")
    sys.exit(1)


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"no {section} section in {DEF}")
    return [part.strip() for part in re.split(r"\n\s*- ", match[1]) if part.strip()]


def segments(body, layer_wanted):
    """Horizontal and vertical pieces of routed wiring on one layer: (x0, y0, x1, y1) in DEF units."""
    pieces = []
    for route in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", body)[1:]:
        tokens = route.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer != layer_wanted:
            continue
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if None in (x, y):
                    fail(f"unparsed point in: {route[:120]}")
                points.append((x, y))
                index = tokens.index(")", index) + 1
            elif tokens[index] in ("+", ";"):
                break
            else:
                index += 1
        pieces += [(*first, *second) for first, second in zip(points, points[1:])]
    return pieces


def main():
    if not DEF.is_file():
        fail(f"missing input {DEF}")
    text = DEF.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS line")
    scale = int(units[1])

    banks = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        if len(words) > 1 and words[1] == BANK_MASTER:
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
            if not placed:
                fail(f"bank {words[0]} is not placed")
            name = words[0].replace("\\", "")
            where = re.search(r"g_plane\[(\d)\]\.g_slot\[(\d)\]", name)
            if not where:
                fail(f"cannot read plane and slot from {name}")
            x, y = int(placed[1]) / scale, int(placed[2]) / scale
            banks.append((PLANES[int(where[1])] + where[2], x, y, placed[3]))
    if len(banks) != 20:
        fail(f"found {len(banks)} banks, expected 20")

    signal = []
    for item in statements(text, "NETS"):
        signal += segments(item, "M6")
    power = []
    for item in statements(text, "SPECIALNETS"):
        for route in re.finditer(r"(?:ROUTED|NEW) M6 (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", item):
            width = int(route[1])
            x0 = int(route[2])
            y = int(route[3])
            x1 = x0 if route[4] == "*" else int(route[4])
            if route[5] != "*" and int(route[5]) != y:
                fail(f"M6 supply wire that is not horizontal: {route[0]}")
            power.append((min(x0, x1), max(x0, x1), y - width / 2, y + width / 2))

    lines = [f"M6 over the banks, from {DEF}", "",
             f"{'bank':<6} {'x um':>8} {'y um':>8} {'orient':>6} {'tracks used':>12} {'in read band':>13} "
             f"{'band tracks':>12} {'power in band':>14}"]
    failures = []
    band_tracks = int(READ_BAND / M6_PITCH)
    for name, x, y, orient in sorted(banks):
        left, right = x * scale, (x + BANK_WIDTH) * scale
        bottom, top = y * scale, (y + BANK_HEIGHT) * scale
        band_top = (y + READ_BAND) * scale
        tracks = {piece[1] for piece in signal
                  if piece[1] == piece[3] and bottom <= piece[1] <= top
                  and min(piece[0], piece[2]) < right and max(piece[0], piece[2]) > left}
        in_band = {track for track in tracks if track <= band_top}
        power_in_band = [stripe for stripe in power
                         if stripe[0] < right and stripe[1] > left
                         and stripe[3] > bottom and stripe[2] < band_top]
        lines.append(f"{name:<6} {x:8.2f} {y:8.2f} {orient:>6} {len(tracks):12d} {len(in_band):13d} "
                     f"{band_tracks:12d} {len(power_in_band):14d}")
        if len(in_band) > band_tracks:
            failures.append(f"bank {name}: {len(in_band)} M6 tracks in a read band of {band_tracks}")
        if power_in_band:
            failures.append(f"bank {name}: {len(power_in_band)} M6 supply stripes in its read band")
    if not signal:
        failures.append("no routed M6 signal wire in the DEF")

    REPORTS.mkdir(parents=True, exist_ok=True)
    (REPORTS / "m6_budget.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL m6_budget: {failure}")
    if failures:
        sys.exit(1)
    print("PASS m6_budget")


if __name__ == "__main__":
    main()
