import argparse
import re


def read_flops(path):
    flops = {}
    free = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "flop":
                flops[words[1]] = words[2]
            elif words[0] == "port" and words[1].startswith("scan_in"):
                free.add(int(re.search(r"\[(\d+)\]", words[1]).group(1)))
    return flops, free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("chains")
    parser.add_argument("--order", required=True, help="chain file of the earlier layout")
    parser.add_argument("--count", action="append", required=True, help="DOMAIN=N")
    args = parser.parse_args()

    flops, free = read_flops(args.flops)
    wanted = {d: int(n) for d, n in (c.split("=") for c in args.count)}

    with open(args.order) as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith("chain ")]
    listed = {}
    per_domain = {}
    ports = set()
    for line in lines:
        head, names = line.split(" {", 1)
        _, scan_in, scan_out, domain, length = head.split()
        members = re.findall(r"\{([^{}]*)\}", "{" + names)
        if len(members) != int(length):
            raise SystemExit(f"scan: {scan_in} lists {len(members)} flops, not {length}, in {args.order}")
        for name in members:
            if name in listed:
                raise SystemExit(f"scan: {name} stands twice in {args.order}")
            listed[name] = domain
        per_domain[domain] = per_domain.get(domain, 0) + 1
        ports.add(int(re.search(r"\[(\d+)\]", scan_in).group(1)))

    if listed != flops:
        unlisted = sorted(set(flops) - set(listed))[:3]
        unknown = sorted(set(listed) - set(flops))[:3]
        moved = sorted(n for n in set(flops) & set(listed) if flops[n] != listed[n])[:3]
        raise SystemExit(f"scan: the chains of {args.order} do not hold this layout's flops "
                         f"(unlisted {unlisted}, unknown {unknown}, on another clock {moved})")
    if per_domain != wanted:
        raise SystemExit(f"scan: {args.order} has chains {per_domain}, this layout asks for {wanted}")
    if not ports <= free:
        raise SystemExit(f"scan: {args.order} uses scan ports {sorted(ports - free)} that are not free here")

    with open(args.chains, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(" ".join(line.split()[:5]))


if __name__ == "__main__":
    main()
