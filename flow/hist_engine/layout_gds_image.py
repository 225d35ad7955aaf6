# The README's layout picture, drawn from the block's final GDS with KLayout's
# Python module. The GDS holds the four partitions with their cells, while
# the SRAMs and the sensor are empty cells there, so their outlines are drawn
# from the sizes in their abstracts at the places and orientations that the
# GDS gives them. Each logic cell is drawn as its outline, in one colour for
# the partitions' cells and another for the top's; fill, taps and vias are
# left out.
#
# Environment: IMAGE_GDS (the block's GDS), IMAGE_LEFS (abstracts that give
# the macros' sizes), IMAGE_PNG (the picture), IMAGE_WIDTH (pixels).
import os
import re

import klayout.db as db
import klayout.lay as lay

PARTITION = "hist_partition"
# Layer number, name, fill colour, frame colour, solid fill.
KINDS = {
    "partition_cells": (1, 0x2E8B57, 0x2E8B57, True),
    "top_cells": (2, 0x20B2AA, 0x20B2AA, True),
    "fakeregfile_64x64": (3, 0xFF8C00, 0xFFD27F, True),
    "fakeram7_64x28": (4, 0x3366FF, 0xA0B8FF, True),
    "pm_sensor": (5, 0xE0203A, 0xFF9090, True),
    "partition_outline": (6, 0xFFFFFF, 0xFFFFFF, False),
}
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP|VIA_|via)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def placements(inst):
    """Each placement of an instance, arrays included."""
    if not inst.is_regular_array():
        return [inst.cplx_trans]
    return [db.ICplxTrans(inst.a * i + inst.b * j) * inst.cplx_trans
            for i in range(inst.na) for j in range(inst.nb)]


def main():
    source = db.Layout()
    source.read(os.environ["IMAGE_GDS"])
    top = source.top_cell()
    dbu = source.dbu
    sizes = macro_sizes(os.environ["IMAGE_LEFS"].split())
    for name in ("fakeregfile_64x64", "fakeram7_64x28", "pm_sensor"):
        if name not in sizes:
            raise SystemExit(f"no abstract gives the size of {name}")

    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(top.name)
    layers = {kind: picture.layer(number, 0) for kind, (number, *_rest) in KINDS.items()}
    counts = dict.fromkeys(KINDS, 0)

    def draw(kind, box):
        canvas.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    def draw_macro(name, trans):
        width, height = sizes[name]
        box = db.Box(0, 0, round(width / dbu), round(height / dbu))
        draw(name, box.transformed(trans))

    def draw_contents(cell, trans, kind):
        for inst in cell.each_inst():
            child = inst.cell
            name = child.name
            if SKIPPED.match(name):
                continue
            for placement in placements(inst):
                full = trans * placement
                if name in sizes:
                    draw_macro(name, full)
                elif name == PARTITION:
                    draw("partition_outline", child.bbox().transformed(full))
                    draw_contents(child, full, "partition_cells")
                elif not child.bbox().empty():
                    draw(kind, child.bbox().transformed(full))

    draw_contents(top, db.ICplxTrans(), "top_cells")
    for kind, count in counts.items():
        print(f"{kind}: {count}")
    for kind in ("partition_cells", "top_cells", "fakeregfile_64x64", "fakeram7_64x28", "pm_sensor", "partition_outline"):
        if not counts[kind]:
            raise SystemExit(f"the GDS gave nothing to draw for {kind}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for kind, (number, fill, frame, solid) in KINDS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = kind
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if solid else 1
        node.transparent = not solid
        node.width = 2 if kind == "partition_outline" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    bbox = top.bbox().to_dtype(dbu)
    view.zoom_box(bbox.enlarged(1.0, 1.0))
    width = int(os.environ.get("IMAGE_WIDTH", "900"))
    height = round(width * (bbox.height() + 2.0) / (bbox.width() + 2.0))
    view.save_image(os.environ["IMAGE_PNG"], width, height)
    print(f"wrote {os.environ['IMAGE_PNG']} at {width} x {height}")


main()
