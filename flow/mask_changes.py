# Mask change list: the layers of the fixed GDS that differ from the start's
# Each layer of either file is compared, flattened, by XOR. The list names
# every layer with its GDS number, the kit's name for it, and the area and
# shape count of the difference; a layer that is the same in both is listed
# as unchanged.
import os
import re
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
names = {}
for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]+)</name>", open(os.path.join(platform, "KLayout", "asap7.lyp")).read()):
    names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()

layouts = {}
for role in ("start", "fixed"):
    layout = pya.Layout()
    layout.read(globals()[role])
    layouts[role] = layout

store = pya.DeepShapeStore()
keys = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()})
lines = []
changed = []
for key in keys:
    regions = []
    for role in ("start", "fixed"):
        layout = layouts[role]
        index = layout.find_layer(pya.LayerInfo(*key))
        top = layout.top_cell()
        regions.append(pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region())
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * layouts["fixed"].dbu ** 2
    name = names.get(key, "")
    if count:
        changed.append(name or f"{key[0]}/{key[1]}")
    lines.append(f"{key[0]:>4}/{key[1]:<4} {name:<16} {'CHANGED' if count else 'unchanged':<9} {count:>7} {area:12.4f}")

with open(out, "w") as handle:
    handle.write(f"# mask changes of {fixed} against {start}\n")
    handle.write("# gds       name             state      shapes  xor area um2\n")
    handle.write("\n".join(lines) + "\n")
    handle.write(f"# changed: {' '.join(changed) if changed else 'none'}\n")
print(f"Mask changes: {len(changed)} of {len(keys)} layers differ: {' '.join(changed) if changed else 'none'}")
