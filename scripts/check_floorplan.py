#!/usr/bin/env python3
"""Hold a placed tofh_core DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UPRIGHT = {"N": "R0", "FS": "MX"}
ORIENT_NAMES = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP_LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def expand_ports(names):
    ports = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            ports += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
        else:
            ports.append(name)
    return ports


def read_lef_macros(paths):
    """Size, class and signal-pin edge of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pin_y": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif words[0] == "RECT" and pin_use == "SIGNAL":
                macros[name]["pin_y"] += [float(words[2]), float(words[4])]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
                pin_use = None
            elif words[0] == "OBS":
                pin_use = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        for index in range(int(count_y)):
            bottom = (y + index * step_y) / units
            rows.append((x / units, bottom, (x + count_x * step_x) / units, bottom))

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        location, orient = None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                orient = words[index + 5]
        components[name] = {"master": master, "location": location, "orient": orient}

    pins = {}
    for words in def_statements(text, "PINS"):
        name = words[1]
        if "SPECIAL" in words:
            continue
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[name] = {"layers": layers, "location": location}

    nets = {}
    routed_layers = set()
    for words in def_statements(text, "NETS"):
        name = words[1]
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            terminals.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = terminals
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                routed_layers.add(words[position + 1])
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "routed_layers": routed_layers}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1

    def note(self, message):
        print("note  " + message)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(component, size):
    x, y = component["location"]
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(layout, lef, settings, core, report):
    cell_area = 0.0
    macro_area = 0.0
    for component in layout["components"].values():
        macro = lef.get(component["master"])
        if macro is None:
            report.result(False, f"no LEF view of {component['master']}")
            return
        width, height = macro["size"]
        if macro["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["utilization_target"])
    report.note(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                f"cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2")
    report.result(utilization <= target, f"utilization {utilization:.2f}% (target at most {target:g}%)")


def check_macros(layout, lef, settings, core, report):
    halo = float(settings["macro_halo"])
    macros = {}
    for name, component in layout["components"].items():
        if lef[component["master"]]["class"] == "BLOCK":
            macros[name] = component
    report.note(f"{len(macros)} macros")

    boxes = {}
    for name, component in macros.items():
        macro = lef[component["master"]]
        box = component_box(component, macro["size"])
        boxes[name] = box
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        report.result(component["orient"] in UPRIGHT, f"{name} orientation {orient} (R0 or MX)")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report.result(inside, f"{name} inside the core")

    names = sorted(boxes)
    for index, first in enumerate(names):
        grown = (boxes[first][0] - 2 * halo, boxes[first][1] - 2 * halo,
                 boxes[first][2] + 2 * halo, boxes[first][3] + 2 * halo)
        for second in names[index + 1:]:
            if overlap(grown, boxes[second]):
                report.result(False, f"{first} and {second} closer than two halos ({2 * halo:g} um)")

    # Cells inside a halo
    intruders = []
    for name, component in layout["components"].items():
        macro = lef[component["master"]]
        if macro["class"] == "BLOCK" or component["location"] is None:
            continue
        box = component_box(component, macro["size"])
        for macro_name, macro_box in boxes.items():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlap(box, grown):
                intruders.append(f"{name} at {macro_name}")
                break
    report.result(not intruders, f"no standard cell within {halo:g} um of a macro"
                  + (f": {len(intruders)}, such as {intruders[0]}" if intruders else ""))

    # Pins facing rows
    for name, component in macros.items():
        if component["orient"] not in UPRIGHT:
            continue
        macro = lef[component["master"]]
        box = boxes[name]
        pins_low = max(macro["pin_y"]) < macro["size"][1] / 2
        facing_down = pins_low == (component["orient"] == "N")
        if facing_down:
            band = (box[0], box[1] - halo - 2 * halo, box[2], box[1] - halo)
        else:
            band = (box[0], box[3] + halo, box[2], box[3] + halo + 2 * halo)
        has_rows = any(row[0] < band[2] and band[0] < row[2] and band[1] <= row[1] < band[3]
                       for row in layout["rows"])
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(band, other_box)]
        side = "south" if facing_down else "north"
        report.result(has_rows and not blocked,
                      f"{name} pins face {side} onto standard-cell rows")


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(layout, settings, report):
    die = layout["die"]
    maximum = SIGNAL_LAYERS.index(settings["signal_layer_max"])
    planned = {}
    for side in ("north", "west", "east", "south"):
        for port in expand_ports(settings[f"pins_{side}"]):
            planned[port] = side

    wrong = []
    for port, pin in sorted(layout["pins"].items()):
        if port not in planned:
            wrong.append(f"{port} has no planned side")
        elif pin["location"] is None:
            wrong.append(f"{port} is not placed")
        elif pin_side(pin["location"], die) != planned[port]:
            wrong.append(f"{port} on the {pin_side(pin['location'], die)} side, planned {planned[port]}")
        elif any(layer not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(layer) > maximum for layer in pin["layers"]):
            wrong.append(f"{port} on {pin['layers']}")
    missing = sorted(set(planned) - set(layout["pins"]))
    wrong += [f"{port} is planned but not in the layout" for port in missing]
    report.result(not wrong, f"{len(layout['pins'])} ports on their planned sides and signal layers"
                  + ("".join(f"\n      {line}" for line in wrong[:10])))

    clock = layout["pins"].get("clk_core")
    if clock and clock["location"]:
        distance = clock["location"][0] - die[0]
        report.result(distance <= 2 * float(settings["corner_pin_offset"]),
                      f"clk_core {distance:.0f} um from the northwest corner")
    west = [(pin["location"][1], port) for port, pin in layout["pins"].items()
            if pin["location"] and planned.get(port) == "west"]
    if west:
        report.result(max(west)[1] == "clk_link", f"clk_link at the top of the west side ({max(west)[1]} is)")


