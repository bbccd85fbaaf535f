# =============================================================================
# stream.py : routed DEF merged with cell layouts into GDS
# =============================================================================

# KLayout runs this in batch mode, given tech_file (a .lyt that names the LEF
# files), def_file, top, gds_files (parted by spaces), allow_empty (a pattern
# of cells without layout) and out_file by -rd.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# DEF with LEF views
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The LEF views of cells are emptied and their layouts read in their place.
# The vias that the reader made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Only the design's own tree goes out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.name != top and cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, allowed")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is placed nowhere")
        errors += 1

# Routes use vias of the DEF and of the technology LEF. Where the .lyt's
# LEF paths find nothing, the reader drops the LEF's vias with a warning
# alone, and the GDS has routes on separate layers that join nowhere.
used_vias = set()
in_nets = False
with open(def_file) as stream:
    for line in stream:
        if re.match(r"(SPECIAL)?NETS ", line):
            in_nets = True
        elif re.match(r"END (SPECIAL)?NETS", line):
            in_nets = False
        elif in_nets and "(" in line:
            used_vias.update(re.findall(r"\)\s+([A-Za-z]\w*)\s*(?=$|NEW|;)", line))
used_vias.discard("NEW")
made = {cell.name[4:] for cell in result.each_cell() if cell.name.startswith("VIA_")}
missing = sorted(used_vias - made)
print(f"stream: {len(used_vias)} vias used, {len(made)} made")
if missing:
    print(f"stream: ERROR vias without layout: {' '.join(missing[:10])}")
    errors += 1

result.write(out_file)
print(f"stream: wrote {out_file}")
sys.exit(1 if errors else 0)
