import gzip
import os
import re
import sys


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}                 # name -> direction
        self.functions = {}            # output pin -> function
        self.buses = []
        self.state = None              # ("ff" | "latch", variables, attributes)
        self.clock_gate = None         # clock_gating_integrated_cell value
        self.gate_output = None
        self.gate_pins = {}            # clock_gate_*_pin attribute -> pin

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_flop(self):
        return self.state is not None and self.state[0] == "ff"

    def is_clock_gate(self):
        return self.clock_gate is not None

    def buffer_kind(self):
        # "buffer", "inverter" or None
        inputs = self.inputs()
        outputs = self.outputs()
        if self.state or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None


_group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
_attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as text:
            stack = []
            cell = None
            pin = None
            bus = None
            for line in text:
                match = _group.match(line) if "{" in line else None
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    stack.append(kind)
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif cell and kind == "bus" and depth == 3:
                        bus = pin = name
                        cell.buses.append(name)
                    elif cell and kind == "pin" and depth in (3, 4):
                        pin = name
                    elif cell and kind in ("ff", "latch") and depth == 3:
                        cell.state = (kind, [v.strip() for v in name.split(",")], {})
                elif "{" in line:
                    stack.append("")
                else:
                    match = _attribute.match(line)
                    if match and cell and stack:
                        key, value = match.group(1), match.group(2).strip()
                        top = stack[-1]
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.clock_gate = value
                        elif top in ("ff", "latch"):
                            cell.state[2][key] = value
                        elif top in ("pin", "bus") and pin:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key in ("function", "state_function"):
                                cell.functions[pin] = value
                            if key.startswith("clock_gate_") and value == "true":
                                cell.gate_pins[key] = pin
                                if key == "clock_gate_out_pin":
                                    cell.gate_output = pin
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind == "pin":
                        pin = bus
                    elif kind == "bus":
                        bus = pin = None
    return cells


def kit_libraries(corner="TT", vts=("LVT", "SLVT", "RVT")):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    found = []
    for vt in vts:
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            pattern = re.compile(rf"asap7sc7p5t_{group}_{vt}_{corner}_nldm_\d+\.lib(\.gz)?$")
            names = sorted(n for n in os.listdir(folder) if pattern.match(n)) if os.path.isdir(folder) else []
            if not names:
                fail(f"no {group} {vt} {corner} library in {folder}")
            found.append(os.path.join(folder, names[0]))
    return found


def vt_of(cell_name):
    for suffix, vt in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"),
                       ("_ASAP7_75t_SRAM", "SRAM")):
        if cell_name.endswith(suffix):
            return vt
    return None


# NETLISTS
# A module is held bit by bit: ports map a name to its bits, instances map a
# name to (cell, {pin bit: net}). Pin bits of a bus are named "pin[i]".

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                # port name -> list of (bit name, direction)
        self.widths = {}               # net or port name -> (msb, lsb)
        self.instances = {}
        self.aliases = []              # (net, net) from assign statements


_token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for token in _token.findall(text):
        yield token[1:] if token.startswith("\\") else token


def _bits(net, widths):
    if net in widths:
        msb, lsb = widths[net]
        step = -1 if msb >= lsb else 1
        return [f"{net}[{i}]" for i in range(msb, lsb + step, step)]
    return [net]


def _constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits.rjust(width, "0")
    else:
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        bits = format(number, "b").rjust(width, "0")
    return [f"1'b{b}" for b in bits[-width:]]


def read_verilog(path):
    with open_text(path) as file:
        tokens = list(_tokens(file.read()))
    modules = {}
    position = 0

    def expression(widths):
        # returns a list of bits, most significant first
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression(widths))
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return _constant_bits(token)
        if position < len(tokens) and tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            position += 3
            return [f"{token}[{msb}]"]
        return _bits(token, widths)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        order = []
        directions = {}
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    name = tokens[position]
                    if name != ",":
                        if width:
                            module.widths[name] = width
                        if keyword in ("input", "output", "inout"):
                            directions[name] = keyword
                            if name not in order:
                                order.append(name)
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression(module.widths)
                position += 1                               # =
                right = expression(module.widths)
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
                while tokens[position] != ";":
                    position += 1
                position += 1
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position]
                position += 2                               # name (
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"{path}: ordered connections in {name} are not read")
                    pin = tokens[position + 1]
                    position += 3                           # . pin (
                    bits = expression(module.widths)
                    position += 1                           # )
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                position += 2                               # ) ;
                module.instances[name] = (cell, pins)
        for name in order:
            module.ports[name] = [(bit, directions[name]) for bit in _bits(name, module.widths)]
        position += 1
    return modules


def _def_name(text):
    return text.replace("\\", "")


def read_def(path):
    module = None
    section = None
    statement = []
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                module = Module(words[1])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and module:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                continue
            name = _def_name(words[1])
            if section == "COMPONENTS":
                module.instances[name] = (words[2], {})
            elif section == "PINS":
                direction = "input"
                if "DIRECTION" in words:
                    direction = words[words.index("DIRECTION") + 1].lower()
                module.ports[name] = [(name, direction)]
            elif section == "NETS":
                index = 2
                while index < len(words) and words[index] == "(":
                    owner, pin = _def_name(words[index + 1]), _def_name(words[index + 2])
                    if owner == "PIN":
                        module.aliases.append((pin, name))
                    elif owner in module.instances:
                        module.instances[owner][1][pin] = name
                    index += 4
    if module is None:
        fail(f"{path}: no DESIGN statement")
    return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        if path.endswith(".def") or path.endswith(".def.gz"):
            module = read_def(path)
            modules[module.name] = module
        else:
            modules.update(read_verilog(path))
    return modules


# FLATTENING

class Flat:
    """Leaf instances of a hierarchy, with nets merged across module ports."""

    def __init__(self, modules, top):
        if top not in modules:
            fail(f"no module {top} in the netlists")
        self.modules = modules
        self.parent = {}
        self.leaves = {}              # path -> (cell, {pin: net}, level)
        self.ports = {}               # top port bit -> net
        self._expand(modules[top], "", top)
        for path, (cell, pins, level) in self.leaves.items():
            for pin in pins:
                pins[pin] = self.find(pins[pin])
        for bit in list(self.ports):
            self.ports[bit] = self.find(self.ports[bit])

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # a constant stays the name of its class
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def _expand(self, module, prefix, level):
        def net(name):
            return name if name.startswith("1'b") else prefix + name

        if not prefix:
            for port, bits in module.ports.items():
                for bit, direction in bits:
                    self.ports[bit] = bit
        for left, right in module.aliases:
            self.join(net(left), net(right))
        for name, (cell, pins) in module.instances.items():
            if cell in self.modules:
                child = self.modules[cell]
                child_prefix = prefix + name + "/"
                for port, bits in child.ports.items():
                    for bit, direction in bits:
                        if bit in pins:
                            self.join(net(pins[bit]), child_prefix + bit)
                self._expand(child, child_prefix, cell)
            else:
                self.leaves[prefix + name] = (cell, {pin: net(n) for pin, n in pins.items()}, level)

    def drivers(self, cells):
        found = {}
        for path, (cell, pins, level) in self.leaves.items():
            info = cells.get(cell)
            if info is None:
                continue
            for pin in info.outputs():
                if pin in pins:
                    found[pins[pin]] = (path, pin)
        return found


def run(main):
    try:
        status = main()
    except Failure as error:
        print(f"FAIL {error}")
        status = 2
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
