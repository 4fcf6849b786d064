import argparse
import re

import netlist


_units = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


class Variable:
    __slots__ = ("code", "width", "scope", "name", "bits")

    def __init__(self, code, width, scope, name, bits):
        self.code = code
        self.width = width
        self.scope = scope
        self.name = name
        self.bits = bits               # bit names, most significant first


def window_from_log(path, name):
    # The testbench prints FIGURE <name>_start_ns and FIGURE <name>_end_ns.
    found = {}
    with netlist.open_text(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in (f"{name}_start_ns", f"{name}_end_ns"):
                found[words[1].rsplit("_", 2)[1]] = float(words[2])
    if "start" not in found or "end" not in found:
        netlist.fail(f"{path} gives no {name}_start_ns and {name}_end_ns")
    if found["end"] <= found["start"]:
        netlist.fail(f"{path}: empty {name} window")
    return found["start"], found["end"]


def read_header(file):
    # Returns the variables and the time unit in femtoseconds.
    scopes = []
    variables = []
    unit = None
    text = ""
    for line in file:
        text += line
        if "$end" not in line and not line.strip().startswith("$enddefinitions"):
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            unit = int(match.group(1)) * _units[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            bits = [name]
            if width > 1 or (len(words) > 6 and words[5].startswith("[")):
                match = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5]) if len(words) > 6 else None
                if match:
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) is not None else msb
                else:
                    msb, lsb = width - 1, 0
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            variables.append(Variable(code, width, "/".join(scopes), name, bits))
        elif words[0] == "$enddefinitions":
            break
    if unit is None:
        netlist.fail("the dump has no timescale")
    return variables, unit


def changes(file):
    # Yields (time, code, value) for every change after the header.
    time = 0
    for line in file:
        if not line or line[0] in "$\n":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
        elif head in "01xzXZ":
            yield time, line[1:].rstrip(), line[0]
        elif head in "bB":
            value, code = line[1:].split()
            yield time, code, value
        elif head in "rR":
            continue


# WINDOW ACTIVITY

def window_activity(path, start_ns, end_ns, scope=""):
    """Time high and toggle count of every bit under scope in [start_ns, end_ns)."""
    with netlist.open_text(path) as file:
        variables, unit = read_header(file)
        if scope:
            variables = [v for v in variables if v.scope == scope or v.scope.startswith(scope + "/")]
            if not variables:
                netlist.fail(f"{path} has nothing under {scope}")
        widths = {}
        for variable in variables:
            widths[variable.code] = variable.width
        start = round(start_ns * 1e6 / unit)
        end = round(end_ns * 1e6 / unit)
        value = {code: "x" * width for code, width in widths.items()}
        since = dict.fromkeys(widths, start)
        high = {code: [0] * width for code, width in widths.items()}
        toggles = {code: [0] * width for code, width in widths.items()}
        first = None
        for time, code, new in changes(file):
            if first is None:
                first = time
            if time >= end:
                break
            width = widths.get(code)
            if width is None:
                continue
            old = value[code]
            value[code] = new
            if width == 1:
                if time > start:
                    if old == "1":
                        high[code][0] += time - since[code]
                    since[code] = time
                if old != new and old in "01" and new in "01" and time >= start:
                    toggles[code][0] += 1
                continue
            if len(new) < width:
                new = new.rjust(width, "x" if new[0] in "xXzZ" else "0")
                value[code] = new
            if time > start:
                spent = time - since[code]
                line_high = high[code]
                for index in range(width):
                    if old[index] == "1":
                        line_high[index] += spent
                since[code] = time
            if time >= start:
                line_toggles = toggles[code]
                for index in range(width):
                    if old[index] != new[index] and old[index] in "01" and new[index] in "01":
                        line_toggles[index] += 1
        if first is None or first > start:
            netlist.fail(f"{path} starts after the window ({start_ns} ns)")
        for code, width in widths.items():
            old = value[code]
            spent = end - since[code]
            for index in range(width):
                if old[index] == "1":
                    high[code][index] += spent
    return variables, unit, end - start, high, toggles


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_activity(variables, high, toggles, modules, top, scope):
    """Activity of every leaf pin, as (instance path, pin) -> (time high, toggles).

    The reader of the power tool annotates pins of leaf cells only, so each
    pin takes the activity of the net that it is connected to."""
    bits = {}
    for variable in variables:
        for index, bit in enumerate(variable.bits):
            bits[(variable.scope, bit)] = (variable.code, index)
    pins = {}
    missing = []

    def visit(module, path, vcd_scope):
        for port, port_bits in module.ports.items():
            for bit, direction in port_bits:
                found = bits.get((vcd_scope, bit))
                if found:
                    pins[(path, bit)] = found
                else:
                    missing.append(f"{vcd_scope}/{bit}")
        for name, (cell, connections) in module.instances.items():
            if cell in modules:
                visit(modules[cell], path + (name,), f"{vcd_scope}/{name}")
                continue
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    continue
                found = bits.get((vcd_scope, net))
                if found:
                    pins[(path + (name,), pin)] = found
                else:
                    missing.append(f"{vcd_scope}/{net}")

    visit(modules[top], (), scope)
    result = {key: (high[code][index], toggles[code][index]) for key, (code, index) in pins.items()}
    return result, missing


