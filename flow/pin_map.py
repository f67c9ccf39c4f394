import argparse
import csv
import sys

# a shape's corner under each DEF orientation, before the pin's offset
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
PLACEMENTS = ("FIXED", "PLACED", "COVER")
LAYER_RULES = ("MASK", "SPACING", "DESIGNRULEWIDTH")


class DefError(Exception):
    pass


def read_sections(path):
    units = None
    die = None
    pins = []
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    return units, die, pins
                pins.append((number, words))
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                in_pins = True
                pins.append((number, words[1:]))
    if in_pins:
        raise DefError(f"{path}: no END PINS")
    raise DefError(f"{path}: no PINS section")


def parse_pins(lines):
    tokens = [(number, word) for number, words in lines for word in words]
    position = 0

    def peek():
        if position >= len(tokens):
            raise DefError("the PINS section ends inside a statement")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        number, word = peek()
        position += 1
        if expected is not None and word != expected:
            raise DefError(f"line {number}: '{expected}' expected, '{word}' found")
        return word

    def take_point():
        take("(")
        x, y = int(take()), int(take())
        take(")")
        return x, y

    declared = int(take())
    take(";")
    pins = []
    while position < len(tokens):
        take("-")
        pin = {"name": take(), "direction": "", "use": "", "ports": [{"shapes": [], "at": None}]}
        while True:
            number, word = peek()
            if word == ";":
                position += 1
                break
            take("+")
            keyword = take()
            port = pin["ports"][-1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = take()
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if port["shapes"] or port["at"]:
                    pin["ports"].append({"shapes": [], "at": None})
            elif keyword == "LAYER":
                layer = take()
                while peek()[1] in LAYER_RULES:
                    take()
                    take()
                port["shapes"].append((layer, take_point(), take_point()))
            elif keyword in PLACEMENTS:
                point = take_point()
                orientation = take()
                if orientation not in ORIENTATIONS:
                    raise DefError(f"line {number}: orientation '{orientation}' unknown")
                port["at"] = (point, orientation)
            else:
                raise DefError(f"line {number}: pin statement '{keyword}' is not read")
        pins.append(pin)
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} found")
    return pins


def pin_rows(pins, units, die):
    rows = []
    for pin in pins:
        layers = []
        corners = []
        for port in pin["ports"]:
            if not port["shapes"]:
                continue
            if port["at"] is None:
                raise DefError(f"pin {pin['name']}: a port has shapes but no placement")
            (x0, y0), orientation = port["at"]
            turn = ORIENTATIONS[orientation]
            for layer, *points in port["shapes"]:
                if layer not in layers:
                    layers.append(layer)
                for x, y in points:
                    dx, dy = turn(x, y)
                    corners.append((x0 + dx, y0 + dy))
        if not corners:
            raise DefError(f"pin {pin['name']}: no shapes")
        xs = [x for x, _ in corners]
        ys = [y for _, y in corners]
        touched = [
            edge
            for edge, reached in (
                ("W", min(xs) <= die[0]),
                ("S", min(ys) <= die[1]),
                ("E", max(xs) >= die[2]),
                ("N", max(ys) >= die[3]),
            )
            if reached
        ]
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"],
            "layer": "/".join(layers),
            "edge": touched[0] if len(touched) == 1 else "area",
            "x_um": f"{(min(xs) + max(xs)) / 2 / units:.3f}",
            "y_um": f"{(min(ys) + max(ys)) / 2 / units:.3f}",
        })
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    try:
        units, die, lines = read_sections(args.def_file)
        if units is None or die is None:
            raise DefError(f"{args.def_file}: UNITS or DIEAREA missing before PINS")
        rows = pin_rows(parse_pins(lines), units, die)
    except (DefError, ValueError, IndexError) as error:
        print(f"pin map: {error}", file=sys.stderr)
        return 1

    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    print(f"pin map: {len(rows)} pins, " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
