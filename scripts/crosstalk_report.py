import argparse
import json
import os
import re
import sys

import pending

LEVELS = ("ctr_part", "ctr_top")
# Level names in the keys of the pending list
LEVEL_KEYS = {"ctr_part": "part", "ctr_top": "top"}
MODES = ("func", "shift")
CHECKS = (("slow", "setup", "SS"), ("fast", "hold", "FF"))
SUMMARY_KEYS = ("level", "mode", "constraints", "corner", "check", "coupling", "factors", "wns_ps", "tns_ps",
                "failing")
# Functional-mode sessions list the scan data pins apart.
SCAN_KEYS = ("scan_data_wns_ps", "scan_data_failing")
NET_COLUMNS = ("net", "wire_um", "layers", "delta_ps", "stage_c1_ps", "stage_c2_ps", "slack_c1_ps", "slack_c2_ps",
               "slew_ps", "cap_ff")
TOP_NET_COLUMNS = ("rank", "net", "delta_ps", "wire_um", "layers", "rule", "wire_ff", "coupled_ff", "neighbours_ff")
EDGE_COLUMNS = ("copy", "edge", "layer", "net", "distance_um", "from_um", "to_um")
PIN_COLUMNS = ("pin", "layer", "edge", "depth_um", "from_um", "to_um")
COPY_COLUMNS = ("copy", "orient", "x0_um", "y0_um", "x1_um", "y1_um", "pin_nets", "open_layers",
                "supply_cover_percent")
OVER_COLUMNS = ("copy", "layer", "net", "length_um")
CROSSING_COLUMNS = ("from", "from_clock", "to", "to_clock", "entry", "capture_pin", "distance_um", "nets", "wire_um",
                    "layers", "rules", "wire_ff", "coupled_ff", "neighbours_ff")
# Neighbours that switch against a net count twice their coupling.
MILLER = 2.0


class Unreadable(Exception):
    pass


# READERS

def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: {text!r} is not a number")


