import os
import sys

from plan import (MACRO_X_STEP, MACRO_Y_STEP, ROW_HEIGHT, SITE_WIDTH, fmt, in_order,
                  read_facts, snap_up, spread)

MARGIN = 1.08
LANE_CHANNEL = 10.8
WEST_COLUMN = 12.96
PT_STAGE2_ZONE = 12.96
SCHEDULER_ZONE = 27.0
STRIP_FOOT = 0.54
HALO = 1.08
OUTLINE_CHANGE = 0.06
# Revision B keeps as many rows in its north strip as revision A had in
# run T6. With 7.02 um the lanes' north pin fields found no room to escape,
# and B's detailed route stopped at 158 and 532 markers there (B2, B3).
NORTH_STRIP_AFTER_CHANGE = 20.25
SIDE_PIN_CEILING = 0.94
RESERVED_BAND = 40.0
PASS_THROUGH_REACH = 2.16
H_PIN_LAYER = "M4"
H_PIN_TRACK = (0.012, 0.048)
V_PIN_LAYER = "M5"
V_PIN_TRACK = (0.012, 0.048)

SOUTH_CENTRE_ORDER = [r"scan_in", r"scan_en", r"test_mode", r"rst_n", r"clk$", r"scan_out"]
EAST_ORDER = [r"pclk", r"presetn", r"apb_", r"pt_out"]


def outline(facts):
    lane = facts.blocks[0]
    stage = facts.macro(r"u_stage0\.u_macro")
    context = facts.macro(r"u_ctx0\.u_macro")

    # staging buffers stand upright in the south strip, lanes on top of it
    south = snap_up(MARGIN + STRIP_FOOT + stage.height + 2 * HALO, MACRO_Y_STEP)

    # the north strip keeps NORTH_STRIP_AFTER_CHANGE of rows once the outline
    # change has taken its share of the whole height off the north edge
    height_without_north = south + lane.height
    height = (height_without_north + NORTH_STRIP_AFTER_CHANGE + MARGIN) / (1 - OUTLINE_CHANGE)
    height = snap_up(height, ROW_HEIGHT)

    # east column: scheduler and APB, the context table upright, then pass-through stage 2
    east = SCHEDULER_ZONE + context.width + 2 * HALO + PT_STAGE2_ZONE + MARGIN
    width = WEST_COLUMN + 4 * lane.width + 3 * LANE_CHANNEL + east
    width = snap_up(width, SITE_WIDTH)
    return width, height, south


def place_blocks(facts, width, height, south):
    placed = []
    lane = facts.blocks[0]
    lane_y = south
    lanes = []
    for index in range(4):
        block = [b for b in facts.blocks if b.name == f"u_lane{index}"][0]
        x = snap_near(WEST_COLUMN + index * (lane.width + LANE_CHANNEL))
        placed.append((block, x, lane_y, "R0"))
        lanes.append((x, lane_y, x + lane.width, lane_y + lane.height))

    # one staging buffer under each lane's output pins, pins facing the packer
    # logic to its west; the lane's output words leave its south edge right of centre
    stage = facts.macro(r"u_stage0\.u_macro")
    stage_y = snap_up(MARGIN + STRIP_FOOT, MACRO_Y_STEP)
    for index, (x0, _, x1, _) in enumerate(lanes):
        macro = facts.macro(rf"u_stage{index}\.u_macro")
        x = snap_near(x0 + 0.62 * (x1 - x0))
        placed.append((macro, x, stage_y, "R0"))

    # context table upright against the pass-through stage 2 zone, pins west
    # toward the scheduler; the lower one sits on the south strip's floor
    context = facts.macro(r"u_ctx0\.u_macro")
    context_x = snap_near(width - MARGIN - PT_STAGE2_ZONE - HALO - context.width)
    step = snap_up(context.height + 2 * HALO, MACRO_Y_STEP)
    for index in range(2):
        macro = facts.macro(rf"u_ctx{index}\.u_macro")
        placed.append((macro, context_x, stage_y + index * step, "R0"))
    return placed, lanes


