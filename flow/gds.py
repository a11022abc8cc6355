# =============================================================================
# gds.py
# Stream the routed DEF to GDS with the kit cells
# =============================================================================

# The inputs are globals set by klayout -rd.

import sys

import pya

# -----------------------------------------------------------------------------
# DEF with absolute LEF paths
# -----------------------------------------------------------------------------

# The platform's layer table names its LEF relative to the DEF's folder. A DEF
# streamed from another folder then loses its vias with a warning only, so
# every LEF is given here by its full path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

if not layout.has_cell(top):
    print(f"gds: the DEF has no cell {top}")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Kit cells in place of their LEF views
# -----------------------------------------------------------------------------

top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The platform ships no layout for the SRAM macros, so they stay empty cells
# and are judged as black boxes by their LEF pins.
black_boxes = set(macros.split())
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is an orphan")
        errors += 1

tops = [cell.name for cell in streamed.top_cells()]
if tops != [top]:
    print(f"gds: top cells are {tops}, expected {top}")
    errors += 1

if errors:
    sys.exit(1)

streamed.write(out_file)

# -----------------------------------------------------------------------------
# Read back
# -----------------------------------------------------------------------------

check = pya.Layout()
check.read(out_file)
tops = [cell.name for cell in check.top_cells()]
if tops != [top]:
    print(f"gds: {out_file} has top cells {tops}")
    sys.exit(1)

instances = sum(1 for _ in check.top_cell().each_inst())
empty = sorted(cell.name for cell in check.each_cell() if cell.is_empty())
print(f"gds: top cell {tops[0]}, {instances} instances, {check.cells()} cells, dbu {check.dbu} um")
print(f"gds: black boxes without layout: {', '.join(empty) if empty else 'none'}")
