#!/usr/bin/env python3
"""Utilization and hold-buffer share of a level's final DEF."""

import argparse
import re
import sys
from pathlib import Path

# Cells that carry no logic, by LEF class. The kit's decap cells are
# CORE SPACER like its fill, so they are counted with the fill.
NOT_LOGIC = {
    ("CORE", "SPACER"): "fill and decap",
    ("CORE", "WELLTAP"): "taps",
    ("CORE", "ANTENNACELL"): "antenna diodes",
}

# The router's hold repair names its buffers hold1, hold2 and so on.
HOLD_BUFFER = re.compile(r"hold\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate")


def read_lef(paths):
    """Class and size of every macro, and size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        properties = False
        for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif name is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"class": (), "size": None}
                else:
                    sites[name] = None
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif words[0] == "CLASS" and kind == "MACRO" and not macros[name]["class"]:
                macros[name]["class"] = tuple(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise SystemExit(f"{path}:{number}: can't read SIZE")
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
    for name, macro in macros.items():
        if macro["size"] is None or not macro["class"]:
            raise SystemExit(f"LEF macro {name} has no SIZE or CLASS")
    return macros, sites


def def_section(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    statements = [part.split() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise SystemExit(f"{section}: {len(statements)} statements where the header gives {match.group(1)}")
    return statements


def read_def(path, sites):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    # Core area, the box around the rows as the floorplan made it
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if sites.get(site) is None:
            raise SystemExit(f"{path}: row on site {site}, which no LEF gives")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        count_x, count_y = int(count_x), int(count_y)
        right = x + (count_x - 1) * int(step_x) / scale + width
        top = y + (count_y - 1) * int(step_y) / scale + height
        rows.append((x, y, right, top))
    core = None
    if rows:
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))

    components = def_section(text, "COMPONENTS")
    if components is None:
        raise SystemExit(f"{path}: no COMPONENTS section")
    instances = []
    for words in components:
        if len(words) < 3 or words[0] != "-":
            raise SystemExit(f"{path}: can't read component {' '.join(words[:4])}")
        placed = any(word in ("PLACED", "FIXED", "COVER") for word in words)
        instances.append((words[1].replace("\\", ""), words[2], placed))
    return {"die": die, "core": core, "rows": len(rows), "instances": instances}


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cells, macros or sites; repeat")
    parser.add_argument("--utilization-target", type=float,
                        help="planned utilization in percent, (cells + macros) / core area")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0,
                        help="allowed distance from the target in points of percent")
    parser.add_argument("--max-hold-share", type=float, default=8.0,
                        help="hold-buffer area in percent of the logic cell area")
    args = parser.parse_args()

    macros, sites = read_lef(args.lef)
    layout = read_def(args.def_path, sites)

    # Areas by kind
    logic_area = 0.0
    logic_count = 0
    block_area = 0.0
    blocks = []
    excluded = {}
    other = {}
    hold_area = 0.0
    hold_count = 0
    delay_not_hold = []
    unplaced = 0
    for name, master, placed in layout["instances"]:
        if master not in macros:
            raise SystemExit(f"no LEF view of {master} ({name})")
        macro = macros[master]
        width, height = macro["size"]
        area = width * height
        unplaced += not placed
        kind = macro["class"]
        if kind[0] == "BLOCK":
            block_area += area
            blocks.append(master)
        elif kind[0] == "CORE" and kind in NOT_LOGIC:
            label = NOT_LOGIC[kind]
            count, total = excluded.get(label, (0, 0.0))
            excluded[label] = (count + 1, total + area)
        elif kind[0] == "CORE":
            logic_area += area
            logic_count += 1
            if HOLD_BUFFER.match(name):
                hold_area += area
                hold_count += 1
            elif DELAY_CELL.match(master):
                delay_not_hold.append(name)
        else:
            label = " ".join(kind).lower()
            count, total = other.get(label, (0, 0.0))
            other[label] = (count + 1, total + area)

    die_area = area_of(layout["die"])
    print(f"utilization: {args.def_path}")
    print(f"  die              {layout['die'][2] - layout['die'][0]:.2f} x {layout['die'][3] - layout['die'][1]:.2f} um, "
          f"{die_area / 1e6:.4f} mm2")
    if layout["core"]:
        core = layout["core"]
        print(f"  core             {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
              f"{area_of(core) / 1e6:.4f} mm2, from {layout['rows']} rows")
    else:
        print("  core             no rows, so no core area")
    print(f"  macros           {len(blocks)}, {block_area:.1f} um2")
    print(f"  logic cells      {logic_count}, {logic_area:.1f} um2")
    for label, (count, total) in sorted(excluded.items()):
        print(f"  left out         {label}: {count}, {total:.1f} um2")
    for label, (count, total) in sorted(other.items()):
        print(f"  other            {label}: {count}, {total:.1f} um2")
    if unplaced:
        print(f"  unplaced         {unplaced} components")

    failures = []
    if unplaced:
        failures.append(f"{unplaced} components are not placed, so the layout is not final")
    if layout["core"]:
        utilization = 100.0 * (logic_area + block_area) / area_of(layout["core"])
        print(f"  utilization      {utilization:.2f}% (logic cells and macros over the core)")
        if args.utilization_target is not None:
            if abs(utilization - args.utilization_target) > args.utilization_tolerance:
                failures.append(f"utilization {utilization:.2f}% is more than {args.utilization_tolerance:g} "
                                f"points from the planned {args.utilization_target:g}%")
    elif args.utilization_target is not None:
        failures.append("utilization target given, but the DEF has no rows to give a core area")

    if logic_count:
        share = 100.0 * hold_area / logic_area
        print(f"  hold buffers     {hold_count}, {hold_area:.1f} um2, {share:.3f}% of the logic cell area "
              f"(limit {args.max_hold_share:g}%)")
        if share > args.max_hold_share:
            failures.append(f"hold buffers take {share:.3f}% of the logic cell area, over {args.max_hold_share:g}%")
    else:
        print("  hold buffers     none, as the level has no standard cells")
    if delay_not_hold:
        shown = ", ".join(delay_not_hold[:8]) + (" ..." if len(delay_not_hold) > 8 else "")
        print(f"  note             {len(delay_not_hold)} delay cells not named as hold buffers: {shown}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("utilization: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
