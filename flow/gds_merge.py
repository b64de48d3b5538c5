import pya

# layout from the DEF, with each cell's own layout in place of its LEF abstract
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
for gds in cells.split():
    layout.read(gds)

# the library files bring every cell of the kit; only those under the design stay
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
missing = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

# The router draws pins on datatype 16 only, and the chip's wires need them on the drawing
# layer as well, so they are copied to datatype 20.
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(out_file)
