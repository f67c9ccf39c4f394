import argparse
import klayout.db as db

parser = argparse.ArgumentParser(description="gate and diffusion contacts (V0) under the signal pins of the kit's cells")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# signal pin rectangles on M1, in nm
pins = {}
for path in args.lef:
    macro = pin = layer = None
    signal = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin, signal, layer = words[1], True, None
        elif words[0] == "USE" and pin:
            signal = words[1] == "SIGNAL"
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin and signal and layer == "M1":
            box = [round(float(value) * 1000) for value in words[1:5]]
            pins.setdefault(macro, {}).setdefault(pin, []).append(db.Box(*box))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None

lines = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    scale = layout.dbu * 1000
    v0 = layout.find_layer(18, 0)
    for cell in layout.each_cell():
        if cell.name not in pins or v0 is None:
            continue
        region = db.Region(cell.begin_shapes_rec(v0))
        for polygon in region.each():
            box = polygon.bbox()
            contact = db.Box(round(box.left * scale), round(box.bottom * scale),
                             round(box.right * scale), round(box.top * scale))
            for pin, rects in sorted(pins[cell.name].items()):
                if any(rect.contains(contact.center()) for rect in rects):
                    lines.append(f"dict lappend pin_contacts {cell.name} {{{pin} {contact.left} {contact.bottom} {contact.right} {contact.top}}}")
                    break

with open(args.out, "w") as out:
    out.write("set pin_contacts [dict create]\n")
    out.write("\n".join(sorted(lines)) + "\n")
print(f"{len(lines)} pin contacts in {len({line.split()[3] for line in lines})} masters")
