import math
import sys
from collections import Counter

from plan import (MACRO_X_STEP, MACRO_Y_STEP, ROW_HEIGHT, SITE_WIDTH, bus_key, fmt, in_order,
                  read_facts, snap_down, snap_up, spread)

UTILIZATION = 0.52
ASPECT = 136.0 / 123.0
MARGIN = 1.08
HALO_X = 1.08
HALO_Y = 0.54
PIN_LAYER = "M5"
PIN_TRACK = (0.012, 0.048)
PIN_STEP_MIN = 2
MIN_TAPPED_CHANNEL = 14.0
BANKS_PER_COLUMN = 4
BANK_FOOT = 2.16
MIN_CORRIDOR = 20.0
CHANNEL_ABOVE_BUFFERS = 5.0

# north pins by the units that read them, west to east: the low half of a context
# entry feeds the start stage west of the first buffer, the codeblock writes go to
# the writer in the corridor, and the high half (deadline, step, r and scrambler
# state), which is also the half written back, stays with the write-back east of
# the second buffer
NORTH_WEST = [(r"ctx_push_data", 0, 127)]
NORTH_CORRIDOR = [(r"cbw_", None, None), (r"ctx_push_(ctx|slot|valid)", None, None)]
NORTH_EAST = [(r"ctx_push_data", 128, 255), (r"ctx_recall_", None, None), (r"ctx_wb_", None, None), (r"sch_", None, None)]
SOUTH_WEST_ORDER = [r"scan_in", r"scan_en", r"test_mode", r"rst_n"]
SOUTH_OUTPUT_ORDER = [r"out_"]


def north_group(facts, groups):
    names = []
    for pattern, low, high in groups:
        matching = [p for p in facts.ports_matching(pattern)
                    if low is None or low <= bus_key(p)[1] <= high]
        names += sorted(matching, key=bus_key)
    return names


def outline(facts):
    macro_area = sum(m.width * m.height for m in facts.macros)
    tap_width, tap_height, tap_distance = facts.values["tap"]
    bank = facts.macro(r"u_bank0\.u_macro")
    column_height = bank_floor() - MARGIN + BANKS_PER_COLUMN * snap_up(bank.height, MACRO_Y_STEP)

    # taps depend on the outline, so iterate a few times
    core_area = (facts.cell_area + facts.scan_area_delta + macro_area) / UTILIZATION
    for _ in range(5):
        height = max(column_height, math.sqrt(core_area * ASPECT))
        width = core_area / height
        rows = height / ROW_HEIGHT
        taps = rows * (8 + width / (2 * tap_distance))
        used = facts.cell_area + facts.scan_area_delta + macro_area + taps * tap_width * tap_height
        core_area = used / UTILIZATION
    # a small netlist still needs room for the macros and tapped channels
    cbuf = facts.macro(r"u_cbuf0\.u_macro")
    least_width = 2 * (bank.width + cbuf.width + MIN_TAPPED_CHANNEL + 2 * HALO_X) + MIN_CORRIDOR
    height = max(column_height, math.sqrt(core_area * ASPECT))
    width = max(least_width, core_area / height)
    height = max(column_height, core_area / width)
    return snap_up(width, SITE_WIDTH), snap_up(height, ROW_HEIGHT)


def bank_floor():
    return snap_up(MARGIN + BANK_FOOT, MACRO_Y_STEP)


def place_macros(facts, core_width, core_height):
    left = MARGIN
    right = MARGIN + core_width
    top = MARGIN + core_height
    placed = []

    # row banks line the west and east edges, pins facing the interleaver
    # between them; the ring order runs down the west side and up the east.
    # Full rows stay free under the columns, where the straps over the banks
    # meet the rails; the lane's grid has no horizontal strap layer to join them.
    bank = facts.macro(r"u_bank0\.u_macro")
    bank_step = snap_up(bank.height, MACRO_Y_STEP)
    west_x = snap_up(left, MACRO_X_STEP)
    east_x = snap_down(right - bank.width, MACRO_X_STEP)
    for index in range(2 * BANKS_PER_COLUMN):
        macro = facts.macro(rf"u_bank{index}\.u_macro")
        if index < BANKS_PER_COLUMN:
            y = bank_floor() + (BANKS_PER_COLUMN - 1 - index) * bank_step
            placed.append((macro, west_x, y, "MY"))
        else:
            y = bank_floor() + (index - BANKS_PER_COLUMN) * bank_step
            placed.append((macro, east_x, y, "R0"))

    # codeblock buffer pair under the north edge, pins facing the corridor
    # between them that holds the writer and the reader
    cbuf0 = facts.macro(r"u_cbuf0\.u_macro")
    cbuf1 = facts.macro(r"u_cbuf1\.u_macro")
    inner_left = west_x + bank.width
    inner_right = east_x
    free = inner_right - inner_left - cbuf0.width - cbuf1.width
    channel = snap_down(max(0.3 * free, MIN_TAPPED_CHANNEL + 2 * HALO_X), SITE_WIDTH)
    if channel - 2 * HALO_X < MIN_TAPPED_CHANNEL:
        raise SystemExit(f"floorplan: channel of {channel:.2f} um beside the codeblock buffer is too narrow for taps")
    # The buffers block M1 to M4, so every horizontal wire between the corridor and
    # the side channels in the north half must pass above or below them. A strip
    # without cells is kept between their tops and the core's edge for those wires.
    cbuf_y = snap_down(top - CHANNEL_ABOVE_BUFFERS - cbuf0.height, MACRO_Y_STEP)
    cbuf0_x = snap_up(inner_left + channel, MACRO_X_STEP)
    cbuf1_x = snap_down(inner_right - channel - cbuf1.width, MACRO_X_STEP)
    placed.append((cbuf0, cbuf0_x, cbuf_y, "MY"))
    placed.append((cbuf1, cbuf1_x, cbuf_y, "R0"))
    channels = [(x - HALO_X, cbuf_y + cbuf0.height, x + cbuf0.width + HALO_X, top) for x in (cbuf0_x, cbuf1_x)]
    return placed, (inner_left + HALO_X, inner_right - HALO_X), channels


