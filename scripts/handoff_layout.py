import argparse
import re
import sys

import klayout.db as kdb

SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "M9"


class LefError(Exception):
    pass


# LEF READER
# Only what a block abstract holds is accepted. Any other statement stops the
# reader with its line, so that nothing in the file goes unchecked.
def lef_tokens(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, token


class TokenStream:
    def __init__(self, path):
        self.tokens = list(lef_tokens(path))
        self.index = 0

    def next(self):
        if self.index >= len(self.tokens):
            raise LefError("unexpected end of file")
        self.index += 1
        return self.tokens[self.index - 1]

    def statement(self):
        """Tokens up to the next semicolon, and the line it starts on."""
        line, token = self.next()
        words = [token]
        while words[-1] != ";":
            words.append(self.next()[1])
        return line, words[:-1]

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (0, "")


def read_rect(line, words):
    if len(words) != 5:
        raise LefError(f"line {line}: RECT needs four numbers")
    try:
        return tuple(float(value) for value in words[1:])
    except ValueError:
        raise LefError(f"line {line}: bad RECT {' '.join(words[1:])}")


def read_lef(path):
    stream = TokenStream(path)
    macro = None
    while stream.index < len(stream.tokens):
        line, token = stream.peek()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            stream.statement()
        elif token == "UNITS":
            stream.next()
            while stream.peek()[1] != "END":
                line, words = stream.statement()
                if words[:2] != ["DATABASE", "MICRONS"]:
                    raise LefError(f"line {line}: unexpected {' '.join(words)} in UNITS")
            stream.next()
            if stream.next()[1] != "UNITS":
                raise LefError(f"line {line}: END does not close UNITS")
        elif token == "MACRO":
            if macro is not None:
                raise LefError(f"line {line}: a second MACRO")
            stream.next()
            macro = read_macro(stream, stream.next()[1])
        elif token == "END":
            stream.next()
            if stream.next()[1] != "LIBRARY":
                raise LefError(f"line {line}: END without LIBRARY")
            if stream.index != len(stream.tokens):
                raise LefError(f"line {stream.peek()[0]}: text after END LIBRARY")
        else:
            raise LefError(f"line {line}: unexpected {token}")
    if macro is None:
        raise LefError("no MACRO")
    return macro


def read_macro(stream, name):
    macro = {"name": name, "size": None, "origin": None, "class": None, "pins": {}, "obs": []}
    while True:
        line, token = stream.peek()
        if token == "PIN":
            stream.next()
            pin_name = stream.next()[1]
            if pin_name in macro["pins"]:
                raise LefError(f"line {line}: a second PIN {pin_name}")
            macro["pins"][pin_name] = read_pin(stream, pin_name)
        elif token == "OBS":
            stream.next()
            macro["obs"] = read_shapes(stream, "OBS")
        elif token == "END":
            stream.next()
            if stream.next()[1] != name:
                raise LefError(f"line {line}: END does not close MACRO {name}")
            return macro
        else:
            line, words = stream.statement()
            keyword = words[0]
            if keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"line {line}: bad SIZE")
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE"):
                pass
            else:
                raise LefError(f"line {line}: unexpected {keyword} in MACRO")


def read_pin(stream, name):
    pin = {"direction": None, "use": "SIGNAL", "gate": None, "diffusion": None, "shapes": []}
    while True:
        line, token = stream.peek()
        if token == "PORT":
            stream.next()
            pin["shapes"] += read_shapes(stream, "PORT")
        elif token == "END":
            stream.next()
            if stream.next()[1] != name:
                raise LefError(f"line {line}: END does not close PIN {name}")
            return pin
        else:
            line, words = stream.statement()
            keyword = words[0]
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "ANTENNAGATEAREA":
                pin["gate"] = float(words[1])
            elif keyword == "ANTENNADIFFAREA":
                pin["diffusion"] = float(words[1])
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                pass
            else:
                raise LefError(f"line {line}: unexpected {keyword} in PIN {name}")


def read_shapes(stream, block):
    shapes = []
    layer = None
    while True:
        line, token = stream.peek()
        if token == "END":
            stream.next()
            return shapes
        line, words = stream.statement()
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise LefError(f"line {line}: RECT before LAYER in {block}")
            shapes.append((layer, read_rect(line, words)))
        else:
            raise LefError(f"line {line}: unexpected {' '.join(words)} in {block}")


