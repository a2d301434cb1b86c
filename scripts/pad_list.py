#!/usr/bin/env python3
"""Write the chip's pad list from the pad ring settings, the chip RTL and the chip constraints."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SIDES = ["north", "west", "east", "south"]
SUPPLIES = {"VDD": "core supply", "VSS": "core ground", "IOVDD": "pad supply", "IOVSS": "pad ground"}


def read_settings(path):
    """The Tcl settings as strings, a braced value as its words."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match[2]
        settings[match[1]] = value[1:-1].split() if value.startswith("{") else value
    return settings


def expand(entries):
    sites = []
    for entry in entries:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
        if match:
            first, last = int(match[2]), int(match[3])
            step = 1 if last >= first else -1
            sites += [f"{match[1]}[{bit}]" for bit in range(first, last + step, step)]
        else:
            sites.append(entry)
    return sites


def read_pads(rtl):
    """{signal or supply pad name: (instance, cell)} from the chip RTL."""
    text = re.sub(r"//.*", "", Path(rtl).read_text())
    pads = {}
    for cell, instance in re.findall(r"\b(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\(", text):
        pads[instance[len("u_pad_"):]] = (instance, cell)
    loops = re.finditer(r"for\s*\(\s*genvar\s+\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*g_pad_(\w+)"
                        r"\s+(sg13g2_IOPad\w+)\s+u_pad\b", text)
    for loop in loops:
        for bit in range(int(loop[1])):
            pads[f"{loop[2]}[{bit}]"] = (f"g_pad_{loop[2]}[{bit}].u_pad", loop[3])
    return pads


def ports_of(command):
    """The port patterns that an SDC command acts on: its last get_ports, or all_inputs and all_outputs."""
    found = re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", command)
    if found:
        return found[-1].strip("{}").split()
    return [word for word in ("all_inputs", "all_outputs") if f"[{word}]" in command]


def matches(patterns, port, direction):
    for pattern in patterns:
        if pattern == "all_inputs" and direction == "in" or pattern == "all_outputs" and direction == "out":
            return True
        if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")):
            return True
    return False


def value(command, option):
    match = re.search(rf"{option}\s+(-?[\d.]+)", command)
    return float(match[1]) if match else None


def read_constraints(path, variables=None):
    """The SDC's commands, one a line, without comments, with the files that it
    sources read in place, and with the variables that name ports or hold a
    number filled in. A number set under 'if {![info exists NAME]}' is a
    default, which a speed grade's file may have set before."""
    commands = []
    variables = {} if variables is None else variables
    default_of = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for name, text in variables.items():
            line = re.sub(rf"\${name}\b", lambda _: text, line)
        match = re.fullmatch(r"if \{!\[info exists (\w+)\]\} \{", line)
        if match:
            default_of = match[1]
            continue
        if line == "}" and default_of:
            default_of = None
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s+.*\]|-?[\d.]+)", line)
        if match:
            if match[1] != default_of or match[1] not in variables:
                variables[match[1]] = match[2]
            continue
        match = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]", line)
        if match:
            commands.extend(read_constraints(Path(path).parent / match[1], variables))
            continue
        commands.append(line)
    return commands


def board_timing(commands, port, direction):
    """The board-side timing of one port in one mode, as a short text."""
    parts = []
    for command in commands:
        words = command.split()
        if words[0] == "create_clock" and matches(ports_of(command), port, direction):
            parts.append(f"clock {words[words.index('-name') + 1]}, {value(command, '-period'):g} ns")
        elif words[0] == "create_generated_clock" and matches(ports_of(command), port, direction):
            inverted = ", inverted" if "-invert" in words else ""
            parts.append(f"forwarded clock {words[words.index('-name') + 1]} of "
                         f"{words[words.index('-master_clock') + 1]}{inverted}")
        elif words[0] == "set_case_analysis" and matches(ports_of(command), port, direction):
            parts.append(f"held at {words[1]}")
    delays = {}
    for command in commands:
        words = command.split()
        if words[0] in ("set_input_delay", "set_output_delay") and matches(ports_of(command), port, direction):
            clock = words[words.index("-clock") + 1]
            edge = " falling" if "-clock_fall" in words else ""
            kind = "input" if words[0] == "set_input_delay" else "output"
            for limit in ("-max", "-min"):
                if limit in words:
                    delays.setdefault((kind, clock + edge), {})[limit[1:]] = value(command, limit)
    for (kind, clock), bounds in delays.items():
        text = ", ".join(f"{name} {bounds[name]:g}" for name in ("max", "min") if name in bounds)
        parts.append(f"{kind} delay {text} ns to {clock}")
    for command in commands:
        words = command.split()
        if words[0] == "set_max_delay" and "-from" in words and matches(ports_of(command), port, direction):
            parts.append(f"asynchronous, spread inside bounded to {value(command, 'set_max_delay'):g} ns")
        elif words[0] == "set_multicycle_path" and "-setup" in words and matches(ports_of(command), port, direction):
            parts.append(f"path of {words[1]} cycles")
    return "; ".join(parts)


