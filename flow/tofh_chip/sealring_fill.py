#!/usr/bin/env python3
"""tofh_chip GDS: the routed DEF with the layouts of the core and the pads, the seal ring and fill."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

PDK = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
KIT_LEF = [PDK / "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           PDK / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
           PDK / "libs.ref/sg13g2_io/lef/sg13g2_io.lef",
           PLATFORM / "lef/bondpad_70x70.lef"]
KIT_GDS = [PDK / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
           PDK / "libs.ref/sg13g2_io/gds/sg13g2_io.gds",
           PLATFORM / "gds/bondpad_70x70.gds"]
LAYER_MAP = PDK / "libs.tech/klayout/tech/sg13g2.map"
SEAL_RING_SCRIPT = PDK / "libs.tech/klayout/tech/scripts/sealring.py"

# Fill keeps this far inside the die edge, clear of the seal ring's metal,
# which ends about 37 um in.
SEAL_RING_KEEPOUT = 42.0

# GDS layers (number, datatype)
ACTIV, GATPOLY, CONT, NWELL, NBULAY, TRANS = (1, 0), (5, 0), (6, 0), (31, 0), (32, 0), (26, 0)
PSD, NSD_BLOCK, SALBLOCK, PWELL_BLOCK = (14, 0), (7, 21), (28, 0), (46, 21)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING, FILLER, NOFILL = 0, 22, 23


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def die_side(def_path):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", def_path.read_text(), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_path.read_text(), re.M)
    if not match or match[1] != match[2]:
        sys.exit(f"{def_path}: no square DIEAREA from the origin")
    return int(match[1]) / int(units[1])


def merge(def_path, lefs, gds_files):
    """The DEF's wiring, with every cell taken from its own GDS."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in lefs]
    config.read_lef_with_def = False
    config.map_file = str(LAYER_MAP)
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(Path(path).resolve()) for path in gds_files]
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_lef_pins = False
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()
    empty = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()}
    if empty:
        sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")
    return layout


def add_seal_ring(layout, top, side, work):
    """The kit's seal ring for a die of this size, placed at the origin."""
    seal_gds = work / "sealring.gds"
    environment = dict(os.environ, KLAYOUT_PATH=str(PDK / "libs.tech/klayout"), PDK="ihp-sg13g2")
    run = subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", str(SEAL_RING_SCRIPT),
                          "-rd", f"width={side}", "-rd", f"height={side}", "-rd", f"output={seal_gds}"],
                         env=environment, capture_output=True, text=True)
    if run.returncode or not seal_gds.exists():
        sys.exit(f"the kit's seal ring script failed:\n{run.stdout}{run.stderr}")
    before = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(str(seal_gds))
    seal_tops = [cell for cell in layout.top_cells() if cell.cell_index() not in before]
    if len(seal_tops) != 1:
        sys.exit("the seal ring GDS did not read as one cell")
    top.insert(db.CellInstArray(seal_tops[0].cell_index(), db.Trans()))


def layer(layout, number, datatype):
    return layout.layer(number, datatype)


def shapes_of(layout, top, spec, skip_cells=()):
    """All shapes of one layer under the top cell, without those of the cells of the given indices."""
    iterator = top.begin_shapes_rec(layer(layout, *spec))
    if skip_cells:
        iterator.unselect_cells(list(skip_cells))
    return db.Region(iterator)


def boxes_of(instances):
    region = db.Region()
    for instance in instances:
        region.insert(instance.bbox())
    return region


def fill_cell(layout, name, shapes):
    """A cell of fill shapes, each (layer, box in um)."""
    cell = layout.create_cell(name)
    for spec, box in shapes:
        cell.shapes(layer(layout, *spec)).insert(db.DBox(*box))
    return cell


