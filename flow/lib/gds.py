import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("L", "R", "SL")

# macros without a layout
macros = re.findall(r"set macro_masters \{(.*)\}", open("flow/lib/kit.tcl").read())[0].split()

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# every LEF is named in full, since a DEF read from elsewhere loses its vias with only a warning
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in flavours]
lefs += [os.path.join(platform, "lef", "%s.lef" % macro) for macro in macros]
# hardened blocks
lefs += [os.path.abspath(lef) for lef in os.environ.get("BLOCK_LEFS", "").split()]
block_layouts = os.environ.get("BLOCK_GDS", "").split()
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# kit drawing only
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

# a block's GDS holds kit cells too; those already read are kept
for block_gds in block_layouts:
    block_layout = db.Layout()
    block_layout.read(block_gds)
    block_top = block_layout.top_cell()
    stand_in = layout.cell(block_top.name)
    if stand_in is None:
        print("ERROR: block %s of %s is placed nowhere" % (block_top.name, block_gds))
        sys.exit(1)
    stand_in.name = block_top.name + "_abstract"
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(block_gds, skip)
    block_cell = layout.cell(block_top.name)
    top = layout.cell(top_index)
    for instance in list(top.each_inst()):
        if instance.cell_index == stand_in.cell_index():
            instance.cell_index = block_cell.cell_index()
    layout.delete_cell(stand_in.cell_index())
    print("block %s from %s" % (block_top.name, block_gds))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(top_index))

errors = 0
for cell in merged.each_cell():
    if cell.name != design and cell.is_empty() and not cell.name.startswith("VIA_"):
        if cell.name in macros:
            print("macro %s has no layout and stays empty" % cell.name)
        else:
            print("ERROR: cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("ERROR: cell %s is placed nowhere" % cell.name)
        errors += 1

merged.write(gds_file)
print("gds: %s, %d cells, %d errors" % (gds_file, merged.cells(), errors))
sys.exit(1 if errors else 0)