def snap_near(value):
    return round(value / MACRO_X_STEP) * MACRO_X_STEP


def pass_through_span(height, lanes):
    """Heights of the pass-through pins on both side edges, above the APB pins
    and below the band that the lanes' north edge reserves for the broadcast
    and the context push, so that the bus crosses the lanes under the band.
    The band also lies under the ceiling that the outline change leaves."""
    lane_bottom = lanes[0][1]
    lane_top = lanes[0][3]
    ceiling = min(lane_top - RESERVED_BAND, SIDE_PIN_CEILING * height - 1.0)
    return lane_bottom + 0.25 * (lane_top - lane_bottom), ceiling


def place_pins(facts, width, height, lanes):
    pins = []
    west_end = lanes[0][0]
    east_end = lanes[-1][2]
    lane_bottom = lanes[0][1]
    lane_top = lanes[0][3]

    # encoder stream over the lane row, on the north edge
    north = in_order(facts.ports_matching(r"s_axis_"), [r"s_axis_"])
    pins += [(n, V_PIN_LAYER, x, height) for n, x in spread(north, west_end, east_end, V_PIN_TRACK)]

    # mapper stream along the south edge, clock, reset and test in the middle
    centre = (west_end + east_end) / 2
    middle = in_order(facts.ports_matching("|".join(SOUTH_CENTRE_ORDER)), SOUTH_CENTRE_ORDER)
    half = 0.5 * len(middle) * 4 * V_PIN_TRACK[1]
    mapper = in_order(facts.ports_matching(r"m_axis_"), [r"m_axis_tdata", r"m_axis_"])
    split = len(mapper) // 2
    pins += [(n, V_PIN_LAYER, x, 0.0) for n, x in spread(mapper[:split], west_end, centre - half - 1, V_PIN_TRACK)]
    pins += [(n, V_PIN_LAYER, x, 0.0) for n, x in spread(middle, centre - half, centre + half, V_PIN_TRACK)]
    pins += [(n, V_PIN_LAYER, x, 0.0) for n, x in spread(mapper[split:], centre + half + 1, east_end, V_PIN_TRACK)]

    # pass-through in on the west, out on the east at the same heights, and the
    # APB below it; every side pin stays under the ceiling that the outline change leaves
    apb_top, ceiling = pass_through_span(height, lanes)
    pass_in = in_order(facts.ports_matching(r"pt_in"), [r"pt_in"])
    east = in_order(facts.ports_matching("|".join(EAST_ORDER)), EAST_ORDER)
    apb = [n for n in east if not n.startswith("pt_out")]
    pass_out = [n for n in east if n.startswith("pt_out")]
    pins += [(n, H_PIN_LAYER, 0.0, y) for n, y in spread(pass_in, apb_top, ceiling, H_PIN_TRACK)]
    pins += [(n, H_PIN_LAYER, width, y) for n, y in spread(pass_out, apb_top, ceiling, H_PIN_TRACK)]
    pins += [(n, H_PIN_LAYER, width, y) for n, y in spread(apb, lane_bottom - 20.0, apb_top - 1.0, H_PIN_TRACK)]

    missing = {p for p, _ in facts.ports} - {n for n, _, _, _ in pins}
    if missing:
        raise SystemExit(f"floorplan: no edge for ports {sorted(missing)[:8]}")
    return pins