def read_table(path, columns, numeric=()):
    lines = read_lines(path)
    if not lines or tuple(lines[0].split("\t")) != columns:
        raise Unreadable(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Unreadable(f"{path}:{line_number}: {len(fields)} fields, {len(columns)} expected: {line!r}")
        row = dict(zip(columns, fields))
        for column in numeric:
            if row[column] != "-":
                row[column] = number(row[column], path, line_number)
        rows.append(row)
    return rows


def read_keyed(path, keys, optional=()):
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: cut short, no end line")
    values = {}
    for line_number, line in enumerate(lines[:-1], start=1):
        key, _, value = line.partition(" ")
        if (key not in keys and key not in optional) or key in values or not value:
            raise Unreadable(f"{path}:{line_number}: can't read {line!r}")
        values[key] = value
    missing = [key for key in keys if key not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return values


def read_summary(path, level, mode, corner, check, coupling):
    values = read_keyed(path, SUMMARY_KEYS, SCAN_KEYS if mode == "func" else ())
    if mode == "func" and not all(key in values for key in SCAN_KEYS):
        raise Unreadable(f"{path}: no scan data figures in functional mode")
    expected = {"level": level, "mode": mode, "corner": corner, "check": check, "coupling": coupling}
    for key, value in expected.items():
        if values[key] != value:
            raise Unreadable(f"{path}: {key} is {values[key]}, {value} expected")
    for key in ("wns_ps", "tns_ps", "failing") + (SCAN_KEYS if mode == "func" else ()):
        values[key] = number(values[key], path, key)
    return values


STARTPOINT = re.compile(r"^Startpoint: (\S+)")
ENDPOINT = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^ +(-?\d+\.\d) +slack \((MET|VIOLATED)\)$")
STAGE = re.compile(r"^ +(-?\d+\.\d)? +(-?\d+\.\d) +(-?\d+\.\d) +(-?\d+\.\d) ([\^v]) (\S+) \((\S+)\)$")
PATH_LINES = [re.compile(pattern) for pattern in (
    r"^Path (Group|Type): \S+", r"^$", r"^-+$", r"^ +Cap +Slew +Delay +Time +Description$", r"^ +\S+ \(net\)$",
    r"^ +(-?\d+\.\d +){1,4}\S.*$")]


def read_paths(path):
    paths = []
    current = None
    for line_number, line in enumerate(read_lines(path), start=1):
        if match := STARTPOINT.match(line):
            if current is not None:
                raise Unreadable(f"{path}:{line_number}: a path starts before the last one ended")
            current = {"start": match.group(1), "end": None, "lines": [line], "stages": []}
            continue
        if current is None:
            if line:
                raise Unreadable(f"{path}:{line_number}: can't read {line!r} outside a path")
            continue
        current["lines"].append(line)
        if match := ENDPOINT.match(line):
            current["end"] = match.group(1)
        elif match := STAGE.match(line):
            current["stages"].append((float(match.group(3)), match.group(6), match.group(7)))
        elif match := SLACK.match(line):
            if current["end"] is None or not current["stages"]:
                raise Unreadable(f"{path}:{line_number}: a path without endpoint or stages")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
        elif not any(pattern.match(line) for pattern in PATH_LINES):
            raise Unreadable(f"{path}:{line_number}: can't read {line!r}")
    if current is not None or not paths:
        raise Unreadable(f"{path}: no complete path")
    return paths


def read_rules(path):
    # Capacitances of the rules are in pF per um of wire, at each spacing to
    # the neighbour: the coupling, then the remainder to the context. A wire
    # with no neighbour (the last spacing) gives its whole capacitance to the
    # layers of its pattern.
    lateral = {}
    alone = {}
    pattern = None
    lines = read_lines(path)
    line_number = 0
    while line_number < len(lines):
        line = lines[line_number]
        line_number += 1
        if match := re.match(r"^Metal (\d+) (.+)$", line):
            pattern = (int(match.group(1)), match.group(2).strip())
            continue
        if not (match := re.match(r"^DIST count (\d+) width \S+$", line)):
            continue
        rows = []
        for _ in range(int(match.group(1))):
            if line_number >= len(lines):
                raise Unreadable(f"{path}: cut short in a table")
            fields = lines[line_number].split()
            line_number += 1
            if len(fields) != 4:
                raise Unreadable(f"{path}:{line_number}: can't read {lines[line_number - 1]!r}")
            rows.append([number(field, path, line_number) for field in fields])
        if pattern is None or "RESOVER" in pattern[1] or "DIAG" in pattern[1] or not rows:
            continue
        layer = f"M{pattern[0]}"
        table = lateral.setdefault(layer, {})
        for distance, coupling, _, _ in rows:
            table[distance] = max(table.get(distance, 0.0), coupling * 1000)
        alone[layer, pattern[1]] = max(rows)[2] * 1000
    if not lateral:
        raise Unreadable(f"{path}: no coupling tables")
    return lateral, alone


def coupling_per_um(lateral, layer, spacing):
    # The coupling at the nearest tabulated spacing at or below the real one
    # bounds it; beyond the last spacing that couples, the rules couple nothing.
    table = sorted(lateral.get(layer, {}).items())
    if not table:
        return 0.0
    below = [value for distance, value in table if distance <= spacing + 1e-9]
    return below[-1] if below else table[0][1]


def coupling_reach(lateral, layer):
    return max((distance for distance, value in lateral.get(layer, {}).items() if value > 0), default=0.0)


# SESSIONS

def session_folder(folder, level, mode, corner):
    return os.path.join(folder, f"{level}-{mode}-{corner}")


def read_session(folder, level, mode, corner, check):
    path = session_folder(folder, level, mode, corner)
    if not os.path.isdir(path):
        raise Unreadable(f"{path}: the session is missing")
    log = read_lines(os.path.join(path, "run.log"))
    errors = [line for line in log if line.startswith(("Error", "[ERROR"))]
    if errors:
        raise Unreadable(f"{path}/run.log: {errors[0]}")
    session = read_keyed(os.path.join(path, "session.txt"), ("seconds",))
    runs = {}
    for coupling in ("1", "2"):
        run = os.path.join(path, f"coupling_{coupling}")
        runs[coupling] = read_summary(os.path.join(run, "summary.txt"), level, mode, corner, check, coupling)
        runs[coupling]["paths"] = read_paths(os.path.join(run, "paths.txt"))
    if runs["1"]["factors"] != runs["2"]["factors"] or runs["1"]["constraints"] != runs["2"]["constraints"]:
        raise Unreadable(f"{path}: the two couplings were timed with other factors or constraints")
    nets = read_table(os.path.join(path, "nets.tsv"), NET_COLUMNS,
                      ("wire_um", "delta_ps", "stage_c1_ps", "stage_c2_ps", "slack_c1_ps", "slack_c2_ps", "slew_ps",
                       "cap_ff"))
    top = read_table(os.path.join(path, "top_nets.tsv"), TOP_NET_COLUMNS,
                     ("delta_ps", "wire_um", "wire_ff", "coupled_ff"))
    if len(top) != min(10, len(nets)):
        raise Unreadable(f"{path}/top_nets.tsv: {len(top)} nets, {min(10, len(nets))} expected")
    return {"path": path, "seconds": number(session["seconds"], path, "seconds"), "runs": runs,
            "nets": {row["net"]: row for row in nets}, "top": top}


def read_layout(folder, level):
    path = session_folder(folder, level, "func", "slow")
    layout = {"edges": read_table(os.path.join(path, "edges.tsv"), EDGE_COLUMNS,
                                  ("distance_um", "from_um", "to_um")),
              "layers": {row["layer"]: row["wire_um"] for row in read_table(
                  os.path.join(path, "layers.tsv"), ("layer", "wire_um"), ("wire_um",))},
              "crossings": read_table(os.path.join(path, "crossings.tsv"), CROSSING_COLUMNS,
                                      ("distance_um", "wire_um", "wire_ff", "coupled_ff")),
              "crossing_check": read_keyed(os.path.join(path, "crossing_check.txt"), ("clocks", "listed", "unlisted"))}
    if not layout["crossing_check"]["unlisted"].isdigit():
        raise Unreadable(f"{path}/crossing_check.txt: unlisted is not a count")
    if level == "ctr_part":
        layout["pins"] = read_table(os.path.join(path, "pins.tsv"), PIN_COLUMNS, ("depth_um", "from_um", "to_um"))
    else:
        layout["copies"] = read_table(os.path.join(path, "copies.tsv"), COPY_COLUMNS,
                                      ("pin_nets", "supply_cover_percent"))
        layout["over"] = read_table(os.path.join(path, "over.tsv"), OVER_COLUMNS, ("length_um",))
    return layout


def signoff_slack(paths, level, mode, check, corner_name):
    path = paths.get(level)
    if not path or not os.path.exists(path):
        return None
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
        return figures[f"{check}_slack_{mode}_{corner_name}_ns"] * 1000
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: no {check} slack for {mode} at {corner_name} ({error})")


# TABLES

def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())


def delay_effect(net, extra_ff):
    # First order, for a stage that drives its load through a resistance: the
    # delay is 0.69 RC and the slew at the loads 2.2 RC, so a further load
    # that switches against the net adds 0.69 / 2.2 of the slew per share of
    # the load, twice over.
    if net is None or "-" in (net["cap_ff"], net["slew_ps"]) or net["cap_ff"] <= 0:
        return None
    return 0.69 / 2.2 * net["slew_ps"] * MILLER * extra_ff / net["cap_ff"]


def bus_groups(crossings):
    groups = {}
    for row in crossings:
        start = re.sub(r"\[\d+\]$", "[*]", row["from"])
        end = re.sub(r"\[\d+\]$", "[*]", row["to"])
        groups.setdefault((start, end, row["entry"]), []).append(row)
    return groups


def bit_range(names):
    bits = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names)
    return f"{bits[0]}..{bits[-1]}" if len(bits) > 1 else str(bits[0])


