# Top layout picture from the GDS
# The GUI's off-screen drawing of the routed top came out empty, so the
# picture is drawn by KLayout from the streamed layout. The slice's picture
# is drawn the same way, with its own size (-rd width=... -rd height=...).
import pya

width = int(globals().get("width", 560))
height = int(globals().get("height", 1760))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(out, width, height)
print(f"picture: wrote {out}")
