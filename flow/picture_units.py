import os
import re
import sys
import time
from collections import defaultdict

import pya

# def_file, out and platform come from klayout -rd
platform = os.path.expandvars(platform)
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]
start = time.time()

# picture size and colours
scale = 3.4
margin_left, margin_right, margin_top, margin_bottom = 100, 74, 40, 40
legend_height = 150

lane_colours = ["#1f4e9c", "#5cb8f0", "#16703f", "#86d46c", "#55308f", "#bb9be6", "#0b7d84", "#7fe0d8"]
unit_colours = {
    "walker": "#e07b00",
    "ingress": "#d01c3a",
    "fifo": "#f0c800",
    "output": "#8c5a10",
    "tod": "#e050b0",
    "spine": "#262626",
    "tool": "#9c9c9c",
    "spare": "#00d8ff",
    "unknown": "#d2d2d2",
}
for lane, colour in enumerate(lane_colours):
    unit_colours[f"lane{lane}"] = colour
pin_colours = {
    "upd": "#d01c3a",
    "imp": "#e07b00",
    "scan": "#16903a",
    "tod": "#e050b0",
    "clk": "#000000",
    "rst_n": "#1f4e9c",
    "other": "#606060",
}
macro_kinds = {"leg_state": "leg", "definition": "def", "result": "res", "sequence": "seq"}


def colour_of(text):
    return pya.QColor(int(text[1:3], 16), int(text[3:5], 16), int(text[5:7], 16))


# lef masters
masters = {}
sites = {}
for path in lef_files:
    macro = site = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and macro is None:
            site = words[1]
        elif words[0] == "MACRO":
            macro, kind, size, pin_x = words[1], "CORE", (0.0, 0.0), []
        elif words[0] == "SIZE" and (site or macro):
            size = (float(words[1]), float(words[3]))
            if site:
                sites[site] = size
        elif words[0] == "CLASS" and macro and pin is None:
            kind = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN" and macro:
            pin, pin_use = words[1], None
        elif words[0] == "USE" and pin:
            pin_use = words[1]
        elif words[0] == "RECT" and pin and pin_use in ("SIGNAL", "CLOCK"):
            pin_x.append((float(words[1]) + float(words[3])) / 2)
        elif words[0] == "END" and len(words) > 1:
            if site and words[1] == site:
                site = None
            elif pin and words[1] == pin:
                pin = None
            elif macro and words[1] == macro:
                pin_side = None
                if kind.startswith("BLOCK") and pin_x:
                    pin_side = "west" if sum(pin_x) / len(pin_x) < size[0] / 2 else "east"
                masters[macro] = (size[0], size[1], kind, pin_side)
                macro = None

# def components, pins and nets
units_per_micron = 1000.0
die = None
rows = []
cells = []
macros = []
pins = []
nets = []
section = None
listing = False
pending = ""
pin_record = None
with open(def_file) as stream:
    for line in stream:
        if section == "nets":
            # a net lists its connections first and its wiring after the first "+".
            stripped = line.lstrip()
            if stripped.startswith("- "):
                nets.append(re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]))
                listing = "+ " not in line and not stripped.rstrip().endswith(";")
            elif listing:
                nets[-1].extend(re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]))
                listing = "+ " not in line and not stripped.rstrip().endswith(";")
            elif stripped.startswith("END NETS"):
                section = None
            continue
        if section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            words = pending.split()
            pending = ""
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    break
            else:
                continue
            name = words[1].replace("\\", "")
            x, y = int(words[at + 2]) / units_per_micron, int(words[at + 3]) / units_per_micron
            orient = words[at + 5]
            width, height, kind, pin_side = masters[words[2]]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if kind.startswith("BLOCK"):
                if pin_side and orient in ("FN", "S"):
                    pin_side = "east" if pin_side == "west" else "west"
                macros.append((name, x, y, width, height, pin_side))
            elif kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
                continue
            else:
                cells.append((name, x, y, width, height))
            continue
        if section == "pins":
            words = line.split()
            if line.startswith("END PINS"):
                section = None
            elif words[:1] == ["-"]:
                pin_record = {"name": words[1], "special": "SPECIAL" in words}
                pins.append(pin_record)
            elif "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                pin_record["at"] = (int(words[at + 2]), int(words[at + 3]))
            continue
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units_per_micron for n in numbers[:4]]
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("NETS"):
            section = "nets"
