# $PYTHON_EXE scripts/check_layers.py [GDS], or klayout -zz -r scripts/check_layers.py -rd gds=GDS
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default=globals().get("gds", "build/flow/final.gds"))
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "build/platform/asap7"))
kit = os.environ.get("KIT_PLATFORM") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
parser.add_argument("--kit", default=kit)
arguments = parser.parse_args()


def stop(message):
    print("check_layers: " + message)
    print("check_layers: FAIL")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop("missing " + path)
    with open(path) as source:
        return source.read()


# name to (layer, datatype) in the LEF/DEF layer map of a technology file
def lefdef_map(path):
    root = ElementTree.fromstring(read(path))
    text = root.findtext("reader-options/lefdef/layer-map")
    match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", text or "")
    if not match:
        stop("no LEF/DEF layer map in " + path)
    table = {}
    for entry in match.group(1).split(";"):
        pair = re.fullmatch(r"'\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*'", entry.strip())
        if not pair:
            stop("cannot read layer map entry %s in %s" % (entry, path))
        table[pair.group(1)] = (int(pair.group(2)), int(pair.group(3)))
    return table


# (layer, datatype) to (name, purpose) in a layer properties file
def lyp_names(path):
    root = ElementTree.fromstring(read(path))
    table = {}
    for properties in root.iter("properties"):
        if properties.find("group-members") is not None:
            continue
        source = properties.findtext("source") or ""
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if not match:
            stop("cannot read layer source '%s' in %s" % (source, path))
        number = (int(match.group(1)), int(match.group(2)))
        name = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)", properties.findtext("name") or "")
        table[number] = (name.group(1), name.group(2).strip()) if name else ("", "")
    return table


# name to (layer, datatype) in the input lines of a DRC deck
def deck_inputs(path):
    table = {}
    for line in read(path).splitlines():
        match = re.fullmatch(r"\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)\s*", line)
        if match:
            table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not table:
        stop("no layer inputs in " + path)
    return table


def base(name):
    return name.split(".")[0].upper()


# layers that the derivation removed, as it records them
derived = read(os.path.join(arguments.platform, "DERIVED"))
match = re.search(r"^removed:((?:\s+\S+)+)\s*$", derived, re.M)
if not match:
    stop("no list of removed layers in " + os.path.join(arguments.platform, "DERIVED"))
removed = [name.upper() for name in match.group(1).split()]

kept_map = lefdef_map(os.path.join(arguments.platform, "KLayout/asap7.lyt"))
kit_map = lefdef_map(os.path.join(arguments.kit, "KLayout/asap7.lyt"))
names = lyp_names(os.path.join(arguments.platform, "KLayout/asap7.lyp"))
deck = deck_inputs(os.path.join(arguments.kit, "drc/asap7.lydrc"))

# numbers of the removed layers from the kit's layer map, the layer properties and the kit's DRC deck
above = {}
for name in removed:
    found = {number: name for mapped, number in deck.items() if mapped.upper() == name}
    found.update({number: mapped for mapped, number in kit_map.items() if base(mapped) == name})
    found.update({number: "%s %s" % entry for number, entry in names.items() if entry[0].upper() == name})
    if not found:
        stop("no layer number found for %s" % name)
    for number, label in found.items():
        above.setdefault(number, label)
above_numbers = {layer for layer, datatype in above}

known = {}
for mapped, number in kept_map.items():
    if base(mapped) in removed:
        stop("the derived layer map still names %s" % mapped)
    known[number] = mapped
for number, (name, purpose) in names.items():
    if name.upper() not in removed:
        known.setdefault(number, ("%s %s" % (name, purpose)).strip() or "layer properties entry")
clash = sorted(number for number in known if number in above or number[0] in above_numbers)
if clash:
    stop("layers %s are named both below and above M7" % ", ".join("%d/%d" % number for number in clash))

# shapes of every cell, texts and pins included
if not os.path.isfile(arguments.gds):
    stop("missing " + arguments.gds)
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    stop("cannot read %s: %s" % (arguments.gds, error))
counts = {}
unnumbered = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if info.layer < 0 or info.datatype < 0:
        unnumbered.append(info.to_s())
        continue
    number = (info.layer, info.datatype)
    counts[number] = counts.get(number, 0) + shapes
total = sum(counts.values())
tops = [cell.name for cell in layout.top_cells()]
if not tops or total == 0:
    stop("%s holds no shapes" % arguments.gds)

top = tops[0] if len(tops) == 1 else "%d cells" % len(tops)

print("%-10s %-34s %s" % ("layer", "name", "shapes"))
for number in sorted(set(above) | {number for number in counts if number[0] in above_numbers}):
    label = above.get(number, "%s, other datatype" % base(above.get((number[0], 0), "above M7")).split()[0])
    print("%-10s %-34s %d" % ("%d/%d" % number, label, counts.get(number, 0)))
above_shapes = sum(shapes for number, shapes in counts.items() if number[0] in above_numbers)
unknown = sorted(number for number in counts if number not in known and number[0] not in above_numbers)
for number in unknown:
    print("%-10s %-34s %d" % ("%d/%d" % number, "not in the platform's layers", counts[number]))
for label in unnumbered:
    print("%-10s %-34s" % (label, "layer without a GDS number"))

print("%-20s %-44s %-12s %s" % ("target", "measured", "limit", "result"))
summary = "%d layers, %d shapes in %d cells, top %s" % (len(counts), total, layout.cells(), top)
print("%-20s %-44s %-12s %s" % ("layout", summary, "readable", "pass"))
print("%-20s %-44s %-12s %s" % ("above_m7", "%d shapes" % above_shapes, "0", "pass" if above_shapes == 0 else "FAIL"))
unclassified = len(unknown) + len(unnumbered)
print("%-20s %-44s %-12s %s" % ("unclassified", "%d layers" % unclassified, "0", "pass" if unclassified == 0 else "FAIL"))
if above_shapes or unclassified:
    print("check_layers: FAIL")
    sys.exit(1)
print("check_layers: pass")
