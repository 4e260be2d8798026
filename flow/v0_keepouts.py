import os

import pya

# platform and out come from klayout -rd
# every V0 of a cell must stay flush with its M1 on two opposite sides (the deck's V0.M1.AUX.3). where a V0 sits on
# the horizontal arm of a pin, flush above and below, the router may put a VIA12 pad or a stretch of its own M1 of
# the same net against the top or bottom of the arm there, and the cut is then enclosed all round. this lists, for
# every cell, a thin strip above and below each such cut, which the route stage turns into obstructions of the cell
# on M1 for signal pins. a strip stays clear of the cell's other metal: by the wire spacing and a VIA12 pad's 2 nm
# overhang from other pins, and by the line-end keep-out from the rails. where that leaves no room, no wire of the
# pin's net can reach that side of the cut either, and the strip is left out.
platform = os.path.expandvars(platform)
depth_max = 10
spacing = 18
overhang = 2
eol_keepout = 31
reach = 80
lines = []
strips_written = 0
cuts_seen = 0
for vt in ("L", "SL", "R"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    via0 = library.find_layer(18, 0)
    metal1 = library.find_layer(19, 0)
    dbu = library.dbu
    nm = int(round(0.001 / dbu))
    for cell in sorted(library.each_cell(), key=lambda cell: cell.name):
        m1 = pya.Region(cell.begin_shapes_rec(metal1))
        m1.merge()
        width = cell.bbox().width()
        entries = []
        for cut in pya.Region(cell.begin_shapes_rec(via0)).each():
            box = cut.bbox()
            above = pya.Region(pya.Box(box.left, box.top, box.right, box.top + nm))
            below = pya.Region(pya.Box(box.left, box.bottom - nm, box.right, box.bottom))
            if not ((m1 & above).is_empty() and (m1 & below).is_empty()):
                continue
            cuts_seen += 1
            own = m1.interacting(pya.Region(box))
            foreign = m1 - own
            strips = []
            for side in ("below", "above"):
                if side == "above":
                    search = pya.Box(box.left - spacing * nm, box.top, box.right + spacing * nm, box.top + reach * nm)
                else:
                    search = pya.Box(box.left - spacing * nm, box.bottom - reach * nm, box.right + spacing * nm, box.bottom)
                depth = depth_max
                for polygon in (foreign & pya.Region(search)).each():
                    near = polygon.bbox()
                    gap = (near.bottom - box.top if side == "above" else box.bottom - near.top) // nm
                    rail = near.width() >= width
                    depth = min(depth, gap - (eol_keepout + 1 if rail else spacing + overhang))
                if depth < 1:
                    continue
                if side == "above":
                    strip = pya.Box(box.left, box.top, box.right, box.top + depth * nm)
                else:
                    strip = pya.Box(box.left, box.bottom - depth * nm, box.right, box.bottom)
                strips.append(strip.to_dtype(dbu))
            if strips:
                d = box.to_dtype(dbu)
                entry = [(d.left, d.bottom, d.right, d.top)] + [(s.left, s.bottom, s.right, s.top) for s in strips]
                # the cut first, so that the route stage can tell a pin's cut from an inner one, then its strips
                entries.append(" ".join("{%s}" % " ".join(f"{value:.3f}" for value in b) for b in entry))
                strips_written += len(strips)
        if entries:
            lines.append(f"dict set v0_keepouts {cell.name} {{{' '.join('{' + e + '}' for e in entries)}}}")

with open(out, "w") as stream:
    stream.write("# written by flow/v0_keepouts.py from the kit's cell layouts\n")
    stream.write("set v0_keepouts {}\n")
    stream.write("\n".join(lines) + "\n")
print(f"v0 keepouts: {cuts_seen} V0 cuts flush above and below, {strips_written} strips in {len(lines)} cells")
