#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells and hardened blocks."""

import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, which
    # loses every via of a DEF streamed from elsewhere, so the LEFs are given
    # here with their full paths. LEFs beside the DEF (abstracts) stay unread.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # placement blockages and regions have no layer in the map and would be
    # streamed to a free layer number
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def library_cells(gds_files):
    names = set()
    for gds_file in gds_files:
        library = db.Layout()
        library.read(gds_file)
        names.update(cell.name for cell in library.each_cell())
    return names


def same_leaf(layout, cell, other_layout, other):
    if cell.child_instances() or other.child_instances():
        return False
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        mine = db.Region(cell.shapes(layer))
        theirs = db.Region(other.shapes(other_layout.layer(info)))
        if not (mine ^ theirs).is_empty():
            return False
    drawn = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return drawn == sum(other.shapes(layer).size() for layer in other_layout.layer_indexes())


def copy_block(target, block_file, library_names):
    source = db.Layout()
    source.read(block_file)
    tops = source.top_cells()
    if len(tops) != 1:
        sys.exit(f"{block_file}: {len(tops)} top cells, one expected")
    block = tops[0]
    if not target.has_cell(block.name):
        sys.exit(f"{block_file}: the DEF places no {block.name}")
    if abs(source.dbu - target.dbu) > 1e-12:
        sys.exit(f"{block_file}: database unit {source.dbu}, the DEF's is {target.dbu}")

    # The block's tree is copied as it is, so that every instance of the block
    # is the block's own layout. Library cells, and vias and empty macro cells
    # drawn alike at both levels, are shared with the level above. Any other
    # cell of the block whose name is taken gets the block's name in front,
    # because two DEFs may give one via name different shapes.
    mapping = {}
    created = [block]
    below = [source.cell(index) for index in block.called_cells()]
    for cell in below:
        existing = target.cell(cell.name) if target.has_cell(cell.name) else None
        if existing is not None and (cell.name in library_names or same_leaf(source, cell, target, existing)):
            mapping[cell.cell_index()] = existing.cell_index()
            continue
        name = cell.name if existing is None else f"{block.name}_{cell.name}"
        mapping[cell.cell_index()] = target.add_cell(name)
        created.append(cell)
    placed = target.cell(block.name)
    placed.clear()
    mapping[block.cell_index()] = placed.cell_index()

    # shapes and instances of each cell that the block brings
    for cell in created:
        copy = target.cell(mapping[cell.cell_index()])
        for layer in source.layer_indexes():
            copy.shapes(target.layer(source.get_info(layer))).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            copy.insert(array)

    # the copy must hold what the block holds
    for layer in source.layer_indexes():
        held = placed.shapes(target.layer(source.get_info(layer))).size()
        if held != block.shapes(layer).size():
            sys.exit(f"{block_file}: {block.name} has {block.shapes(layer).size()} shapes on "
                     f"{source.get_info(layer)}, the merged copy {held}")
    if placed.child_instances() != block.child_instances():
        sys.exit(f"{block_file}: {block.name} has {block.child_instances()} instances, "
                 f"the merged copy {placed.child_instances()}")
    renamed = sum(1 for cell in created[1:] if target.cell(mapping[cell.cell_index()]).name != cell.name)
    print(f"{block_file}: {block.name} merged, {len(below)} cells below it, {len(created) - 1} of them its own, "
          f"{renamed} renamed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="library GDS")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.tech, arguments.lef)
    if not layout.has_cell(arguments.top):
        sys.exit(f"{arguments.def_file}: no cell {arguments.top}")
    top = layout.cell(arguments.top)

    # The DEF reader fills each cell from its LEF. Those shapes are dropped,
    # and vias and fill that the DEF itself draws are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    library_names = library_cells(arguments.gds)
    for gds_file in arguments.gds:
        layout.read(gds_file)
    for block_file in arguments.block_gds:
        copy_block(layout, block_file, library_names)

    # only the top's tree is kept
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in result.each_cell():
        if cell.cell_index() == result.cell(arguments.top).cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"{cell.name}: no layout in any GDS, left as an empty cell")
        else:
            print(f"error: {cell.name} has no layout in any GDS")
            errors += 1
    for cell in result.top_cells():
        if cell.name != arguments.top:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    print(f"{arguments.out}: {arguments.top}, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
