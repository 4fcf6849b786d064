import argparse
import re

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of instances, percent")
    parser.add_argument("netlists", nargs="+", help="Verilog or DEF netlists of the top and its partitions")
    options = parser.parse_args()

    flat = netlist.Flat(netlist.read_netlists(options.netlists), options.top)

    # COUNT BY LEVEL
    # Fill, tap and decap cells carry no logic and are left out of both counts.
    counts = {}
    for cell, pins, level in flat.leaves.values():
        if re.search(r"(TAPCELL|FILLER|DECAP)", cell) or cell.startswith("fakeram"):
            continue
        vt = netlist.vt_of(cell)
        if vt is None:
            netlist.fail(f"cell {cell} has no threshold voltage suffix")
        count = counts.setdefault(level, {})
        count[vt] = count.get(vt, 0) + 1

    if not counts:
        netlist.fail("no standard cells found")

    # FIGURES
    # Each level counts its cells in every copy.
    status = 0
    rows = sorted(counts.items(), key=lambda item: item[0] != options.top)
    design = {}
    for level, count in rows:
        for vt, number in count.items():
            design[vt] = design.get(vt, 0) + number
    rows.append(("design", design))
    for level, count in rows:
        total = sum(count.values())
        slvt = count.get("SLVT", 0)
        share = 100.0 * slvt / total
        verdict = "PASS" if share <= options.limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        mix = ", ".join(f"{vt} {count[vt]}" for vt in sorted(count))
        print(f"{verdict} SLVT share {level} {share:.2f}% ({slvt} of {total}; {mix}), limit <= {options.limit:g}%")
    return status


if __name__ == "__main__":
    netlist.run(main)
