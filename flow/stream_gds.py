import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the platform's layer map
# The technology's LEF paths count from the DEF's folder, so the LEFs are named here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# masters that the LEFs define, each of which needs a layout
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# cell layouts, one library at a time so that no two share a name
sources = {}
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

# each master's abstract is replaced by its layout; masters without one stay empty only where allowed
empty_allowed = re.compile(args.allow_empty) if args.allow_empty else None
used = [layout.cell(index) for index in top.called_cells()]
missing = []
for cell in used:
    if cell.name not in masters:
        continue
    source = sources.get(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif empty_allowed and empty_allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no layout and is left empty")
    else:
        missing.append(cell.name)
if missing:
    sys.exit("stream: no layout for " + ", ".join(sorted(missing)))

# only the design's own tree is written, with every cell as an instance
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"stream: wrote {args.out} with {len(used)} cells under {args.top}")
