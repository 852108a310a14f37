# ----------------------------------------------------------------------------
# save_image.py  Picture of a placed level, drawn by KLayout
# ----------------------------------------------------------------------------
# klayout -zz -r flow/common/save_image.py -rd def=LEVEL.def -rd png=OUT.png \
#         -rd lefs="TECH.lef CELLS.lef ... MACRO.lef"
# Each placed instance is drawn as a box by kind (register file, scan flop,
# clock gate, buffer, other logic), over the M5 straps and the pins.

import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cell sizes from the LEF files, in database units
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = pya.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

# A flat picture: boxes for the instances by kind, and the top's own straps,
# pins and outline
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
kinds = [
    ("logic", 0xd0d0d0, lambda name: True),
    ("buffers", 0x8cc97c, lambda name: name.startswith(("BUF", "INV", "HB"))),
    ("scan flops", 0x4a7fd0, lambda name: name.startswith("SDFH")),
    ("clock gates", 0xe09a20, lambda name: name.startswith("ICG")),
    ("register files", 0x404040, lambda name: name.startswith("fakeregfile")),
]
colors = {}
for number, (kind, color, _) in enumerate(kinds):
    colors[picture.layer(2000 + number, 0, kind)] = (color, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    kind = [number for number, (_, _, test) in enumerate(kinds) if test(name)][-1]
    box = sizes[name].transformed(instance.trans) if name in sizes else instance.bbox()
    canvas.shapes(picture.layer(2000 + kind, 0, kinds[kind][0])).insert(box)

drawn = {"M5": (0xc04040, 1), "M4.PIN": (0xd00000, 0), "M5.PIN": (0xd00000, 0), "OUTLINE": (0x000000, 1)}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name in drawn:
        target = picture.layer(info)
        canvas.shapes(target).insert(top.shapes(layer_index))
        colors[target] = drawn[info.name]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(True)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)

# Boxes first, straps and pins on top
for layer_index, (color, dither) in sorted(colors.items(), key=lambda item: item[1][1]):
    info = picture.get_info(layer_index)
    properties = pya.LayerProperties()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_cellview = cellview
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)
