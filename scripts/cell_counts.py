#!/usr/bin/env python3
"""Counts the placed cells of each level by kind, from the final DEF files, and
holds the hold buffers and the whole block's placed cells to their ceilings."""

import argparse
import re
import sys

KINDS = ["logic", "spares", "port buffers", "repair buffers", "hold buffers", "clock tree",
         "taps", "fill", "memories", "partitions"]

# Instance names that the layout steps give their own cells.
NAMED = [
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(clkbuf|clkload|cts_|clk_)"), "clock tree"),
    (re.compile(r"^hold\d"), "hold buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|wire|scan_en_buffer|scan_out_buffer_|eco_)"),
     "repair buffers"),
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
    parser.add_argument("--part", required=True, help="final DEF of ctr_part")
    parser.add_argument("--top", required=True, help="final DEF of ctr_top")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--hold-part", type=int, default=1213, help="most hold buffers in a partition")
    parser.add_argument("--hold-top", type=int, default=5000, help="most hold buffers of the top's own")
    parser.add_argument("--hold-block", type=int, default=6413, help="most hold buffers in the whole block")
    parser.add_argument("--cells-block", type=int, default=145000,
                        help="most placed cells in the whole block, spares included")
    parser.add_argument("--pending", help="the project's pending list; a miss under its key is printed as open")
    args = parser.parse_args()
    pending = set()
    if args.pending:
        with open(args.pending) as handle:
            pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    part = count(args.part)
    top = count(args.top)
    if top["partitions"] != args.copies:
        sys.exit(f"{args.top}: {top['partitions']} partitions, expected {args.copies}")
    whole = {kind: top[kind] + args.copies * part[kind] for kind in KINDS if kind != "partitions"}

    print(f"{'kind':22} {'ctr_part':>9} {'ctr_top own':>12} {'whole block':>12}")
    for kind in KINDS:
        if kind == "partitions":
            continue
        print(f"{kind:22} {part[kind]:9d} {top[kind]:12d} {whole[kind]:12d}")
    placed = [k for k in KINDS if k not in ("taps", "fill", "memories", "partitions")]
    rows = (("cells", placed), ("cells without spares", [k for k in placed if k != "spares"]),
            ("with taps", placed + ["taps"]), ("with taps, fill", placed + ["taps", "fill"]))
    for label, kinds in rows:
        values = [sum(level[k] for k in kinds) for level in (part, top, whole)]
        print(f"{label:22} {values[0]:9d} {values[1]:12d} {values[2]:12d}")

    # CEILINGS
    cells = sum(whole[k] for k in placed)
    limits = [("hold-buffers-part", "hold buffers, ctr_part", part["hold buffers"], args.hold_part),
              ("hold-buffers-top", "hold buffers, ctr_top own", top["hold buffers"], args.hold_top),
              ("hold-buffers-block", "hold buffers, whole block", whole["hold buffers"], args.hold_block),
              ("placed-cells-block", "placed cells, whole block", cells, args.cells_block)]
    failed = 0
    print()
    for key, label, value, limit in limits:
        verdict = "PASS" if value <= limit else "OPEN" if key in pending else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {label} {value:,}, at most {limit:,} ({key})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
