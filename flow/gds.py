# BICHIR-DFE GDS stream

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology of the kit")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

errors = 0


def fail(text):
    global errors
    print("gds: ERROR " + text)
    errors += 1


# Check the inputs, since KLayout skips a missing LEF with a warning only
for path in [args.tech, args.def_file] + args.lef + args.gds:
    if not os.path.isfile(path):
        fail("missing input " + path)
if errors:
    sys.exit(1)

# Count the components and the vias that the DEF's wiring places
print("gds: reading " + args.def_file)
with open(args.def_file) as handle:
    def_text = handle.read()
components = re.search(r"^COMPONENTS (\d+) ;", def_text, re.M)
if not components:
    sys.exit("gds: ERROR no COMPONENTS section in " + args.def_file)
component_count = int(components.group(1))
via_names = set()
def_vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
if def_vias:
    via_names.update(re.findall(r"^\s*- (\S+)", def_vias.group(1), re.M))
for lef in args.lef:
    with open(lef) as handle:
        via_names.update(re.findall(r"^VIA (\S+)", handle.read(), re.M))
via_uses = collections.Counter()
unknown = collections.Counter()
for section in ("SPECIALNETS", "NETS"):
    wiring = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), def_text, re.M | re.S)
    if not wiring:
        continue
    # Take the vias after each point, stacked, turned or, in special wiring,
    # as arrays, and pass over masks, patches and virtual points. The writer
    # wraps long lines, so a stack can go on in the next line.
    for tail in re.findall(r"\)((?:\s+[^\s()+;*]+)+)", wiring.group(1)):
        tokens = tail.split()
        while tokens:
            word = tokens.pop(0)
            if word == "MASK":
                del tokens[:1]
            elif word in ("RECT", "VIRTUAL", "NEW", "-"):
                break
            elif word in via_names:
                if tokens[:1] and tokens[0] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    tokens.pop(0)
                count = 1
                if tokens[:1] == ["DO"] and len(tokens) >= 7:
                    count = int(tokens[1]) * int(tokens[3])
                    del tokens[:7]
                via_uses[word] += count
            else:
                unknown[word] += 1
                break
del def_text
for name, count in sorted(unknown.items()):
    fail("the wiring places %s %d times, which is no via of the DEF or the LEFs" % (name, count))
print("gds: %d components, %d vias of %d kinds in the wiring"
      % (component_count, sum(via_uses.values()), len(via_uses)))

# Read the DEF with the kit's technology and layer map. The LEFs are given by
# absolute path, because the technology names its LEF relative to the DEF's
# folder, and KLayout drops a via that it can't resolve with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
via_prefix = config.via_cellname_prefix
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("gds: ERROR no cell %s in the DEF" % args.top)
cut_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if re.fullmatch(r"V\d", info.name):
        cut_layers[(info.layer, info.datatype)] = info.name

# Empty every cell but the vias, and fill the cells from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()
for path in args.gds:
    print("gds: merging " + path)
    layout.read(path)

# Keep the top cell's tree alone and write it without dates, so that the
# same database always gives the same file
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(args.top).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
stream.write(args.out, save_options)
print("gds: wrote " + args.out)

# Read the stream back and hold it to the DEF
written = db.Layout()
written.read(args.out)
tops = [cell.name for cell in written.top_cells()]
if tops != [args.top]:
    fail("top cells %s, expected %s alone" % (tops, args.top))
top = written.cell(args.top)
children = collections.Counter()
for instance in top.each_inst():
    children[instance.cell.name] += instance.size()

# Check that every placed cell has its layout, the memories aside
placed = sum(count for name, count in children.items() if not name.startswith(via_prefix))
if placed != component_count:
    fail("%d cell instances, the DEF places %d" % (placed, component_count))
empty = sorted(name for name in children if written.cell(name).is_empty())
for name in empty:
    if name in args.empty:
        print("gds: %s has no layout in the kit and stays an empty cell (%d placed)"
              % (name, children[name]))
    else:
        fail("%s has no layout (%d placed)" % (name, children[name]))

# Check that every via of the wiring is placed with its cuts
cut_indexes = {}
for index in written.layer_indexes():
    info = written.get_info(index)
    if (info.layer, info.datatype) in cut_layers:
        cut_indexes[index] = cut_layers[(info.layer, info.datatype)]
cuts = collections.Counter()
for name, uses in sorted(via_uses.items()):
    placed_vias = children.get(via_prefix + name, 0)
    if placed_vias != uses:
        fail("via %s placed %d times in the GDS, %d in the DEF" % (name, placed_vias, uses))
        continue
    via_cuts = collections.Counter()
    for index, layer in cut_indexes.items():
        via_cuts[layer] += written.cell(via_prefix + name).shapes(index).size()
    if sum(via_cuts.values()) == 0:
        fail("via %s has no cut" % name)
    for layer, count in via_cuts.items():
        cuts[layer] += count * uses
for layer in sorted(cuts):
    print("gds: %s %d cuts" % (layer, cuts[layer]))
if sum(cuts.values()) == 0:
    fail("the GDS has no vias")

if errors:
    os.remove(args.out)
    print("gds: FAILED with %d errors, %s removed" % (errors, args.out))
    sys.exit(1)
print("gds: passed, %d cells and %d vias as in the DEF" % (placed, sum(via_uses.values())))
