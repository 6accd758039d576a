#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : two layouts compared at M1 and below
# ============================================================================
"""Usage: gds_xor.py REV_A.gds REV_B.gds

Every layer of the kit's KLayout layer map that lies below V1 in the
technology LEF, base layers included, is compared by XOR between the top
cells of both files, and so is any layer that the map does not name. Any
difference, an empty layer list or an unreadable file fails.
"""

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    sys.exit(f"FAIL  {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


if len(sys.argv) != 3:
    sys.exit(__doc__)
start = time.time()
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
# Names and numbers come from the layer properties and from the DEF reader's
# map in the technology file, which names the die area. The process layer is
# the first word after the numbers (M1 of "19 / 251 M1 pin", of "M1.PIN").
technology = ElementTree.parse(need(f"{kit}/KLayout/asap7.lyt")).getroot()
properties = ElementTree.parse(need(f"{kit}/KLayout/{technology.findtext('layer-properties_file')}")).getroot()
layers = {}
for entry in properties.iter("properties"):
    number = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
    name = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", entry.findtext("name", ""))
    if number and name:
        layers[(int(number[1]), int(number[2]))] = name[1]
lefdef_map = technology.findtext("reader-options/lefdef/layer-map", "")
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef_map):
    layers.setdefault((int(layer), int(datatype)), name.split(".")[0])

# V1 and every layer after it in the LEF stack are left out
with open(need(f"{kit}/lef/asap7_tech_1x_201209.lef")) as file:
    stack = re.findall(r"^LAYER (\S+)", file.read(), re.M)
if "V1" not in stack:
    fail("the technology LEF has no V1")
upper = set(stack[stack.index("V1"):])
compared = sorted(key for key, name in layers.items() if name not in upper)
if not compared or not upper & set(layers.values()):
    fail(f"layer list is empty: {len(compared)} layers below V1, {len(upper & set(layers.values()))} above")

# ----------------------------------------------------------------------------
# Read both layouts
# ----------------------------------------------------------------------------
layouts, tops = [], []
for path in sys.argv[1:]:
    layout = db.Layout()
    try:
        layout.read(need(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    # A layer that the map does not name (the DEF's placement blockages
    # stream onto one) cannot be placed in the stack, so it is compared too.
    for info in layout.layer_infos():
        key = (info.layer, info.datatype)
        if key not in layers:
            layers[key] = "unnamed"
            compared.append(key)
            print(f"note: {path} holds {info.layer}/{info.datatype}, which the map does not name; compared too")
    layouts.append(layout)
    tops.append(layout.top_cell())
if tops[0].name != tops[1].name:
    fail(f"top cells differ: {tops[0].name} and {tops[1].name}")

# ----------------------------------------------------------------------------
# XOR layer by layer
# ----------------------------------------------------------------------------
# Both layouts are kept hierarchical in one shape store, not flattened.
store = db.DeepShapeStore()
differing = {}
print(f"{'layer':<14} {'shapes A':>10} {'shapes B':>10} {'XOR':>8}")
for layer, datatype in compared:
    regions = []
    for top in tops:
        index = top.layout().find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    count = (regions[0] ^ regions[1]).count()
    name = f"{layers[(layer, datatype)]} {layer}/{datatype}"
    print(f"{name:<14} {regions[0].count():>10} {regions[1].count():>10} {count:>8}")
    if count:
        differing[name] = count

print(f"compared     {len(compared)} layers below V1 in {time.time() - start:.0f} s")
if differing:
    print(f"XOR FAILED: {sum(differing.values())} differing shapes on "
          + ", ".join(f"{name} ({count})" for name, count in differing.items()))
    sys.exit(1)
print("XOR EMPTY")