def report(folder, grade, rules_path, signoff, pending_list):
    sessions = {}
    for level in LEVELS:
        for mode in MODES:
            for corner, check, _ in CHECKS:
                sessions[level, mode, check] = read_session(folder, level, mode, corner, check)
    layouts = {level: read_layout(folder, level) for level in LEVELS}
    lateral, alone = read_rules(rules_path)
    checks = []

    # SUMMARY
    first = sessions["ctr_part", "func", "setup"]["runs"]["2"]
    print(f"Crosstalk, grade {grade}: timing with coupling factor 2 against 1 on the final layouts")
    print(f"Factors of both: {first['factors']}")
    print()
    rows = []
    scan_rows = []
    for (level, mode, check), session in sessions.items():
        corner_name = dict((name, tag) for _, name, tag in CHECKS)[check]
        quiet, coupled = session["runs"]["1"], session["runs"]["2"]
        reference = signoff_slack(signoff, level, mode, check, corner_name)
        rows.append([level, grade, mode, f"{check} {corner_name}",
                     f"{quiet['wns_ps']:.1f}", f"{coupled['wns_ps']:.1f}",
                     f"{quiet['tns_ps']:.1f}", f"{coupled['tns_ps']:.1f}",
                     f"{quiet['failing']:.0f}", f"{coupled['failing']:.0f}",
                     f"{coupled['wns_ps'] - quiet['wns_ps']:.1f}",
                     "n/a" if reference is None else f"{reference:.1f}", f"{session['seconds']:.0f}"])
        checks.append((f"crosstalk-{LEVEL_KEYS[level]}-{grade}-{mode}-{check}",
                       f"{level} {mode} {check}: WNS {coupled['wns_ps']:.1f} ps at {coupled['failing']:.0f} ends "
                       f"with coupling", coupled["wns_ps"] < 0,
                       [(coupled["wns_ps"], "ps", False), (coupled["failing"], "ends", True)]))
        if mode == "func":
            scan_rows.append([level, f"{check} {corner_name}", f"{quiet['scan_data_wns_ps']:.1f}",
                              f"{coupled['scan_data_wns_ps']:.1f}", f"{coupled['scan_data_failing']:.0f}"])
    print_table(["level", "grade", "mode", "check", "WNS c1", "WNS c2", "TNS c1", "TNS c2", "fail c1", "fail c2",
                 "delta WNS", "sign-off", "time s"], rows)
    print("Slacks in ps; c1 is without coupling and c2 with it; sign-off is the slack of the grade's sign-off run.")
    print("The top's figures time the partitions through their timing view, and every path into or out of a "
          "memory rests on its typical-only model: those figures are estimates.")
    print()
    print("Scan data pins (SI) in functional mode, where scan_en holds every scan flop on D. They are judged in "
          "shift mode, which times the same pins with the chains running.")
    print_table(["level", "check", "WNS c1", "WNS c2", "fail c2"], scan_rows)
    print()

    # NETS
    print("Nets with the largest crosstalk delta")
    print("A net's delta is the change, coupling 2 against 1, of the latest (setup) or earliest (hold) arrival "
          "at its loads less the change at its driver's inputs.")
    for (level, mode, check), session in sessions.items():
        print()
        print(f"{level} {mode} {check}")
        print_table(["rank", "net", "delta ps", "wire um", "layers", "rule", "wire fF", "coupled fF",
                     "main neighbours fF"],
                    [[row["rank"], row["net"], f"{row['delta_ps']:.1f}", f"{row['wire_um']:.1f}", row["layers"],
                      row["rule"], f"{row['wire_ff']:.2f}", f"{row['coupled_ff']:.2f}", row["neighbours_ff"]]
                     for row in session["top"]])
    print()

    # WORST PATHS
    print("Five worst paths with coupling")
    for (level, mode, check), session in sessions.items():
        print()
        print(f"{level} {mode} {check}")
        rows = []
        for path in session["runs"]["2"]["paths"]:
            delay, pin, cell = max(path["stages"])
            rows.append([f"{path['slack']:.1f}", path["start"], path["end"], f"{delay:.1f} {pin} ({cell})"])
        print_table(["slack ps", "startpoint", "endpoint", "largest stage"], rows)
    for level in LEVELS:
        path = sessions[level, "func", "setup"]["runs"]["2"]["paths"][0]
        print()
        print(f"Worst {level} setup path with coupling (func), data arrival:")
        lines = path["lines"]
        start = next((index for index, line in enumerate(lines) if line.startswith("-----")), None)
        end = next((index for index, line in enumerate(lines) if line.endswith("data arrival time")), None)
        if start is None or end is None:
            raise Unreadable(f"{sessions[level, 'func', 'setup']['path']}: the worst path has no data arrival")
        for line in lines[start + 1:end + 1]:
            print("  " + line.rstrip())
        print(f"  slack {path['slack']:.1f} ps")
    print()

    # CROSSINGS
    print("Clock-domain crossings in the layout (functional mode)")
    for level in LEVELS:
        layout = layouts[level]
        check = layout["crossing_check"]
        unlisted = int(check["unlisted"])
        checks.append((f"crosstalk-{LEVEL_KEYS[level]}-{grade}-func-crossings",
                       f"{level}: {unlisted} crossings that sign-off does not list", unlisted > 0,
                       [(unlisted, "crossings", True)]))
        if not layout["crossings"]:
            print(f"{level}: no crossings; its registers see the clocks {check['clocks']}, and sign-off lists "
                  f"{check['listed']}.")
            continue
        print(f"{level}: {check['listed']} crossings that sign-off lists, {check['unlisted']} more found by timing "
              f"between the clocks {check['clocks']}")
        rows = []
        for (start, end, entry), group in bus_groups(layout["crossings"]).items():
            worst = max(group, key=lambda row: row["wire_um"])
            if len(group) > 1:
                start = start.replace("[*]", f"[{bit_range([row['from'] for row in group])}]")
                end = end.replace("[*]", f"[{bit_range([row['to'] for row in group])}]")
            else:
                start, end = worst["from"], worst["to"]
            rows.append([f"{start} ({worst['from_clock']})", f"{end}/{worst['capture_pin']} ({worst['to_clock']})",
                         len(group), f"{max(row['distance_um'] for row in group):.1f}",
                         f"{worst['wire_um']:.1f}", worst["layers"],
                         ",".join(sorted({rule for row in group for rule in row["rules"].split(",")})),
                         f"{worst['coupled_ff']:.2f}/{worst['wire_ff']:.2f}", worst["neighbours_ff"]])
        print_table(["from", "to", "bits", "flop dist um", "wire um", "layers", "rule", "coupled/wire fF",
                     "main neighbours fF"], rows)
        print("Bus rows give the longest distance of any bit and the wire of the bit with the longest route.")
    print()

    # ABSTRACTS
    top_nets = sessions["ctr_top", "func", "setup"]["nets"]
    part_nets = sessions["ctr_part", "func", "setup"]["nets"]
    top_layout = layouts["ctr_top"]
    part_layout = layouts["ctr_part"]
    copies = top_layout["copies"]
    open_layer = copies[0]["open_layers"].split(",")[0]
    under_layer = f"M{int(open_layer[1:]) - 1}"
    over_plane = alone.get((open_layer, f"OVER {under_layer[1:]}"))
    under_plane = alone.get((under_layer, f"UNDER {open_layer[1:]}"))
    if over_plane is None or under_plane is None:
        raise Unreadable(f"{rules_path}: no table of {open_layer} over {under_layer}")
    print("What the top's timing on the partition's abstract cannot see")
    print()
    print(f"(a) Top wires over the partitions on {open_layer}, the lowest layer that the abstract leaves open")
    lengths = {}
    for row in top_layout["over"]:
        if row["layer"] == open_layer:
            nets = lengths.setdefault(row["copy"], {})
            nets[row["net"]] = nets.get(row["net"], 0.0) + row["length_um"]
    rows = []
    worst = None
    for copy in copies:
        nets = lengths.get(copy["copy"], {})
        longest = sorted(nets.items(), key=lambda item: -item[1])[:3]
        if longest and (worst is None or longest[0][1] > worst[1]):
            worst = (*longest[0], copy["copy"])
        rows.append([copy["copy"], copy["orient"], f"{sum(nets.values()):.1f}", len(nets),
                     ", ".join(f"{name} {length:.1f}" for name, length in longest) or "-",
                     f"{copy['supply_cover_percent']:.1f}"])
    print_table(["copy", "orient", f"{open_layer} signal um", "nets", "longest nets um",
                 f"{open_layer} supply cover %"], rows)
    bound_text = (f"An {open_layer} wire over a full {under_layer} plane has at most {over_plane:.4f} fF/um to it "
                  f"(kit rules, {open_layer} over {under_layer} with no neighbour), {MILLER * over_plane:.4f} fF/um "
                  f"when the plane switches against it.")
    if worst is None:
        print(f"No top signal wire runs on {open_layer} over any copy, so the partitions' {under_layer} wires "
              f"couple to none of the top's: the bound is 0 fF and 0 ps. {bound_text}")
    else:
        name, length, copy = worst
        extra = over_plane * length
        net = top_nets.get(name)
        effect = delay_effect(net, extra)
        print(f"The longest is {name}, {length:.1f} um over {copy}, so at most {extra:.2f} fF of coupling. "
              f"{bound_text} "
              + (f"With {net['slew_ps']} ps of slew on {net['cap_ff']:.2f} fF this adds about {effect:.1f} ps "
                 f"(first order), against a slack of {net['slack_c2_ps']} ps with coupling."
                 if effect is not None else "Its stage is not timed in the functional mode."))
    print(f"The top's {open_layer} supply straps are quiet, so they add no crosstalk, only ground capacitance "
          f"that neither level's extraction counts: at most {under_plane:.4f} fF/um on an {under_layer} wire "
          f"beneath a strap (kit rules, {under_layer} under {open_layer}).")
    print()

    print("(b) Wires of the two levels beside each other at the partition's edges")
    pins = part_layout["pins"]
    pin_layer = pins[0]["layer"]
    gaps = []
    for edge in {pin["edge"] for pin in pins}:
        spans = sorted((pin["from_um"], pin["to_um"]) for pin in pins if pin["edge"] == edge)
        gaps += [following[0] - previous[1] for previous, following in zip(spans, spans[1:])]
    pitch = min(gaps)
    depth = max(pin["depth_um"] for pin in pins)
    pin_nets = sum(int(copy["pin_nets"]) for copy in copies)
    edges = ",".join(sorted({pin["edge"] for pin in pins}))
    rows = []
    pairs = {}
    for copy in copies:
        outside = [row for row in top_layout["edges"] if row["copy"] == copy["copy"]]
        for edge, layer in sorted({(row["edge"], row["layer"]) for row in outside}):
            facing = [row for row in outside if row["edge"] == edge and row["layer"] == layer]
            inside = [row for row in part_layout["edges"] if row["edge"] == edge and row["layer"] == layer]
            closest = None
            beside = 0.0
            for top_row in facing:
                for part_row in inside:
                    overlap = min(top_row["to_um"], part_row["to_um"]) - max(top_row["from_um"], part_row["from_um"])
                    if overlap <= 0:
                        continue
                    spacing = top_row["distance_um"] + part_row["distance_um"]
                    closest = spacing if closest is None else min(closest, spacing)
                    cap = coupling_per_um(lateral, layer, spacing) * overlap
                    if cap > 0:
                        beside += overlap
                        for side, row in (("top", top_row), ("part", part_row)):
                            pairs[side, row["net"]] = pairs.get((side, row["net"]), 0.0) + cap
            if closest is not None:
                rows.append([copy["copy"], edge, layer, len(facing), len(inside), f"{closest:.3f}",
                             f"{coupling_reach(lateral, layer):.3f}", f"{beside:.2f}"])
    print(f"{pin_nets} top nets meet the four copies' pins ({len(pins)} pins a copy on {pin_layer} at the {edges} "
          f"edge, {depth:.3f} um deep and at least {pitch:.3f} um apart).")
    print_table(["copy", "edge", "layer", "top wires", "part wires", "closest um", "reach um", "coupled um"], rows)
    stub = 2 * coupling_per_um(lateral, pin_layer, pitch) * depth
    print("Each row is an edge, in the partition's frame, where wires of both levels run along the same stretch "
          "within 1 um of the outline. Their spacing is the top wire's distance outside the outline plus the "
          "partition wire's inside it. The kit's rules couple no wires further apart than the reach. At a pin, "
          f"the top's wire and the partition's wire to the next pin overlap for at most the pin depth, which "
          f"gives {stub * 1000:.1f} aF a pin from both neighbours.")
    for side, nets, name in (("top", top_nets, "top"), ("part", part_nets, "partition")):
        found = sorted(((cap, net) for (owner, net), cap in pairs.items() if owner == side), reverse=True)
        if not found:
            print(f"No {name} wire comes within reach of a wire of the other level: the bound is 0 fF.")
            continue
        timed = [(delay_effect(nets.get(net), cap), cap, net) for cap, net in found]
        timed = sorted(item for item in timed if item[0] is not None)
        text = f"{len(found)} {name} nets couple across the edges, at most {found[0][0]:.3f} fF ({found[0][1]})."
        if timed:
            effect, cap, worst_net = timed[-1]
            net = nets[worst_net]
            text += (f" The largest delay effect is on {worst_net}, {cap:.3f} fF: with {net['slew_ps']} ps of slew "
                     f"on {net['cap_ff']:.2f} fF it adds about {effect:.2f} ps (first order), against a slack of "
                     f"{net['slack_c2_ps']} ps with coupling.")
        quiet = len(found) - len(timed)
        if quiet:
            text += (f" {quiet} {'net is' if quiet == 1 else 'nets are'} not timed in the functional mode "
                     f"(constants such as scan_en).")
        print(text)
    print("Capacitance that neither level sees adds from nothing to twice its value to a net's load as the "
          "neighbour switches, so it can slow an edge but never hasten one: it cannot worsen hold.")
    print()

    # VERDICT
    # Every miss and every row of the grade is printed. A miss is open while
    # its row holds it, and fails when it is worse than the row.
    verdicts = []
    for key, text, misses, measured in checks:
        verdict, note = pending_list.judge(key, misses, measured)
        if verdict != "PASS":
            print(f"CROSSTALK {verdict} {text}, {note} ({key})")
        verdicts.append(verdict)
    for text in pending_list.strays(lambda key: pending.grade_of(key) == grade):
        print(f"CROSSTALK FAIL {text}")
        verdicts.append("FAIL")
    if "FAIL" in verdicts:
        return 1
    if "OPEN" in verdicts:
        print(f"CROSSTALK OPEN grade {grade}: every miss is held by its pending row")
        return 0
    print(f"CROSSTALK PASS grade {grade}: no negative slack with coupling")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="level=report.json")
    parser.add_argument("--pending", help="the project's pending list")
    arguments = parser.parse_args()
    signoff = dict(item.split("=", 1) for item in arguments.signoff)
    try:
        pending_list = pending.PendingList(arguments.pending, "crosstalk")
    except pending.Unreadable as error:
        print(f"CROSSTALK FAIL cannot read the pending list: {error}")
        return 2
    try:
        return report(arguments.folder, arguments.grade, arguments.rules, signoff, pending_list)
    except Unreadable as error:
        print(f"CROSSTALK FAIL cannot read the runs: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
