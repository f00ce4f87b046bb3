# Close-up of an ECO from the shapes that flow/eco_wires.py writes (KLayout batch mode)
import sys

import pya

sys.path.insert(0, "flow")
from picture import save_png  # noqa: E402

# drawing order, bottom first: name, fill colour, frame colour, dither pattern
styles = [
    ("cell", 0xf0f0f0, 0xb0b0b0, 0),
    ("new_cell", 0xffd27a, 0xc07000, 0),
    ("old_M2", 0xc8d4e8, None, 0),
    ("old_M3", 0xd8c8e0, None, 0),
    ("old_M4", 0xd0e0d0, None, 0),
    ("clock_M2", 0x303030, None, 0),
    ("clock_M3", 0x303030, None, 0),
    ("clock_M4", 0x303030, None, 0),
    ("new_M2", 0xd01010, None, 0),
    ("new_M3", 0x1040d0, None, 0),
    ("new_M4", 0x108030, None, 0),
    ("moved_M2", 0xe000e0, None, 0),
    ("moved_M3", 0xe000e0, None, 0),
    ("moved_M4", 0xe000e0, None, 0),
    ("text", 0xffffff, 0xffffff, 0),
]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
layers = {name: picture.layer(number + 1, 0) for number, (name, fill, frame, pattern) in enumerate(styles)}

window = None
with open(shapes_file) as shapes:
    for line in shapes:
        words = line.split()
        box = pya.Box(*(int(value) for value in words[1:5]))
        if words[0] == "window":
            window = box
        else:
            canvas.shapes(layers[words[0]]).insert(box)
if window is None:
    raise RuntimeError(f"no window in {shapes_file}")

# legend under the window
text_size = round(window.height() / 32)
swatch = round(window.height() / 28)
legend = [("Cells", "cell"), ("New cells", "new_cell"), ("Kept wires", "old_M2"),
          ("Clock wires", "clock_M2"), ("Edit's wires M2", "new_M2"), ("M3", "new_M3"), ("M4", "new_M4"),
          ("Nets moved", "moved_M2")]
x = window.left
y = window.bottom - 3 * swatch
for text, name in legend:
    canvas.shapes(layers[name]).insert(pya.Box(x, y, x + swatch, y + swatch))
    label = pya.Text(text, pya.Trans(pya.Point(x + swatch + swatch // 2, y)))
    label.size = text_size
    label.font = 2
    canvas.shapes(layers["text"]).insert(label)
    x += 2 * swatch + round(0.9 * text_size * len(text)) + swatch
caption = pya.Text(title, pya.Trans(pya.Point(window.left, window.top + swatch)))
caption.size = text_size
caption.font = 2
canvas.shapes(layers["text"]).insert(caption)

area = window.to_dtype(picture.dbu)
margin = 4 * swatch * picture.dbu
target = pya.DBox(area.left, area.bottom - margin, area.right, area.top + margin)
save_png(picture, styles, target, width, height, image_file,
         "make counter_clear_images (flow/eco_wires.py shapes, flow/eco_image.py)")
