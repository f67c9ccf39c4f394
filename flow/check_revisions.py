#!/usr/bin/env python3
"""Revision B's final layout held to revision A's."""

import argparse
import hashlib
import re
import struct
import sys

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_NAME = re.compile(r"\s*-\s+(\S+)\s")
PIN_USE = re.compile(r"\+\s+USE\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SUPPLY = ("POWER", "GROUND")
SHOWN = 4


class Unreadable(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.blocks = {}
        self.pins = {}
        self.supplies = set()


def read_def(path, block_master):
    layout = Layout(path)
    section = None
    expected = {}
    found = {"COMPONENTS": 0, "PINS": 0}
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Unreadable(f"{path}:{number}: die area is not a rectangle")
                    layout.die = tuple(int(v) for point in points for v in point)
                elif words[:1] in (["COMPONENTS"], ["PINS"]) and len(words) == 3:
                    section = words[0]
                    expected[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                if len(expected) == 2:
                    break
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise Unreadable(f"{path}:{number}: component not read: {line.strip()}")
                found[section] += 1
                name, master, rest = match.groups()
                if master == block_master:
                    place = PLACEMENT.search(rest)
                    if not place:
                        raise Unreadable(f"{path}:{number}: {name} has no placement")
                    layout.blocks[name] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
                continue

            statement += line
            if line.rstrip().endswith(";"):
                read_pin(layout, statement, number)
                found[section] += 1
                statement = ""

    if layout.units is None or layout.die is None:
        raise Unreadable(f"{path}: no distance units or die area")
    for name in ("COMPONENTS", "PINS"):
        if name not in expected:
            raise Unreadable(f"{path}: no {name} section")
        if found[name] != expected[name]:
            raise Unreadable(f"{path}: {found[name]} of {expected[name]} {name.lower()} read")
    return layout


def read_pin(layout, statement, number):
    name = PIN_NAME.match(statement)
    use = PIN_USE.search(statement)
    if not name or not use:
        raise Unreadable(f"{layout.path}:{number}: pin not read: {statement.split(chr(10))[0].strip()}")
    name, use = name.group(1), use.group(1)
    if use in SUPPLY:
        layout.supplies.add(name)
        return
    shapes = PIN_LAYER.findall(statement)
    places = PLACEMENT.findall(statement)
    if len(shapes) != 1 or len(places) != 1:
        raise Unreadable(f"{layout.path}:{number}: {name} has {len(shapes)} shapes and {len(places)} placements, one of each expected")
    layer, *box = shapes[0]
    status, x, y, orient = places[0]
    if orient != "N":
        raise Unreadable(f"{layout.path}:{number}: {name} is placed {orient}, only N is read")
    x, y = int(x), int(y)
    x0, y0, x1, y1 = (int(v) for v in box)
    layout.pins[name] = {"layer": layer, "at": (x, y), "shape": (x0, y0, x1, y1),
                         "edge": edge_of(layout, name, (x + x0, y + y0, x + x1, y + y1))}


def edge_of(layout, name, box):
    die = layout.die
    edges = [edge for edge, touches in (("west", box[0] == die[0]), ("south", box[1] == die[1]),
                                        ("east", box[2] == die[2]), ("north", box[3] == die[3])) if touches]
    if len(edges) != 1:
        raise Unreadable(f"{layout.path}: pin {name} touches {len(edges)} edges of the die")
    return edges[0]


def compare_layouts(a, b, expected_blocks):
    faults = []
    if a.units != b.units:
        faults.append(f"distance units {a.units} and {b.units}")
        return faults
    unit = a.units
    print(f"die: A {a.die[2] / unit:.3f} x {a.die[3] / unit:.3f} um, B {b.die[2] / unit:.3f} x {b.die[3] / unit:.3f} um")
    if a.die[:3] != b.die[:3]:
        faults.append("the dies differ in more than their north edge")
    if b.die[3] >= a.die[3]:
        faults.append("revision B's north edge is not below revision A's")

    # pin sets
    for label, mine, theirs in (("signal", a.pins, b.pins), ("supply", a.supplies, b.supplies)):
        only_a = sorted(set(mine) - set(theirs))
        only_b = sorted(set(theirs) - set(mine))
        if only_a or only_b:
            faults.append(f"{label} pins only in A: {only_a[:SHOWN]}, only in B: {only_b[:SHOWN]}")
    common = sorted(set(a.pins) & set(b.pins))

    # west, east and south pins in place
    for edge in ("west", "east", "south"):
        names = [n for n in common if a.pins[n]["edge"] == edge]
        moved = [n for n in names if a.pins[n] != b.pins[n]]
        print(f"{edge} pins: {len(names)}, {len(moved)} moved")
        if not names:
            faults.append(f"no {edge} pins in A")
        if moved:
            shown = ", ".join(f"{n} {describe(a.pins[n], unit)} to {describe(b.pins[n], unit)}" for n in moved[:SHOWN])
            faults.append(f"{len(moved)} {edge} pins moved, such as {shown}")

    # north pins on B's edge, in A's order and spacing
    north_a = sorted((p["at"][0], n) for n, p in a.pins.items() if p["edge"] == "north")
    north_b = sorted((p["at"][0], n) for n, p in b.pins.items() if p["edge"] == "north")
    print(f"north pins: {len(north_a)} in A, {len(north_b)} on B's north edge")
    if not north_a:
        faults.append("no north pins in A")
    if [n for _, n in north_a] != [n for _, n in north_b]:
        first = next((i for i, (x, y) in enumerate(zip(north_a, north_b)) if x[1] != y[1]), min(len(north_a), len(north_b)))
        faults.append(f"north pin order differs from position {first}")
    else:
        spacing_a = [right[0] - left[0] for left, right in zip(north_a, north_a[1:])]
        spacing_b = [right[0] - left[0] for left, right in zip(north_b, north_b[1:])]
        uneven = [north_a[i + 1][1] for i, (s, t) in enumerate(zip(spacing_a, spacing_b)) if s != t]
        if uneven:
            faults.append(f"north spacing differs before {len(uneven)} pins, such as {uneven[:SHOWN]}")
        changed = [n for _, n in north_a if (a.pins[n]["layer"], a.pins[n]["shape"]) != (b.pins[n]["layer"], b.pins[n]["shape"])]
        if changed:
            faults.append(f"{len(changed)} north pins changed layer or shape, such as {changed[:SHOWN]}")
        shift = {b.pins[n]["at"][0] - a.pins[n]["at"][0] for _, n in north_a}
        print(f"north pins moved by {sorted(shift)[0] / unit:.3f} um in x and {(b.die[3] - a.die[3]) / unit:.3f} um in y"
              if len(shift) == 1 else f"north pins moved by {len(shift)} different amounts in x")

    # hardened blocks in place
    print(f"blocks: {len(a.blocks)} in A, {len(b.blocks)} in B")
    if len(a.blocks) != expected_blocks:
        faults.append(f"{len(a.blocks)} blocks in A, {expected_blocks} expected")
    if set(a.blocks) != set(b.blocks):
        faults.append(f"block instances differ: A {sorted(a.blocks)}, B {sorted(b.blocks)}")
    moved = [n for n in sorted(set(a.blocks) & set(b.blocks)) if a.blocks[n] != b.blocks[n]]
    for name in moved:
        faults.append(f"block {name} {placement(a.blocks[name], unit)} in A, {placement(b.blocks[name], unit)} in B")
    return faults


def describe(pin, unit):
    return f"{pin['layer']} ({pin['at'][0] / unit:.3f}, {pin['at'][1] / unit:.3f})"


def placement(block, unit):
    status, x, y, orient = block
    return f"{status} ({x / unit:.3f}, {y / unit:.3f}) {orient}"


def read_structures(path):
    """Digest of the records of every structure, BGNSTR to ENDSTR, and the names that it references."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    digests = {}
    references = {}
    position = 0
    start = name = None
    ended = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise Unreadable(f"{path}: bad record at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x05:
            start, name, called = position, None, set()
        elif kind == 0x06:
            name = body.rstrip(b"\0").decode()
        elif kind == 0x12:
            called.add(body.rstrip(b"\0").decode())
        elif kind == 0x07:
            if start is None or name is None:
                raise Unreadable(f"{path}: structure end without a start at byte {position}")
            digests[name] = (hashlib.sha256(data[start:position + length]).hexdigest(), start, position + length)
            references[name] = called
            start = None
        elif kind == 0x04:
            ended = True
            break
        position += length
    if not ended:
        raise Unreadable(f"{path}: no end of library")
    return digests, references, data


def records(data, start, end):
    found = []
    while start < end:
        length = struct.unpack_from(">H", data, start)[0]
        found.append(data[start:start + length])
        start += length
    return found


def tree(references, top, path, empty):
    """Structures below top. The merge writes no structure for a macro without
    layout, so a reference to one that the pattern allows stands as empty."""
    if top not in references:
        raise Unreadable(f"{path}: no structure {top}")
    names, todo = set(), [top]
    while todo:
        name = todo.pop()
        if name in names:
            continue
        names.add(name)
        if name in references:
            todo.extend(references[name])
        elif not (empty and re.fullmatch(empty, name)):
            raise Unreadable(f"{path}: {name} is referenced but not defined")
    return names


def compare_gds(path_a, path_b, cell, empty):
    faults = []
    digests_a, references_a, data_a = read_structures(path_a)
    cells_a = tree(references_a, cell, path_a, empty)
    digests_b, references_b, data_b = read_structures(path_b)
    cells_b = tree(references_b, cell, path_b, empty)
    digests_a.update({n: None for n in cells_a if n not in digests_a})
    digests_b.update({n: None for n in cells_b if n not in digests_b})
    size = sum(digests_a[n][2] - digests_a[n][1] for n in cells_a if digests_a[n])
    empty_cells = sorted(n for n in cells_a if not digests_a[n])
    print(f"gds: {cell} and {len(cells_a) - 1} structures below it, {size} bytes of records in A, "
          f"{len(empty_cells)} without layout ({', '.join(empty_cells)})")
    if cells_a != cells_b:
        faults.append(f"{cell}'s structures differ: only in A {sorted(cells_a - cells_b)[:SHOWN]}, "
                      f"only in B {sorted(cells_b - cells_a)[:SHOWN]}")
    differ = sorted(n for n in cells_a & cells_b if (digests_a[n] or [None])[0] != (digests_b[n] or [None])[0])
    for name in differ[:SHOWN]:
        mine = records(data_a, *digests_a[name][1:]) if digests_a[name] else []
        theirs = records(data_b, *digests_b[name][1:]) if digests_b[name] else []
        first = next((i for i, (x, y) in enumerate(zip(mine, theirs)) if x != y), min(len(mine), len(theirs)))
        order = ", the same records in another order" if sorted(mine) == sorted(theirs) else ""
        faults.append(f"structure {name} differs: {len(mine)} and {len(theirs)} records, "
                      f"the first difference at record {first}{order}")
    if len(differ) > SHOWN:
        faults.append(f"{len(differ) - SHOWN} more structures of {cell} differ")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--gds", nargs=2, metavar=("A", "B"))
    parser.add_argument("--cell", default="dlbp_lane", help="master of the hardened blocks")
    parser.add_argument("--blocks", type=int, default=4, help="hardened blocks that revision A places")
    parser.add_argument("--allow-empty", default="", help="regular expression of macros that have no layout")
    arguments = parser.parse_args()

    try:
        a, b = (read_def(path, arguments.cell) for path in arguments.defs)
        faults = compare_layouts(a, b, arguments.blocks)
        if arguments.gds:
            faults += compare_gds(*arguments.gds, arguments.cell, arguments.allow_empty)
    except Unreadable as error:
        print(f"revision compare: cannot run: {error}")
        return 2
    for fault in faults:
        print(f"fault: {fault}")
    print(f"revision compare: {'FAIL' if faults else 'pass'}{'' if arguments.gds else ' (layouts only)'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
