"""GDS merge"""

import argparse
import os
import sys
import tempfile

import klayout.db as kdb

# GDS numbers of the routing layers and vias
METALS = [
    ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
    ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134),
]
VIAS = [
    ("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66),
    ("TopVia1", 125), ("TopVia2", 133),
]
DRAWING = 0
PIN = 2
TEXT = 25
BOUNDARY = (189, 4)


def write_layer_map(path):
    """Write the DEF stream map with pins on datatype 2 and their names on 25."""
    lines = []
    for name, number in METALS:
        lines.append(f"{name} NET,SPNET,PIN,LEFPIN,VIA {number} {DRAWING}")
        lines.append(f"{name} PIN,LEFPIN {number} {PIN}")
        lines.append(f"NAME {name}/PIN {number} {TEXT}")
    for name, number in VIAS:
        lines.append(f"{name} NET,SPNET,VIA,PIN,LEFPIN {number} {DRAWING}")
    lines.append(f"DIEAREA ALL {BOUNDARY[0]} {BOUNDARY[1]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing input {path}")

    # Read the DEF with empty cells in place of the LEF views
    print(f"gds_merge: reading {args.def_file}", flush=True)
    with tempfile.TemporaryDirectory() as scratch:
        map_file = os.path.join(scratch, "layers.map")
        write_layer_map(map_file)
        config = kdb.LEFDEFReaderConfiguration()
        config.map_file = map_file
        config.lef_files = [os.path.abspath(path) for path in args.lef]
        config.read_lef_with_def = False
        config.macro_resolution_mode = 2
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_fills = False
        config.produce_net_names = False
        config.produce_inst_names = False
        options = kdb.LoadLayoutOptions()
        options.lefdef_config = config
        layout = kdb.Layout()
        layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")
    used = {layout.cell(index).name for index in top.each_child_cell()}
    print(f"gds_merge: {len(used)} cell masters placed in {args.top}", flush=True)

    # Merge the cell and macro layouts
    for path in args.gds:
        before = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        source = kdb.Layout()
        source.read(path)
        clashes = sorted(before & {cell.name for cell in source.each_cell()})
        if clashes:
            sys.exit(f"gds_merge: {path} holds cells already laid out: {' '.join(clashes[:10])}")
        layout.read(path)
        print(f"gds_merge: merged {path}, {source.cells()} cells", flush=True)

    # Every placed master needs a layout
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.bbox().empty():
            missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} masters: {' '.join(missing[:20])}")

    # Copy the port names onto the pin datatype
    # The kit's LVS reads names from datatype 25, and Magic takes a port only
    # from a label on the pin datatype itself.
    labels = 0
    for _, number in METALS:
        text_layer = layout.find_layer(number, TEXT)
        if text_layer is None:
            continue
        pin_layer = layout.layer(number, PIN)
        for shape in top.shapes(text_layer).each(kdb.Shapes.STexts):
            top.shapes(pin_layer).insert(shape.text)
            labels += 1
    print(f"gds_merge: {labels} port labels on the pin datatype", flush=True)

    # Drop cells that nothing places
    top_cells = [cell.name for cell in layout.top_cells()]
    for name in top_cells:
        if name != args.top:
            layout.cell(name).prune_cell()

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out}, top cell {args.top}, "
          f"{layout.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
