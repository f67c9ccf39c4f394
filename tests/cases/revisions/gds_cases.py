#!/usr/bin/env python3
"""GDS cases of the revision compare: a top with two instances of a block that
holds one leaf cell, and copies of it with one fault each."""

import os
import struct
import sys


def record(kind, data_type, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def text(kind, value):
    return record(kind, 0x06, value.encode())


def integers(kind, *values):
    return record(kind, 0x03, struct.pack(f">{len(values)}i", *values))


def shorts(kind, *values):
    return record(kind, 0x02, struct.pack(f">{len(values)}h", *values))


def box(layer, x0, y0, x1, y1):
    return (record(0x08, 0x00) + shorts(0x0D, layer) + shorts(0x0E, 0)
            + integers(0x10, x0, y0, x1, y0, x1, y1, x0, y1, x0, y0) + record(0x11, 0x00))


def reference(name, x, y):
    return record(0x0A, 0x00) + text(0x12, name) + integers(0x10, x, y) + record(0x11, 0x00)


def structure(name, elements):
    return shorts(0x05, *[0] * 12) + text(0x06, name) + b"".join(elements) + record(0x07, 0x00)


def library(structures):
    units = struct.pack(">QQ", 0x3E4189374BC6A7F0, 0x3944B82FA09B5A54)
    return (shorts(0x00, 600) + shorts(0x01, *[0] * 12) + text(0x02, "cases") + record(0x03, 0x05, units)
            + b"".join(structures) + record(0x04, 0x00))


def write(folder, name, leaf, block):
    top = structure("dlbp_top", [reference("dlbp_lane", 10000, 10000), reference("dlbp_lane", 35000, 10000),
                                 box(20, 0, 0, 60000, 40000)])
    with open(os.path.join(folder, name), "wb") as handle:
        handle.write(library([structure("INVx1_ASAP7_75t_R", leaf), structure("dlbp_lane", block), top]))


def main(folder):
    os.makedirs(folder, exist_ok=True)
    leaf = [box(1, 0, 0, 216, 270)]
    block = [reference("INVx1_ASAP7_75t_R", 100, 100), reference("INVx1_ASAP7_75t_R", 400, 100),
             reference("fakeram_256x128", 1000, 1000), box(12, 0, 0, 20000, 25000)]
    write(folder, "a.gds", leaf, block)
    write(folder, "b.gds", leaf, block)
    write(folder, "b_block_shape.gds", leaf, block[:3] + [box(12, 0, 0, 20000, 25048)])
    write(folder, "b_block_order.gds", leaf, [block[1], block[0]] + block[2:])
    write(folder, "b_leaf_shape.gds", [box(1, 0, 0, 216, 324)], block)
    write(folder, "b_block_missing.gds", leaf, block[1:])


if __name__ == "__main__":
    main(sys.argv[1])
