# Layout picture of a GDS, drawn by KLayout with the platform's layer colours
# Run as: klayout -zz -r flow/gds_picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd out=OUT.png -rd height=700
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
