import pya

# Run as klayout -zz -r picture.py with -rd gds, lyp, out and optionally width (pixels).
width = int(globals().get("width", "1200"))

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
# SHOWN LAYERS
# Routing and cut layers from M2 up, plus the cell outlines. Diffusion, wells and M1 only add noise
# at this scale and make the file several times larger.
shown = {f"{number}/0" for number in (20, 30, 40, 50, 60, 70, 80, 90, 100)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
height = int(round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
print(f"wrote {out}, {width} x {height} px")
