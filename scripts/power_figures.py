import argparse
import json
import re

import netlist
import pending

POWER_KEYS = ("standard_cell_w", "macro_w", "standard_cell_leakage_w", "macro_leakage_w", "spare_w",
              "spare_leakage_w")
RAILS = ("VDD", "VSS")
# Level names in the keys of the pending list (block for both levels together)
LEVEL_KEYS = {"ctr_top": "top", "ctr_part": "part"}


def read_power(path):
    figures = {}
    with netlist.open_text(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            try:
                name, value = words
                figures[name] = float(value)
            except ValueError:
                netlist.fail(f"{path} line {number} is not a figure: {line.strip()}")
    for key in POWER_KEYS:
        if key not in figures:
            netlist.fail(f"{path} gives no {key}")
    return figures


def read_voltage(paths):
    voltages = {}
    for path in paths:
        with netlist.open_text(path) as file:
            for line in file:
                match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
                if match:
                    voltages[path] = float(match.group(1))
                    break
        if path not in voltages:
            netlist.fail(f"{path} gives no nom_voltage")
    if len(set(voltages.values())) != 1:
        netlist.fail(f"the libraries disagree on nom_voltage: {sorted(set(voltages.values()))}")
    return voltages[paths[0]]


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def read_bumps(path):
    counts = dict.fromkeys(RAILS, 0)
    with netlist.open_text(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not is_number(words[0]) or not is_number(words[1]) or words[2] not in counts:
                netlist.fail(f"{path} line {number} is not a bump (x y net): {line.strip()}")
            counts[words[2]] += 1
    for rail, count in counts.items():
        if count == 0:
            netlist.fail(f"{path} has no {rail} bump")
    return counts


def read_drop(level, path):
    with netlist.open_text(path) as file:
        report = json.load(file)
    if report.get("top") != level:
        netlist.fail(f"{path} is the sign-off report of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    drop = figures.get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        netlist.fail(f"{path} gives no figure ir_drop_pct")
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0.0:
        netlist.fail(f"{path} gives no positive figure power_mw")
    return float(drop), float(power)


def pairs(entries, option):
    result = {}
    for entry in entries:
        key, separator, value = entry.partition("=")
        if not separator or not key or not value:
            netlist.fail(f"{option} takes NAME=FILE, not {entry}")
        result[key] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="power figures of the full-load window at TT")
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--leakage", action="append", default=[], help="CORNER=figures of the full-load window")
    parser.add_argument("--liberty", action="append", required=True, help="TT Liberty of the standard cells")
    parser.add_argument("--bumps", required=True, help="bump table: x y net")
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=sign-off report.json")
    parser.add_argument("--load-factor", type=float, default=1.25, help="times full-load power for the currents")
    parser.add_argument("--drop-budget", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--share", action="append", default=[],
                        help="LEVEL=percent of the supply that the level's drop may take at the load factor")
    parser.add_argument("--grade", required=True, help="the speed grade of the power runs")
    parser.add_argument("--pending", help="the project's pending list; a miss that its row holds is printed as open")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    windows = {"full_load": read_power(options.workload), "quarter_load": read_power(options.quarter),
               "idle": read_power(options.idle)}
    corners = {name: read_power(path) for name, path in pairs(options.leakage, "--leakage").items()}
    corners["TT"] = windows["full_load"]
    for corner in ("SS", "FF"):
        if corner not in corners:
            netlist.fail(f"no leakage figures at {corner}")
    voltage = read_voltage(options.liberty)
    bumps = read_bumps(options.bumps)
    reports = pairs(options.signoff, "--signoff")
    if not reports:
        netlist.fail("no sign-off report")
    shares = {}
    for level, text in pairs(options.share, "--share").items():
        if level not in LEVEL_KEYS:
            netlist.fail(f"--share names {level}, which has no key in the pending list")
        if not is_number(text) or float(text) <= 0.0:
            netlist.fail(f"--share {level}={text} is not a positive percentage")
        shares[level] = float(text)
    for level in reports:
        if level not in shares:
            netlist.fail(f"no --share for {level}")
    if sum(shares.values()) > options.drop_budget + 1e-9:
        netlist.fail(f"the shares add up to {sum(shares.values()):g}%, above the {options.drop_budget:g}% budget")
    try:
        pending_list = pending.PendingList(options.pending, "drop")
    except pending.Unreadable as error:
        netlist.fail(str(error))

    figures = []
    for window, power in windows.items():
        figures.append((f"cells_{window}", power["standard_cell_w"] * 1e3, "mW"))
        figures.append((f"macros_{window}", power["macro_w"] * 1e3, "mW"))
        figures.append((f"cells_{window}_without_spares", (power["standard_cell_w"] - power["spare_w"]) * 1e3, "mW"))
    for corner in ("SS", "TT", "FF"):
        figures.append((f"cells_leakage_{corner}", corners[corner]["standard_cell_leakage_w"] * 1e3, "mW"))
        figures.append((f"macros_leakage_{corner}", corners[corner]["macro_leakage_w"] * 1e3, "mW"))
        figures.append((f"cells_leakage_{corner}_without_spares",
                        (corners[corner]["standard_cell_leakage_w"] - corners[corner]["spare_leakage_w"]) * 1e3, "mW"))

    # CURRENTS
    full = windows["full_load"]["standard_cell_w"] + windows["full_load"]["macro_w"]
    if full <= 0.0:
        netlist.fail("full-load power is not positive")
    peak = options.load_factor * full
    current = peak / voltage
    figures.append(("load_factor", options.load_factor, "x"))
    figures.append(("peak_power", peak * 1e3, "mW"))
    figures.append(("supply_TT", voltage, "V"))
    for rail in RAILS:
        figures.append((f"current_{rail}", current * 1e3, "mA"))
        figures.append((f"bumps_{rail}", bumps[rail], "count"))
        figures.append((f"current_per_bump_{rail}", current * 1e3 / bumps[rail], "mA"))

    # STATIC DROP
    # Static drop is linear in current. The top's sign-off run takes its own
    # power for the whole block, so where that is below the budget's load,
    # both levels' drops are scaled up by the ratio; they are never scaled
    # down.
    figures.append(("drop_budget", options.drop_budget, "%"))
    drops = {level: read_drop(level, path) for level, path in reports.items()}
    if "ctr_top" not in drops:
        netlist.fail("no sign-off report of ctr_top, whose power covers the whole block")
    scale = max(1.0, peak * 1e3 / drops["ctr_top"][1])
    figures.append(("drop_signoff_power", drops["ctr_top"][1], "mW"))
    figures.append(("drop_scale", scale, "x"))
    for level, (drop, power) in drops.items():
        figures.append((f"drop_{level}_signoff", drop, "%"))
        figures.append((f"drop_{level}", drop * scale, "%"))
        figures.append((f"drop_{level}_budget_share", 100.0 * drop * scale / options.drop_budget, "%"))
        figures.append((f"drop_{level}_share", shares[level], "%"))
    total = sum(drop * scale for drop, power in drops.values())
    figures.append(("drop_sum", total, "%"))

    with open(options.output, "w") as file:
        for name, value, unit in figures:
            text = str(value) if unit == "count" else f"{value:.6g}"
            file.write(f"{name} {text} {unit}\n")
    for name, value, unit in figures:
        print(f"{name} {value:.4g} {unit}")

    # DROP TARGETS
    # Each level's drop at the load factor against its share, and the levels
    # together against the whole budget.
    limits = [(LEVEL_KEYS[level], f"static drop of {level}", drop * scale, shares[level])
              for level, (drop, power) in drops.items()]
    limits.append(("block", f"static drop of {' and '.join(drops)}", total, options.drop_budget))
    failed = 0
    print()
    for level, label, value, limit in limits:
        key = f"drop-{level}-{options.grade}-func-static"
        verdict, note = pending_list.judge(key, value > limit, [(value, "%", True)])
        failed += verdict == "FAIL"
        print(f"{verdict} {label} {value:.3f}% at {options.load_factor:g} times full load, "
              f"at most {limit:g}%{', ' + note if note else ''} ({key})")
    for text in pending_list.strays(lambda key: pending.grade_of(key) == options.grade):
        failed += 1
        print(f"FAIL {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    netlist.run(main)
