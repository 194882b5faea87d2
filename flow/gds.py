import os
import sys

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
platform = f"{flow_home}/platforms/ihp-sg13g2"
kit = f"{pdk_root}/ihp-sg13g2/libs.ref"
build = os.environ.get("BUILD", "build/sfc")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# VIEWS
# The LEF files are given with full paths: the technology file's own list
# counts from the DEF's folder, and a DEF read from elsewhere loses its vias
# with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
] + [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
options.lefdef_config.read_lef_with_def = False
cell_gds = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [
    f"{kit}/sg13g2_sram/gds/{name}.gds" for name in srams
]

# MERGE
layout = pya.Layout()
layout.read(f"{build}/final/sfc.def", options)
top = layout.cell("sfc")
if top is None:
    sys.exit("gds: no cell sfc in the DEF")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell("sfc").copy_tree(layout.cell("sfc"))

# The bit-cell kit of the SRAMs has a few cells that are empty by design.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_"):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != "sfc" and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

merged.write(f"{build}/final/sfc.gds")
print(f"gds: {build}/final/sfc.gds written, {merged.cells()} cells")
