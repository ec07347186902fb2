import fnmatch
import glob
import os
import sys

import klayout.db as db

# SRAM views of the kit have no GDS, so their cells keep the LEF outline and pins.
ALLOWED_EMPTY = ["fakeram*", "fakeregfile*"]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths in the technology file count from the DEF's folder, so all are given in full.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile*.lef")))
lef_files += [os.path.abspath(name) for name in lefs.split()]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

gds_files = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
gds_files += [os.path.abspath(name) for name in gds.split()]
filled = set()
for gds_file in gds_files:
    library = db.Layout()
    library.read(gds_file)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name in filled:
            continue
        target.clear()
        target.copy_tree(cell)
        filled.add(cell.name)
        # a block's GDS brings its own copies of the cells that only the block uses
        for index in target.called_cells():
            filled.add(layout.cell(index).name)

masters = set()
for lef_file in lef_files:
    with open(lef_file) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

top = layout.top_cell()
missing = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name not in masters or name in filled:
        continue
    if not any(fnmatch.fnmatch(name, pattern) for pattern in ALLOWED_EMPTY):
        missing.append(name)
if missing:
    print("merge_gds: no GDS for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))
    sys.exit(1)

# No time stamps in the library and structure headers, so that the same layout
# always gives the same GDS bytes and the same input hashes in sign-off.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("merge_gds: wrote %s, %d cells from GDS" % (out, len(filled)))
