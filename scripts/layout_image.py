#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG picture of a routed level from its GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 metal layers (GDS layer number, datatype 0), lowest first
METALS = {19: "#8080b0", 20: "#3f8fff", 30: "#00c8c8", 40: "#40d040", 50: "#f0e040",
          60: "#ff9030", 70: "#ff4060", 80: "#d060ff", 90: "#f8f8f8"}
CUTS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
M1 = 19

SUPPLY_DATATYPE = 1000
OUTLINE_LAYER   = 1000
SUPPLY_COLOR    = "#383838"
OUTLINE_COLOR   = "#ffffff"
STRAP_WIDTH     = 0.1     # um
RAIL_LENGTH     = 15.0    # um
BLOCK_SIZE      = 5.0     # um


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def wiring_only(layout, cell):
    wiring = {layout.layer(number, datatype) for number in (*METALS, *CUTS)
              for datatype in (0, SUPPLY_DATATYPE)}
    return cell.child_cells() == 0 and all(cell.shapes(index).is_empty()
                                           for index in layout.layer_indexes() if index not in wiring)


# Supply metal goes to datatype SUPPLY_DATATYPE. Straps are wider than any
# signal wire. Rails are as thin as one, so an M1 shape is also supply when it
# is long or spans its cell (the cells' own rails); the M2 rails are found
# later through the vias that join them to the straps.
def split_wires(layout):
    strap = STRAP_WIDTH / layout.dbu
    rail = RAIL_LENGTH / layout.dbu
    m1 = layout.layer(M1, 0)
    spans = {cell.cell_index(): cell.bbox_per_layer(m1).width()
             for cell in layout.each_cell() if not wiring_only(layout, cell)}

    # Bounding boxes are brought up to date once at the end, not after each cell
    layout.start_changes()
    for number in METALS:
        signal = layout.layer(number, 0)
        supply = layout.layer(number, SUPPLY_DATATYPE)
        for cell in layout.each_cell():
            shapes = cell.shapes(signal)
            span = spans.get(cell.cell_index()) if number == M1 else None
            kept, taken = db.Shapes(), db.Shapes()
            for shape in shapes.each():
                box = shape.bbox()
                short, long = sorted((box.width(), box.height()))
                if short >= strap or (span is not None and (long >= rail or box.width() >= span)):
                    taken.insert(shape)
                else:
                    kept.insert(shape)
            if not taken.is_empty():
                shapes.clear()
                shapes.insert(kept)
                cell.shapes(supply).insert(taken)
    layout.end_changes()


def move_cell(layout, cell):
    for number in METALS:
        signal = layout.layer(number, 0)
        cell.shapes(layout.layer(number, SUPPLY_DATATYPE)).insert(cell.shapes(signal))
        cell.shapes(signal).clear()


# Shapes taken one by one, not merged
def raw_region(source):
    region = db.Region(source)
    region.merged_semantics = False
    return region


# The vias and patches of the supply stacks are as small as signal ones. A
# via cell is supply when most of its placements touch supply metal on one of
# its own layers, and a level's own shape is supply when it touches supply
# metal. Stacks are found from both ends inwards, so repeat until nothing moves.
# The standard cells' rails are left out of the footprint, because they are
# many and the rails of the level lie over them anyway.
def spread_supply(layout):
    cuts = [layout.layer(number, 0) for number in CUTS]
    vias = {cell.cell_index() for cell in layout.each_cell() if wiring_only(layout, cell)
            and any(not cell.shapes(cut).is_empty() for cut in cuts)}
    standard_cells = [cell.cell_index() for cell in layout.each_cell()
                      if cell.child_cells() == 0 and not wiring_only(layout, cell)]
    levels = {}
    for level in layout.each_cell():
        boxes = {}
        for inst in level.each_inst():
            if inst.cell_index in vias:
                boxes.setdefault(inst.cell_index, []).append(inst.bbox())
        if boxes:
            levels[level] = {cell_index: raw_region(placed) for cell_index, placed in boxes.items()}

    moved = True
    while moved:
        moved = False
        for level, placements in levels.items():
            supply = {}
            for number in METALS:
                shapes = level.begin_shapes_rec(layout.layer(number, SUPPLY_DATATYPE))
                shapes.unselect_cells(standard_cells)
                supply[number] = raw_region(shapes)

            for cell_index, placed in placements.items():
                via = layout.cell(cell_index)
                if cell_index in vias and any(
                        2 * placed.interacting(supply[number]).count() > placed.count()
                        for number in METALS if not via.shapes(layout.layer(number, 0)).is_empty()):
                    move_cell(layout, via)
                    vias.discard(cell_index)
                    moved = True

            for number in METALS:
                shapes = level.shapes(layout.layer(number, 0))
                wires = raw_region(shapes)
                touching = wires.interacting(supply[number])
                if touching.is_empty():
                    continue
                rest = wires.not_interacting(supply[number])
                shapes.clear()
                shapes.insert(rest)
                level.shapes(layout.layer(number, SUPPLY_DATATYPE)).insert(touching)
                moved = True


def add_outlines(layout, top, sizes):
    outline = layout.layer(OUTLINE_LAYER, 0)
    block = BLOCK_SIZE / layout.dbu
    top.shapes(outline).insert(top.bbox())
    for inst in top.each_inst():
        cell = inst.cell
        if cell.is_empty() and cell.name in sizes:
            width, height = sizes[cell.name]
            box = db.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
            top.shapes(outline).insert(box.to_itype(layout.dbu))
        elif min(cell.bbox().width(), cell.bbox().height()) >= block:
            top.shapes(outline).insert(inst.bbox())
    return outline


def layer_node(source, color, dither, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser(description="Draw a PNG picture of a GDS layout")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("width", type=int, help="picture width in pixels")
    parser.add_argument("--levels", type=int, help="hierarchy levels drawn (default all)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs giving the size of empty cells")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Layout
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        sys.exit(f"layout_image: {args.gds} is missing or empty")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"layout_image: {args.gds} has no drawn top cell")

    # Supply and outlines
    split_wires(layout)
    spread_supply(layout)
    outline = add_outlines(layout, top, macro_sizes(args.lef))

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("drawing-workers", str(args.threads))
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # Supply under signal metal, lowest layer first, outlines on top
    for number in METALS:
        view.insert_layer(view.end_layers(), layer_node(f"{number}/{SUPPLY_DATATYPE}@1", SUPPLY_COLOR, 0))
    for number, color in METALS.items():
        view.insert_layer(view.end_layers(), layer_node(f"{number}/0@1", color, 0))
    view.insert_layer(view.end_layers(),
                      layer_node(f"{layout.get_info(outline)}@1", OUTLINE_COLOR, 1, width=2))

    # Picture
    if args.levels is None:
        view.max_hier()
    else:
        view.max_hier_levels = args.levels
    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, box, False)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        sys.exit(f"layout_image: no picture written to {args.png}")


if __name__ == "__main__":
    main()
