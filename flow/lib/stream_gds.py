# GDS of a routed DEF with the kit's cell layouts: klayout -zz -r stream_gds.py -rd def=... -rd out=...
# Optional: -rd tech=LYT -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds" (default the ASAP7 platform's)
# and -rd lef_macros="NAME NAME", the macros that have no layout and are drawn from their LEF views
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lyt = globals().get("tech") or os.path.join(platform, "KLayout", "asap7.lyt")
if globals().get("lefs"):
    lef_files = lefs.split()
else:
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
if globals().get("cells"):
    cell_files = cells.split()
else:
    cell_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL", "R")]
lef_macros = set(globals().get("lef_macros", "").split())

# Macros of each LEF file
lef_names = {}
for path in lef_files:
    with open(path) as handle:
        lef_names[path] = set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
macros = set().union(*lef_names.values())

# Layer map, pin and label purposes from the kit's technology file. The LEF paths are
# given in full, because the file's own ones count from the DEF's folder.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files if not lef_names[path]]
config.read_lef_with_def = False
options.lefdef_config = config

# Cell layouts stand in for the LEF views, as instances of the kit's own cells.
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
known = {cell.name for library in libraries for cell in library.each_cell()}

# The named macros without a layout are drawn from their LEF views: outline, pins and
# labels, without the obstructions, which stand for no real metal.
drawn = known & lef_macros
if drawn:
    print(f"ERROR: {sorted(drawn)} have layouts, and are not to be drawn from their LEF views")
    sys.exit(1)
unknown = sorted(lef_macros - macros)
if unknown:
    print(f"ERROR: macros to draw from LEF views are in no LEF: {unknown}")
    sys.exit(1)
for path in lef_files:
    if lef_names[path] & lef_macros:
        library = pya.Layout()
        library.read(os.path.abspath(path), options)
        libraries.append(library)

config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.macro_layouts = libraries
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()

# Every cell that a LEF names must come from the cell layouts, but for the macros named
# as drawn from their LEF views. Any other would be drawn from its LEF view, or left
# empty, and the GDS would not be the kit's.
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used & macros - lef_macros if name not in known or layout.cell(name).is_empty())
if missing:
    print(f"ERROR: {len(missing)} cells have no layout of their own, first {missing[:5]}")
    sys.exit(1)
blank = sorted(name for name in used & lef_macros if layout.cell(name).is_empty())
if blank:
    print(f"ERROR: LEF views of {blank} left empty cells")
    sys.exit(1)
for name in sorted(used & lef_macros):
    print(f"{name}: drawn from its LEF view")

layout.write(out)
print(f"wrote {out}: top {top.name}, {top.child_instances()} instances of {len(used & macros)} kit cells")
