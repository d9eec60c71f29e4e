"""Final GDS: the routed DEF streamed with the cells' GDS, by KLayout.

klayout -zz -r flow/lib/gds_merge.py -rd tech=LYT -rd def_file=D -rd lefs="L1 L2" -rd gds_files="G1 G2" -rd output=O -rd top=T
"""
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
for gds in gds_files.split():
    layout.read(gds)
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.name.startswith("fake")]
if missing:
    raise SystemExit(f"gds: no layout for {', '.join(sorted(missing)[:10])}")
save = pya.SaveLayoutOptions()
save.select_cell(layout.cell(top).cell_index())
layout.write(output, save)
