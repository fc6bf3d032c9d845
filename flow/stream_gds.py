"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="hardened block placed in the DEF, with its own GDS")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True, help="GDS file to write")
    args = parser.parse_args()

    # Give each hardened block's macro an origin at 0 0
    # The reader places a flipped block whose abstract has no ORIGIN at the
    # DEF point itself, not at the far edge of its SIZE, which put the
    # mirrored slices of the top 124 um too low.
    blocks = [spec.split("=", 1)[0] for spec in args.block]
    temporary = tempfile.mkdtemp(prefix="stream_lef_")
    lef_files = []
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        fixed = text
        for name in blocks:
            found = re.search(r"MACRO %s\n(.*?)\nEND %s\b" % (re.escape(name), re.escape(name)), text, re.S)
            if found and "ORIGIN" not in found.group(1):
                body = re.sub(r"\n(\s*)SIZE ", r"\n\1ORIGIN 0 0 ;\n\1SIZE ", found.group(1), count=1)
                fixed = fixed.replace(found.group(1), body, 1)
        if fixed != text:
            path = os.path.join(temporary, os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(fixed)
            print(f"stream: read a copy of {os.path.basename(path)} with each block's origin at 0 0")
        lef_files.append(path)

    # Read the DEF with the kit's layer map and every LEF by its full path
    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read without it loses its signal vias with only a warning.
    technology = db.Technology()
    technology.load(f"{args.platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"stream: no cell {args.top} in {args.def_file}")
        return 1

    # Drop the abstracts of the cells, keeping the vias, and read the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"stream: reading {path}")
        layout.read(path)

    # Fill each hardened block's cell from its own GDS
    # The block's via cells are renamed, so that none can stand in for a via
    # of the same name in this layout. Kit cells are matched by name.
    for spec in args.block:
        name, path = spec.split("=", 1)
        print(f"stream: reading {path} for {name}")
        block_layout = db.Layout()
        block_layout.read(path)
        block_top = block_layout.cell(name)
        target = layout.cell(name)
        if block_top is None or target is None:
            print(f"stream: no cell {name} in {path} or in {args.def_file}")
            return 1
        for cell in list(block_layout.each_cell()):
            if cell.name.startswith("VIA_"):
                block_layout.rename_cell(cell.cell_index(), f"{name}_{cell.name}")
        if abs(block_layout.dbu - layout.dbu) > 1e-12:
            print(f"stream: {path} has a database unit of {block_layout.dbu}, not {layout.dbu}")
            return 1
        target.clear()
        mapping = db.CellMapping()
        mapping.for_single_cell(layout, target.cell_index(), block_layout, block_top.cell_index())
        for cell in block_layout.each_cell():
            existing = layout.cell(cell.name)
            if cell.cell_index() != block_top.cell_index() and existing is not None:
                mapping.map(cell.cell_index(), existing.cell_index())
        created = set()
        for cell in block_layout.each_cell():
            if not mapping.has_mapping(cell.cell_index()):
                new_cell = layout.create_cell(cell.name)
                mapping.map(cell.cell_index(), new_cell.cell_index())
                created.add(new_cell.cell_index())

        # Copy the shapes and instances of the block's top and its new cells alone
        # Kit cells already hold their layouts, which must not be doubled.
        for cell in block_layout.each_cell():
            destination_index = mapping.cell_mapping(cell.cell_index())
            if cell.cell_index() != block_top.cell_index() and destination_index not in created:
                continue
            destination = layout.cell(destination_index)
            for layer in block_layout.layer_indexes():
                destination.shapes(layout.layer(block_layout.get_info(layer))).insert(cell.shapes(layer))
            for instance in cell.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping.cell_mapping(array.cell_index)
                destination.insert(array)
        print(f"stream: {name} filled, {len(created)} cells added")

    # Copy the design's tree alone into a new layout, cells kept as instances
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # Check that every cell has a layout, but those allowed to lack one
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and cell.cell_index() != result_top.cell_index():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        print(f"stream: {errors} faults, no GDS written")
        return 1

    # Count the signal vias, which a wrong LEF path would drop
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("stream: the DEF's vias were not read")
        return 1

    # Write no timestamps, so the same layout always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    print(f"stream: wrote {args.out} with {result.cells()} cells, {vias} via cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
