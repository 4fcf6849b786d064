#!/usr/bin/env python3
"""Counts the placed cells of each level by kind, from the final DEF files, and
holds the whole block's placed cells to their ceiling."""

import argparse
import re
import sys

import pending

KINDS = ["logic", "spares", "port buffers", "repair buffers", "hold buffers", "ECO hold cells",
         "ECO other cells", "clock tree", "taps", "fill", "memories", "partitions"]

# Instance names that the layout steps give their own cells. Every cell that
# the ECO stage adds is named eco_, whatever the repair that made it.
NAMED = [
    (re.compile(r"^eco_hold"), "ECO hold cells"),
    (re.compile(r"^eco_"), "ECO other cells"),
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(clkbuf|clkload|cts_|clk_)"), "clock tree"),
    (re.compile(r"^hold\d"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|wire|scan_en_buffer|scan_out_buffer_)"),
     "repair buffers"),
]
PLACED = [kind for kind in KINDS if kind not in ("taps", "fill", "memories", "partitions")]
SUMS = [
    ("cells", PLACED),
    ("cells without spares", [kind for kind in PLACED if kind != "spares"]),
    ("with taps", PLACED + ["taps"]),
    ("with taps, fill", PLACED + ["taps", "fill"]),
    ("hold cells, all stages", ["hold buffers", "ECO hold cells"]),
    ("ECO stage cells", ["ECO hold cells", "ECO other cells"]),
]


def kind_of(name, master):
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("fakeram"):
        return "memories"
    if master == "ctr_part":
        return "partitions"
    for pattern, kind in NAMED:
        if pattern.match(name):
            return kind
    return "logic"


def count(path):
    counts = dict.fromkeys(KINDS, 0)
    declared = None
    seen = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                counts[kind_of(fields[1], fields[2])] += 1
                seen += 1
    if declared is None or seen != declared:
        sys.exit(f"{path}: COMPONENTS declares {declared}, read {seen}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", help="final DEF of ctr_part")
    parser.add_argument("--top", help="final DEF of ctr_top")
    parser.add_argument("--part-cells", type=int,
                        help="placed cells of one partition, spares included, for a run on the top alone")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--cells-block", type=int, default=145000,
                        help="most placed cells in the whole block, spares included")
    parser.add_argument("--pending", help="the project's pending list; a miss that its row holds is printed as open")
    args = parser.parse_args()
    if not args.part and not args.top:
        parser.error("give --part, --top or both")
    if args.part_cells is not None and (args.part or not args.top):
        parser.error("--part-cells goes with --top alone")
    if args.top and not args.part and args.part_cells is None:
        parser.error("the top alone needs --part-cells to judge the whole block")
    try:
        pending_list = pending.PendingList(args.pending, "cells")
    except pending.Unreadable as error:
        sys.exit(str(error))

    # LEVELS
    columns = []
    part = count(args.part) if args.part else None
    top = count(args.top) if args.top else None
    if part:
        columns.append(("ctr_part", part))
    if top:
        if top["partitions"] != args.copies:
            sys.exit(f"{args.top}: {top['partitions']} partitions, expected {args.copies}")
        columns.append(("ctr_top own", top))
    if part and top:
        columns.append(("whole block", {kind: top[kind] + args.copies * part[kind] for kind in KINDS}))
    elif part:
        columns.append((f"{args.copies} partitions", {kind: args.copies * part[kind] for kind in KINDS}))

    # TABLE
    print(f"{'kind':24}" + "".join(f" {title:>12}" for title, _ in columns))
    for kind in KINDS:
        if kind != "partitions":
            print(f"{kind:24}" + "".join(f" {level[kind]:12d}" for _, level in columns))
    for label, kinds in SUMS:
        print(f"{label:24}" + "".join(f" {sum(level[k] for k in kinds):12d}" for _, level in columns))

    # CEILING
    # A partition alone is judged on its copies, which the whole block must
    # hold before the top adds a cell of its own.
    if part and top:
        label = "placed cells, whole block"
        cells = sum(columns[-1][1][k] for k in PLACED)
    elif part:
        label = f"placed cells, {args.copies} partitions without the top"
        cells = args.copies * sum(part[k] for k in PLACED)
    else:
        label = f"placed cells, whole block with {args.part_cells:,} a partition"
        cells = sum(top[k] for k in PLACED) + args.copies * args.part_cells
    # The count is the same at every grade and mode. The partition alone gives
    # a lower bound, which cannot show that the block's row is stale, so rows
    # that it does not break are judged with the top.
    key = "cells-block-placed"
    misses = cells > args.cells_block
    verdict, note = "PASS", ""
    if misses or top:
        verdict, note = pending_list.judge(key, misses, [(cells, "cells", True)])
    print()
    print(f"{verdict} {label} {cells:,}, at most {args.cells_block:,}{', ' + note if note else ''} ({key})")
    strays = pending_list.strays(lambda key: True) if top else []
    for text in strays:
        print(f"FAIL {text}")
    return 1 if verdict == "FAIL" or strays else 0


if __name__ == "__main__":
    sys.exit(main())
