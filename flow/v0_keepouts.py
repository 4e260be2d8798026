import os

import pya

# platform and out come from klayout -rd
# every V0 of a cell must stay flush with its M1 on two opposite sides (the deck's V0.M1.AUX.3). the router may
# lay its own M1 or a VIA12 pad against those sides where the V0 sits on a pin, which leaves the V0 enclosed on
# all sides. this lists, for every cell, a thin strip outside each of the two flush sides of every V0, which the
# route stage turns into obstructions of the cell on M1.
platform = os.path.expandvars(platform)
depth = 0.010
lines = []
count = 0
for vt in ("L", "SL", "R"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    via0 = library.find_layer(18, 0)
    metal1 = library.find_layer(19, 0)
    dbu = library.dbu
    step = int(round(0.001 / dbu))
    for cell in sorted(library.each_cell(), key=lambda cell: cell.name):
        m1 = pya.Region(cell.begin_shapes_rec(metal1))
        m1.merge()
        strips = []
        cuts = pya.Region(cell.begin_shapes_rec(via0))
        for cut in cuts.each():
            box = cut.bbox()
            # a side is flush where no M1 lies just outside it
            outside = {
                "left": pya.Box(box.left - step, box.bottom, box.left, box.top),
                "right": pya.Box(box.right, box.bottom, box.right + step, box.top),
                "bottom": pya.Box(box.left, box.bottom - step, box.right, box.bottom),
                "top": pya.Box(box.left, box.top, box.right, box.top + step),
            }
            flush = {side: (m1 & pya.Region(outside[side])).is_empty() for side in outside}
            if flush["left"] and flush["right"]:
                pair = ("left", "right")
            elif flush["bottom"] and flush["top"]:
                pair = ("bottom", "top")
            else:
                continue
            d = box.to_dtype(dbu)
            entry = [(d.left, d.bottom, d.right, d.top)]
            for side in pair:
                if side == "left":
                    strip = (d.left - depth, d.bottom, d.left, d.top)
                elif side == "right":
                    strip = (d.right, d.bottom, d.right + depth, d.top)
                elif side == "bottom":
                    strip = (d.left, d.bottom - depth, d.right, d.bottom)
                else:
                    strip = (d.left, d.top, d.right, d.top + depth)
                entry.append(strip)
            # the cut first, so that the route stage can tell a pin's cut from an inner one, then its two strips
            strips.append(" ".join("{%s}" % " ".join(f"{value:.3f}" for value in box) for box in entry))
        if strips:
            count += len(strips)
            lines.append(f"dict set v0_keepouts {cell.name} {{{' '.join('{' + s + '}' for s in strips)}}}")

with open(out, "w") as stream:
    stream.write("# written by flow/v0_keepouts.py from the kit's cell layouts\n")
    stream.write("set v0_keepouts {}\n")
    stream.write("\n".join(lines) + "\n")
print(f"v0 keepouts: {len(lines)} cells, {count} V0 cuts flush with their M1 on two opposite sides")
