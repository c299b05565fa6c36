# Picture of a level's GDS, dimmed, with its spare cells and their clusters marked
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# the DEF reader of flow/gds.py keeps each instance's name as property 1
NAME_PROPERTY = 1
SPARE = re.compile(r"^(spare_[^_]+_[^_]+)_.+_[0-9]+$")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--margin", type=float, default=1.0, help="um around each cluster")
parser.add_argument("--dim", type=float, default=0.3, help="share of each layer's colour kept")
parser.add_argument("--layers", default="11", help="GDS layers under the marks (11: active, where cells stand)")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

found = {}


# Spares of a cell by cluster, in the cell's own coordinates, with those of
# hardened blocks placed inside it under the cluster name prefixed by the
# block's instance name
def spares_of(cell):
    if cell.cell_index() in found:
        return found[cell.cell_index()]
    clusters = {}
    for inst in cell.each_inst():
        name = inst.property(NAME_PROPERTY)
        match = SPARE.match(name) if isinstance(name, str) else None
        if match:
            clusters.setdefault(match.group(1), []).append(inst.dbbox())
        elif not inst.cell.is_leaf():
            for cluster, boxes in spares_of(inst.cell).items():
                clusters.setdefault(f"{name}/{cluster}", []).extend(inst.dcplx_trans * box for box in boxes)
    found[cell.cell_index()] = clusters
    return clusters


clusters = spares_of(top)
if not clusters:
    sys.exit(f"no spare cells in {args.gds}")
own = {name: boxes for name, boxes in clusters.items() if "/" not in name}
inner = {name: boxes for name, boxes in clusters.items() if "/" in name}

# marks on layers of their own: each spare filled, each cluster framed, the
# level's own in yellow and red and its blocks' in cyan and blue
MARKS = {"own_cell": (0xFFD000, True), "own_cluster": (0xFF3030, False),
         "inner_cell": (0x40E0FF, True), "inner_cluster": (0x3080FF, False)}
marks = {}
for number, kind in enumerate(MARKS):
    marks[kind] = layout.layer(db.LayerInfo(1000 + number, 0, kind))
for group, prefix in ((own, "own"), (inner, "inner")):
    for boxes in group.values():
        frame = db.DBox()
        for box in boxes:
            top.shapes(marks[f"{prefix}_cell"]).insert(box)
            frame += box
        top.shapes(marks[f"{prefix}_cluster"]).insert(frame.enlarged(args.margin, args.margin))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 20
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))
view.add_missing_layers()


def dimmed(colour):
    return sum(int(((colour >> shift) & 0xFF) * args.dim) << shift for shift in (0, 8, 16))


# the kit's layers dimmed and the marks on top in full colour
shown = {int(number) for number in args.layers.split()}
styles = {marks[kind]: style for kind, style in MARKS.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    node = props.dup()
    if props.layer_index() in styles:
        colour, filled = styles[props.layer_index()]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 2
    else:
        node.fill_color = dimmed(props.fill_color)
        node.frame_color = dimmed(props.frame_color)
        node.visible = props.source_layer in shown and props.source_datatype == 0
    view.set_layer_properties(iterator, node)
    iterator.next()

box = top.dbbox()
height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.image, args.width, height, 0, 1, 0, box, False)
print(f"{args.image}: {sum(map(len, own.values()))} spares in {len(own)} clusters of {top.name}, "
      f"{sum(map(len, inner.values()))} in {len(inner)} clusters of its hardened blocks")
