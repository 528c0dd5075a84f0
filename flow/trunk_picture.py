# Picture of the top's clock trunk over the die
import re
import sys

import pya

# settings given by klayout -rd
def_path = def_file
lef_paths = lef_files.split()
out_path = out_file
picture_width = int(width)
net_pattern = re.compile(nets)

# outlines of the blocks and SRAMs from their LEF
sizes = {}
for path in lef_paths:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# die, placed blocks and the trunk's cells and wires from the DEF
units = 1000.0
die = None
blocks = []
cells = []
segments = []
section = None
net = None
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [value / units for value in numbers[:4]]
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                continue
            x, y = float(match.group(1)) / units, float(match.group(2)) / units
            if master in sizes:
                blocks.append((name, master, x, y) + sizes[master])
            elif name.startswith("clock_trunk") or "g_lane_gate" in name:
                cells.append((x, y))
        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
            if net and net_pattern.match(net):
                for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)[^(]*((?:\( [^)]* \) ?)+)", line):
                    coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
                    previous = None
                    for x, y in coordinates:
                        x = previous[0] if x == "*" else float(x) / units
                        y = previous[1] if y == "*" else float(y) / units
                        if previous:
                            segments.append((layer, previous, (x, y)))
                        previous = (x, y)
if die is None or not segments:
    print(f"trunk picture: no die or no trunk wires in {def_path}")
    sys.exit(1)
print(f"trunk picture: {len(blocks)} blocks, {len(cells)} trunk cells, {len(segments)} wire segments")

# draw to scale
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = picture_width / die_width
picture_height = int(die_height * scale) + 1
image = pya.QImage(picture_width, picture_height, pya.QImage.Format_RGB32)
image.fill(0xFFFFFF)
painter = pya.QPainter(image)

def point(x, y):
    return pya.QPointF((x - die[0]) * scale, (die[3] - y) * scale)

def pen(colour, line_width):
    return pya.QPen(pya.QBrush(colour), line_width)

def box(x, y, w, h):
    return pya.QRectF(point(x, y + h), point(x + w, y))

# die and blocks, without names, since the batch mode has no fonts: lanes pale, SRAMs grey
painter.setPen(pen(pya.QColor(0, 0, 0), 2))
painter.drawRect(box(die[0], die[1], die_width, die_height))
for name, master, x, y, w, h in blocks:
    colour = pya.QColor(215, 228, 245) if master == "rsp_lane" else pya.QColor(190, 190, 190)
    painter.setPen(pen(pya.QColor(120, 120, 120), 1))
    painter.setBrush(pya.QBrush(colour))
    painter.drawRect(box(x, y, w, h))

# the trunk's wires, M7 darker than M6, and its cells
for layer, start, end in segments:
    colour = pya.QColor(200, 0, 0) if layer == "M6" else pya.QColor(120, 0, 160)
    painter.setPen(pen(colour, 3))
    painter.drawLine(point(*start), point(*end))
painter.setPen(pen(pya.QColor(0, 0, 0), 1))
painter.setBrush(pya.QBrush(pya.QColor(0, 0, 0)))
for x, y in cells:
    painter.drawEllipse(point(x, y), 4, 4)
painter.end()
image.save(out_path, "PNG")
print(f"trunk picture: wrote {out_path}, {picture_width} x {picture_height}")
