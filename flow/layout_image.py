# Layout picture from the shapes that flow/layout_shapes.tcl writes (KLayout batch mode)
import sys

import pya

sys.path.insert(0, "flow")
from picture import save_png  # noqa: E402

# drawing order, bottom first: name, fill colour, frame colour, dither pattern
styles = [
    ("other", 0xe8e8e8, None, 0),
    ("west", 0x8aa9e8, None, 0),
    ("east", 0xefb56e, None, 0),
    ("pc0_bg0", 0x7cc47c, None, 0),
    ("pc0_bg1", 0xb8e6ae, None, 0),
    ("pc0_bg2", 0x6aaa6a, None, 0),
    ("pc0_bg3", 0xa0d9a0, None, 0),
    ("pc1_bg0", 0xb99bd6, None, 0),
    ("pc1_bg1", 0xd9c8e8, None, 0),
    ("pc1_bg2", 0xa084c2, None, 0),
    ("pc1_bg3", 0xcbb6e6, None, 0),
    ("center", 0xe67a7a, None, 0),
    ("strap", 0x5a6e8c, None, 0),
    ("keepout", 0x000000, 0x000000, 5),
    ("macro", 0x3c3c3c, 0x000000, 0),
    ("level0", 0xc00000, None, 0),
    ("level1", 0xe600b4, None, 0),
    ("level2", 0xff7800, None, 0),
    ("level3", 0x008c8c, None, 0),
    ("buffer", 0x000000, 0x000000, 0),
    ("pin", 0xc00000, 0x000000, 0),
    ("outline", 0x000000, 0x000000, 1),
    # White, so that the origin mark that KLayout draws on every text
    # disappears. The glyphs take the view's text colour.
    ("text", 0xffffff, 0xffffff, 0),
]

# drawn widths of the clock wires in um, trunk first
wire_widths = [1.8, 0.6, 0.55, 0.5]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("layout")
layers = {name: picture.layer(number + 1, 0) for number, (name, fill, frame, pattern) in enumerate(styles)}

keepouts = pya.Region()
macros = pya.Region()
die = None
labels = []
with open(shapes_file) as shapes:
    for line in shapes:
        words = line.split()
        kind = words[0]
        if kind in ("cell", "wire", "buffer", "pin", "label"):
            label = words[1]
            numbers = [int(value) for value in words[2:6]]
        else:
            numbers = [int(value) for value in words[1:5]]
        if kind == "die":
            die = pya.Box(*numbers)
        elif kind == "cell":
            canvas.shapes(layers[label]).insert(pya.Box(*numbers))
        elif kind == "macro":
            macros.insert(pya.Box(*numbers))
        elif kind == "keepout":
            keepouts.insert(pya.Box(*numbers))
        elif kind == "strap":
            canvas.shapes(layers["strap"]).insert(pya.Box(*numbers))
        elif kind == "wire":
            level = int(label)
            line_width = round(wire_widths[min(level, len(wire_widths) - 1)] * 1000)
            ends = [pya.Point(numbers[0], numbers[1]), pya.Point(numbers[2], numbers[3])]
            path = pya.Path(ends, line_width, line_width // 2, line_width // 2)
            canvas.shapes(layers[f"level{min(level, 3)}"]).insert(path)
        elif kind == "buffer":
            centre = pya.Box(*numbers).center()
            canvas.shapes(layers["buffer"]).insert(pya.Box(centre, centre).enlarged(650, 650))
        elif kind == "label":
            labels.append((label, pya.Box(*numbers)))
        elif kind == "pin":
            centre = pya.Box(*numbers).center()
            canvas.shapes(layers["pin"]).insert(pya.Box(centre, centre).enlarged(900, 900))
if die is None:
    raise RuntimeError(f"no die area in {shapes_file}")

canvas.shapes(layers["macro"]).insert(macros.merged())
canvas.shapes(layers["keepout"]).insert(keepouts.merged() - macros)
canvas.shapes(layers["outline"]).insert(die)

# names of the tree root, below it, and of the clock switch, west of it
text_size = 2600
for label, box in labels:
    if label == "root":
        text = pya.Text("tree root", pya.Trans(pya.Point(box.center().x, box.bottom - 1500)))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignTop
    else:
        text = pya.Text("clock switch", pya.Trans(pya.Point(box.left - 3000, box.center().y + 1500)))
        text.halign = pya.HAlign.HAlignRight
        text.valign = pya.VAlign.VAlignBottom
    text.size = text_size
    text.font = 2
    canvas.shapes(layers["text"]).insert(text)

# legend
# Two rows under the die, each entry a swatch and its text. The text width is
# estimated from its length, since the drawn font is not measured here.
legend = [
    [("West", ["west"]), ("East", ["east"]), ("Arbiters", ["center"]),
     ("pc0 banks", ["pc0_bg0", "pc0_bg1", "pc0_bg2", "pc0_bg3"]),
     ("pc1 banks", ["pc1_bg0", "pc1_bg1", "pc1_bg2", "pc1_bg3"]), ("Other logic", ["other"]),
     ("Descriptor store", ["macro"])],
    [("Keep-out", ["keepout"]), ("M7 power straps", ["strap"]), ("clk_sch trunk", ["level0"]),
     ("Tree levels 1, 2, 3", ["level1", "level2", "level3"]), ("Clock cells", ["buffer"])],
]
row_height = 4200
swatch = 2200
for row, entries in enumerate(legend):
    y = die.bottom - 2000 - (row + 1) * row_height
    x = die.left
    for text, names in entries:
        for name in names:
            box = pya.Box(x, y, x + swatch, y + swatch)
            canvas.shapes(layers[name]).insert(box)
            if name in ("keepout", "other"):
                canvas.shapes(layers["outline"]).insert(box)
            x += swatch
        label = pya.Text(text, pya.Trans(pya.Point(x + 800, y)))
        label.size = text_size
        label.font = 2
        canvas.shapes(layers["text"]).insert(label)
        x += 800 + round(0.9 * text_size * len(text)) + 3500

die_um = die.to_dtype(picture.dbu)
target = pya.DBox(die_um.left - 1.0, die_um.bottom - 3.0 - 2 * row_height * picture.dbu, die_um.right + 1.0, die_um.top + 1.0)
save_png(picture, styles, target, width, height, image_file,
         "make image_layout (flow/layout_shapes.tcl, flow/layout_image.py)")
