#!/usr/bin/env python3
"""Sums the top's own standard-cell power by the kinds of make cell-counts,
from the per-cell report of scripts/power_by_kind.tcl. Every cell must have
its row, or the sum fails."""

import argparse
import sys

from cell_counts import NAMED


def kind_of(name):
    for pattern, kind in NAMED:
        if pattern.search(name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_power -instances output")
    parser.add_argument("--cells", type=int, required=True, help="cells that the report must list")
    args = parser.parse_args()
    sums = {}
    rows = 0
    with open(args.report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            try:
                total = float(fields[3])
            except ValueError:
                continue
            kind = kind_of(fields[4])
            power, count = sums.get(kind, (0.0, 0))
            sums[kind] = (power + total, count + 1)
            rows += 1
    if rows != args.cells:
        print(f"FAIL {rows} rows in {args.report} for {args.cells} cells")
        return 1
    print(f"{'kind':<20} {'cells':>7} {'mW':>9}")
    for kind, (power, count) in sorted(sums.items(), key=lambda item: -item[1][0]):
        print(f"{kind:<20} {count:>7} {power * 1e3:>9.4f}")
    print(f"{'top own':<20} {rows:>7} {sum(p for p, _ in sums.values()) * 1e3:>9.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
