# klayout -zz -r flow/eco/picture.py -rd boxes=FILE -rd image=PNG -rd width=PIXELS
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "changed"], 1)}
scale = 1.0

with open(boxes) as handle:
    for line in handle:
        words = line.split()
        kind, values = words[0], [int(word) for word in words[1:5]]
        if kind == "die":
            scale = 1000.0 / int(words[5])
        box = db.Box(*[round(value * scale) for value in values])
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
sketch = image + ".gds"
layout.write(sketch)
index = view.load_layout(sketch, False)
view.clear_layers()
styles = {"die": ("#000000", 0, 0), "macro": ("#606060", 1, 2), "cell": ("#b0b0b0", 0, 0), "changed": ("#e00000", 0, 0)}
for kind, (color, pattern, frame) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.width = frame or 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
pixels = int(width)
die = layout.top_cell().bbox()
view.save_image(image, pixels, int(pixels * die.height() / die.width()))