read_time = time.time() - start

die_x0, die_y0, die_x1, die_y1 = die
core_x0 = min(row[1] for row in rows) / units_per_micron
core_y0 = min(row[2] for row in rows) / units_per_micron
core_x1 = max(row[1] + row[3] * row[4] for row in rows) / units_per_micron
core_y1 = max(row[2] / units_per_micron + sites[row[0]][1] for row in rows)


# unit of an instance name
def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    match = re.match(r"u_lane\[(\d+)\]\.", name)
    if match:
        return f"lane{match.group(1)}"
    if name.startswith("u_walker."):
        return "walker"
    if name.startswith("u_ingress."):
        return "ingress"
    if name.startswith("u_sequencer.g_fifo"):
        return "fifo"
    if name.startswith("u_sequencer."):
        return "output"
    if name.startswith("u_tod."):
        return "tod"
    if name.startswith("u_spine_"):
        return "spine"
    if re.fullmatch(r"_\d+_", name):
        return None
    return "tool"


# an unnamed gate takes the unit that most of its neighbours carry, round by round outward from the named cells.
# clock, scan and large nets are left out, as they join every unit.
labels = {name: unit_of(name) for name, *_ in cells}
unnamed = {name for name, unit in labels.items() if unit is None}
neighbours = defaultdict(list)
skipped_pins = {"CLK", "SE", "SI"}
for connections in nets:
    members = [instance.replace("\\", "") for instance, pin in connections
               if instance != "PIN" and pin not in skipped_pins]
    if len(members) < 2 or len(members) > 24:
        continue
    weight = 1.0 / (len(members) - 1)
    for member in members:
        for other in members:
            if other != member:
                neighbours[member].append((other, weight))
nets = None

# tool cells only relay a unit to the gates behind them; they are still drawn as tool cells.
known = {name: unit for name, unit in labels.items() if unit not in (None, "tool")}
open_names = [name for name, unit in labels.items() if unit in (None, "tool")]
rounds = 0
while open_names:
    found = {}
    for name in open_names:
        votes = defaultdict(float)
        for other, weight in neighbours.get(name, ()):
            unit = known.get(other)
            if unit:
                votes[unit] += weight
        if votes:
            found[name] = max(votes, key=votes.get)
    if not found:
        break
    known.update(found)
    open_names = [name for name in open_names if name not in found]
    rounds += 1
neighbours = None
for name, unit in labels.items():
    if unit is None:
        labels[name] = known.get(name, "unknown")

# density raster
# the bins are two pixels wide, which hides the row pattern and keeps the file small.
width_px = int(round((die_x1 - die_x0) * scale))
height_px = int(round((die_y1 - die_y0) * scale))
bin_scale = scale / 2
columns, rows_of_bins = (width_px + 1) // 2, (height_px + 1) // 2
shares = defaultdict(dict)
counts = defaultdict(int)
named = defaultdict(int)
for name, x, y, width, height in cells:
    unit = labels[name]
    counts[unit] += 1
    named[unit] += name not in unnamed
    left, right = (x - die_x0) * bin_scale, (x + width - die_x0) * bin_scale
    top, bottom = (die_y1 - y - height) * bin_scale, (die_y1 - y) * bin_scale
    for column in range(int(left), min(int(right - 1e-9) + 1, columns)):
        span_x = min(right, column + 1) - max(left, column)
        for row in range(int(top), min(int(bottom - 1e-9) + 1, rows_of_bins)):
            span_y = min(bottom, row + 1) - max(top, row)
            share = shares[(row, column)]
            share[unit] = share.get(unit, 0.0) + span_x * span_y

