import os
import re
import sys

import pya


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


# LAYOUT FROM THE DEF
# The technology's LEF paths are relative to wherever the DEF lies, so the full list is given
# here instead, or the DEF's vias would be lost with no more than a warning.
lef_paths = lef_files.split()
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
# Each standard cell's abstract from the LEF is replaced by its own layout. The SRAM macros have
# no layout in the kit and stay as empty cells.
masters = macro_names(lef_paths)
used = {cell.name for cell in layout.each_cell() if cell.name in masters}
filled = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    for name in used - filled:
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        filled.add(name)

empty_allowed = re.compile(allow_empty)
missing = []
for name in sorted(used - filled):
    layout.cell(name).clear()
    if not empty_allowed.fullmatch(name):
        missing.append(name)
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(missing))

top = layout.top_cells()
if len(top) != 1:
    sys.exit("gds: %d top cells" % len(top))
layout.write(gds_file)
print("gds: %s, %d cell layouts, %d empty macros (%s)" % (
    gds_file, len(filled), len(used - filled), ", ".join(sorted(used - filled))))