def board_load(commands, port, direction):
    for command in commands:
        words = command.split()
        if words[0] == "set_load" and direction == "out" and matches(ports_of(command), port, direction):
            return f"{float(words[1]):g} pF load"
        if words[0] == "set_driving_cell" and direction == "in" and matches(ports_of(command), port, direction):
            return f"driven by {words[words.index('-lib_cell') + 1]}"
    return ""


def bond_pads(def_path):
    """{pad instance: bond pad centre (x, y) in um} from a chip DEF."""
    text = Path(def_path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    size = 70.0
    centres = {}
    for name, x, y in re.findall(r"^\s*- IO_BOND_(\S+) bondpad_\S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        centres[name.replace("\\", "")] = (int(x) / units + size / 2, int(y) / units + size / 2)
    return centres


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/tofh_chip/settings.tcl")
    parser.add_argument("--rtl", default="rtl/tofh_chip.sv")
    parser.add_argument("--title", default="Lugoj-TOFH pad list")
    parser.add_argument("--constraints", default="constraints/tofh_chip.func.sdc")
    parser.add_argument("--shift-constraints", default="constraints/tofh_chip.shift.sdc")
    parser.add_argument("--def", dest="def_path", help="chip DEF for the bond pad centres")
    parser.add_argument("--output", default="doc/pad_list.rst")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pads = read_pads(arguments.rtl)
    func = read_constraints(arguments.constraints)
    shift = read_constraints(arguments.shift_constraints)
    centres = bond_pads(arguments.def_path) if arguments.def_path else {}
    per_side = int(settings["sites_per_side"])

    # Sites are numbered anticlockwise from the top of the west side, as
    # package pins are. The settings list the west and east sides top down
    # and the north and south sides west to east.
    sides = {side: expand(settings[f"pad_sites_{side}"]) for side in SIDES}
    for side, sites in sides.items():
        if len(sites) != per_side:
            sys.exit(f"pad_list: the {side} side lists {len(sites)} sites, not {per_side}")
    walk = ([("west", index) for index in range(per_side)] + [("south", index) for index in range(per_side)]
            + [("east", index) for index in reversed(range(per_side))]
            + [("north", index) for index in reversed(range(per_side))])

    rows = []
    used = set()
    for number, (side, index) in enumerate(walk, 1):
        entry = sides[side][index]
        centre = ""
        if entry == "-":
            row = [number, side, index + 1, "", "I/O fillers, not bonded", "", ""]
        elif entry in SUPPLIES:
            instance, cell = pads.get(f"{entry.lower()}_{side}", (None, None))
            if cell is None:
                sys.exit(f"pad_list: no supply pad u_pad_{entry.lower()}_{side} in {arguments.rtl}")
            row = [number, side, index + 1, entry, cell, "supply", SUPPLIES[entry]]
            used.add(instance)
        else:
            if entry not in pads:
                sys.exit(f"pad_list: no pad for {entry} in {arguments.rtl}")
            instance, cell = pads[entry]
            direction = "out" if "Out" in cell else "in"
            timing = board_timing(func, entry, direction)
            load = board_load(func, entry, direction)
            shifted = board_timing(shift, entry, direction)
            text = "; ".join(part for part in (timing, load) if part)
            if shifted and shifted != timing:
                text += f". Scan shift: {shifted}"
            row = [number, side, index + 1, f"``{entry}``", cell, direction, text]
            used.add(instance)
        if entry != "-" and arguments.def_path:
            if instance not in centres:
                sys.exit(f"pad_list: {instance} has no bond pad in {arguments.def_path}")
            centre = "{:.1f}, {:.1f}".format(*centres[instance])
        rows.append(row + ([centre] if arguments.def_path else []))

    missing = sorted({instance for instance, _ in pads.values()} - used)
    if missing:
        sys.exit(f"pad_list: pads without a site: {', '.join(missing)}")

    header = ["site", "side", "order", "signal", "pad cell", "direction", "board timing"]
    if arguments.def_path:
        header.append("bond pad centre (um)")
    bonded = sum(1 for row in rows if row[3])
    lines = [
        "..",
        "   This file is generated by scripts/pad_list.py from the chip flow's pad",
        "   ring settings, the chip RTL and the chip constraints. Edit those and",
        "   run make pad-list, not this file.",
        "",
        arguments.title,
        "=" * len(arguments.title),
        "",
        f"The chip has {len(rows)} pad sites, {per_side} a side, of which {bonded} are bonded.",
        "The list is generated from the pad ring settings of the chip flow, the",
        "chip RTL and the chip constraints, so a change goes there.",
        "Sites are numbered anticlockwise from the top of the west side, as the",
        "package pins are. The order counts along each side from the west end",
        "of the north and south sides and from the top of the west and east",
        "sides. Board timing is that of the functional mode unless scan shift",
        "differs, and delays are at the package pin. In test mode the core",
        "holds rdo_clk low, and scan shift gives it the budget of the other outputs.",
        "",
    ]
    lines += rst_table(header, [[str(cell) for cell in row] for row in rows])
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"pad_list: {arguments.output}: {len(rows)} sites, {bonded} bonded")


if __name__ == "__main__":
    main()
