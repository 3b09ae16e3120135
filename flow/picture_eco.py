# The ECO's picture: the ECO's final placement as flow/picture_final.py draws it (macros, cells without
# fill), with every cell that the released DEF does not hold drawn in magenta and enlarged so that it
# shows at the picture's scale. Run by 'make eco1-picture'.
import os
import re
import pya

kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
lefs = [f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]


def components(path):
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (found := re.match(r"\s*- (\S+) ", line)):
                names.add(found.group(1).replace("\\", ""))
    if not names:
        raise SystemExit(f"picture_eco: no components in {path}")
    return names


released = components(globals()["released"])
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
placed = pya.Layout()
placed.read(globals()["def"], options)
top = placed.top_cell()

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("gnateater_eco1")
names = ("die", "cell", "macro", "new")
layers = {name: picture.layer(number, 0) for number, name in enumerate(names)}
canvas.shapes(layers["die"]).insert(top.bbox())
grow = int(4 / placed.dbu)
new = 0
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    if box.width() * box.height() * placed.dbu ** 2 > 10000:
        canvas.shapes(layers["macro"]).insert(box)
    elif name and name not in released:
        canvas.shapes(layers["new"]).insert(box.enlarged(grow, grow))
        new += 1
    else:
        canvas.shapes(layers["cell"]).insert(box)
if new == 0:
    raise SystemExit("picture_eco: no instance names read from the DEF, or no new cell")
print(f"picture_eco: {new} new cells drawn")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.clear_layers()
style = {"die": (0x404040, 0x404040, 1), "cell": (0xc8d8c0, 0xc8d8c0, 0), "macro": (0x2f4f8f, 0x8fa8d8, 0),
         "new": (0xc000c0, 0xc000c0, 0)}
for name, (frame, fill, dither) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{names.index(name)}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 900, 610)
