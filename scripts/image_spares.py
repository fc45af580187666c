# ===========================================================================
# image_spares.py : layout picture with the spare cells marked
# ===========================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNUSED = db.LayerInfo(900, 0, "SPARE")
USED = db.LayerInfo(901, 0, "SPARE_USED")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE_NET = re.compile(r"^spare_\w+_tie_(low|high)_net$")


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("image_spares: no %s section in the DEF" % name)
    return match.group(1)


def spares(text):
    placed = {}
    for name, master, x, y in re.findall(
            r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            section(text, "COMPONENTS")):
        placed[name] = (master, int(x), int(y))
    used = set()
    for net in re.split(r"^\s*-\s+", section(text, "NETS"), flags=re.M)[1:]:
        net_name = net.split(None, 1)[0]
        if TIE_NET.match(net_name):
            continue
        for inst in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", net):
            used.add(inst)
    return placed, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--grow", type=float, default=1.0, help="marker margin, um")
    parser.add_argument("--wires", action="store_true", help="show the routing layers")
    parser.add_argument("--window", help="x1,y1,x2,y2 in um; the whole die if left out")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lefs.split()]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Fill and tap cells would cover the picture
    for instance in list(top.each_inst()):
        if PHYSICAL.match(instance.cell.name):
            instance.delete()

    with open(args.def_file) as stream:
        text = stream.read()
    placed, used = spares(text)
    if not placed:
        sys.exit("image_spares: no spare cell in %s" % args.def_file)

    # Markers at the cells' places, with the size of their masters
    unused_layer = layout.layer(UNUSED)
    used_layer = layout.layer(USED)
    grow = int(args.grow / layout.dbu)
    for name, (master, x, y) in placed.items():
        cell = layout.cell(master)
        if cell is None:
            sys.exit("image_spares: no master %s for %s" % (master, name))
        box = cell.bbox().moved(x, y).enlarged(grow, grow)
        top.shapes(used_layer if name in used else unused_layer).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    outline = [info for info in layout.layer_infos() if info.name == "OUTLINE"]
    if not outline:
        sys.exit("image_spares: no cell outlines in %s" % args.def_file)
    shown = [(outline[0], 0x707070, 0x000000, 1)]
    if args.wires:
        for index, colour in ((12, 0x3050c0), (14, 0x30a030), (16, 0xa03030),
                              (18, 0x30a0a0), (20, 0xa0a030), (22, 0xa030a0),
                              (24, 0x606060)):
            shown.append((db.LayerInfo(index, 0), colour, colour, 1))
    shown += [(UNUSED, 0xffd000, 0xffd000, 0), (USED, 0xff2020, 0xff2020, 0)]
    for info, frame, fill, dither in shown:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d" % (info.layer, info.datatype)
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    if args.window:
        x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
        box = db.DBox(x1, y1, x2, y2)
        view.zoom_box(box)
    else:
        view.zoom_fit()
        box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("image_spares: %d spares marked, %d of them used, in %s"
          % (len(placed), len(used & set(placed)), args.out))


if __name__ == "__main__":
    main()