def fences(width, height, south, lanes, placed):
    """Boxes that hold the pass-through stages beside their pins. The placer
    keeps every other cell out of a fence. A fence over the east column's
    control logic drew the lanes' context and scheduler wires into one corner
    that global routing could not clear, so that logic follows its pins.
    The stage fences span only the heights of the pass-through pins. Over the
    full height the placer drew the flops into the corners, and their wires then
    ran through the north and south strips instead of over the lanes."""
    bottom, top = pass_through_span(height, lanes)
    bottom = snap_up(bottom - PASS_THROUGH_REACH, ROW_HEIGHT)
    top = min(height - MARGIN, snap_up(top + PASS_THROUGH_REACH, ROW_HEIGHT))
    context_x = min(x for macro, x, y, orient in placed if macro.name.startswith("u_ctx"))
    context_width = max(macro.width for macro, x, y, orient in placed if macro.name.startswith("u_ctx"))
    lane_left = lanes[0][0]
    stage2_left = context_x + context_width + HALO
    return [
        ("pass_in", ["u_pt_stage1"], (MARGIN, bottom, lane_left - HALO, top)),
        ("pass_out", ["u_pt_stage2"], (stage2_left, bottom, width - MARGIN, top)),
    ]


def outline_change(height, placed, lanes, pins):
    """Revision B: the north strip loses OUTLINE_CHANGE of revision A's height,
    up to whole rows. Blocks, macros, fences and the side and south pins keep
    revision A's places, so they are derived on its outline, and only the
    north pins move down with the edge."""
    changed = height - snap_up(OUTLINE_CHANGE * height, ROW_HEIGHT)
    tops = [y + macro.height for macro, x, y, orient in placed] + [lane[3] for lane in lanes]
    tops += [y for name, layer, x, y in pins if y != height]
    if max(tops) > changed - MARGIN:
        raise SystemExit(f"floorplan: revision A reaches {max(tops):.3f} um, above the revision B core")
    return changed, [(name, layer, x, changed if y == height else y) for name, layer, x, y in pins]


def main(facts_path, plan_path):
    revision = os.environ.get("TOP_REVISION", "A")
    if revision not in ("A", "B"):
        raise SystemExit(f"floorplan: no revision {revision}")
    facts = read_facts(facts_path)
    width, height, south = outline(facts)
    placed, lanes = place_blocks(facts, width, height, south)
    pins = place_pins(facts, width, height, lanes)
    lane_top = lanes[0][3]
    fenced = fences(width, height, south, lanes, placed)
    if revision == "B":
        height, pins = outline_change(height, placed, lanes, pins)

    with open(plan_path, "w") as out:
        out.write(f"initialize_floorplan -die_area {{0 0 {fmt(width)} {fmt(height)}}} "
                  f"-core_area {{{fmt(MARGIN)} {fmt(MARGIN)} {fmt(width - MARGIN)} {fmt(height - MARGIN)}}} "
                  f"-site asap7sc7p5t\n")
        out.write("source $platform/openRoad/make_tracks.tcl\n\n")
        out.write(f"set halo {fmt(HALO)}\n")
        out.write(f"set reserved_band {{{fmt(lanes[0][0])} {fmt(lane_top - RESERVED_BAND)} "
                  f"{fmt(lanes[-1][2])} {fmt(lane_top)}}}\n\n")
        for macro, x, y, orient in placed:
            out.write(f"place_macro -macro_name {{{macro.name}}} -location {{{fmt(x)} {fmt(y)}}} "
                      f"-orientation {orient} -exact\n")
        out.write("\n")
        for name, modules, box in fenced:
            out.write(f"fence {name} {{{' '.join(modules)}}} {{{' '.join(fmt(v) for v in box)}}}\n")
        out.write("\n")
        for name, layer, x, y in pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{fmt(x)} {fmt(y)}}} "
                      f"-force_to_die_boundary\n")
    if revision == "B":
        print(f"top outline, revision B, {width:.3f} x {height:.3f} um ({width / height:.2f}:1), "
              f"north strip {height - lane_top:.2f} um")
    else:
        print(f"top outline {width:.3f} x {height:.3f} um ({width / height:.2f}:1), "
              f"north strip {height - lane_top:.2f} um, {height - lane_top - OUTLINE_CHANGE * height:.2f} um after the outline change")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
