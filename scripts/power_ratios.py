import argparse

import netlist
import pending


def read_figures(path):
    figures = {}
    with netlist.open_text(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    if "standard_cell_w" not in figures:
        netlist.fail(f"{path} gives no standard-cell power")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="power figures of the full-load window")
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--quarter-limit", type=float, default=40.0, help="percent of full load")
    parser.add_argument("--memory-quarter-limit", type=float, default=40.0,
                        help="memory power at quarter load, percent of memory power at full load")
    parser.add_argument("--full-load-below", type=float, help="mW that full-load standard-cell power must stay below")
    parser.add_argument("--label", default="", help="netlist and parasitics, for the output")
    parser.add_argument("--grade", required=True, help="the speed grade of the power runs")
    parser.add_argument("--pending", help="the project's pending list; a miss that its row holds is printed as open")
    options = parser.parse_args()
    try:
        pending_list = pending.PendingList(options.pending, "power")
    except pending.Unreadable as error:
        netlist.fail(str(error))

    full = read_figures(options.workload)["standard_cell_w"]
    if full <= 0.0:
        netlist.fail("full-load standard-cell power is not positive")
    print(f"INFO standard-cell power at full load {full * 1e3:.4f} mW {options.label}".rstrip())

    status = 0
    if options.full_load_below is not None:
        key = f"power-block-{options.grade}-func-full-load"
        verdict, note = pending_list.judge(key, full * 1e3 >= options.full_load_below, [(full * 1e3, "mW", True)])
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} full-load standard-cell power {full * 1e3:.4f} mW, limit < {options.full_load_below:g} mW"
              f"{', ' + note if note else ''} ({key})")
    for name, path, limit in (("idle", options.idle, options.idle_limit),
                              ("quarter-load", options.quarter, options.quarter_limit)):
        power = read_figures(path)["standard_cell_w"]
        ratio = 100.0 * power / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} {name} power {ratio:.2f}% of full load ({power * 1e3:.4f} mW), limit <= {limit:g}%")

    # Each memory is clocked only on an access, so its power follows the load.
    memory_full = read_figures(options.workload).get("macro_w")
    memory_quarter = read_figures(options.quarter).get("macro_w")
    if memory_full is None or memory_quarter is None:
        netlist.fail("the power figures give no memory power")
    if memory_full <= 0.0:
        netlist.fail("full-load memory power is not positive")
    ratio = 100.0 * memory_quarter / memory_full
    limit = options.memory_quarter_limit
    verdict = "PASS" if ratio <= limit else "FAIL"
    if verdict == "FAIL":
        status = 1
    print(f"{verdict} quarter-load memory power {ratio:.2f}% of full load ({memory_quarter * 1e3:.4f} mW "
          f"against {memory_full * 1e3:.4f} mW), limit <= {limit:g}%")
    for text in pending_list.strays(lambda key: pending.grade_of(key) == options.grade):
        status = 1
        print(f"FAIL {text}")
    return status


if __name__ == "__main__":
    netlist.run(main)
