import argparse
import re

import netlist


def clock_source(net, drivers, flat, cells, limit=64):
    # Walk back through buffers and inverters to the cell or port that drives the net.
    for _ in range(limit):
        if net not in drivers:
            return "port" if net in flat.ports.values() else "undriven"
        path, pin = drivers[net]
        cell = cells[flat.leaves[path][0]]
        if cell.is_clock_gate() and pin == cell.gate_output:
            return "gate"
        if not cell.buffer_kind():
            return "logic"
        net = flat.leaves[path][1].get(cell.inputs()[0])
        if net is None:
            return "undriven"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=95.0, help="least share of gated flops, percent")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (default: the kit's TT libraries)")
    parser.add_argument("--list", help="write the ungated flops to this file")
    parser.add_argument("netlists", nargs="+", help="Verilog or DEF netlists of the top and its partitions")
    options = parser.parse_args()

    cells = netlist.read_liberty(options.lib or netlist.kit_libraries())
    flat = netlist.Flat(netlist.read_netlists(options.netlists), options.top)
    drivers = flat.drivers(cells)

    unknown = sorted({cell for cell, pins, level in flat.leaves.values()
                      if cell not in cells and not cell.startswith("fakeram")
                      and not re.search(r"(TAPCELL|FILLER|DECAP)", cell)})
    if unknown:
        netlist.fail(f"cells without Liberty: {' '.join(unknown[:8])}")

    # FLOPS BY LEVEL
    totals = {}
    ungated = []
    for path, (name, pins, level) in flat.leaves.items():
        cell = cells.get(name)
        if cell is None or not cell.is_flop():
            continue
        clock_pins = re.findall(r"\w+", cell.state[2].get("clocked_on", ""))
        if len(clock_pins) != 1 or clock_pins[0] not in pins:
            netlist.fail(f"flop {path} has no connected clock pin")
        source = clock_source(pins[clock_pins[0]], drivers, flat, cells)
        # flops, gated flops, spare flops, gated spare flops
        count = totals.setdefault(level, [0, 0, 0, 0])
        spare = path.rsplit("/", 1)[-1].startswith("spare_")
        count[0] += 1
        count[2] += spare
        if source == "gate":
            count[1] += 1
            count[3] += spare
        else:
            ungated.append(f"{path} {name} {source}")

    if not totals:
        netlist.fail("no flops found")
    if options.list:
        with open(options.list, "w") as file:
            file.write("\n".join(sorted(ungated)) + "\n")

    # FIGURES
    # Each level counts its own flops in every copy, and the gates above it.
    # The spare flops' clocks are tied, so they count as ungated; the share
    # is judged with and without them.
    status = 0
    rows = sorted(totals.items(), key=lambda item: item[0] != options.top)
    rows.append(("design", [sum(c[index] for c in totals.values()) for index in range(4)]))
    for level, (flops, gated, spares, spare_gated) in rows:
        for label, count, on in (("", flops, gated), (" without spares", flops - spares, gated - spare_gated)):
            share = 100.0 * on / count
            verdict = "PASS" if share >= options.limit else "FAIL"
            if verdict == "FAIL":
                status = 1
            print(f"{verdict} gated flops {level}{label} {share:.2f}% ({on} of {count}), limit >= {options.limit:g}%")
    return status


if __name__ == "__main__":
    netlist.run(main)
