import os
import sys

import pya

# def_file, out and platform come from klayout -rd
platform = os.path.expandvars(platform)
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]
# the kit ships no layout of the SRAM, which stays an empty cell, a black box to the decks
empty_allowed = {"fakeram_256x64"}

# the kit's layer map and reader settings, with the LEF files named in full
technology = pya.Technology.technology_from_xml(open(os.path.join(platform, "KLayout", "asap7.lyt")).read())
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cell views from the kit's GDS replace the LEF abstracts
library_cells = set(empty_allowed)
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.called_cells()}
for name in used & library_cells:
    layout.cell(name).clear()
# read into the same layout, each GDS fills the cleared cells of its names
for path in cell_gds:
    layout.read(path)

missing = sorted(name for name in used if layout.cell(name).is_empty() and name not in empty_allowed)
if missing:
    print(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:10])}")
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top.cell_index())
layout.write(out, writer)
print(f"gds: {top.name} with {len(used)} cells written to {out}")
