import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Picture of a placed or routed DEF: tiles, memories, flops and logic.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# macro sizes
# Instances are drawn as their LEF outlines, since klayout's reader gives the kit's cells no outline here.
sizes = {}
for lef in args.lef:
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# placed instances
with open(args.def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]
components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# classes
# Each instance becomes a box on the layer of its class, drawn in the order listed.
classes = [
    ("die", None, 0xffffff, 0x404040),
    ("logic", r".", 0x8cc08c, 0x8cc08c),
    ("tap", r"^TAPCELL|^FILLER|^DECAP", 0xd8d8d8, 0xd8d8d8),
    ("flop", r"^(SDF|DFF|DHL|DLL|ICG)", 0xc04848, 0xc04848),
    ("buffer", r"^BUFx(12|16|24)f?_", 0x5030c0, 0x5030c0),
    ("memory", r"^fakeregfile", 0xe8a848, 0x805010),
    ("tile", r"^rsse_tile$", 0x9fb4d0, 0x304060),
]
picture = db.Layout()
picture.dbu = 1.0 / units
top = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, (name, *_) in enumerate(classes)}
top.shapes(layers["die"]).insert(db.Box(*die))
for name, master, x, y, orientation in placement.findall(components):
    if master not in sizes:
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    kind = "logic"
    for class_name, pattern, *_ in classes[2:]:
        if re.search(pattern, master):
            kind = class_name
    top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
    if kind == "tile":
        top.shapes(layers[kind]).insert(db.Text(name, db.Trans(x + width // 2, y + height // 2)))

# draw
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.show_layout(picture, False)
view.clear_layers()
for index, (name, pattern, fill, frame) in enumerate(classes):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.name = name
    node.fill_color = 0xff000000 | fill
    node.frame_color = 0xff000000 | frame
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(db.Box(*die)) * picture.dbu)
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
view.save_image(args.out, args.width, height)
print(f"layout_picture: {args.out}, {args.width} x {height} px")
