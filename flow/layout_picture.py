import sys

import pya

# cells coloured by the unit they belong to, macros and partitions as boxes
GROUPS = {
    "dlbp_lane": [("u_front", 0x3070d0), ("u_back", 0xd07030)],
    "dlbp_top": [("u_in_slice", 0x3070d0), ("u_distributor", 0x30a0d0), ("u_scheduler", 0x30a050),
                 ("u_context_table", 0x70b030), ("u_apb", 0x8060c0), ("u_packer", 0xc04080),
                 ("u_beat_arbiter", 0xc04080), ("u_out_slice", 0xd07030), ("u_pt_stage", 0x808080)],
}
OTHER = 0xc0c0c0
MACRO = 0xe8e070
PARTITION = 0xb8c8e8


def main():
    level, def_path, out, width = sys.argv[1:5]
    platform = f"{sys.argv[5]}/lef/"
    lefs = [platform + "asap7_tech_1x_201209.lef"]
    lefs += [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform + f"{macro}.lef" for macro in ("fakeram_256x128", "fakeregfile_128x64")]
    lefs += sys.argv[6:]

    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_special_routing = False
    lefdef.produce_routing = False
    lefdef.produce_pins = False
    lefdef.instance_property_name = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (235/5)"
    lefdef.macro_resolution_mode = 1
    source = pya.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    # one layer a group
    groups = GROUPS[level] + [("", OTHER)]
    picture = pya.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(level)
    layers = [picture.layer(index + 1, 0) for index in range(len(groups))]
    macro_layer = picture.layer(50, 0)
    die_layer = picture.layer(51, 0)
    partition_layer = picture.layer(52, 0)
    canvas.shapes(die_layer).insert(top.bbox())
    for inst in top.each_inst():
        name = inst.property(1)
        cell = source.cell(inst.cell_index)
        if name is None or cell.name.startswith("VIA"):
            continue
        box = cell.bbox().transformed(inst.trans)
        if cell.name == "dlbp_lane":
            canvas.shapes(partition_layer).insert(box.enlarged(-1, -1))
            continue
        if min(box.width(), box.height()) * source.dbu > 5.0:
            canvas.shapes(macro_layer).insert(box)
            continue
        for index, (prefix, _) in enumerate(groups):
            if str(name).startswith(prefix):
                canvas.shapes(layers[index]).insert(box)
                break

    # drawing
    view = pya.LayoutView()
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    styles = [(f"{index + 1}/0", color, 0) for index, (_, color) in enumerate(groups)]
    styles += [("52/0", PARTITION, 0), ("50/0", MACRO, 0), ("51/0", None, 1)]
    for source_name, color, dither in styles:
        node = pya.LayerPropertiesNode()
        node.source = source_name
        node.dither_pattern = dither
        node.frame_color = 0x000000 if color in (None, MACRO) else color
        if color is not None:
            node.fill_color = color
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    die = canvas.dbbox()
    width = int(width)
    height = int(width * die.height() / die.width())
    view.zoom_box(die.enlarged(die.width() * 0.01, die.width() * 0.01 * height / width))
    view.save_image(out, width, height)


main()
