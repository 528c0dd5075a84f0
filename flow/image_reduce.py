# Picture reduction to a small palette PNG
import sys

import pya

# settings given by klayout -rd
source_path = in_file
out_path = out_file
target_width = int(width)
palette_size = min(int(colours), 256)

# scale down with averaging, so that cells below a pixel still show as shading
picture = pya.QImage(source_path)
if picture.isNull():
    print(f"image reduce: cannot read {source_path}")
    sys.exit(1)
print(f"image reduce: {source_path} is {picture.width()} x {picture.height()}")
if target_width < picture.width():
    picture = picture.scaledToWidth(target_width, pya.Qt.SmoothTransformation)
picture = picture.convertToFormat(pya.QImage.Format_RGB32)
columns = picture.width()
rows = picture.height()

# count the colours
counts = {}
for y in range(rows):
    for x in range(columns):
        colour = picture.pixel(x, y) & 0xFFFFFF
        counts[colour] = counts.get(colour, 0) + 1


def channels(colour):
    return ((colour >> 16) & 0xFF, (colour >> 8) & 0xFF, colour & 0xFF)


# measure a colour box's weighted spread along its widest channel
def measure(box):
    weight = sum(counts[colour] for colour in box)
    best = (0, 0)
    for channel in range(3):
        values = [channels(colour)[channel] for colour in box]
        best = max(best, ((max(values) - min(values)) * weight, channel))
    return best


# split the box of widest weighted spread at its weighted median until the palette is full
boxes = [(measure(list(counts)), list(counts))]
while len(boxes) < palette_size:
    index = max(range(len(boxes)), key=lambda position: boxes[position][0][0])
    (spread, channel), box = boxes[index]
    if spread == 0:
        break
    box = sorted(box, key=lambda colour: channels(colour)[channel])
    half = sum(counts[colour] for colour in box) / 2.0
    running = 0
    cut = 1
    for position, colour in enumerate(box[:-1]):
        running += counts[colour]
        cut = position + 1
        if running >= half:
            break
    boxes[index:index + 1] = [(measure(box[:cut]), box[:cut]), (measure(box[cut:]), box[cut:])]

# give each box one palette entry, its count-weighted mean colour
table = []
entry = {}
for index, (_, box) in enumerate(boxes):
    total = sum(counts[colour] for colour in box)
    mean = [round(sum(channels(colour)[channel] * counts[colour] for colour in box) / total) for channel in range(3)]
    table.append(0xFF000000 | (mean[0] << 16) | (mean[1] << 8) | mean[2])
    for colour in box:
        entry[colour] = index

# write the indexed picture at the highest compression
reduced = pya.QImage(columns, rows, pya.QImage.Format_Indexed8)
reduced.setColorCount(len(table))
for index, value in enumerate(table):
    reduced.setColor(index, value)
for y in range(rows):
    for x in range(columns):
        reduced.setPixel(x, y, entry[picture.pixel(x, y) & 0xFFFFFF])
if not reduced.save(out_path, "PNG", 0):
    print(f"image reduce: cannot write {out_path}")
    sys.exit(1)
print(f"image reduce: wrote {out_path}, {columns} x {rows}, {len(counts)} colours into {len(table)}")
