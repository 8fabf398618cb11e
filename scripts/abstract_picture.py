# ==============================================================================
# abstract_picture.py : PNG of the abstract LEF, drawn by KLayout
# ==============================================================================
#
# Run as: $PYTHON_EXE scripts/abstract_picture.py LEF PNG

import struct
import sys
import zlib

import klayout.lay as lay

SIZE = 480

lef_file, png = sys.argv[1:3]

view = lay.LayoutView()
view.load_layout(lef_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

layout = view.active_cellview().layout()
names = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}

# Layer, fill, frame and stipple (0 solid, 1 hollow, 2 dotted)
styles = [
    ("M1.OBS",  0xd8d8d8, 0x808080, 2),
    ("M9.PIN",  0xf0c060, 0xc09030, 0),
    ("M4.PIN",  0xd02020, 0xd02020, 0),
    ("M5.PIN",  0x2040d0, 0x2040d0, 0),
    ("OUTLINE", 0x000000, 0x000000, 1),
]
for name, fill, frame, stipple in styles:
    if name not in names:
        sys.exit(f"abstract_picture: {lef_file} has no layer {name} in KLayout")
    node = lay.LayerPropertiesNode()
    node.source = f"{names[name].layer}/{names[name].datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    node.width = 3 if name.endswith(".PIN") and not name.startswith("M9") else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, SIZE, SIZE)

# A tEXt chunk after the header names the generator and the source
with open(png, "rb") as image:
    data = image.read()
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
text = b"Comment\0" + f"written by scripts/abstract_picture.py from {lef_file}".encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(png, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])
