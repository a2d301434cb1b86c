#!/usr/bin/env python3
"""DC electromigration of the supply nets, from the sign-off command's segment currents."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BIN = 50.0
TOLERANCE = 0.01
ORIENTATIONS = {"N", "S", "W", "E", "FN", "FS", "FW", "FE"}
SHAPES = {"RING": "ring", "STRIPE": "straps", "IOWIRE": "pad joins", "FOLLOWPIN": "rails"}
CELL_PINS = {"PAD": "pad cell pins", "COVER": "bond pad pins"}


# Technology and macro LEF

def lef_blocks(path):
    """Top-level LEF blocks as (kind, name, lines), each line a list of words."""
    kind = name = None
    lines = []
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if kind is None:
            if words[0].upper() in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1 \
                    and ";" not in words:
                kind, name, lines = words[0].upper(), words[1], []
            elif words[0].upper() in ("PROPERTYDEFINITIONS", "UNITS"):
                kind, name, lines = words[0].upper(), words[0], []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            yield kind, name, lines
            kind = None
            continue
        lines.append(words)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise SystemExit(f"{where}: can't read numbers in {' '.join(words)}")


def current_limit(name, tokens):
    """DCCURRENTDENSITY AVERAGE of a layer: a value, or a table over width or cut area."""
    if "DCCURRENTDENSITY" not in tokens:
        return None
    rest = tokens[tokens.index("DCCURRENTDENSITY") + 1:]
    if rest[:1] != ["AVERAGE"]:
        raise SystemExit(f"LEF layer {name}: DCCURRENTDENSITY without AVERAGE")
    rest = rest[1:]
    if rest[0] in ("WIDTH", "CUTAREA"):
        end = rest.index(";")
        keys = numbers(rest[1:end], f"LEF layer {name}")
        rest = rest[end + 1:]
        if rest[:1] != ["TABLEENTRIES"]:
            raise SystemExit(f"LEF layer {name}: {keys} without TABLEENTRIES")
        values = numbers(rest[1:rest.index(";")], f"LEF layer {name}")
        if len(keys) != len(values) or not keys:
            raise SystemExit(f"LEF layer {name}: DCCURRENTDENSITY table of {len(keys)} keys and {len(values)} entries")
        return list(zip(keys, values))
    return [(0.0, numbers(rest[:1], f"LEF layer {name}")[0])]


def limit_at(table, key):
    """Table value at a width or cut area, linear between entries and flat beyond them."""
    if key <= table[0][0]:
        return table[0][1]
    for (low_key, low_value), (high_key, high_value) in zip(table, table[1:]):
        if key <= high_key:
            return low_value + (high_value - low_value) * (key - low_key) / (high_key - low_key)
    return table[-1][1]


def read_lef(paths):
    layers = {}
    order = []
    vias = {}
    macros = {}
    for path in paths:
        for kind, name, lines in lef_blocks(path):
            tokens = [word for words in lines for word in words]
            if kind == "LAYER":
                layer_type = None
                if "TYPE" in tokens:
                    layer_type = tokens[tokens.index("TYPE") + 1]
                layers[name] = {"type": layer_type, "limit": current_limit(name, tokens)}
                order.append(name)
            elif kind == "VIA":
                layer = None
                shapes = []
                for words in statements(tokens):
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer:
                        shapes.append((layer, numbers(words[1:5], f"LEF via {name}")))
                vias[name] = shapes
            elif kind == "MACRO":
                macros[name] = read_macro(name, lines)
    return layers, order, vias, macros


def read_macro(name, lines):
    """Size, pin shapes and supply pin names of a macro."""
    size = None
    kind = None
    pins = {}
    supplies = set()
    pin = None
    use = None
    layer = None
    shapes = []
    obstruction = False
    for words in lines:
        if words[0] == "SIZE":
            size = numbers([words[1], words[3]], f"LEF macro {name}")
        elif words[0] == "CLASS" and pin is None and not obstruction:
            kind = words[1]
        elif words[0] == "OBS":
            obstruction = True
        elif obstruction:
            obstruction = words != ["END"]
        elif words[0] == "PIN":
            pin, use, layer, shapes = words[1], None, None, []
        elif pin is None:
            continue
        elif words == ["END", pin]:
            pins[pin] = shapes
            if use in ("POWER", "GROUND"):
                supplies.add(pin)
            pin = None
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.append((layer, numbers(words[1:5], f"LEF macro {name} pin {pin}")))
        elif words[0] == "POLYGON":
            raise SystemExit(f"LEF macro {name} pin {pin}: polygons are not read")
    if size is None:
        raise SystemExit(f"LEF macro {name}: no SIZE")
    return {"size": size, "kind": kind, "pins": pins, "supplies": supplies}


# Layout

def def_section(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    return match.group(2)


def read_def_vias(text, scale):
    """Vias generated into the DEF: layers, cut count and outline of each."""
    vias = {}
    section = def_section(text, "VIAS")
    if section is None:
        return vias
    for part in section.split(";"):
        words = part.split()
        if not words:
            continue
        name = words[1]
        fields = {}
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        if "CUTSIZE" not in fields or "ROWCOL" not in fields:
            raise SystemExit(f"DEF via {name}: only vias given by a via rule are read")
        bottom, cut, top = fields["LAYERS"]
        cut_width, cut_height = (int(value) / scale for value in fields["CUTSIZE"])
        space_x, space_y = (int(value) / scale for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields["ROWCOL"])
        enclosure = [int(value) / scale for value in fields["ENCLOSURE"]]
        origin = [int(value) / scale for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(value) / scale for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_width + (columns - 1) * space_x
        height = rows * cut_height + (rows - 1) * space_y
        margin_x = max(enclosure[0] + abs(offset[0]), enclosure[2] + abs(offset[2]))
        margin_y = max(enclosure[1] + abs(offset[1]), enclosure[3] + abs(offset[3]))
        box = (origin[0] - width / 2 - margin_x, origin[1] - height / 2 - margin_y,
               origin[0] + width / 2 + margin_x, origin[1] + height / 2 + margin_y)
        vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * columns,
                      "cut_area": cut_width * cut_height, "box": box}
    return vias


def lef_via(name, shapes, layers, order):
    cut_shapes = [rect for layer, rect in shapes if layers.get(layer, {}).get("type") == "CUT"]
    metals = sorted({layer for layer, _ in shapes if layers.get(layer, {}).get("type") == "ROUTING"},
                    key=order.index)
    cut_layers = {layer for layer, _ in shapes if layers.get(layer, {}).get("type") == "CUT"}
    if not cut_shapes or len(metals) != 2 or len(cut_layers) != 1:
        raise SystemExit(f"LEF via {name}: expected two metal layers and one cut layer")
    box = (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
           max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))
    first = cut_shapes[0]
    return {"bottom": metals[0], "cut": cut_layers.pop(), "top": metals[1], "cuts": len(cut_shapes),
            "cut_area": (first[2] - first[0]) * (first[3] - first[1]), "box": box}


def place_rect(rect, location, orient, size):
    """A macro's rectangle moved to its place in the layout."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "FS":
        y0, y1 = height - y1, height - y0
    elif orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient == "FN":
        x0, x1 = width - x1, width - x0
    # A turned cell's location is the lower left corner of its turned outline.
    elif orient == "W":
        x0, x1, y0, y1 = height - y1, height - y0, x0, x1
    elif orient == "E":
        x0, x1, y0, y1 = y0, y1, width - x1, width - x0
    elif orient == "FW":
        x0, x1, y0, y1 = y0, y1, x0, x1
    elif orient == "FE":
        x0, x1, y0, y1 = height - y1, height - y0, width - x1, width - x0
    return (x0 + location[0], y0 + location[1], x1 + location[0], y1 + location[1])


