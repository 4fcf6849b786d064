#!/usr/bin/env python3
"""Outlines each spare group of a placed DEF on the layout picture drawn from it."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*- spare_(g\d+)_\S+ (\S+) .*\( (-?\d+) (-?\d+) \)")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    die = None
    groups = defaultdict(list)
    inside = False
    with open(path) as handle:
        for line in handle:
            if match := DIEAREA.match(line):
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and " spare_" in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"{path}: can't read {line.strip()!r}")
                groups[match.group(1)].append((int(match.group(3)), int(match.group(4))))
    if die is None or not groups:
        sys.exit(f"{path}: no die area or no spare groups")
    return die, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    arguments = parser.parse_args()
    die, groups = read_def(arguments.def_file)

    # The picture holds the die inside a dark margin; the die is what is not
    # margin.
    trim = subprocess.run(["convert", arguments.image, "-fuzz", "2%", "-trim", "-format", "%w %h %X %Y", "info:"],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height, left, top = (int(value.lstrip("+")) for value in trim)
    x0, y0, x1, y1 = die
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)
    if abs(scale_x / scale_y - 1) > 0.02:
        sys.exit(f"{arguments.image}: the picture's die ({width} x {height}) does not match the DEF's")

    margin = 3.0 * 1000  # 3 um around the group's cells, in DEF units at 1000 a micron
    draws = []
    for cells in groups.values():
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        left_px = left + (min(xs) - margin - x0) * scale_x
        right_px = left + (max(xs) + margin - x0) * scale_x
        top_px = top + (y1 - max(ys) - margin) * scale_y
        bottom_px = top + (y1 - min(ys) + margin) * scale_y
        draws.append(f"rectangle {left_px:.0f},{top_px:.0f} {right_px:.0f},{bottom_px:.0f}")
    subprocess.run(["convert", arguments.image, "-fill", "none", "-stroke", "#ff2020", "-strokewidth", "8",
                    "-draw", " ".join(draws), arguments.image], check=True)
    print(f"{len(groups)} spare groups outlined on {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
