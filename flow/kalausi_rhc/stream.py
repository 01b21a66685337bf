import os
import sys

import pya

# STREAM OUT
# The DEF is read with the platform's layer map, every cell is filled from its own GDS
# (the kit's cells, then each partition's final layout) and the top is written with its
# cells as instances. The banks and the PHY have no layout and stay empty.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.environ["TOP_DIR"]
design = "kalausi_rhc"
empty_allowed = {"fakeregfile_128x64", "fakeram_256x64", "tx_phy"}

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# LEF paths in the technology count from the DEF's folder, so they are given whole.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# The partitions' files hold the kit's cells again, so their cells replace those of the
# same name instead of adding a second copy of every shape.
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["STREAM_CELL_GDS"].split():
    layout.read(path)
for path in os.environ["STREAM_PARTITION_GDS"].split():
    layout.read(path, partition_options)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in empty_allowed:
        print("stream: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("stream: cell %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit(1)
result.write(os.path.join(build_dir, "6_final.gds"))
print("stream: %d cells written to 6_final.gds" % result.cells())