# bin colours
core_left = int(round((core_x0 - die_x0) * scale))
core_right = int(round((core_x1 - die_x0) * scale))
core_top = int(round((die_y1 - core_y1) * scale))
core_bottom = int(round((die_y1 - core_y0) * scale))
white_row = b"\xff" * (3 * width_px)
core_row = (b"\xff" * (3 * core_left) + b"\xee" * (3 * (core_right - core_left))
            + b"\xff" * (3 * (width_px - core_right)))
pixels = bytearray(b"".join(core_row if core_top <= row < core_bottom else white_row for row in range(height_px)))
shades = {}
for unit, colour in unit_colours.items():
    value = [int(colour[n:n + 2], 16) for n in (1, 3, 5)]
    shades[unit] = [bytes(int(0xee + (channel - 0xee) * strength) for channel in value) for strength in (0.5, 0.8, 1.0)]
for (row, column), share in shares.items():
    unit = max(share, key=share.get)
    density = sum(share.values())
    shade = shades[unit][0 if density < 0.3 else 1 if density < 0.6 else 2]
    for y in range(2 * row, min(2 * row + 2, height_px)):
        for x in range(2 * column, min(2 * column + 2, width_px)):
            pixels[3 * (y * width_px + x):3 * (y * width_px + x) + 3] = shade
shares = None

image_width = margin_left + width_px + margin_right
image_height = margin_top + height_px + margin_bottom + legend_height
cells_image = pya.QImage()
cells_image.loadFromData(b"P6 %d %d 255\n" % (width_px, height_px) + bytes(pixels))
image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.drawImage(margin_left, margin_top, cells_image)
painter.setRenderHint(pya.QPainter.Antialiasing)


def to_image(x, y):
    return margin_left + (x - die_x0) * scale, margin_top + (die_y1 - y) * scale


def set_font(size, bold=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)


def text_at(x, y, text, colour="#000000", align="centre", size=12, bold=False, box=(120, 16)):
    set_font(size, bold)
    painter.setPen(colour_of(colour))
    width, height = box
    if align == "right":
        left, flags = x - width, pya.Qt.AlignRight | pya.Qt.AlignVCenter
    elif align == "left":
        left, flags = x, pya.Qt.AlignLeft | pya.Qt.AlignVCenter
    else:
        left, flags = x - width / 2, pya.Qt.AlignCenter
    painter.drawText(pya.QRectF(left, y - height / 2, width, height), int(flags), text)


def line(x0, y0, x1, y1, colour, width=1.0):
    pen = pya.QPen(colour_of(colour))
    pen.setWidthF(width)
    painter.setPen(pen)
    painter.drawLine(pya.QLineF(x0, y0, x1, y1))


# die and core outlines
left, top = to_image(die_x0, die_y1)
painter.setBrush(pya.QBrush())
pen = pya.QPen(colour_of("#000000"))
pen.setWidthF(1.5)
painter.setPen(pen)
painter.drawRect(pya.QRectF(left, top, width_px, height_px))
left, top = to_image(core_x0, core_y1)
right, bottom = to_image(core_x1, core_y0)
pen = pya.QPen(colour_of("#707070"))
pen.setWidthF(1.0)
pen.setStyle(pya.Qt.DashLine)
painter.setPen(pen)
painter.drawRect(pya.QRectF(left, top, right - left, bottom - top))


# SRAM boxes and labels
def macro_label(name):
    match = re.match(r"u_lane\[(\d+)\]\.u_unit\.u_(\w+?)\.u_macro", name)
    if match:
        return f"L{match.group(1)}", macro_kinds.get(match.group(2), match.group(2))
    match = re.match(r"u_walker\.u_bank\[(\d+)\]\.", name)
    if match:
        return "bank", match.group(1)
    return name.split(".")[0], ""


