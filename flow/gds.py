# ------------------------------------------------------------------
# gds.py : final DEF streamed and merged into GDS
# ------------------------------------------------------------------

import os
import re
import sys
import tkinter

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: gds.py DEF GDS")
def_path, gds_path = sys.argv[1:]
out_dir = os.path.dirname(os.path.abspath(gds_path))
if os.path.exists(gds_path):
    os.remove(gds_path)

settings = tkinter.Tcl()
settings.eval("source flow/settings.tcl")


def setting(name):
    return settings.splitlist(settings.getvar(name))


# ------------------------------------------------------------------
# Run-time technology
# ------------------------------------------------------------------

# KLayout looks for the .lyt's LEF files from the DEF's folder, and a DEF read from anywhere
# else loses the tech LEF's vias with only a warning. The copy names every LEF by its full path.
lefs = [settings.getvar("tech_lef"), *setting("cell_lefs"), *setting("macro_lefs")]
with open(settings.getvar("klayout_tech")) as kit_tech:
    tech_text = kit_tech.read()
lef_entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
tech_text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, tech_text)
tech_path = os.path.join(out_dir, "klayout.lyt")
with open(tech_path, "w") as run_tech:
    run_tech.write(tech_text)

tech = kdb.Technology()
tech.load(tech_path)
options = tech.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
options.lefdef_config = config

# ------------------------------------------------------------------
# Stream and merge
# ------------------------------------------------------------------

layout = kdb.Layout()
layout.read(def_path, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {def_path} gives {len(tops)} top cells")
design = tops[0].name

# Cells keep only their name, and the kit's GDS fills them in.
for cell in layout.each_cell():
    if cell.name != design and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in setting("cell_gds"):
    layout.read(gds)

merged = kdb.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

errors = 0
allowed_empty = set(setting("gds_empty_cells"))

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + instance.size()

for cell in merged.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        if cell.name in allowed_empty:
            print(f"gds: empty cell {cell.name} ({counts.get(cell.name, 0)} instances), no GDS in the kit")
        else:
            print(f"gds: error: cell {cell.name} has no GDS")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1

# Every via that the DEF routes through must come out as a cell with shapes.
via_names = set()
keywords = {"NEW", "MASK", "RECT", "VIRTUAL", "DO", "BY", "STEP"}
via_token = re.compile(r"\)\s+([A-Za-z_][^\s()]*)")
with open(def_path) as def_file:
    in_nets = False
    for line in def_file:
        if line.startswith(("SPECIALNETS", "NETS")):
            in_nets = True
        elif line.startswith("END "):
            in_nets = False
        elif in_nets:
            via_names.update(name for name in via_token.findall(line) if name not in keywords)

for name in sorted(via_names):
    cell = merged.cell(f"VIA_{name}")
    if cell is None or cell.is_empty():
        print(f"gds: error: via {name} is missing")
        errors += 1

# The grid alone reaches from the M1 rails to the M8 pins, so every cut layer up to V7 holds shapes.
top_metal = int(settings.getvar("pdn_pin_layer")[1:])
for level in range(1, top_metal):
    named = [info for info in merged.layer_infos() if info.name == f"V{level}"]
    numbers = {(info.layer, info.datatype) for info in named}
    shapes = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.name == f"V{level}" or (info.layer, info.datatype) in numbers:
            shapes += sum(1 for _ in top.begin_shapes_rec(index))
    print(f"gds: V{level} {shapes} cuts")
    if shapes == 0:
        print(f"gds: error: no cuts on V{level}")
        errors += 1

if errors:
    sys.exit(f"gds: {errors} errors, {gds_path} not written")

merged.write(gds_path)
print(f"gds: wrote {gds_path}")
