import os
import re
import sys
import time

import klayout.db as db

start_path, result_path, top_name, table_path = sys.argv[1:5]

# LAYER NAMES
# The kit's layer properties name each layer and datatype, for instance "19 / 0 M1 drawing"
names = {}
properties = os.path.join(os.path.dirname(os.environ["KLAYOUT_TECH_FILE"]), "asap7.lyp")
for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", open(properties).read()):
    names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
if not names:
    sys.exit(f"gds_compare: FAIL, no layer names read from {properties}")
ROUTING = re.compile(r"^(M\d|V\d)$")


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_compare: FAIL, no cell {top_name} in {path}")
    return layout, top


began = time.time()
start, start_top = load(start_path)
result, result_top = load(result_path)
if start.dbu != result.dbu:
    sys.exit(f"gds_compare: FAIL, database units differ ({start.dbu} and {result.dbu})")

# XOR PER LAYER
# Flat, over the whole block, layer and datatype at a time. Texts are compared as sets.
layers = sorted({(info.layer, info.datatype) for info in start.layer_infos()} |
                {(info.layer, info.datatype) for info in result.layer_infos()})
rows = []
for layer, datatype in layers:
    regions, texts = [], []
    for layout, top in ((start, start_top), (result, result_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
            texts.append(set())
            continue
        regions.append(db.Region(top.begin_shapes_rec(index)))
        texts.append({(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()})
    regions[0].merge()
    regions[1].merge()
    difference = regions[0] ^ regions[1]
    area = difference.area() * start.dbu * start.dbu
    text_changes = len(texts[0] ^ texts[1])
    name = names.get((layer, datatype), "unnamed")
    rows.append((layer, datatype, name, regions[0].count(), regions[1].count(), difference.count(), area, text_changes))

with open(table_path, "w") as table:
    table.write("layer\tdatatype\tname\tstart_polygons\tresult_polygons\txor_polygons\txor_area_um2\ttexts_changed\n")
    for row in rows:
        table.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.4f}" for value in row) + "\n")

changed = [row for row in rows if row[5] or row[7]]
base = [row for row in changed if not ROUTING.match(row[2])]
for row in changed:
    print(f"gds_compare: {row[2]} ({row[0]}/{row[1]}) differs, {row[5]} polygons and {row[6]:.4f} um2 of XOR, {row[7]} texts")
print(f"gds_compare: {len(rows)} layers compared in {time.time() - began:.0f} s, {len(changed)} differ")
if not changed:
    sys.exit("gds_compare: FAIL, no layer differs, so the change is not in the result's GDS")
if base:
    sys.exit("gds_compare: FAIL, base layers differ: " + ", ".join(f"{row[2]} ({row[0]}/{row[1]})" for row in base))
print("gds_compare: PASS, only metal and via layers differ: " + ", ".join(row[2] for row in changed))