for name, x, y, width, height, pin_side in macros:
    left, top = to_image(x, y + height)
    right, bottom = to_image(x + width, y)
    painter.setBrush(pya.QBrush(colour_of("#f7f7f2")))
    pen = pya.QPen(colour_of("#202020"))
    pen.setWidthF(1.2)
    painter.setPen(pen)
    painter.drawRect(pya.QRectF(left, top, right - left, bottom - top))
    if pin_side:
        edge = left + 2 if pin_side == "west" else right - 2
        line(edge, top + 1, edge, bottom - 1, "#202020", 3.0)
    first, second = macro_label(name)
    centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
    text_at(centre_x, centre_y - 9, first, size=14, bold=True, box=(right - left, 18))
    text_at(centre_x, centre_y + 9, second, size=14, box=(right - left, 18))

# edge pins
groups = defaultdict(list)
for record in pins:
    if record["special"] or "at" not in record:
        continue
    name = record["name"]
    group = name if name in ("clk", "rst_n") else name.split("_")[0]
    if group not in pin_colours:
        group = "other"
    x, y = record["at"][0] / units_per_micron, record["at"][1] / units_per_micron
    distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
    groups[(group, min(distances, key=distances.get))].append(to_image(x, y))



def pin_text(group):
    return group if group in ("clk", "rst_n", "other") else group + "_*"


tick = 9
die_left, die_right = margin_left, margin_left + width_px
die_top, die_bottom = margin_top, margin_top + height_px
single = ("clk", "rst_n")
for (group, edge), points in sorted(groups.items(), key=lambda item: item[0][0] in single):
    colour = pin_colours[group]
    for px, py in points:
        if edge == "west":
            line(die_left - tick, py, die_left, py, colour)
        elif edge == "east":
            line(die_right, py, die_right + tick, py, colour)
        elif edge == "north":
            line(px, die_top - tick, px, die_top, colour)
        else:
            line(px, die_bottom, px, die_bottom + tick, colour)

# group labels
for (group, edge), points in groups.items():
    colour = pin_colours[group]
    centre_x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
    centre_y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
    if group in single and edge in ("west", "east"):
        # clk and rst_n sit a pin apart inside the upd_ group, so each gets a leader.
        step = -1 if group == "clk" else 1
        side = -1 if edge == "west" else 1
        base = die_left if edge == "west" else die_right
        bend = base + side * (tick + 5)
        line(base, centre_y, bend, centre_y, colour, 1.2)
        line(bend, centre_y, bend, centre_y + 46 * step, colour, 1.2)
        text_at(bend + side * 4, centre_y + 46 * step, group, colour, "right" if edge == "west" else "left", 13, True,
                (60, 16))
        continue
    text = pin_text(group)
    if edge == "west":
        text_at(die_left - tick - 10, centre_y, text, colour, "right", 13, True, (64, 16))
    elif edge == "east":
        text_at(die_right + tick + 10, centre_y, text, colour, "left", 13, True, (64, 16))
    elif edge == "north":
        text_at(centre_x, die_top - tick - 10, text, colour, size=13, bold=True, box=(80, 16))
    else:
        text_at(centre_x, die_bottom + tick + 10, text, colour, size=13, bold=True, box=(80, 16))

# spine bracket
middle = (die_y0 + die_y1) / 2
spine_bottom = max(y + height for name, x, y, width, height, side in macros if y + height < middle)
spine_top = min(y for name, x, y, width, height, side in macros if y > middle)
_, bracket_top = to_image(die_x0, spine_top)
_, bracket_bottom = to_image(die_x0, spine_bottom)
bracket = die_left - 72
line(bracket, bracket_top, bracket, bracket_bottom, "#000000", 1.5)
line(bracket, bracket_top, bracket + 8, bracket_top, "#000000", 1.5)
line(bracket, bracket_bottom, bracket + 8, bracket_bottom, "#000000", 1.5)
painter.save()
painter.translate(bracket - 10, (bracket_top + bracket_bottom) / 2)
painter.rotate(-90)
text_at(0, 0, f"spine, {spine_top - spine_bottom:.1f} um", "#000000", size=13, bold=True, box=(160, 16))
painter.restore()


