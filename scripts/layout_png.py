"""Render a placed or routed DEF (or a GDS) to a small PNG with KLayout, without a display."""

import argparse
import os
import pathlib
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Cell colours by fence region, in the order of the DEF's REGIONS section
REGION_COLOURS = [0x2f6fb5, 0xd9822b, 0x4f9d4f, 0x9b59b6]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF or GDS")
parser.add_argument("png")
parser.add_argument("--lef", nargs="*", default=[], help="extra LEF views, such as a hardened tile")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--mark", help="regular expression: cells whose instance names match are drawn in their own colour")
args = parser.parse_args()

view = lay.LayoutView()

if args.layout.endswith(".def"):
    # READ
    # Only the pins are taken from KLayout's reading of the DEF. Cells and regions are drawn
    # from the DEF's own COMPONENTS and REGIONS, each cell in the colour of its region.
    lef_files = [str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"),
                 *sorted(str(path) for path in (PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")), *args.lef]
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.produce_routing = False
    lefdef.produce_special_routing = False
    options.lefdef_config = lefdef
    source = db.Layout()
    source.read(args.layout, options)

    text = pathlib.Path(args.layout).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    sizes = {}
    for lef in lef_files:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+)", pathlib.Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))

    picture = db.Layout()
    picture.dbu = source.dbu
    top = picture.create_cell(source.top_cell().name)
    other = picture.layer(db.LayerInfo(1, 0))
    physical = picture.layer(db.LayerInfo(2, 0))
    frames = picture.layer(db.LayerInfo(3, 0))
    pins = picture.layer(db.LayerInfo(4, 0))
    marked = picture.layer(db.LayerInfo(5, 0))

    # REGIONS
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    regions = []
    for name, x1, y1, x2, y2 in re.findall(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1) if section else ""):
        box = db.DBox(int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units)
        regions.append((name, box, picture.layer(db.LayerInfo(10 + len(regions), 0))))
        top.shapes(frames).insert(box)
        top.shapes(frames).insert(db.DText(name, db.DTrans(box.left + 0.5, box.top - 0.5)))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    top.shapes(frames).insert(db.DBox(*(int(value) / units for value in die.groups())))

    # CELLS
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in components.split(";"):
        found = re.search(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not found or found.group(2) not in sizes:
            continue
        name, master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(0, 0, width, height).moved(int(x) / units, int(y) / units)
        if args.mark and re.search(args.mark, name):
            target = marked
        elif PHYSICAL.match(master):
            target = physical
        else:
            target = next((layer for _, region, layer in regions if region.contains(box.center())), other)
        top.shapes(target).insert(box)

    # SIGNAL PINS
    # Supply pins run the whole width of the die and are left out.
    longest = 3 / picture.dbu
    for index in source.layer_indexes():
        if source.get_info(index).name.endswith(".PIN"):
            for shape in source.top_cell().shapes(index).each():
                if max(shape.bbox().width(), shape.bbox().height()) < longest:
                    top.shapes(pins).insert(shape)

    view.show_layout(picture, True)
    view.clear_layers()

    def show(layer, colour, dither=0, width=0):
        node = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(physical, 0xe4e4e4)
    show(other, 0x808080)
    for index, (_, _, layer) in enumerate(regions):
        show(layer, REGION_COLOURS[index % len(REGION_COLOURS)])
    show(frames, 0x000000, 1, 2)
    show(pins, 0xc0392b)
    show(marked, 0xe6007e)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
else:
    view.load_layout(args.layout, True)
    view.load_layer_props(str(PLATFORM / "KLayout" / "asap7.lyp"))

view.max_hier()
view.zoom_fit()

# RENDER
# The image takes the layout's own aspect ratio: the fitted view is as square as its window.
box = view.active_cellview().layout().top_cell().dbbox()
height = max(120, round(args.width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(args.png, args.width, min(height, 2 * args.width))
