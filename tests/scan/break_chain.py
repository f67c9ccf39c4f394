import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", default="scan_in[3]")
    parser.add_argument("--position", type=int, default=700)
    args = parser.parse_args()

    names = None
    for line in Path(args.chains).read_text().splitlines():
        words = line.split(" ", 5)
        if words[0] == "chain" and words[1] == args.chain:
            names = [n.replace("\\", "") for n in re.findall(r"\{([^{}]*)\}", words[5])]
    if not names:
        raise SystemExit(f"no chain {args.chain} in {args.chains}")
    flop = names[args.position]

    # the flop's scan input is tied low, which cuts the chain in two
    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    header = f" \\{flop} "
    start = next(i for i, line in enumerate(lines) if header in line and "SDFH" in line)
    for i in range(start, start + 8):
        if ".SI(" in lines[i]:
            lines[i] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[i])
            break
    else:
        raise SystemExit(f"no scan input found on {flop}")
    Path(args.output).write_text("".join(lines))
    print(f"{args.chain}: scan input of flop {args.position} ({flop}) tied low")


if __name__ == "__main__":
    main()