# legend
def swatch(x, y, colour, text, text_width=240):
    painter.setPen(pya.QPen(colour_of("#404040")))
    painter.setBrush(pya.QBrush(colour_of(colour)))
    painter.drawRect(pya.QRectF(x, y - 7, 14, 14))
    text_at(x + 19, y, text, "#000000", "left", 12, box=(text_width, 16))


top = die_bottom + margin_bottom + 8
column = 24
text_at(column, top, "standard cells by unit", "#000000", "left", 13, True, (300, 16))
for lane in range(8):
    swatch(column + 80 * lane, top + 24, lane_colours[lane], f"lane {lane}")
legend_rows = [
    [("walker", "fan-out walker", 140), ("ingress", "ingress", 100), ("fifo", "sequencer FIFOs", 150),
     ("output", "sequencer merge, output", 200), ("spare", "spare cells", 120)],
    [("tod", "time of day", 120), ("spine", "spine pipe stages", 160),
     ("tool", "other: clock tree, hold, buffers, reset sync", 300), ("unknown", "unnamed, no unit found", 200)]]
for number, entries in enumerate(legend_rows):
    x = column
    for unit, text, step in entries:
        swatch(x, top + 48 + 24 * number, unit_colours[unit], text, step - 20)
        x += step
text_at(column, top + 100, "unnamed gates take the unit of the registers and gates that they connect to; "
        "fillers and taps are left out", "#404040", "left", 12, box=(800, 16))
text_at(column, top + 118, "solid outline: die; dashed: core; light grey: empty rows", "#404040", "left", 12,
        box=(800, 16))

column = 830
text_at(column, top, "pins", "#000000", "left", 13, True, (100, 16))
present = {group for group, edge in groups}
for index, group in enumerate(group for group in pin_colours if group in present):
    x, y = column + 82 * (index % 3), top + 24 + 24 * (index // 3)
    painter.setPen(pya.QPen(colour_of(pin_colours[group])))
    painter.setBrush(pya.QBrush(colour_of(pin_colours[group])))
    painter.drawRect(pya.QRectF(x, y - 2, 14, 4))
    text_at(x + 19, y, pin_text(group), "#000000", "left", 12, box=(70, 16))

bar_y = top + 100
line(column, bar_y, column + 50 * scale, bar_y, "#000000", 2.0)
for x in (column, column + 50 * scale):
    line(x, bar_y - 4, x, bar_y + 4, "#000000", 1.5)
text_at(column + 50 * scale + 8, bar_y, "50 um", "#000000", "left", 12, box=(80, 16))

column = 1090
text_at(column, top, "SRAMs", "#000000", "left", 13, True, (100, 16))
for number, text in enumerate(["L3 leg, def, seq, res: lane 3", "leg state, definition, leg", "sequence and result",
                               "bank 5: dependency bank 5", "dark bar: the pin edge"]):
    text_at(column, top + 24 + 18 * number, text, "#000000", "left", 12, box=(240, 16))

painter.end()
if not image.save(out, "PNG"):
    print(f"picture: cannot write {out}")
    sys.exit(1)

print(f"picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, read in {read_time:.1f} s; "
      f"{rounds} rounds of attribution")
for unit in unit_colours:
    print(f"picture: {unit:8s} {counts[unit]:6d} cells, {named[unit]:6d} by name")
print(f"picture: {out} written, {image_width} x {image_height} px, {time.time() - start:.1f} s")
