import os
import sys
import pya

build_dir = os.environ.get("BUILD_DIR", "build/bluestem_pcc")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")

# the kit's reader settings and layer map, with every path spelled out
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(srams, "lef", name + ".lef") for name in macros]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build_dir, "9_final.def"), options)
top = layout.top_cell()

# cell abstracts out, their GDS in
abstracts = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
for name in abstracts:
    layout.cell(name).clear()
for path in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [os.path.join(srams, "gds", name + ".gds") for name in macros]:
    layout.read(path)

missing = [name for name in abstracts if layout.cell(name).is_empty()]
if missing:
    sys.exit(f"no GDS for {len(missing)} cells, first {missing[0]}")

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# time stamps are written as zeros, so that one database always streams to the same file
output = os.environ.get("STREAM_OUTPUT", os.path.join(build_dir, "9_final.gds"))
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"stream: {len(abstracts)} cells from GDS, top {top.name}")