def check_layers(layout, settings, report):
    maximum = settings["signal_layer_max"]
    report.result(maximum == "Metal5", f"signal layers end at {maximum} (Metal5)")
    above = sorted(layer for layer in layout["routed_layers"]
                   if layer in SIGNAL_LAYERS and SIGNAL_LAYERS.index(layer) > SIGNAL_LAYERS.index(maximum))
    if layout["routed_layers"]:
        report.result(not above, "no signal wire above " + maximum + (f": {above}" if above else ""))
    else:
        report.note("no signal wires yet")


def trace_chains(layout, settings, report, not_stitched):
    components = layout["components"]
    count = int(settings["scan_chain_count"])
    sinks = {}
    drivers = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            sinks.setdefault(net, []).append((instance, pin))
            if instance != "PIN" and pin in ("Q", "X", "Y"):
                drivers[net] = (instance, pin)
    net_of = {}
    for net, terminals in layout["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def chain_loads(net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    continue
                master = components[instance]["master"]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(instance)
                elif LOCKUP_LATCH.match(master) and pin == "D":
                    found.append(instance)
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = net_of.get((instance, "X" if BUFFER.match(master) else "Y"))
                    if output:
                        pending.append(output)
        return found

    def output_register(port):
        net = net_of.get(("PIN", port))
        while net in drivers:
            instance, pin = drivers[net]
            master = components[instance]["master"]
            if BUFFER.match(master) or INVERTER.match(master):
                net = net_of.get((instance, "A"))
                continue
            return instance
        return None

    starts = [chain_loads(net_of.get(("PIN", f"link_data[{chain}]"))) for chain in range(count)]
    if not any(starts):
        if not_stitched:
            report.note("scan chains are not stitched yet; chain checks left out on request")
            return
        report.result(False, "no scan chain starts at link_data; pass --chains-not-stitched "
                      "only for a layout from before stitching")
        return
    if not_stitched:
        report.note("--chains-not-stitched given, but chains were found and are checked")

    lengths = []
    for chain in range(count):
        registers = 0
        last = None
        loads = starts[chain]
        visited = set()
        fault = None
        while loads:
            if len(loads) > 1:
                fault = f"branches into {len(loads)} scan inputs after {last}"
                break
            instance = loads[0]
            if instance in visited:
                fault = f"loops at {instance}"
                break
            visited.add(instance)
            if SCAN_FLOP.match(components[instance]["master"]):
                registers += 1
                last = instance
            loads = chain_loads(net_of.get((instance, "Q")))
        tail = output_register(f"rdo_data[{chain}]")
        if fault is None and last != tail:
            fault = f"ends on {last}, while rdo_data[{chain}] comes from {tail}"
        report.result(fault is None, f"chain {chain}: link_data[{chain}] to rdo_data[{chain}], "
                      f"{registers} registers" + (f", {fault}" if fault else ""))
        lengths.append(registers)

    total = sum(1 for component in components.values() if SCAN_FLOP.match(component["master"]))
    report.result(sum(lengths) == total, f"chains hold {sum(lengths)} of {total} scan registers")
    spread = float(settings["scan_chain_spread"])
    mean = sum(lengths) / len(lengths)
    report.result(mean > 0 and (max(lengths) - min(lengths)) <= spread * mean,
                  f"chain lengths {min(lengths)} to {max(lengths)} (within {100 * spread:g}% of the mean)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or later DEF of tofh_core")
    parser.add_argument("--settings", default="flow/tofh_core/settings.tcl")
    parser.add_argument("--chains-not-stitched", action="store_true",
                        help="the layout is from before scan stitching")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    reference = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lef_files = [reference / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    lef_files += [reference / "sg13g2_sram" / "lef" / f"{master}.lef" for master in settings["sram_masters"]]
    lef = read_lef_macros(lef_files)
    layout = read_def(arguments.def_file)

    rows = layout["rows"]
    if not rows:
        print("FAIL  no placement rows in " + arguments.def_file)
        return 1
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)

    report = Report()
    check_utilization(layout, lef, settings, core, report)
    check_macros(layout, lef, settings, core, report)
    check_pins(layout, settings, report)
    check_layers(layout, settings, report)
    trace_chains(layout, settings, report, arguments.chains_not_stitched)

    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
