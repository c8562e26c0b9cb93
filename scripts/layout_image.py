"""Layout picture from a box dump of flow/layout_boxes.tcl, for runs/ and the README.

Run with KLayout:
    klayout -zz -r scripts/layout_image.py -rd boxes=BOXES.txt -rd png=OUT.png
"""

import pya

# Draw the die, the SRAMs, the standard cells, the spare cells and the pins on layers of their own
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("mer_analyzer")
names = ("die", "cell", "sram", "spare", "pin")
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(names, 1)}

counts = dict.fromkeys(names, 0)
with open(boxes) as dump:
    for line in dump:
        words = line.split()
        kind, numbers = words[0], [int(word) for word in words[1:]]
        if kind == "die":
            points = [pya.Point(numbers[index], numbers[index + 1]) for index in range(0, len(numbers), 2)]
            canvas.shapes(layers["die"]).insert(pya.Polygon(points))
        elif kind in layers:
            box = pya.Box(*numbers)
            # Pins and spare cells are a few um wide: enlarge them to a few pixels
            if kind in ("pin", "spare"):
                box = box.enlarged(6000, 6000)
            canvas.shapes(layers[kind]).insert(box)
        else:
            raise ValueError(f"unparsed line: {line}")
        counts[kind] += 1
print(", ".join(f"{count} {kind}" for kind, count in counts.items()))

# Render with one colour a layer
view = pya.LayoutView()
view.show_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = {"die": ("#303030", "#ffffff"), "cell": ("#e07b39", "#f4b183"),
          "sram": ("#1f4e79", "#9dc3e6"), "spare": ("#006100", "#00b050"), "pin": ("#c00000", "#c00000")}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    frame, fill = styles[picture.get_info(props.layer_index()).name]
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = 0
    props.width = 1
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.save_image(png, 1200, 780)
print(f"wrote {png}")
