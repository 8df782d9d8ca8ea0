# Shapes of two GDS files' top cells compared layer by layer, with the cell
# placements beside them: klayout -zz -r flow/gds_layers.py -rd before=A.gds
# -rd after=B.gds -rd names=LYP -rd report=FILE
import re

import klayout.db as db

# layer names from the kit's layer properties
layer_names = {}
text = open(names).read()
for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
    name = re.search(r"<name>([^<]*)</name>", entry)
    source = re.search(r"<source>(\d+)/(\d+)", entry)
    if name and source:
        words = name.group(1).split()
        layer_names[(int(source.group(1)), int(source.group(2)))] = " ".join(words[3:])

before_layout = db.Layout()
before_layout.read(before)
after_layout = db.Layout()
after_layout.read(after)


def shapes(layout):
    """Each layer's own shapes in the top cell, the placed vias by their via
    layer, and the other placed cells."""
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = set()
        for shape in top.shapes(index).each():
            items.add(str(shape))
        if items:
            found[layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = items
    placements = set()
    for instance in top.each_inst():
        name = layout.cell_name(instance.cell_index)
        place = (name, str(instance.trans), instance.size())
        via = re.match(r"VIA_VIA(\d)(\d)", name)
        if via:
            found.setdefault(f"V{via.group(1)} vias", set()).add(place)
        else:
            placements.add(place)
    return found, placements


before_shapes, before_cells = shapes(before_layout)
after_shapes, after_cells = shapes(after_layout)
if not before_shapes or not after_shapes:
    raise SystemExit("gds_layers: a top cell has no shapes")
lines = ["layer\tremoved\tadded"]
changed = 0
for key in sorted(set(before_shapes) | set(after_shapes)):
    old = before_shapes.get(key, set())
    new = after_shapes.get(key, set())
    removed, added = len(old - new), len(new - old)
    if removed or added:
        changed += 1
        lines.append(f"{key}\t{removed}\t{added}")
lines.append(f"layers changed: {changed}")
lines.append(f"cells placed: {len(after_cells)}, of which {len(before_cells ^ after_cells)} differ")
with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
