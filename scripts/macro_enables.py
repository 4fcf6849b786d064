import argparse
import re

import activity
import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="log of the same run, with its FIGURE lines")
    parser.add_argument("--run", required=True, choices=("idle", "workload", "quarter"))
    parser.add_argument("--dut", default="ctr_activity/tb/dut", help="scope of the design in the dump")
    # Cycles from a partition's lkp_valid pins to its macros' ce_in: the pin
    # register and the macro-side register. The top's linear macros are
    # enabled in the cycle in which the partitions' pins see the lookup.
    parser.add_argument("--part-latency", type=int, default=2)
    parser.add_argument("--linear-latency", type=int, default=0)
    options = parser.parse_args()

    window = {"idle": "idle", "workload": "power", "quarter": "quarter"}[options.run]
    start_ns, end_ns = activity.window_from_log(options.log, window)

    # SIGNALS
    with netlist.open_text(options.vcd) as file:
        variables, unit = activity.read_header(file)
    by_scope = {}
    for variable in variables:
        by_scope.setdefault(variable.scope, {})[variable.name] = variable
    clock = by_scope.get(options.dut, {}).get("clk")
    if clock is None:
        netlist.fail(f"no clk in scope {options.dut} of {options.vcd}")
    macros = []
    lookups = {}
    for scope, names in by_scope.items():
        if not scope.startswith(options.dut + "/"):
            continue
        path = scope[len(options.dut) + 1:].replace("\\", "")
        if "ce_in" in names and "we_in" in names:
            bank = re.findall(r"g_bank\[(\d+)\]", path)
            part = re.match(r"u_part(\d+)\b", path)
            if not bank:
                netlist.fail(f"macro {path} has no bank index")
            if "clk" not in names:
                netlist.fail(f"macro {path} has no clk")
            macros.append((path, int(part.group(1)) if part else None, int(bank[-1]),
                           names["ce_in"].code, names["we_in"].code, names["clk"].code))
        match = re.fullmatch(r"u_part(\d+)", path)
        if match and "lkp_valid" in names:
            lookups[int(match.group(1))] = names["lkp_valid"]
    if not macros:
        netlist.fail(f"no macro with ce_in and we_in under {options.dut}")
    if options.run != "idle" and 0 not in lookups:
        netlist.fail("no lkp_valid pins of u_part0 in the dump")

    # SAMPLES AT EACH RISING CLOCK EDGE
    # Values are taken from before the edge's time step, because zero-delay
    # registers change in the same step.
    codes = ({clock.code} | {m[3] for m in macros} | {m[4] for m in macros} | {m[5] for m in macros}
             | {v.code for v in lookups.values()})
    value = dict.fromkeys(codes, "x")
    start = round(start_ns * 1e6 / unit)
    end = round(end_ns * 1e6 / unit)
    samples = []
    lookup_history = []
    pending = {}
    current_time = None
    # Rising edges at each macro's clock pin, in the step of a rising edge of
    # the ungated clock (by sample) and in any other step of the window.
    macro_edges = []
    stray_edges = dict.fromkeys((m[0] for m in macros), 0)

    def close_step():
        rising = {m[0] for m in macros if pending.get(m[5]) == "1" and value[m[5]] == "0"}
        if pending.get(clock.code) == "1" and value[clock.code] == "0":
            in_window = start < current_time <= end
            lookup_history.append({part: value[v.code] for part, v in lookups.items()})
            samples.append((in_window, {m[0]: (value[m[3]], value[m[4]]) for m in macros}, len(lookup_history) - 1))
            macro_edges.append(rising)
        elif start < current_time <= end:
            for path in rising:
                stray_edges[path] += 1
        value.update(pending)
        pending.clear()

    with netlist.open_text(options.vcd) as file:
        activity.read_header(file)
        for time, code, new in activity.changes(file):
            if time != current_time:
                if current_time is not None:
                    close_step()
                current_time = time
                if time > end:
                    break
            if code in codes:
                pending[code] = new
        else:
            close_step()

    window_samples = [s for s in samples if s[0]]
    if not window_samples:
        netlist.fail(f"no clock edge in the {window} window")

    # CLOCK EDGES AT THE MACRO PINS
    # An access is ce_in high at a rising edge of the ungated clock, and it
    # must bring exactly one rising edge at the macro's clock pin in the same
    # step. Each macro's edges and accesses are also totalled over the window.
    accesses = dict.fromkeys(stray_edges, 0)
    edges = dict(stray_edges)
    unclocked = 0
    unaccessed = sum(stray_edges.values())
    for (in_window, pins, index), rising in zip(samples, macro_edges):
        if not in_window:
            continue
        for path, (ce, we) in pins.items():
            if ce == "1":
                accesses[path] += 1
            if path in rising:
                edges[path] += 1
            if ce == "1" and path not in rising:
                unclocked += 1
            elif ce != "1" and path in rising:
                unaccessed += 1
    unequal = sum(1 for path in accesses if accesses[path] != edges[path])
    clock_status = 0 if unequal == unclocked == unaccessed == 0 else 1
    clock_line = (f"{'PASS' if clock_status == 0 else 'FAIL'} {options.run} macro clock edges "
                  f"{sum(edges.values())} for {sum(accesses.values())} accesses, {unequal} macros unequal, "
                  f"{unaccessed} edges without an access, {unclocked} accesses without an edge "
                  f"({len(macros)} macros, {len(window_samples)} cycles), limit 0")

    # CHECKS
    status = clock_status
    if options.run == "idle":
        enabled = sum(1 for s in window_samples for ce, we in s[1].values() if ce != "0")
        verdict = "PASS" if enabled == 0 else "FAIL"
        print(f"{verdict} macro enables in idle cycles {enabled} "
              f"({len(macros)} macros, {len(window_samples)} cycles), limit 0")
        print(clock_line)
        return 0 if enabled == 0 and status == 0 else 1

    writes = 0
    unread = 0
    missed = 0
    enabled = 0
    for in_window, pins, index in window_samples:
        for path, part, bank, ce_code, we_code, clk_code in macros:
            ce, we = pins[path]
            latency = options.part_latency if part is not None else options.linear_latency
            source = part if part is not None else 0
            if index - latency < 0:
                netlist.fail("the dump starts too late for the lookup latency")
            valid = lookup_history[index - latency].get(source, "x")
            lookup = len(valid) > bank and valid[len(valid) - 1 - bank] == "1"
            if ce == "1":
                enabled += 1
                if we != "0":
                    writes += 1
                elif not lookup:
                    unread += 1
            elif lookup:
                missed += 1
    for label, count in (("enables that are not reads", writes),
                         ("enables without a lookup", unread),
                         ("lookups without an enable", missed)):
        verdict = "PASS" if count == 0 else "FAIL"
        if count:
            status = 1
        print(f"{verdict} {options.run} {label} {count} "
              f"({len(macros)} macros, {len(window_samples)} cycles, {enabled} enables), limit 0")
    print(clock_line)
    return status


if __name__ == "__main__":
    netlist.run(main)
