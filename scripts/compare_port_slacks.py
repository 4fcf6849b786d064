import argparse
import re
import sys

PORT = re.compile(r"^port (\S+) (input|output) setup (untimed|-?\d+\.\d+) hold (untimed|-?\d+\.\d+)$")
CONSTANT = re.compile(r"^port (\S+) (input|output) constant ([01])$")
HEADER = re.compile(r"^design (view|netlist) (func|shift) (SS|TT|FF)$")


class Unreadable(Exception):
    pass


def read_slacks(path, design):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines:
        raise Unreadable(f"{path}: empty")
    header = HEADER.match(lines[0])
    if not header or design not in (None, header.group(1)):
        raise Unreadable(f"{path}: line 1 is not a {design} header: {lines[0]!r}")
    ports = {}
    through = None
    paths = []
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if ended:
            raise Unreadable(f"{path}:{number}: text after the end: {line!r}")
        if match := PORT.match(line):
            name, direction, setup, hold = match.groups()
            ports[name] = (direction, setup, hold)
        elif match := CONSTANT.match(line):
            name, direction, value = match.groups()
            ports[name] = (direction, "constant", value)
        elif match := re.match(r"^port_to_port (\d+)$", line):
            through = int(match.group(1))
        elif match := re.match(r"^port_to_port_path (\S+) (\S+)$", line):
            paths.append(match.groups())
        elif line == "end":
            ended = True
        else:
            raise Unreadable(f"{path}:{number}: can't read {line!r}")
    if not ended or through is None:
        raise Unreadable(f"{path}: cut short")
    if through != len(paths):
        raise Unreadable(f"{path}: {through} port-to-port paths counted, {len(paths)} listed")
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return header.group(2), header.group(3), ports, sorted(paths)


def report(first_path, second_path):
    first_mode, first_corner, first, _ = read_slacks(first_path, None)
    mode, corner, second, _ = read_slacks(second_path, None)
    if (first_mode, first_corner) != (mode, corner) or set(first) != set(second):
        raise Unreadable(f"{first_path} and {second_path} are not of the same ports, mode and corner")
    groups = {}
    for name in sorted(first):
        if first[name][1] == "constant" or second[name][1] == "constant":
            continue
        group = re.sub(r"\[\d+\]$", "[*]", name)
        for index, check in ((1, "setup"), (2, "hold")):
            if "untimed" in (first[name][index], second[name][index]):
                continue
            difference = float(first[name][index]) - float(second[name][index])
            groups.setdefault((group, check), []).append(difference)
    print(f"{'ports':<18} {'check':<6} {'count':>5} {'least':>8} {'most':>8}")
    for (group, check), differences in sorted(groups.items()):
        print(f"{group:<18} {check:<6} {len(differences):>5} {min(differences):>+8.1f} {max(differences):>+8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, help="largest difference in ps")
    parser.add_argument("--report", action="store_true",
                        help="list the differences by port group, first less second, and judge nothing")
    parser.add_argument("first", help="port slacks of the timing view, or of a netlist for --report")
    parser.add_argument("second", help="port slacks of the netlist, same mode and corner")
    arguments = parser.parse_args()
    if arguments.report:
        try:
            report(arguments.first, arguments.second)
        except Unreadable as error:
            print(f"REPORT FAIL {error}")
            return 1
        return 0
    if arguments.tolerance is None:
        parser.error("--tolerance is needed to judge")
    tolerance = arguments.tolerance
    try:
        view_mode, view_corner, view, view_paths = read_slacks(arguments.first, "view")
        mode, corner, netlist, netlist_paths = read_slacks(arguments.second, "netlist")
    except Unreadable as error:
        print(f"VIEW CHECK FAIL {error}")
        return 1
    if (view_mode, view_corner) != (mode, corner):
        print(f"VIEW CHECK FAIL the view is {view_mode} {view_corner}, the netlist {mode} {corner}")
        return 1

    outside = []
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for name in sorted(set(view) | set(netlist)):
        if name not in view or name not in netlist:
            outside.append(f"{name}: only on the {'view' if name in view else 'netlist'}")
            continue
        if view[name][1] == "constant" or netlist[name][1] == "constant":
            if view[name] != netlist[name]:
                outside.append(f"{name}: {' '.join(view[name][1:])} on the view, {' '.join(netlist[name][1:])} on the netlist")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            on_view, on_netlist = view[name][index], netlist[name][index]
            if "untimed" in (on_view, on_netlist):
                if on_view != on_netlist:
                    outside.append(f"{name} {check}: {on_view} on the view, {on_netlist} on the netlist")
                continue
            difference = float(on_view) - float(on_netlist)
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, name)
            if abs(difference) > tolerance:
                outside.append(f"{name} {check}: {float(on_view):.1f} ps on the view, "
                               f"{float(on_netlist):.1f} ps on the netlist, {difference:+.1f} ps")
    if view_paths != netlist_paths:
        outside.append(f"port-to-port paths: {len(view_paths)} on the view, {len(netlist_paths)} on the netlist")

    timed = sum(1 for port in view.values() if port[1] != "constant")
    print(f"VIEW {mode} {corner}: {timed} ports timed, largest difference view minus netlist "
          f"setup {worst['setup'][0]:+.1f} ps ({worst['setup'][1]}), "
          f"hold {worst['hold'][0]:+.1f} ps ({worst['hold'][1]}), tolerance {tolerance:g} ps")
    for line in outside:
        print(f"  outside: {line}")
    print(f"VIEW CHECK {'FAIL' if outside else 'PASS'} {mode} {corner}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
