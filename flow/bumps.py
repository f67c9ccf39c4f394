#!/usr/bin/env python3
"""Feed points of the top's supplies: the M9 straps under the pad of each package bump."""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_straps(def_path, layer):
    """Centre x and y extent of every vertical strap of each supply net on the layer, in um."""
    straps = {}
    units = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                for found in STRIPE.finditer(line):
                    shape_layer, _, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if shape_layer == layer and x0 == x1:
                        straps.setdefault(net, []).append((int(x0), min(int(y0), int(y1)), max(int(y0), int(y1))))
    if units is None:
        sys.exit(f"bumps: {def_path} gives no distance units")
    return {name: [(x / units, low / units, high / units) for x, low, high in found] for name, found in straps.items()}, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's pad, um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of the feed points along a strap, um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()

    straps, _ = read_straps(arguments.def_file, arguments.layer)
    width, height = arguments.die
    pitch = arguments.pitch
    half_pad = arguments.pad / 2
    lines = [
        f"# Feed points of the supplies: package bumps on a {pitch:g} um pitch for each rail, VDD and",
        "# VSS staggered by half a pitch in both directions. Each bump feeds the M9 straps of its",
        f"# net under its {arguments.pad:g} um pad, at points {arguments.step:g} um apart along them.",
        "# Written by flow/bumps.py from the top's final DEF; do not edit.",
        "[power]",
    ]
    for index, net in enumerate(arguments.nets):
        if not straps.get(net):
            sys.exit(f"bumps: no {arguments.layer} strap of {net} in {arguments.def_file}")
        offset = pitch / 2 if index == 0 else pitch
        points = []
        y = offset
        while y < height:
            x = offset
            while x < width:
                # every strap of the net under the pad, fed along its length within the pad
                under = [strap for strap in straps[net] if abs(strap[0] - x) <= half_pad]
                if not under:
                    under = [min(straps[net], key=lambda strap: abs(strap[0] - x))]
                for x_strap, low, high in under:
                    along = y - half_pad
                    while along <= y + half_pad + 1e-9:
                        point = (x_strap, round(min(max(along, low), high), 3))
                        if point not in points:
                            points.append(point)
                        along += arguments.step
                x += pitch
            y += pitch
        if not points:
            sys.exit(f"bumps: no bump of {net} lies on the die")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
        print(f"bumps: {len(points)} feed points of {net}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