def fill(top, region, cell, width, height, rounds=1):
    """Tiles the region with the fill cell, whole tiles of the given size only.

    The first round keeps to one grid for the whole die. Every further round
    fills what the rounds before left, each piece on the grid that fits it
    best, which reaches narrow strips such as those between cell rails.
    """
    layout = top.layout()
    footprint = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    before = top.child_instances()
    remaining = region
    for round_number in range(rounds):
        left = db.Region()
        origin = db.Point(0, 0) if round_number == 0 else None
        top.fill_region(remaining, cell.cell_index(), footprint, origin, left, db.Vector(), None, db.Box())
        remaining = left
    return top.child_instances() - before


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed chip DEF")
    parser.add_argument("--core-lef", type=Path, required=True, help="abstract of the core block")
    parser.add_argument("--core-gds", type=Path, required=True, help="layout of the core block")
    parser.add_argument("--output", type=Path, required=True, help="GDS to write")
    arguments = parser.parse_args()

    side = die_side(arguments.def_path)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)

    # Merge
    log(f"merge {arguments.def_path} with {arguments.core_gds}")
    layout = merge(arguments.def_path, KIT_LEF + [arguments.core_lef], KIT_GDS + [arguments.core_gds])
    top = layout.top_cell()
    dbu = layout.dbu
    core = [instance for instance in top.each_inst() if instance.cell.name == "tofh_core"]
    if len(core) != 1:
        sys.exit("the chip holds no single tofh_core")
    core = core[0]
    rim = [instance for instance in top.each_inst() if instance.cell.name != "tofh_core"]

    # Seal ring
    log(f"seal ring for a die of {side:g} um")
    with tempfile.TemporaryDirectory() as work:
        add_seal_ring(layout, top, side, Path(work))
    inside = db.Region(db.DBox(0, 0, side, side).enlarged(-SEAL_RING_KEEPOUT).to_itype(dbu))

    # Where fill may go
    # Active and poly fill stay off every cell, the core included. Metal
    # fill goes over the core and the pad ring too, clear of their own
    # metal, but not over a bond pad. The SRAMs' lower metals are dense
    # already, so their outlines are kept out of Metal1 to Metal4 fill
    # instead of being read shape by shape.
    um = 1 / dbu
    every_cell = boxes_of(rim + [core])
    bond_pads = boxes_of([instance for instance in rim if instance.cell.name.startswith("bondpad")])
    memory_boxes = db.Region()
    memory_cells = set()
    for instance in core.cell.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            memory_boxes.insert(instance.bbox().transformed(core.trans))
            memory_cells.add(instance.cell_index)
    pad_cells = {instance.cell_index for instance in rim}
    log(f"{len(rim)} cells in the rim, {memory_boxes.count()} memories in the core")

    # Active and poly
    # A 10 by 5 um tile holds two 3.4 um squares of active and one 5 by 1.4 um
    # poly bar across the first, as the kit's own fill pattern does.
    keep_out = every_cell.sized(2 * um)
    for spec, distance in ((ACTIV, 0.42), (GATPOLY, 1.1), (CONT, 1.1), (NWELL, 1.1), (NBULAY, 1.1),
                           (TRANS, 1.1), (PSD, 1.1), (NSD_BLOCK, 1.1), (SALBLOCK, 1.1), (PWELL_BLOCK, 1.5)):
        keep_out += shapes_of(layout, top, spec, pad_cells | {core.cell_index}).sized(round(distance * um))
    keep_out += shapes_of(layout, top, (ACTIV[0], NOFILL)) + shapes_of(layout, top, (GATPOLY[0], NOFILL))
    front_fill = fill_cell(layout, "tofh_fill_activ_poly", [
        ((ACTIV[0], FILLER), (0.8, 0.8, 4.2, 4.2)),
        ((ACTIV[0], FILLER), (5.8, 0.8, 9.2, 4.2)),
        ((GATPOLY[0], FILLER), (0.0, 1.8, 5.0, 3.2)),
    ])
    count = fill(top, inside - keep_out, front_fill, 10.0, 5.0)
    log(f"active and poly: {count} fill arrays")

    # Metals
    # Metal1 to Metal5 take 3 um squares on a 4.2 um pitch, 1.2 um from other
    # metal, and then 1 um squares on a 1.45 um pitch in what is left, 0.45 um
    # from other metal. Metal1 and Metal2 get three rounds of the small
    # squares, since one grid misses most strips between the cell rails and
    # between wires. With one round, the core's logic columns stayed under
    # the local density of 25% on Metal1, and so did one 800 um window of the
    # core on Metal2 (24.5%). Metal3 to Metal5 passed with one round, and
    # each round costs minutes. TopMetal1 and TopMetal2 take 8 um squares on
    # an 11 um pitch, 3 um from other metal.
    for name, number in METALS.items():
        if name.startswith("TopMetal"):
            passes = [(8.0, 11.0, 3.0, 1)]
        else:
            passes = [(3.0, 4.2, 1.2, 1), (1.0, 1.45, 0.45, 3 if name in ("Metal1", "Metal2") else 1)]
        skipped = set()
        memory_keep_out = db.Region()
        if name in ("Metal1", "Metal2", "Metal3", "Metal4"):
            memory_keep_out = memory_boxes
            skipped = memory_cells
        drawn = shapes_of(layout, top, (number, DRAWING), skipped)
        blocked = shapes_of(layout, top, (number, NOFILL)) + shapes_of(layout, top, NO_METAL_FILL)
        blocked += shapes_of(layout, top, TRANS).sized(round(4.9 * um))
        counts = []
        for size, pitch, distance, rounds in passes:
            filled = shapes_of(layout, top, (number, FILLER), skipped)
            keep_out = (bond_pads + memory_keep_out + drawn + filled).sized(round(distance * um)) + blocked
            margin = (pitch - size) / 2
            cell = fill_cell(layout, f"tofh_fill_{name.lower()}_{size:g}um".replace(".", "p"),
                             [((number, FILLER), (margin, margin, margin + size, margin + size))])
            counts.append(fill(top, inside - keep_out, cell, pitch, pitch, rounds))
        log(f"{name}: {' and '.join(map(str, counts))} fill arrays")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(arguments.output), options)
    log(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
