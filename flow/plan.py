import math
import re
from dataclasses import dataclass, field

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um: a memory whose
# origin lies there has its M4 pins on tracks. Sites (0.054 um) and the M3 and
# M5 tracks meet every 0.432 um.
MACRO_Y_STEP = 2.16
MACRO_X_STEP = 0.432


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


@dataclass
class Macro:
    name: str
    master: str
    width: float
    height: float


@dataclass
class Facts:
    cell_area: float = 0.0
    scan_area_delta: float = 0.0
    macros: list = field(default_factory=list)
    ports: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    values: dict = field(default_factory=dict)

    def macro(self, pattern):
        found = [m for m in self.macros if re.fullmatch(pattern, m.name)]
        if len(found) != 1:
            raise SystemExit(f"floorplan: {len(found)} macros match {pattern}")
        return found[0]

    def ports_matching(self, pattern):
        return [p for p, _ in self.ports if re.match(pattern, p)]


def read_facts(path):
    facts = Facts()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "cell_area":
                facts.cell_area = float(words[1])
            elif kind == "scan_area_delta":
                facts.scan_area_delta = float(words[1])
            elif kind == "macro":
                facts.macros.append(Macro(words[1], words[2], float(words[3]), float(words[4])))
            elif kind == "block":
                facts.blocks.append(Macro(words[1], words[2], float(words[3]), float(words[4])))
            elif kind == "port":
                facts.ports.append((words[1], words[2]))
            else:
                facts.values[kind] = [float(w) for w in words[1:]]
    return facts


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def in_order(names, order):
    """Sort ports by the rank of the first prefix that matches, then by bus name and bit."""
    def rank(name):
        for index, prefix in enumerate(order):
            if re.match(prefix, name):
                return index
        raise SystemExit(f"floorplan: port {name} belongs to no group")
    return sorted(names, key=lambda n: (rank(n),) + bus_key(n))


def spread(names, start, end, track, blocked=()):
    """Centres for pins on one edge, evenly over [start, end], on the layer's tracks, off blocked spans."""
    if not names:
        return []
    offset, pitch = track
    first = offset + snap_up(start - offset, pitch)
    free = [t for t in frange(first, end, pitch)
            if not any(lo <= t <= hi for lo, hi in blocked)]
    if len(free) < len(names):
        raise SystemExit(f"floorplan: {len(names)} pins do not fit in {start:.2f}-{end:.2f}")
    step = len(free) / len(names)
    return [(name, free[int(i * step + step / 2)]) for i, name in enumerate(names)]


def frange(start, end, step):
    count = int((end - start) / step + 1e-6) + 1
    return [round(start + i * step, 6) for i in range(count)]


def fmt(value):
    return f"{value:.3f}"
