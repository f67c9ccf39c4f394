import argparse
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")


def blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+).*?^end{keyword}\b", re.S | re.M)
    return [(match.group(1), match.group(0)) for match in pattern.finditer(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stdcell", help="the kit's folder of regular-Vt cell models")
    parser.add_argument("output")
    args = parser.parse_args()

    folder = Path(args.stdcell)
    # the sequential file first: its table primitives are a superset of the others'
    sources = sorted(folder.glob("asap7sc7p5t_*.v"), key=lambda p: "SEQ" not in p.name)
    sources.append(folder / "empty.v")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for name, body in blocks(text, "primitive"):
            primitives.setdefault(name, body)
        for name, body in blocks(text, "module"):
            if name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, body)

    # the other flavours share the regular cells' function, so their models are
    # the same text under the flavour's name
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for name, body in modules.items():
            renamed = name[:-1] + flavour
            lines.append(body.replace(name, renamed, 1))
    Path(args.output).write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
