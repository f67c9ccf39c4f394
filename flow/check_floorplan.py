import argparse
import glob
import os
import re
import sys
import tomllib

import lane_floorplan
import top_floorplan

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)

# edge of each port group, first match wins
EDGES = {
    "lane": [(r"(cbw_|ctx_|sch_)", "north"), (r"(out_|clk$|rst_n$|test_mode$|scan_)", "south")],
    "top": [(r"s_axis_", "north"), (r"m_axis_", "south"), (r"pt_in", "west"), (r"pt_out", "east"),
            (r"(apb_|pclk$|presetn$)", "east"), (r"(clk$|rst_n$|scan_|test_mode$)", "south")],
}
CLOCK_PORTS = ("clk", "pclk")
OWN_CHAINS = {"lane": 8, "top": 8}
TOTAL_CHAINS = {"lane": 8, "top": 40}
LANE_UTILIZATION = (lane_floorplan.UTILIZATION * 100 - 3.0, lane_floorplan.UTILIZATION * 100 + 3.0)
MAX_CHANNEL = 12.0
PIN_ROOM = 5.0


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        self.special = []
        self.obstructions = []
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(float(v) / self.units for v in box.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _, count, _, step, _ = match.groups()
            self.rows.append((float(x) / self.units, float(y) / self.units,
                              (float(x) + int(count) * float(step)) / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._nets(self._section(text, "NETS"))
        self._special(self._section(text, "SPECIALNETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, body):
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                name = name.replace("\\", "")
                position = (float(x) / self.units, float(y) / self.units) if x else None
                self.components[name] = (master, status, position, orient)

    def _pins(self, body):
        for entry in re.split(r"\n\s*-\s+", body):
            name = re.match(r"\s*(\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            if not (name and layer and placed):
                continue
            self.pins[name.group(1).replace("\\", "")] = (
                layer.group(1), float(placed.group(1)) / self.units, float(placed.group(2)) / self.units,
                use.group(1) if use else "SIGNAL")

    def _nets(self, body):
        for entry in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            self.nets[match.group(1).replace("\\", "")] = [(c.replace("\\", ""), p.replace("\\", "")) for c, p in members]

    def _special(self, body):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+ SHAPE \S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)(?:\s+(\S+))?", body):
            layer, width, x0, y0, x1, y1, via = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            self.special.append((layer, float(width) / self.units, float(x0) / self.units, float(y0) / self.units,
                                 float(x1) / self.units, float(y1) / self.units, via))


class Check:
    def __init__(self):
        self.faults = []
        self.figures = []

    def fail(self, text):
        self.faults.append(text)

    def figure(self, text):
        self.figures.append(text)


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def run_checks(level, def_path, lefs, limits_path, stage_script):
    check = Check()
    sizes, classes = read_lef_sizes(lefs)
    layout = Def(def_path)
    die = layout.die
    margin = lane_floorplan.MARGIN if level == "lane" else top_floorplan.MARGIN
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: cells, taps and macros over the core
    blocks = {}
    used = 0.0
    for name, (master, status, position, orient) in layout.components.items():
        if master not in sizes:
            check.fail(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        used += width * height
        if classes.get(master, "").startswith("BLOCK"):
            blocks[name] = (master, status, position, orient, width, height)
    utilization = 100.0 * used / core_area
    check.figure(f"utilization {utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if level == "lane" and not LANE_UTILIZATION[0] <= utilization <= LANE_UTILIZATION[1]:
        check.fail(f"utilization {utilization:.1f}% is outside {LANE_UTILIZATION[0]:.0f}-{LANE_UTILIZATION[1]:.0f}%")

    # macros and blocks: placed, fixed, upright (R0 or MY), inside the core, apart
    boxes = {}
    for name, (master, status, position, orient, width, height) in blocks.items():
        if position is None or status not in ("FIXED", "FIRM", "COVER", "PLACED"):
            check.fail(f"macro {name} is not placed")
            continue
        if orient not in ("N", "FN"):
            check.fail(f"macro {name} has orientation {orient}, not R0 or MY")
        box = (position[0], position[1], position[0] + width, position[1] + height)
        if master.startswith("fake"):
            # the kit's memories have every pin on the left edge; R0 keeps them
            # there and MY moves them to the right, and they must face cells
            room = box[0] - core[0] if orient == "N" else core[2] - box[2]
            if room < PIN_ROOM:
                check.fail(f"macro {name} faces its pins to the core's edge ({room:.2f} um)")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            check.fail(f"macro {name} lies outside the core")
        boxes[name] = box
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                check.fail(f"macros {first} and {second} overlap")

    # keep-outs: no row within a macro's halo, no cell centre on a macro
    halo_x = lane_floorplan.HALO_X if level == "lane" else top_floorplan.HALO
    halo_y = lane_floorplan.HALO_Y if level == "lane" else top_floorplan.HALO
    row_faults = 0
    for x0, y0, x1 in layout.rows:
        for box in boxes.values():
            if x0 < box[2] + halo_x - 1e-3 and box[0] - halo_x + 1e-3 < x1 and \
                    y0 < box[3] + halo_y - 1e-3 and box[1] - halo_y + 1e-3 < y0 + 0.27:
                row_faults += 1
    if row_faults:
        check.fail(f"{row_faults} rows enter a macro's halo")
    inside = 0
    for name, (master, status, position, orient) in layout.components.items():
        if name in boxes or position is None:
            continue
        width, height = sizes.get(master, (0, 0))
        cx, cy = position[0] + width / 2, position[1] + height / 2
        if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes.values()):
            inside += 1
    if inside:
        check.fail(f"{inside} cells stand on a macro")

    # pins on their edges
    wrong = []
    for name, (layer, x, y, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        rule = next((edge for pattern, edge in EDGES[level] if re.match(pattern, name)), None)
        if rule is None:
            wrong.append(f"{name} (no rule)")
        elif edge_of(x, y, die) != rule:
            wrong.append(f"{name} on the {edge_of(x, y, die)} edge")
    if wrong:
        check.fail(f"{len(wrong)} pins on a wrong edge, such as {', '.join(wrong[:4])}")

    # top: side pins below the outline change's cut, lanes in one row with narrow channels
    if level == "top":
        ceiling = top_floorplan.SIDE_PIN_CEILING * (die[3] - die[1])
        high = [n for n, (layer, x, y, use) in layout.pins.items()
                if use == "SIGNAL" and edge_of(x, y, die) in ("west", "east") and y > ceiling]
        if high:
            check.fail(f"{len(high)} west or east pins above {ceiling:.2f} um, such as {high[:3]}")
        lanes = sorted((b for n, b in boxes.items() if blocks[n][0] == "dlbp_lane"), key=lambda b: b[0])
        if len(lanes) != 4:
            check.fail(f"{len(lanes)} lanes placed, not 4")
        for left, right in zip(lanes, lanes[1:]):
            channel = right[0] - left[2]
            check.figure(f"channel {channel:.2f} um")
            if channel > MAX_CHANNEL + 1e-3:
                check.fail(f"channel of {channel:.2f} um between lanes, more than {MAX_CHANNEL} um")
            if abs(right[1] - left[1]) > 1e-3:
                check.fail("lanes do not stand in one row")

        # The mesh's via stacks stay out of the reserved M6 band over each
        # lane's north edge. The channels between the lanes are not part of
        # the band and keep their M8 pairs.
        bands = [(lane[0], lane[3] - top_floorplan.RESERVED_BAND, lane[2], lane[3]) for lane in lanes]
        intruders = [s for s in layout.special for band in bands
                     if s[0] in ("M6", "M7", "M8") and min(s[2], s[4]) < band[2] and band[0] < max(s[2], s[4])
                     and min(s[3], s[5]) < band[3] and band[1] < max(s[3], s[5])]
        if intruders:
            check.fail(f"{len(intruders)} supply shapes on M6 to M8 in the reserved band over the lanes")

    # routing layers: the stage script against the specification's limits
    limits = tomllib.load(open(limits_path, "rb"))
    top_layer = limits["routing"]["top_layer"]
    script = open(stage_script).read()
    match = re.search(r"set_routing_layers -signal (M\d+)-(M\d+)", script)
    if not match:
        check.fail(f"{os.path.basename(stage_script)} sets no signal routing layers")
    elif match.group(2) != top_layer:
        check.fail(f"signal routing up to {match.group(2)}, the limit is {top_layer}")
    top_number = int(top_layer[1:])
    high_pins = [n for n, (layer, x, y, use) in layout.pins.items() if use == "SIGNAL" and int(layer[1:]) > top_number]
    if high_pins:
        check.fail(f"{len(high_pins)} signal pins above {top_layer}")
    supply_top = limits["routing"]["top_supply_layer"]
    high_supply = {s[0] for s in layout.special if int(s[0][1:]) > int(supply_top[1:])}
    if high_supply:
        check.fail(f"supply wires on {sorted(high_supply)}, above {supply_top}")

    chains(check, level, layout, blocks)
    return check


def chains(check, level, layout, blocks):
    """Walks every chain in the layout from its scan input to its scan output."""
    pins_of = {}
    for net, members in layout.nets.items():
        for component, pin in members:
            pins_of.setdefault(component, {})[pin] = net
    loads = {net: members for net, members in layout.nets.items()}

    # clock domains: follow each clock port through buffers, inverters and gates
    domain = {}
    outputs = {"Y": ("A",), "GCLK": ("CLK",)}
    for clock in CLOCK_PORTS:
        net = next((n for n, m in layout.nets.items() if ("PIN", clock) in m), None)
        frontier = [net] if net else []
        while frontier:
            net = frontier.pop()
            for component, pin in loads.get(net, []):
                master = layout.components.get(component, ("",))[0]
                if pin == "CLK" and master.startswith(("SDF", "DFF")):
                    if domain.get(component, clock) != clock:
                        check.fail(f"{component} is clocked by two clocks")
                    domain[component] = clock
                elif re.match(r"(BUF|CKINV|INV|HB|ICG)", master):
                    out = "GCLK" if master.startswith("ICG") else "Y"
                    if pin in outputs[out] and out in pins_of.get(component, {}):
                        frontier.append(pins_of[component][out])

    own = []
    lane_chains = 0
    for name, (layer, x, y, use) in sorted(layout.pins.items()):
        if not re.match(r"scan_in\[\d+\]", name):
            continue
        index = name[name.index("["):]
        net = next((n for n, m in layout.nets.items() if ("PIN", name) in m), None)
        if reaches_block(layout, loads, pins_of, net, blocks):
            lane_chains += 1
            continue
        flops = []
        seen = set()
        while True:
            following, ends = scan_loads(layout, loads, pins_of, net, f"scan_out{index}")
            if ends and not following:
                break
            if len(following) != 1 or following[0] in seen:
                check.fail(f"chain from {name} breaks after {len(flops)} flops")
                break
            flop = following[0]
            seen.add(flop)
            flops.append(flop)
            net = pins_of.get(flop, {}).get("QN")
        clocks = {domain.get(f, "none") for f in flops}
        if len(clocks) > 1:
            check.fail(f"chain {name} mixes clocks {sorted(clocks)}")
        if any(re.search(r"(^|\.)meta(\$|_reg|$)", f) for f in flops):
            check.fail(f"chain {name} holds a synchronizer's first stage")
        own.append((name, sorted(clocks)[0] if clocks else "none", len(flops)))

    check.figure(f"{len(own)} chains of the level's own flops, {lane_chains} of its lanes")
    if len(own) != OWN_CHAINS[level] or len(own) + lane_chains != TOTAL_CHAINS[level]:
        check.fail(f"{len(own)} own and {lane_chains} lane chains, not {OWN_CHAINS[level]} and {TOTAL_CHAINS[level] - OWN_CHAINS[level]}")
    for clock in sorted({c for _, c, _ in own}):
        lengths = [n for _, c, n in own if c == clock]
        check.figure(f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        if max(lengths) - min(lengths) > max(1, 0.02 * max(lengths)):
            check.fail(f"{clock} chains range from {min(lengths)} to {max(lengths)} flops")
    if level == "top" and not any(c == "pclk" for _, c, _ in own):
        check.fail("no chain for the pclk domain")


def reaches_block(layout, loads, pins_of, net, blocks):
    """Whether a scan input feeds a lane's scan input, through repair buffers."""
    frontier = [net]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for component, pin in loads.get(net, []):
            if component in blocks and pin.startswith("scan_in"):
                return True
            master = layout.components.get(component, ("",))[0]
            if pin == "A" and re.match(r"(BUF|CKINV|INV|HB)", master):
                frontier.append(pins_of.get(component, {}).get("Y"))
    return False


def scan_loads(layout, loads, pins_of, net, scan_out):
    """Scan inputs and the scan output that a net reaches, through buffers and inverters that repair put in."""
    flops = []
    ends = False
    frontier = [net]
    visited = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for component, pin in loads.get(net, []):
            if component == "PIN":
                ends = ends or pin == scan_out
                continue
            master = layout.components.get(component, ("",))[0]
            if pin == "SI":
                flops.append(component)
            elif pin == "A" and re.match(r"(BUF|CKINV|INV|HB)", master):
                frontier.append(pins_of.get(component, {}).get("Y"))
    return flops, ends


def spoil(def_path, out_dir, level):
    """Writes DEF files that each break one rule, for the test mode."""
    text = open(def_path).read()
    os.makedirs(out_dir, exist_ok=True)
    cases = {}
    macro = "u_bank0.u_macro" if level == "lane" else "u_ctx0.u_macro"
    pattern = re.compile(r"(- \\?" + re.escape(macro).replace(r"\.", r"\\?\.") + r"\s+\S+.*?\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s*)(\S+)", re.S)
    cases["rotated_macro"] = pattern.sub(lambda m: m.group(1) + "S", text, count=1)
    port = "cbw_data[0]" if level == "lane" else "pt_in[0]"
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pin = re.compile(r"(- " + re.escape(port) + r" .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", re.S)
    cases["pin_on_wrong_edge"] = pin.sub(lambda m: f"{m.group(1)}{int(die.group(3)) // 2} 0{m.group(4)}N", text, count=1)
    if level == "top":
        # an M8 strap across the middle of the first lane's band, which the
        # floorplan's M8 blockage marks
        band = re.search(r"- LAYER M8 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        strap = re.search(r"\n(\s+NEW M8 \d+ \+ SHAPE STRIPE )\(", text)
        cases["supply_in_band"] = text
        if band and strap:
            x0, y0, x1, y1 = (int(value) for value in band.groups())
            line = f"\n{strap.group(1)}( {x0} {(y0 + y1) // 2} ) ( {x1} * )"
            cases["supply_in_band"] = text[:strap.start()] + line + text[strap.start():]
    paths = {}
    for name, content in cases.items():
        if content == text:
            raise SystemExit(f"test mode: could not make the case {name}")
        paths[name] = os.path.join(out_dir, f"{level}_{name}.def")
        with open(paths[name], "w") as handle:
            handle.write(content)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--block-lef", default=None)
    parser.add_argument("--test-mode", metavar="DIR", help="spoil the DEF in DIR and expect every case to fail")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(KIT, f"{m}.lef") for m in ("fakeram_256x128", "fakeregfile_128x64")]
    if args.block_lef:
        lefs.append(args.block_lef)
    limits = os.path.join(ROOT, "signoff", f"dlbp_{args.level}.limits.toml")
    stage = os.path.join(FLOW, f"{args.level}_floorplan.tcl")

    if args.test_mode:
        missed = 0
        for name, path in spoil(args.def_file, args.test_mode, args.level).items():
            result = run_checks(args.level, path, lefs, limits, stage)
            caught = bool(result.faults)
            print(f"test {name}: {'caught: ' + result.faults[0] if caught else 'NOT caught'}")
            missed += not caught
        sys.exit(1 if missed else 0)

    result = run_checks(args.level, args.def_file, lefs, limits, stage)
    for line in result.figures:
        print(f"{args.level}: {line}")
    for fault in result.faults:
        print(f"{args.level}: FAIL {fault}")
    print(f"{args.level}: {'floorplan and scan targets met' if not result.faults else f'{len(result.faults)} faults'}")
    sys.exit(1 if result.faults else 0)


if __name__ == "__main__":
    main()
