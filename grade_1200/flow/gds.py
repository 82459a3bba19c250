# klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="LEF.." -rd design=DEF -rd gds="GDS.." -rd top=NAME -rd empty=REGEX -rd out=GDS
# Streams a routed DEF with the kit's layer map and puts the layouts of the cells and blocks in place of their LEF views.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: the DEF has no cell {top}")

# LEF views out, drawn cells in; the DEF's own vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# the DEF puts pins on their own datatype, which the rule deck does not read as metal, so they are drawn as metal too
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        target = layout.layer(info.layer, drawn_datatype)
        top_cell.shapes(target).insert(top_cell.shapes(index))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not (allowed and allowed.match(cell.name))]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if missing or orphans:
    sys.exit(f"gds: no layout for {', '.join(missing[:10])}; cells outside the top: {', '.join(orphans[:10])}")

# no time stamp, so that the same DEF always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"gds: wrote {out}, {sum(1 for _ in result.each_cell())} cells")
