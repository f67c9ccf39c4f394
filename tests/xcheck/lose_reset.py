import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spoiled")
    parser.add_argument("--flop", required=True, help="start of the flop's instance name")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # the flop loads its own output, so it keeps whatever it starts with
    head = re.compile(r"^ \w+ \\?" + re.escape(args.flop) + r"\S*\s+\(", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        raise SystemExit(f"lose_reset: {len(found)} instances named {args.flop}*, not one")
    start = found[0].start()
    end = text.index(");", start) + 2
    instance = text[start:end]
    output = re.search(r"\.(QN?)\(([^()]+)\)", instance)
    data = re.search(r"\.D\(([^()]+)\)", instance)
    if not output or not data:
        raise SystemExit(f"lose_reset: {args.flop} has no D or Q pin")
    spoiled = instance.replace(data.group(0), f".D({output.group(2)})")

    with open(args.spoiled, "w") as out:
        out.write(text[:start] + spoiled + text[end:])
    print(f"lose_reset: D of {args.flop} now loads {output.group(1)} ({output.group(2)})")


if __name__ == "__main__":
    main()