def write_saif(path, scope, unit, duration, pins):
    tree = {}
    for (instance, pin), figures in pins.items():
        node = tree
        for part in instance:
            node = node.setdefault(part, {})
        node.setdefault("", {})[pin] = figures
    scale = {1.0: "1 fs", 1e3: "1 ps", 1e6: "1 ns"}.get(unit)
    if scale is None:
        netlist.fail(f"time unit of {unit} fs is not written")
    with open(path, "w") as file:
        file.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        file.write(f"(TIMESCALE {scale})\n(DURATION {duration})\n")

        def emit(name, node, depth):
            pad = " " * depth
            file.write(f"{pad}(INSTANCE {saif_name(name)}\n")
            nets = node.get("", {})
            if nets:
                file.write(f"{pad} (NET\n")
                for net, (time_high, count) in nets.items():
                    file.write(f"{pad}  ({saif_name(net)} (T0 {duration - time_high}) (T1 {time_high}) (TC {count}))\n")
                file.write(f"{pad} )\n")
            for child, subtree in node.items():
                if child:
                    emit(child, subtree, depth + 1)
            file.write(f"{pad})\n")

        parts = scope.split("/")
        for depth, part in enumerate(parts):
            file.write(" " * (depth + 1) + f"(INSTANCE {saif_name(part)}\n")
        emit_root = tree
        nets = emit_root.get("", {})
        pad = " " * (len(parts) + 1)
        if nets:
            file.write(f"{pad}(NET\n")
            for net, (time_high, count) in nets.items():
                file.write(f"{pad} ({saif_name(net)} (T0 {duration - time_high}) (T1 {time_high}) (TC {count}))\n")
            file.write(f"{pad})\n")
        for child, subtree in emit_root.items():
            if child:
                emit(child, subtree, len(parts) + 1)
        for depth in reversed(range(len(parts))):
            file.write(" " * (depth + 1) + ")\n")
        file.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="log of the same run, with its FIGURE lines")
    parser.add_argument("--window", required=True, help="figure name: power, quarter or idle")
    parser.add_argument("--scope", default="ctr_activity/tb/dut", help="scope of the design in the dump")
    parser.add_argument("--top", default="ctr_top")
    parser.add_argument("--saif", required=True)
    parser.add_argument("netlists", nargs="+", help="the simulated netlists")
    options = parser.parse_args()

    start, end = window_from_log(options.log, options.window)
    modules = netlist.read_netlists(options.netlists)
    if options.top not in modules:
        netlist.fail(f"no module {options.top} in the netlists")
    variables, unit, duration, high, toggles = window_activity(options.vcd, start, end, options.scope)
    pins, missing = pin_activity(variables, high, toggles, modules, options.top, options.scope)
    if missing:
        print(f"pins without a net in the dump: {len(missing)}, first {' '.join(missing[:5])}")
    write_saif(options.saif, options.scope, unit, duration, pins)
    print(f"activity {options.window} {start:.3f} to {end:.3f} ns, {len(pins)} pins, written to {options.saif}")
    return 0


if __name__ == "__main__":
    netlist.run(main)
