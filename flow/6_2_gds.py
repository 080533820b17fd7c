# Stream the final DEF with the kit's cell and SRAM layouts into the block's GDS (KLayout)
import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
top_name = "orangite_mud"
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Technology, with the LEF files named by full path
# The kit's technology reads LEF files relative to the DEF's folder, and a via it cannot find there is
# dropped with only a warning.
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
lefdef.lef_files = [os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
                    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")] + \
                   [os.path.join(kit, f"libs.ref/sg13g2_sram/lef/{macro}.lef") for macro in macros]
lefdef.read_lef_with_def = False

# Wiring from the DEF, cell outlines emptied for the kit's layouts. The reader puts the DEF's metal fill in a cell
# of its own, which is kept.
# KLayout ends with status 0 on sys.exit with a message, so each failure prints and exits with 1.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"gds: ERROR the DEF has no cell {top_name}")
    sys.exit(1)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and \
            cell.name != f"{top_name}_DEF_FILL":
        cell.clear()

# Cell and SRAM layouts
for path in [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")] + \
        [os.path.join(kit, f"libs.ref/sg13g2_sram/gds/{macro}.gds") for macro in macros]:
    layout.read(path)

# The top cell and what it uses, alone
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# The SRAMs' bit-cell kit has empty corner, edge and tap cells, which are drawn in their parents.
empty_in_kit = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_in_kit.match(cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out_file)

# Read back
check = pya.Layout()
check.read(out_file)
tops = [cell.name for cell in check.top_cells()]
if tops != [top_name]:
    print(f"gds: ERROR top cells {tops}, expected {top_name} alone")
    os.remove(out_file)
    sys.exit(1)
instances = sum(1 for _ in check.top_cell().each_inst())
box = check.top_cell().dbbox()
print(f"gds: {out_file} reads back with top cell {top_name}, {check.cells()} cells, {instances} instances, "
      f"{box.width():.2f} x {box.height():.2f} um")
