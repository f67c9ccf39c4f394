#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of its cells and hardened blocks."""

import argparse
import os
import re
import struct
import sys

import klayout.db as db

BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
ENDLIB = 0x04
UNITS = 0x03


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


def split_records(path):
    """The library's header, its structures by name in file order, and its end."""
    data = open(path, "rb").read()
    header = None
    structures = []
    position = 0
    start = name = None
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            sys.exit(f"{path}: bad record at byte {position}")
        if kind == BGNSTR:
            if header is None:
                header = data[:position]
            start, name = position, None
        elif kind == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
        elif kind == ENDSTR:
            if start is None or name is None:
                sys.exit(f"{path}: structure end without a start at byte {position}")
            structures.append((name, data[start:position + length]))
            start = None
        elif kind == ENDLIB:
            if header is None:
                header = data[:position]
            return header, structures, data[position:position + length]
        position += length
    sys.exit(f"{path}: no end of library")


def units_record(header, path):
    position = 0
    while position + 4 <= len(header):
        length, kind = struct.unpack_from(">HB", header, position)
        if kind == UNITS:
            return header[position:position + length]
        position += length
    sys.exit(f"{path}: no units record")


def prepare_block(target, top, block_file, library_names):
    """Leaves the block's cell empty in the target and renames each cell of the
    top whose name the block uses for different shapes. The block's own
    records are spliced in after writing, so that every top carries them
    byte for byte as the block's GDS holds them. Returns the names that the
    block's GDS defines."""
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
    target.cell(block.name).clear()

    # a macro without layout is only referenced, as in every other GDS
    names = {cell.name for cell in source.each_cell() if not cell.is_ghost_cell()}
    used = {target.cell(index).name for index in top.called_cells()}
    renamed = 0
    for name in sorted(names & used - {block.name}):
        mine = target.cell(name)
        theirs = source.cell(name)
        if name in library_names or same_leaf(target, mine, source, theirs):
            continue
        target.rename_cell(mine.cell_index(), f"{top.name}_{name}")
        renamed += 1
    print(f"{block_file}: {block.name} and {len(names) - 1} cells below it taken as they are, "
          f"{renamed} cells of {top.name} renamed")
    return block.name, names


def splice_blocks(written, blocks, out):
    """Replaces the written structures of each block's tree by the block GDS's own."""
    header, structures, end = split_records(written)
    units = units_record(header, written)
    taken = set()
    spliced = []
    for block_file, names in blocks:
        block_header, block_structures, _ = split_records(block_file)
        if units_record(block_header, block_file) != units:
            sys.exit(f"{block_file}: its units differ from the top's")
        for name, records in block_structures:
            if name in taken:
                continue
            taken.add(name)
            spliced.append(records)
        missing = names - {name for name, _ in block_structures}
        if missing:
            sys.exit(f"{block_file}: no structure for {sorted(missing)[:4]}")
    kept = [records for name, records in structures if name not in taken]
    with open(out, "wb") as output:
        output.write(header)
        for records in spliced + kept:
            output.write(records)
        output.write(end)
    print(f"{out}: {len(spliced)} structures from the blocks, {len(kept)} of the top")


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
    blocks = [prepare_block(layout, top, block_file, library_names) for block_file in arguments.block_gds]
    block_names = {name for name, _ in blocks}

    # only the top's tree is kept
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in result.each_cell():
        if cell.cell_index() == result.cell(arguments.top).cell_index() or not cell.is_empty() \
                or cell.name in block_names:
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
    if not blocks:
        result.write(arguments.out, options)
        print(f"{arguments.out}: {arguments.top}, {result.cells()} cells")
        return 0

    written = arguments.out + ".top"
    result.write(written, options)
    splice_blocks(written, [(block_file, names) for block_file, (_, names) in zip(arguments.block_gds, blocks)],
                  arguments.out)
    os.remove(written)

    # the spliced file must read back with the top as its only top cell
    check = db.Layout()
    check.read(arguments.out)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [arguments.top]:
        print(f"error: the merged file has top cells {tops[:4]}")
        return 1
    print(f"{arguments.out}: {arguments.top}, {check.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
