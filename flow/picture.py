# Tillite-MVR layout picture
# Run as: klayout -zz -r flow/picture.py -rd gds_file=... -rd layer_properties=LYP -rd png_file=...
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Fill is left out, and cell outlines drawn without their names
for layer in view.each_layer():
    if layer.source_datatype in (22, 5) or layer.source_layer in (189, 235):
        layer.visible = False
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("text-visible", "false")

die = view.active_cellview().cell.dbbox()
width = 1000
height = int(width * die.height() / die.width())
view.zoom_box(die)
view.save_image(png_file, width, height)
print(f"[INFO] wrote {png_file}")