def read_supply_nets(path, layers, order, lef_vias, macros):
    """Wire and pin rectangles and via instances of each supply net."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS")
    scale = float(units.group(1))
    vias = read_def_vias(text, scale)
    for name, shapes in lef_vias.items():
        if name not in vias:
            vias[name] = lef_via(name, shapes, layers, order)

    special = def_section(text, "SPECIALNETS")
    if special is None:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    nets = {}
    for part in special.split(";"):
        words = part.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"{path}: can't read special net {' '.join(words[:4])}")
        net = {"use": None, "pins": set(), "instance_pins": set(), "rects": [], "vias": []}
        nets[words[1]] = net
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 1] == "*":
                net["pins"].add(words[index + 2])
            else:
                net["instance_pins"].add((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        width = 0.0
        previous = None
        shape = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                width = int(words[index + 2]) / scale
                previous = None
                shape = None
                index += 3
            elif word == "+":
                following = words[index + 1]
                if following == "USE":
                    net["use"] = words[index + 2]
                elif following == "SHAPE":
                    shape = words[index + 2]
                if following in ("ROUTED", "FIXED", "COVER"):
                    index += 1
                elif following in ("USE", "SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "VOLTAGE", "PATTERN"):
                    index += 3
                else:
                    raise SystemExit(f"{path}: special net {words[1]} has + {following}, which is not read")
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                # Special wires end flush with their last point, so only
                # the sides take half the width.
                if previous is not None and width > 0:
                    half = width / 2
                    along_x = abs(y - previous[1]) < abs(x - previous[0])
                    net["rects"].append((layer, (min(x, previous[0]) - (0 if along_x else half),
                                                 min(y, previous[1]) - (half if along_x else 0),
                                                 max(x, previous[0]) + (0 if along_x else half),
                                                 max(y, previous[1]) + (half if along_x else 0)),
                                         SHAPES.get(shape, "wires")))
                previous = (x, y)
                index = end + 1
            elif word in vias and previous is not None:
                net["vias"].append((word, previous, SHAPES.get(shape, "wires")))
                index += 1
            elif word in ("RECT", "POLYGON", "DO"):
                raise SystemExit(f"{path}: special net {words[1]} uses {word}, which is not read")
            else:
                index += 1

    # Supply pins of the macros, and pins that a supply net names by
    # instance (the chip's bond pads), placed
    components = def_section(text, "COMPONENTS")
    if components is None:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for part in components.split(";"):
        words = part.split()
        if len(words) < 3 or words[2] not in macros or not macros[words[2]]["pins"]:
            continue
        named = any((words[1], pin) in net["instance_pins"] for net in nets.values()
                    for pin in macros[words[2]]["pins"])
        if not named and not macros[words[2]]["supplies"]:
            continue
        macro = macros[words[2]]
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is None:
            raise SystemExit(f"{path}: {words[1]} is not placed")
        location = (int(words[place + 2]) / scale, int(words[place + 3]) / scale)
        orient = words[place + 5]
        if orient not in ORIENTATIONS:
            raise SystemExit(f"{path}: {words[1]} has orientation {orient}, which is not read")
        kind = f"pins of {words[2]}" if macro["kind"] == "BLOCK" else CELL_PINS.get(macro["kind"], "cell pins")
        for net in nets.values():
            for pin, shapes in macro["pins"].items():
                if (pin in net["pins"] and pin in macro["supplies"]) or (words[1], pin) in net["instance_pins"]:
                    net["rects"] += [(layer, place_rect(rect, location, orient, macro["size"]), kind)
                                     for layer, rect in shapes]
    return nets, vias


class Index:
    """Rectangles per layer in square bins, for point look-ups."""

    def __init__(self, items):
        self.bins = defaultdict(list)
        for key, layer, box in items:
            for column in range(int(math.floor(box[0] / BIN)), int(math.floor(box[2] / BIN)) + 1):
                for row in range(int(math.floor(box[1] / BIN)), int(math.floor(box[3] / BIN)) + 1):
                    self.bins[(layer, column, row)].append((key, box))

    def around(self, layer, x, y):
        found = []
        for key, box in self.bins.get((layer, int(math.floor(x / BIN)), int(math.floor(y / BIN))), []):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append((key, box))
        return found


def wire_width(index, layer, start, end):
    """Width and kind of metal under a segment: the widest shape that holds it whole, or the narrower end."""
    horizontal = abs(end[1] - start[1]) < TOLERANCE

    vertical = abs(end[0] - start[0]) < TOLERANCE

    # A slanted segment joins two nodes inside one pin shape, and gets the
    # shape's narrower side.
    def across(box):
        if horizontal:
            return box[3] - box[1]
        if vertical:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    at_start = index.around(layer, *start)
    whole = [(across(box), key) for key, box in at_start
             if box[0] - TOLERANCE <= end[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= end[1] <= box[3] + TOLERANCE]
    if whole:
        return max(whole)
    at_end = index.around(layer, *end)
    if not at_start or not at_end:
        return None, None
    return min(max((across(box), key) for key, box in at_start), max((across(box), key) for key, box in at_end))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of a sign-off run that ran the ir check")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, and LEFs of macros whose supply pins carry the grid; repeat")
    parser.add_argument("--nets", nargs="+", help="supply nets to check, by default every one of the layout")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every current")
    parser.add_argument("--by-kind", action="store_true",
                        help="the worst of each kind of shape too: ring, straps, pad joins, pins and vias onto them")
    parser.add_argument("--output", help="report file, written besides the printout")
    args = parser.parse_args()

    run = Path(args.run)
    layout = run / "layout" / "final.def"
    if not layout.exists():
        raise SystemExit(f"{layout}: missing; the run must hold the layout that its ir check read")
    layers, order, lef_vias, macros = read_lef(args.lef)
    nets, vias = read_supply_nets(layout, layers, order, lef_vias, macros)
    supplies = sorted(name for name, net in nets.items() if net["use"] in ("POWER", "GROUND"))
    if not supplies:
        raise SystemExit(f"{layout}: no supply nets")
    if args.nets:
        unknown = [name for name in args.nets if name not in supplies]
        if unknown:
            raise SystemExit(f"{layout}: no supply net {', '.join(unknown)}")
        supplies = args.nets

    lines = [f"electromigration: currents from {run / 'ir'}, limits from the LEF's DCCURRENTDENSITY AVERAGE",
             "  wires in mA per um of width, vias in mA per cut, currents times {:g}".format(args.scale)]
    over_total = 0
    missing = []
    for net_name in supplies:
        currents = run / "ir" / f"{net_name}.current.csv"
        if not currents.exists():
            missing.append(str(currents))
            continue
        net = nets[net_name]
        wires = Index((kind, layer, box) for layer, box, kind in net["rects"])
        via_items = []
        via_kinds = []
        for number, (name, (x, y), kind) in enumerate(net["vias"]):
            via = vias[name]
            box = via["box"]
            via_items.append((number, (via["bottom"], via["top"]), (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
            pins = [key for layer in (via["bottom"], via["top"]) for key, _ in wires.around(layer, x, y)
                    if key.startswith("pins of ")]
            via_kinds.append(f"onto {pins[0]}" if pins else kind)
        via_index = Index(via_items)

        # Segments
        worst = {}
        kind_worst = {}
        over = defaultdict(int)
        counted = defaultdict(int)
        via_current = defaultdict(float)
        area_worst = defaultdict(float)
        with open(currents, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) != 7 or "Current" not in header[6]:
                raise SystemExit(f"{currents}: unexpected header {header}")
            for line_number, row in enumerate(reader, 2):
                try:
                    lower, x0, y0, upper, x1, y1, current = row
                    start = (float(x0), float(y0))
                    end = (float(x1), float(y1))
                    milliamps = abs(float(current)) * 1000.0 * args.scale
                except ValueError:
                    raise SystemExit(f"{currents}:{line_number}: can't read {row}")
                if lower == upper:
                    limit = layers.get(lower, {}).get("limit")
                    if limit is None:
                        raise SystemExit(f"{currents}:{line_number}: layer {lower} has no current limit in the LEF")
                    width, kind = wire_width(wires, lower, start, end)
                    if width is None or width <= 0:
                        raise SystemExit(f"{currents}:{line_number}: no {lower} shape of {net_name} under the segment")
                    density = milliamps / width
                    ratio = density / limit_at(limit, width)
                    counted[lower] += 1
                    counted[lower, kind] += 1
                    if ratio > 1.0:
                        over[lower] += 1
                    if ratio > worst.get(lower, (-1.0,))[0]:
                        worst[lower] = (ratio, density, "mA/um", width, start)
                    if ratio > kind_worst.get((lower, kind), (-1.0,))[0]:
                        kind_worst[lower, kind] = (ratio, density, "mA/um", width, start)
                    continue

                # A via array is several resistors between the two layers' nodes.
                key = tuple(sorted((lower, upper), key=lambda name: order.index(name) if name in order else -1))
                middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                candidates = via_index.around(key, *start) + via_index.around(key, *end)
                if not candidates:
                    raise SystemExit(f"{currents}:{line_number}: no {lower}-{upper} via of {net_name} at the segment")
                number, _ = min(candidates, key=lambda item: math.hypot(
                    (item[1][0] + item[1][2]) / 2 - middle[0], (item[1][1] + item[1][3]) / 2 - middle[1]))
                via_current[number] += milliamps

        # Vias, with the current shared evenly by the cuts
        for number, milliamps in via_current.items():
            name, location, _ = net["vias"][number]
            via = vias[name]
            limit = layers.get(via["cut"], {}).get("limit")
            if limit is None:
                raise SystemExit(f"via layer {via['cut']} has no current limit in the LEF")
            per_cut = milliamps / via["cuts"]
            ratio = per_cut / limit_at(limit, via["cut_area"])
            kind = via_kinds[number]
            counted[via["cut"]] += 1
            counted[via["cut"], kind] += 1
            if ratio > 1.0:
                over[via["cut"]] += 1
            if ratio > worst.get(via["cut"], (-1.0,))[0]:
                worst[via["cut"]] = (ratio, per_cut, "mA/cut", via["cuts"], location)
            if ratio > kind_worst.get((via["cut"], kind), (-1.0,))[0]:
                kind_worst[via["cut"], kind] = (ratio, per_cut, "mA/cut", via["cuts"], location)
            # The LEF grammar reads a cut layer's value per square um, which
            # the kit's values do not fit. That reading is reported beside.
            area_ratio = per_cut / (limit_at(limit, via["cut_area"]) * via["cut_area"])
            area_worst[via["cut"]] = max(area_worst[via["cut"]], area_ratio)

        lines.append(f"  {net_name}")
        for layer in sorted(worst, key=lambda name: order.index(name)):
            ratio, value, unit, size, (x, y) = worst[layer]
            detail = f"{size:g} um wide" if unit == "mA/um" else f"{size} cuts"
            line = (f"    {layer:<10} {counted[layer]:>7} {'segments' if unit == 'mA/um' else 'vias':<8} "
                    f"worst {value:.4g} {unit} ({detail}) at ({x:.2f}, {y:.2f}), {100 * ratio:.1f}% of the limit, "
                    f"{over[layer]} over")
            if layer in area_worst:
                line += f" ({100 * area_worst[layer]:.1f}% read per um2)"
            lines.append(line)
            if args.by_kind:
                for kind in sorted(kind for key, kind in kind_worst if key == layer):
                    ratio, value, unit, size, (x, y) = kind_worst[layer, kind]
                    detail = f"{size:g} um wide" if unit == "mA/um" else f"{size} cuts"
                    lines.append(f"      {kind:<26} {counted[layer, kind]:>7} worst {value:.4g} {unit} ({detail}) "
                                 f"at ({x:.2f}, {y:.2f}), {100 * ratio:.1f}% of the limit")
        over_total += sum(over.values())

    for path in missing:
        lines.append(f"FAIL no segment currents: {path}")
    if over_total:
        lines.append(f"FAIL {over_total} segments or vias over the limit")
    if not missing and not over_total:
        lines.append("electromigration: pass, nothing over the limit")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(report)
    return 1 if missing or over_total else 0


if __name__ == "__main__":
    sys.exit(main())
