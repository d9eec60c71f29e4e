# Picture of the routed block for the README: klayout -zz -r flow/lib/picture.py -rd def_file=DEF -rd lefs="..." -rd output=PNG
# Cells are drawn as grey outlines and M6 and M7 as dim wires; fill, decap and tap cells, the lower routing and the
# M8 and M9 mesh are left out so that the cells, memories and pins stay legible at 900 pixels.
# An ECO's picture marks its patch and its spare cells: -rd patch="PATTERNS" -rd spares="PATTERNS" (instance names,
# * as wildcard), drawn as enlarged boxes in yellow and in magenta.
import fnmatch
import re
import pya

patch_patterns = globals().get("patch", "").split()
spare_patterns = globals().get("spares", "").split()

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.special_routing_datatype = 5
lefdef.produce_inst_names = True
layout = pya.Layout(True)
layout.read(def_file, options)
top = layout.top_cell()

# physical-only cells
for inst in [inst for inst in top.each_inst() if inst.cell.name.startswith(("FILLER", "DECAP", "TAPCELL"))]:
    inst.delete()

# cells of an ECO's patch and spare cells
marked = {204: [], 205: []}
for inst in top.each_inst():
    name = str(inst.property(1) or "").replace("\\", "")
    for layer_number, patterns in ((204, patch_patterns), (205, spare_patterns)):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            marked[layer_number].append(inst.bbox())
mark_grow = round(1.5 / layout.dbu)
for layer_number, boxes in marked.items():
    layer = layout.layer(layer_number, 0)
    for box in boxes:
        top.shapes(layer).insert(box.enlarged(mark_grow, mark_grow))
if patch_patterns or spare_patterns:
    print(f"picture: {len(marked[204])} patch cells and {len(marked[205])} spare cells marked")
    if patch_patterns and not marked[204] or spare_patterns and not marked[205]:
        raise RuntimeError("picture: FAIL (cannot run) a pattern of marked cells matched nothing")

# die outline apart from the cell outlines
outline = layout.find_layer(31, 0)
die = layout.layer(202, 0)
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()

# memories: outline and a label, sized from their LEF
memory_box = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(fake\w+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        memory_box[name] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))
memory_label = {"fakeram_256x128": "SRAM 256x128", "fakeregfile_128x64": "RF 128x64"}
memories = layout.layer(200, 0)
labels = layout.layer(201, 0)
for inst in top.each_inst():
    if inst.cell.name in memory_box:
        box = memory_box[inst.cell.name].transformed(inst.cplx_trans)
        top.shapes(memories).insert(box)
        text = pya.TextGenerator.default_generator().text(memory_label[inst.cell.name], layout.dbu, 3.5)
        text = text.transformed(pya.Trans(pya.Trans.R90, pya.Vector(0, 0)))
        top.shapes(labels).insert(text.moved(box.center() - text.bbox().center()))

# block pins, grown so that they show at the picture's scale
pins = layout.layer(203, 0)
grow = round(1.2 / layout.dbu)
for pin_layer in (layout.find_layer(18, 2), layout.find_layer(20, 2)):
    for shape in top.shapes(pin_layer).each():
        top.shapes(pins).insert(shape.bbox().enlarged(grow, grow))

view = pya.LayoutView()
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
for key, value in (("grid-visible", "false"), ("inst-visible", "false"), ("ghost-cells-visible", "false"),
                   ("text-visible", "false"), ("background-color", "#000000")):
    view.set_config(key, value)
view.clear_layers()

def show(source, fill, frame, width=1):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = 1 if fill is None else 0
    layer.width = width
    view.insert_layer(view.end_layers(), layer)

show("202/0", None, 0x909090)
show("31/0", 0x585858, 0x585858)
show("24/0", 0x70701C, 0x70701C)
show("22/0", 0x1C6A6A, 0x1C6A6A)
show("200/0", 0xC8F0A0, 0x000000, width=2)
show("201/0", 0x000000, 0x000000)
show("203/0", 0xFF4040, 0xFF4040)
show("205/0", 0xFF40FF, 0xFF40FF)
show("204/0", 0xFFFF00, 0xFFFF00)
view.max_hier()
view.zoom_fit()
view.save_image(output, 900, 580)
