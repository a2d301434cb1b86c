"""Streams a routed DEF with the kit's cell and SRAM layouts into one GDS."""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def empty_cells_of(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell() if cell.is_empty()}


def main():
    arguments = parse_arguments()

    # The LEF files are named with full paths, so nothing depends on the
    # folder that the DEF lies in.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = arguments.lef
    config.map_file = arguments.map
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # The LEF views of the cells give way to their layouts. Vias stay, since
    # the DEF and the technology LEF alone define them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    allowed_empty = set()
    for path in arguments.gds:
        layout.read(path)
        allowed_empty |= empty_cells_of(path)

    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(arguments.top)
    output_top.copy_tree(top)

    missing = []
    kit_empty = []
    for cell in output.each_cell():
        if not cell.is_empty():
            continue
        (kit_empty if cell.name in allowed_empty else missing).append(cell.name)
    for name in missing:
        print(f"gds: ERROR cell {name} has no layout")
    if kit_empty:
        print(f"gds: {len(kit_empty)} cells are empty in the kit's own layouts too, "
              f"such as {sorted(kit_empty)[0]}")

    # Labels of the top cell's pins, which the chip's LVS joins by name
    labels = set()
    for layer_index in output.layer_indexes():
        for shape in output_top.shapes(layer_index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    pin_count = len(labels)

    output.write(arguments.output)
    print(f"gds: {arguments.output}: {sum(1 for _ in output.each_cell())} cells, "
          f"{pin_count} labelled pins, {len(missing)} without layout")
    return 1 if missing or pin_count == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
