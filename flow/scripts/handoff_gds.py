# GDS of one level for hand-off: one top cell of the level's name, no empty
# cell but the SRAMs, and at the top a bank whose layers match the bank's own
# GDS by XOR
# klayout -b -r handoff_gds.py -rd gds=FILE -rd top=NAME -rd allow_empty=REGEXP
#   [-rd block=NAME -rd block_gds=FILE] [-rd clear=NAME] [-rd strip=LAYER/DATATYPE]
# clear=NAME empties that cell after reading, as a merge without its GDS
# would leave it, and strip takes the block's own shapes off one layer.
import re
import sys

import klayout.db as db

block = globals().get("block", "")
block_gds = globals().get("block_gds", "")
clear = globals().get("clear", "")
strip = globals().get("strip", "")
faults = []


# layers of a layout by (layer, datatype)
def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# own shapes of each cell under a cell, by name
def own_shapes(layout, cell):
    counts = {}
    for index in list(cell.called_cells()) + [cell.cell_index()]:
        child = layout.cell(index)
        counts[child.name] = sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return counts


layout = db.Layout()
layout.read(gds)
if clear and layout.has_cell(clear):
    layout.cell(clear).prune_subcells()
    layout.cell(clear).clear()
if strip and block and layout.has_cell(block):
    layer, datatype = (int(number) for number in strip.split("/"))
    layout.cell(block).shapes(layout.layer(layer, datatype)).clear()

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    faults.append("top cells %s, expected %s alone" % (tops, top))
else:
    top_cell = layout.cell(top)
    used = [layout.cell(index) for index in top_cell.called_cells()] + [top_cell]
    boxes = sorted(cell.name for cell in used if cell.is_empty())
    allowed = [name for name in boxes if re.fullmatch(allow_empty, name)]
    print("gds %s: %d cells, empty: %s" % (top, len(used), " ".join(allowed) or "none"))
    for name in boxes:
        if name not in allowed:
            faults.append("cell %s is empty" % name)

    # The top's copy of the bank must hold what the bank's own GDS holds.
    if block:
        if not layout.has_cell(block) or layout.cell(block).is_empty():
            faults.append("block %s is missing or empty" % block)
        elif block_gds:
            reference = db.Layout()
            reference.read(block_gds)
            if not reference.has_cell(block):
                faults.append("%s has no cell %s" % (block_gds, block))
                block_gds = ""
        if block_gds and not faults:
            merged_layers = layers(layout)
            own_layers = layers(reference)
            merged_cell = layout.cell(block)
            own_cell = reference.cell(block)
            for key in sorted(set(merged_layers) | set(own_layers)):
                merged = db.Region()
                own = db.Region()
                if key in merged_layers:
                    merged = db.Region(layout.begin_shapes(merged_cell, merged_layers[key]))
                if key in own_layers:
                    own = db.Region(reference.begin_shapes(own_cell, own_layers[key]))
                differ = (merged ^ own).count()
                if differ:
                    faults.append("block %s differs from %s on %d/%d in %d polygons" % (block, block_gds, key[0], key[1], differ))
            if not faults:
                print("gds %s: block %s matches %s by XOR on %d layers" % (top, block, block_gds, len(own_layers)))

            # Cells that the top shares with the bank can hold the same
            # shapes twice after the merge, which the XOR cannot see.
            merged_counts = own_shapes(layout, merged_cell)
            repeated = sorted(name for name, count in own_shapes(reference, own_cell).items()
                              if merged_counts.get(name, count) > count)
            if repeated:
                print("gds %s: note: %d cells of the bank hold more shapes here than in %s, such as %s" % (
                    top, len(repeated), block_gds, " ".join(repeated[:3])))

for fault in faults:
    print("gds %s: FAIL %s" % (top, fault))
if faults:
    sys.exit(1)
print("gds %s: pass" % top)
