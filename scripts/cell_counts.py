#!/usr/bin/env python3
"""Counts the placed cells of each level by kind, from the final DEF files."""

import argparse
import re
import sys

KINDS = ["logic", "port buffers", "repair buffers", "hold buffers", "clock tree",
         "taps", "fill", "memories", "partitions"]

# Instance names that the layout steps give their own cells.
NAMED = [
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
    args = parser.parse_args()

    part = count(args.part)
    top = count(args.top)
    if top["partitions"] != args.copies:
        sys.exit(f"{args.top}: {top['partitions']} partitions, expected {args.copies}")
    whole = {kind: top[kind] + args.copies * part[kind] for kind in KINDS if kind != "partitions"}

    print(f"{'kind':16} {'ctr_part':>9} {'ctr_top own':>12} {'whole block':>12}")
    for kind in KINDS:
        if kind == "partitions":
            continue
        print(f"{kind:16} {part[kind]:9d} {top[kind]:12d} {whole[kind]:12d}")
    placed = [k for k in KINDS if k not in ("taps", "fill", "memories", "partitions")]
    for label, kinds in (("cells", placed), ("with taps", placed + ["taps"]),
                         ("with taps, fill", placed + ["taps", "fill"])):
        values = [sum(level[k] for k in kinds) for level in (part, top, whole)]
        print(f"{label:16} {values[0]:9d} {values[1]:12d} {values[2]:12d}")


if __name__ == "__main__":
    main()
