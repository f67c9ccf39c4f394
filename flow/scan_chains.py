import argparse
import re


def read_flops(path):
    flops = []
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "flop":
                flops.append((words[1], words[2], float(words[3]), float(words[4])))
            elif words[0] == "port":
                ports[words[1]] = (float(words[2]), float(words[3]))
    return flops, ports


def serpentine(flops, band):
    def key(flop):
        row = int(flop[3] // band)
        return (row, flop[2] if row % 2 == 0 else -flop[2])
    return sorted(flops, key=key)


def cut(ordered, count):
    size = len(ordered) / count
    return [ordered[round(i * size):round((i + 1) * size)] for i in range(count)]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("chains")
    parser.add_argument("--count", action="append", required=True,
                        help="DOMAIN=N, in the order the free scan ports are given out")
    parser.add_argument("--band", type=float, default=10.0)
    args = parser.parse_args()

    flops, ports = read_flops(args.flops)
    index = lambda name: int(re.search(r"\[(\d+)\]", name).group(1))
    free = sorted({index(p) for p in ports if p.startswith("scan_in")}
                  & {index(p) for p in ports if p.startswith("scan_out")})

    wanted = [(d, int(n)) for d, n in (c.split("=") for c in args.count)]
    domains = {f[1] for f in flops}
    unknown = domains - {d for d, _ in wanted}
    if unknown:
        raise SystemExit(f"scan: flops on clocks {sorted(unknown)} have no chains")
    if sum(n for _, n in wanted) != len(free):
        raise SystemExit(f"scan: {sum(n for _, n in wanted)} chains asked for {len(free)} free scan port pairs")

    lines = []
    next_port = 0
    for domain, count in wanted:
        members = [f for f in flops if f[1] == domain]
        if len(members) < count:
            raise SystemExit(f"scan: {len(members)} flops on {domain} for {count} chains")
        pieces = cut(serpentine(members, args.band), count)
        indices = free[next_port:next_port + count]
        next_port += count

        # each chain takes the nearest free scan input, and starts at its nearer end
        for piece in sorted(pieces, key=lambda p: min(p[0][2], p[-1][2])):
            start = (piece[0][2], piece[0][3])
            end = (piece[-1][2], piece[-1][3])
            best = min(indices, key=lambda i: min(distance(ports[f"scan_in[{i}]"], start),
                                                  distance(ports[f"scan_in[{i}]"], end)))
            indices.remove(best)
            if distance(ports[f"scan_in[{best}]"], end) < distance(ports[f"scan_in[{best}]"], start):
                piece = piece[::-1]
            names = " ".join("{" + f[0] + "}" for f in piece)
            lines.append(f"chain scan_in[{best}] scan_out[{best}] {domain} {len(piece)} {{{names}}}")

    with open(args.chains, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(" ".join(line.split()[:5]))


if __name__ == "__main__":
    main()
