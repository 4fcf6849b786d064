import argparse
import re

import netlist


_liberty_token = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&+|^()'])")


def verilog_expression(function, names):
    # Liberty's AND may be a space, so one is put in wherever two operands meet.
    text = function.strip()
    out = []
    position = 0
    previous = None                    # "operand" or "operator"
    while position < len(text):
        match = _liberty_token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            netlist.fail(f"cannot read function {function!r}")
        token = match.group(1)
        position = match.end()
        starts_operand = token in ("(", "!") or re.match(r"\w", token)
        if starts_operand and previous == "operand":
            out.append("&")
        if token == "'":
            netlist.fail(f"postfix negation in {function!r} is not read")
        if re.match(r"[A-Za-z_]", token):
            out.append(names.get(token, token))
            previous = "operand"
        elif token in ("0", "1"):
            out.append("1'b" + token)
            previous = "operand"
        elif token == ")":
            out.append(")")
            previous = "operand"
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
            previous = "operator"
    return " ".join(out)


def model(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    ports = ", ".join(outputs + inputs)
    lines = [f"module {cell.name} ({ports});"]
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")
    names = {}

    # CLOCK GATE
    if cell.is_clock_gate():
        if cell.clock_gate != "latch_posedge_precontrol":
            netlist.fail(f"{cell.name}: clock gate {cell.clock_gate} is not modelled")
        clock = cell.gate_pins.get("clock_gate_clock_pin")
        enables = [pin for pin in inputs if pin != clock]
        lines += ["  reg enable_latched;",
                  "  always_latch begin",
                  f"    if (!{clock})",
                  f"      enable_latched = {' | '.join(enables)};",
                  "  end",
                  f"  assign {cell.gate_output} = {clock} & enable_latched;",
                  "endmodule"]
        return lines

    # STATE
    if cell.state:
        kind, variables, attributes = cell.state
        if kind not in ("ff", "latch"):
            netlist.fail(f"{cell.name}: {kind} is not modelled")
        first = variables[0]
        lines.append(f"  reg {first};")
        if len(variables) > 1:
            names[variables[1]] = f"(~{first})"
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if kind == "ff":
            clocked = attributes["clocked_on"].strip()
            edge = "negedge" if clocked.startswith("!") else "posedge"
            clock = clocked.lstrip("!").strip("() ")
            events = [f"{edge} {clock}"]
            if clear:
                lines.append(f"  wire clear_active = {verilog_expression(clear, {})};")
                events.append("posedge clear_active")
            if preset:
                lines.append(f"  wire preset_active = {verilog_expression(preset, {})};")
                events.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(events)}) begin")
            branch = "if"
            if clear:
                lines.append(f"    {branch} (clear_active) {first} <= 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"    {branch} (preset_active) {first} <= 1'b1;")
            prefix = "    else " if (clear or preset) else "    "
            lines.append(f"{prefix}{first} <= {verilog_expression(attributes['next_state'], {})};")
            lines.append("  end")
        else:
            if clear or preset:
                netlist.fail(f"{cell.name}: latch with clear or preset is not modelled")
            lines += ["  always_latch begin",
                      f"    if ({verilog_expression(attributes['enable'], {})})",
                      f"      {first} = {verilog_expression(attributes['data_in'], {})};",
                      "  end"]

    # OUTPUTS
    for pin in outputs:
        function = cell.functions.get(pin)
        if function is None:
            netlist.fail(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], help="Liberty file (default: the kit's TT libraries)")
    parser.add_argument("--empty", action="append", default=[], help="physical cell given an empty model")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    cells = netlist.read_liberty(options.lib or netlist.kit_libraries())
    text = ["// Generated by scripts/cell_models.py from Liberty, with no delays.",
            "// verilator tracing_off", ""]
    count = 0
    for name in sorted(cells):
        cell = cells[name]
        if cell.buses or not cell.outputs():
            continue
        text += model(cell) + [""]
        count += 1
    for name in options.empty:
        text += [f"module {name} ();", "endmodule", ""]
    with open(options.output, "w") as file:
        file.write("\n".join(text))
    print(f"cell models {count} written to {options.output}")
    return 0


if __name__ == "__main__":
    netlist.run(main)