# KIT LAYER MAP
def label_layers(technology):
    """Metal name to (shape, pin, label) GDS layers, from the kit's KLayout technology."""
    with open(technology) as file:
        text = file.read()
    entries = dict(re.findall(r"'([\w.]+)\s*:\s*(\d+/\d+)'", text))
    layers = {}
    for name, spec in entries.items():
        if "." in name:
            continue
        pin = entries.get(f"{name}.PIN")
        label = entries.get(f"{name}.LABEL")
        if pin and label:
            layers[name] = tuple(tuple(int(value) for value in entry.split("/")) for entry in (spec, pin, label))
    if not layers:
        raise ValueError(f"{technology}: no layer map with PIN and LABEL layers")
    return layers


def read_bumps(path):
    bumps = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or fields[2] not in SUPPLIES:
                raise ValueError(f"{path} line {number}: expected 'x y net', got: {line.strip()}")
            bumps.append((float(fields[0]), float(fields[1]), fields[2]))
    if not bumps:
        raise ValueError(f"{path}: no bumps")
    return bumps


# GEOMETRY
def inside(point, rect):
    x, y = point
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


class Report:
    def __init__(self):
        self.failed = False

    def line(self, check, problems, detail):
        verdict = "FAIL" if problems else "PASS"
        self.failed |= bool(problems)
        text = f"{check:<24} {verdict}  {detail}"
        if problems:
            shown = "; ".join(problems[:5])
            more = f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""
            text += f": {shown}{more}"
        print(text, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--bump-pad", type=float, required=True, help="side of a bump pad in um")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()
    report = Report()

    try:
        macro = read_lef(args.lef)
    except (LefError, ValueError, OSError) as error:
        report.line("abstract read", [str(error)], args.lef)
        return 1
    if macro["size"] is None:
        report.line("abstract read", ["no SIZE"], args.lef)
        return 1
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    width, height = macro["size"]
    report.line("abstract read", [], f"MACRO {macro['name']}, {len(signals)} signal pins, "
                f"{len(pins) - len(signals)} supply pins, {len(macro['obs'])} obstructions")

    # GDS
    layers = label_layers(args.technology)
    by_pin_layer = {spec[1]: name for name, spec in layers.items()}
    by_label_layer = {spec[2]: name for name, spec in layers.items()}
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    top_names = [cell.name for cell in tops]
    problems = [] if top_names == [macro["name"]] else [f"top cells {top_names}, abstract {macro['name']}"]
    report.line("gds top cell", problems, f"{', '.join(top_names)} in {args.gds}")
    if problems:
        return 1
    top = tops[0]

    # Labels and pin shapes of the top cell
    labels = []
    pin_shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in by_label_layer:
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                text = shape.text
                point = (text.x * dbu, text.y * dbu)
                labels.append((text.string, by_label_layer[key], point))
        if key in by_pin_layer:
            region = kdb.Region(top.shapes(index))
            pin_shapes[by_pin_layer[key]] = pin_shapes.get(by_pin_layer[key], kdb.Region()) + region

    # SIZE AND BOUNDING BOX
    box = top.dbbox()
    tolerance = 0.0005  # half the 1 nm that the LEF rounds to
    expected = (0.0, 0.0, width, height)
    found = (box.left, box.bottom, box.right, box.top)
    problems = []
    if macro["origin"] not in (None, (0.0, 0.0)):
        problems.append(f"ORIGIN {macro['origin']}")
    if any(abs(a - b) > tolerance for a, b in zip(expected, found)):
        problems.append(f"GDS box {found[0]:.3f} {found[1]:.3f} {found[2]:.3f} {found[3]:.3f}")
    detail = f"SIZE {width:.3f} BY {height:.3f}"
    report.line("abstract size", problems, detail)
    report.line("gds bounding box", problems, f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    # SIGNAL PINS INSIDE THE OUTLINE
    problems = []
    for name, pin in signals.items():
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
        for layer, rect in pin["shapes"]:
            if not (rect[0] >= 0 and rect[1] >= 0 and rect[2] <= width and rect[3] <= height):
                problems.append(f"{name} on {layer} at {rect}")
    report.line("abstract pins inside", problems, f"{sum(len(p['shapes']) for p in signals.values())} shapes")

    # PINS AT THEIR GDS LABELS
    # A pin passes when a label of its name sits on the label layer of its
    # metal inside its rectangle, and the GDS pin shapes of that metal cover it.
    labels_by_name = {}
    for text, layer, point in labels:
        labels_by_name.setdefault(text, []).append((layer, point))
    problems = []
    for name, pin in signals.items():
        for layer, rect in pin["shapes"]:
            if layer not in layers:
                problems.append(f"{name} on {layer}, which has no pin layer in the kit")
                continue
            if not any(label_layer == layer and inside(point, rect)
                       for label_layer, point in labels_by_name.get(name, [])):
                problems.append(f"{name} has no label on {layer} inside {rect}")
            area = kdb.Region(kdb.DBox(*rect).to_itype(dbu))
            if not (area - pin_shapes.get(layer, kdb.Region())).is_empty():
                problems.append(f"{name} on {layer} not covered by GDS pin shapes")
    pin_datatypes = sorted({spec[1][1] for spec in layers.values()})
    label_datatypes = sorted({spec[2][1] for spec in layers.values()})
    report.line("abstract pins at labels", problems,
                f"pin shapes on datatype {'/'.join(map(str, pin_datatypes))}, "
                f"labels on datatype {'/'.join(map(str, label_datatypes))}")

    # OPEN ACCESS
    obstructions = {}
    for layer, rect in macro["obs"]:
        obstructions.setdefault(layer, []).append(rect)
    problems = []
    for name, pin in signals.items():
        for layer, rect in pin["shapes"]:
            for blocked in obstructions.get(layer, []):
                if overlap(rect, blocked):
                    problems.append(f"{name} on {layer} under obstruction {blocked}")
    report.line("abstract open access", problems, f"obstructions on {' '.join(sorted(obstructions))}")

    # SUPPLY PINS AND BUMPS
    problems = []
    for net in SUPPLIES:
        if net not in pins or not pins[net]["shapes"]:
            problems.append(f"no {net} pin")
            continue
        wrong = sorted({layer for layer, _ in pins[net]["shapes"] if layer != SUPPLY_LAYER})
        if wrong:
            problems.append(f"{net} has shapes on {' '.join(wrong)}")
    try:
        bumps = read_bumps(args.bumps)
    except (ValueError, OSError) as error:
        bumps = []
        problems.append(str(error))
    # The bump table gives pad centres, and a pad reaches every strap of its
    # net beneath it. A centre need not sit on a strap of its own net, so the
    # centres are only counted.
    half = args.bump_pad / 2
    centred = 0
    for x, y, net in bumps:
        shapes = [rect for layer, rect in pins.get(net, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
        pad = (x - half, y - half, x + half, y + half)
        if not any(rect[0] <= pad[2] and rect[2] >= pad[0] and rect[1] <= pad[3] and rect[3] >= pad[1]
                   for rect in shapes):
            problems.append(f"bump {x:.3f} {y:.3f} {net} has no {net} shape under its pad")
        centred += any(inside((x, y), rect) for rect in shapes)
    report.line("abstract supply", problems,
                f"VDD and VSS on {SUPPLY_LAYER}, {len(bumps)} bumps with a {args.bump_pad:.1f} um pad on "
                f"their own net ({centred} centred on a strap of it)")

    # ANTENNA AREAS
    problems = [name for name, pin in signals.items() if not (pin["gate"] or pin["diffusion"])]
    gated = sum(1 for pin in signals.values() if pin["gate"])
    report.line("abstract antenna", [f"{name} has no antenna area" for name in problems],
                f"{gated} pins with gate area, {len(signals) - gated - len(problems)} with diffusion area only")

    # GDS LABELS AGAINST THE ABSTRACT
    problems = []
    for text, layer, point in labels:
        pin = pins.get(text)
        if pin is None:
            problems.append(f"label {text} on {layer} names no pin")
        elif not any(shape_layer == layer and inside(point, rect) for shape_layer, rect in pin["shapes"]):
            problems.append(f"label {text} on {layer} at {point[0]:.3f} {point[1]:.3f} outside its pin")
    unlabelled = sorted(set(pins) - {text for text, _, _ in labels})
    problems += [f"pin {name} has no label" for name in unlabelled]
    report.line("gds labels", problems, f"{len(labels)} labels in {macro['name']}")

    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
