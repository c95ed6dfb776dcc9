# Layout picture of a GDS, drawn by KLayout with the platform's layer colours
# Run as: klayout -zz -r flow/gds_picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd out=OUT.png -rd height=700
# [-rd spares=SPARES.csv]
import csv
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Only M4 to M7 are drawn: the power straps on M8 and M9 would cover the die,
# and at this scale the lower layers and the cell outlines fill every row.
colours = {40: 0x3060C0, 50: 0xC03030, 60: 0x30A040, 70: 0x8040B0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    layer.next()

# Spare islands
# Each island's outline, from the spare list, is drawn in black on a layer of its own, widened
# by a margin so that an island of a few microns still shows at this scale.
if "spares" in globals() and spares:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marks = layout.layer(1000, 0)
    islands = {}
    with open(spares) as handle:
        for row in csv.DictReader(handle):
            x, y = float(row["x_um"]), float(row["y_um"])
            low_x, low_y, high_x, high_y = islands.get(row["island"], (x, y, x, y))
            islands[row["island"]] = (min(low_x, x), min(low_y, y), max(high_x, x + 1.0), max(high_y, y + 0.27))
    margin = float(globals().get("margin", 2.0))
    for low_x, low_y, high_x, high_y in islands.values():
        outer = pya.DBox(low_x - margin, low_y - margin, high_x + margin, high_y + margin)
        inner = pya.DBox(low_x - margin / 2, low_y - margin / 2, high_x + margin / 2, high_y + margin / 2)
        ring = pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))
        top.shapes(marks).insert(ring)
    properties = pya.LayerPropertiesNode()
    properties.source_layer = 1000
    properties.source_datatype = 0
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"{len(islands)} spare islands marked")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
pixel_height = int(height)
pixel_width = max(1, int(round(pixel_height * box.width() / box.height())))
view.save_image(out, pixel_width, pixel_height)
print(f"{out}: {pixel_width} x {pixel_height} pixels of {box.width():.1f} x {box.height():.1f} um")