def place_pins(facts, die_width, die_height, span, macros):
    start, end = span
    pins = []

    # north, in three spans: west of the first buffer, the corridor and east of the
    # second buffer. No pin stands over a buffer, where wires could only run down on M5.
    buffers = sorted(x for macro, x, y, orient in macros if macro.name.startswith("u_cbuf"))
    width = facts.macro(r"u_cbuf0\.u_macro").width
    spans = [(start, buffers[0] - HALO_X), (buffers[0] + width + HALO_X, buffers[1] - HALO_X),
             (buffers[1] + width + HALO_X, end)]
    for groups, (low, high) in zip((NORTH_WEST, NORTH_CORRIDOR, NORTH_EAST), spans):
        pins += [(n, x, die_height) for n, x in spread(north_group(facts, groups), low, high, PIN_TRACK)]

    # south: test and reset west of the clock, output words east of it, scan outputs last
    centre = die_width / 2
    west = in_order(facts.ports_matching("|".join(SOUTH_WEST_ORDER)), SOUTH_WEST_ORDER)
    outputs = in_order(facts.ports_matching("|".join(SOUTH_OUTPUT_ORDER)), SOUTH_OUTPUT_ORDER)
    scan_out = in_order(facts.ports_matching(r"scan_out"), [r"scan_out"])
    clock = spread(["clk"], centre, centre + 1, PIN_TRACK)
    clock_x = clock[0][1]
    outputs_end = end - 0.1 * (end - start)
    pins += [(n, x, 0.0) for n, x in spread(west, start, clock_x - 1.0, PIN_TRACK)]
    pins += [(n, x, 0.0) for n, x in clock]
    pins += [(n, x, 0.0) for n, x in spread(outputs, clock_x + 1.0, outputs_end, PIN_TRACK)]
    pins += [(n, x, 0.0) for n, x in spread(scan_out, outputs_end + 1.0, end, PIN_TRACK)]

    placed_names = Counter(n for n, _, _ in pins)
    twice = {n for n, count in placed_names.items() if count > 1}
    if twice:
        raise SystemExit(f"floorplan: ports in two pin groups {sorted(twice)[:8]}")
    missing = {p for p, _ in facts.ports} - set(placed_names)
    if missing:
        raise SystemExit(f"floorplan: no edge for ports {sorted(missing)[:8]}")
    return pins


def main(facts_path, plan_path):
    facts = read_facts(facts_path)
    core_width, core_height = outline(facts)
    die_width = core_width + 2 * MARGIN
    die_height = core_height + 2 * MARGIN
    macros, span, channels = place_macros(facts, core_width, core_height)
    pins = place_pins(facts, die_width, die_height, span, macros)

    with open(plan_path, "w") as out:
        out.write(f"initialize_floorplan -die_area {{0 0 {fmt(die_width)} {fmt(die_height)}}} "
                  f"-core_area {{{fmt(MARGIN)} {fmt(MARGIN)} {fmt(MARGIN + core_width)} {fmt(MARGIN + core_height)}}} "
                  f"-site asap7sc7p5t\n")
        out.write("source $platform/openRoad/make_tracks.tcl\n\n")
        out.write(f"set halo_x {fmt(HALO_X)}\nset halo_y {fmt(HALO_Y)}\n\n")
        for macro, x, y, orient in macros:
            out.write(f"place_macro -macro_name {{{macro.name}}} -location {{{fmt(x)} {fmt(y)}}} "
                      f"-orientation {orient} -exact\n")
        out.write("\n")
        out.write("set buffer_channels {" + " ".join(f"{{{' '.join(fmt(v) for v in box)}}}" for box in channels) + "}\n\n")
        for name, x, y in pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{fmt(x)} {fmt(y)}}} "
                      f"-force_to_die_boundary\n")
    macro_area = sum(m.width * m.height for m in facts.macros)
    share = (facts.cell_area + facts.scan_area_delta + macro_area) / (core_width * core_height)
    print(f"lane outline {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"{100 * share:.1f}% used before taps")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
