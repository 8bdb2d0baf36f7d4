# ---------------------------------------------------------------
# gds_image.py : PNG picture of a GDS layout
# ---------------------------------------------------------------
# klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image=PNG -rd width=N
#   [-rd box=X1,Y1,X2,Y2] [-rd marks=TSV]   window and outlined cells, in um
import os
import pya

gds_file = gds
image_file = image
image_width = int(width) if "width" in globals() else 1600
layer_file = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                          "platforms", "ihp-sg13g2", "sg13g2.lyp")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

cell_view = view.cellview(0)
window = cell_view.cell.dbbox()
if "box" in globals():
    window = pya.DBox(*[float(value) for value in box.split(",")])

# cells to outline, from a table with x1_um .. y2_um columns
if "marks" in globals():
    layout = cell_view.layout()
    mark_layer = layout.layer(pya.LayerInfo(999, 0, "marks"))
    with open(marks) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            outline = pya.DBox(float(row["x1_um"]), float(row["y1_um"]), float(row["x2_um"]), float(row["y2_um"]))
            cell_view.cell.shapes(mark_layer).insert(outline.enlarged(0.4, 0.4))
    properties = pya.LayerPropertiesNode()
    properties.source = "999/0"
    properties.frame_color = 0xffff00
    properties.fill_color = 0xffff00
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(window)
image_height = max(64, int(image_width * window.height() / window.width()))
view.save_image(image_file, image_width, image_height)
print(f"image {image_file}: {image_width} x {image_height}")
