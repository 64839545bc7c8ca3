# ----------------------------------------------------------------------------
# congestion_map.py   Global-route congestion map of the block
# ----------------------------------------------------------------------------
"""Usage: python3 congestion_map.py GUIDES GRID OUT.png"""

import bisect
import struct
import sys
import zlib

guides_file, grid_file, png_file = sys.argv[1:4]
width = 800
band = 3.0
drawn_layers = ("M2", "M3", "M4", "M5")

# ---- Grid -------------------------------------------------------------------
layers = {}
macros = []
keepouts = []
with open(grid_file) as grid:
    for line in grid:
        word, *fields = line.split()
        if word == "dbu":
            dbu = int(fields[0])
        elif word == "die":
            die = [int(value) for value in fields]
        elif word == "gcell_x":
            gcell_x = [int(value) for value in fields]
        elif word == "gcell_y":
            gcell_y = [int(value) for value in fields]
        elif word == "layer":
            name, direction, pitch, adjustment, *patterns = fields
            layers[name] = (direction, int(pitch), float(adjustment), [int(value) for value in patterns])
        elif word == "macro":
            name, master, orient, *box = fields
            box = [int(value) for value in box]
            macros.append((name, master, box[0:4], box[4:8]))
        elif word == "keepout":
            keepouts.append([int(value) for value in fields])
columns_x = len(gcell_x)
rows_y = len(gcell_y)
edges_x = gcell_x + [die[2]]
edges_y = gcell_y + [die[3]]

def gcell_span(starts, low, high):
    """Indices of the gcells that overlap (low, high) by a positive length"""
    return range(max(bisect.bisect_right(starts, low) - 1, 0), bisect.bisect_left(starts, high))

# ---- Capacity ---------------------------------------------------------------
# Tracks that cross a gcell row (horizontal layers) or column (vertical
# layers), less the router's layer adjustment. Obstructions are not taken
# off, so ratios over macros and the keep-out read low.
capacity = {}
for name, (direction, pitch, adjustment, patterns) in layers.items():
    edges = edges_y if direction == "HORIZONTAL" else edges_x
    counts = [0] * (len(edges) - 1)
    for origin, count, step in zip(patterns[0::3], patterns[1::3], patterns[2::3]):
        for track in range(origin, origin + count * step, step):
            index = bisect.bisect_right(edges, track) - 1
            if 0 <= index < len(counts):
                counts[index] += 1
    capacity[name] = [count * (1.0 - adjustment) for count in counts]

# ---- Demand -----------------------------------------------------------------
# A net counts once in each gcell that one of its guide boxes covers on a
# layer. The boxes include pin-access padding on the layers around every pin,
# so this demand over-counts real usage and is a proxy for it.
demand = {name: [0] * (columns_x * rows_y) for name in layers}
nets = 0
with open(guides_file) as guides:
    covered = {}
    for line in guides:
        fields = line.split()
        if len(fields) == 5:
            layer = fields[4]
            if layer not in demand:
                continue
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            cells = covered.setdefault(layer, set())
            for j in gcell_span(gcell_y, y1, y2):
                row = j * columns_x
                cells.update(row + i for i in gcell_span(gcell_x, x1, x2))
        elif fields == [")"]:
            for layer, cells in covered.items():
                counts = demand[layer]
                for index in cells:
                    counts[index] += 1
            covered = {}
            nets += 1

def ratio(layer, index):
    direction = layers[layer][0]
    track_index = index // columns_x if direction == "HORIZONTAL" else index % columns_x
    tracks = capacity[layer][track_index]
    used = demand[layer][index]
    return used / tracks if tracks else (float("inf") if used else 0.0)

ratios = {layer: [ratio(layer, index) for index in range(columns_x * rows_y)] for layer in layers}
worst = [max(ratios[layer][index] for layer in drawn_layers) for index in range(columns_x * rows_y)]

# ---- Regions ----------------------------------------------------------------
# The pin edge is the macro side along which the box around its signal pins
# is thin. Each band reaches 3 um out from the pin edge.
reach = round(band * dbu)

def pin_band(box, pins):
    x1, y1, x2, y2 = box
    px1, py1, px2, py2 = pins
    if px2 - px1 < py2 - py1:
        if px1 - x1 > x2 - px2:
            return ("east", x2, (x2, y1, x2 + reach, y2))
        return ("west", x1, (x1 - reach, y1, x1, y2))
    if py1 - y1 > y2 - py2:
        return ("north", y2, (x1, y2, x2, y2 + reach))
    return ("south", y1, (x1, y1 - reach, x2, y1))

def gcells_in(box):
    x1, y1, x2, y2 = box
    return {j * columns_x + i for j in gcell_span(gcell_y, y1, y2) for i in gcell_span(gcell_x, x1, x2)}

reference_edges = set()
current_edges = set()
columns = {}
for name, master, box, pins in macros:
    side, edge, band_box = pin_band(box, pins)
    if "ref_sram" in name:
        reference_edges |= gcells_in(band_box)
        columns.setdefault((side, edge), []).append(band_box)
    else:
        current_edges |= gcells_in(band_box)

regions = [("die", set(range(columns_x * rows_y))), ("reference pin edges", reference_edges)]
for (side, edge), boxes in sorted(columns.items()):
    union = (min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes))
    regions.append((f"column at x = {edge / dbu:.2f} um", gcells_in(union)))
regions.append(("current pin edges", current_edges))

# ---- Summary ----------------------------------------------------------------
def place(index):
    i, j = index % columns_x, index // columns_x
    return f"({(edges_x[i] + edges_x[i + 1]) / 2 / dbu:.1f}, {(edges_y[j] + edges_y[j + 1]) / 2 / dbu:.1f})"

gcell_size = (gcell_x[1] - gcell_x[0]) / dbu
print(f"congestion: {columns_x} x {rows_y} gcells of {gcell_size:.2f} um, guides of {nets} nets, "
      f"layer adjustment {layers['M2'][2]:.2f}")
print("congestion: guide demand over tracks, a proxy that over-counts pin access")
names = list(layers)
print(f"{'region':28s} {'cells':>6s} {'worst M2-M5':>12s} {'layer':>5s} {'at (um)':>14s}   "
      + " ".join(f"{name:>6s}" for name in names) + "   gcells over 100%")
for title, cells in regions:
    best = max(cells, key=lambda index: worst[index])
    layer = max(drawn_layers, key=lambda name: ratios[name][best])
    over = [sum(1 for index in cells if ratios[name][index] > 1.0) for name in names]
    print(f"{title:28s} {len(cells):6d} {100 * worst[best]:11.1f}% {layer:>5s} {place(best):>14s}   "
          + " ".join(f"{count:6d}" for count in over))
print(f"{'region':28s} " + " ".join(f"{name:>7s}" for name in names) + "   highest ratio by layer")
for title, cells in regions:
    print(f"{title:28s} " + " ".join(f"{100 * max(ratios[name][index] for index in cells):6.1f}%"
                                     for name in names))

# ---- Colours ----------------------------------------------------------------
stops = [
    (0.00, (20, 30, 90)),
    (0.25, (30, 110, 200)),
    (0.50, (40, 180, 120)),
    (0.75, (230, 220, 50)),
    (0.90, (240, 140, 30)),
    (1.00, (210, 30, 30)),
    (1.25, (110, 0, 60)),
]

def colour(value):
    if value >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            part = max(value - low, 0.0) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))

# ---- Map --------------------------------------------------------------------
scale = width / (die[2] - die[0])
map_height = round((die[3] - die[1]) * scale)
legend_height = 48
height = map_height + legend_height
pixels = bytearray(b"\xff" * (3 * width * height))

def paint(x, y, rgb):
    if 0 <= x < width and 0 <= y < height:
        offset = 3 * (y * width + x)
        pixels[offset:offset + 3] = bytes(rgb)

column_of = [bisect.bisect_right(gcell_x, die[0] + (x + 0.5) / scale) - 1 for x in range(width)]
row_of = [bisect.bisect_right(gcell_y, die[3] - (y + 0.5) / scale) - 1 for y in range(map_height)]
palette = {}
for y in range(map_height):
    row = row_of[y] * columns_x
    for x in range(width):
        value = worst[row + column_of[x]]
        key = round(value * 200)
        if key not in palette:
            palette[key] = colour(key / 200)
        paint(x, y, palette[key])

def to_pixel(x, y):
    return round((x - die[0]) * scale), round((die[3] - y) * scale)

def frame(box, rgb, thickness=1):
    left, top = to_pixel(box[0], box[3])
    right, bottom = to_pixel(box[2], box[1])
    for step in range(thickness):
        for x in range(left, right + 1):
            paint(x, top + step, rgb)
            paint(x, bottom - step, rgb)
        for y in range(top, bottom + 1):
            paint(left + step, y, rgb)
            paint(right - step, y, rgb)
    return left, top, right, bottom

# Macros are framed in white with their pin edge 3 px wide, and the keep-out
# is hatched.
white = (255, 255, 255)
for name, master, box, pins in macros:
    frame(box, white)
    side, edge, band_box = pin_band(box, pins)
    edge_box = {"east": (box[2], box[1], box[2], box[3]), "west": (box[0], box[1], box[0], box[3]),
                "north": (box[0], box[3], box[2], box[3]), "south": (box[0], box[1], box[2], box[1])}[side]
    frame(edge_box, white, 2)
for box in keepouts:
    left, top, right, bottom = frame(box, white, 2)
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            if (x + y) % 8 == 0:
                paint(x, y, white)
frame(die, (0, 0, 0))

# ---- Legend -----------------------------------------------------------------
# Scale from 0 to 125% of capacity, labelled with a 3 x 5 pixel font.
glyphs = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", "%": "101001010100101",
}

def write(text, x, y, size=2):
    for glyph in text:
        for bit, on in enumerate(glyphs[glyph]):
            if on == "1":
                for dy in range(size):
                    for dx in range(size):
                        paint(x + (bit % 3) * size + dx, y + (bit // 3) * size + dy, (0, 0, 0))
        x += 4 * size

bar_left, bar_right = 40, width - 40
bar_top = map_height + 8
for x in range(bar_left, bar_right + 1):
    rgb = colour(1.25 * (x - bar_left) / (bar_right - bar_left))
    for y in range(bar_top, bar_top + 16):
        paint(x, y, rgb)
for percent in range(0, 126, 25):
    x = bar_left + round((bar_right - bar_left) * percent / 125)
    for y in range(bar_top + 16, bar_top + 22):
        paint(x, y, (0, 0, 0))
    label = f"{percent}%"
    write(label, x - 4 * len(label), bar_top + 24)

# ---- PNG --------------------------------------------------------------------
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))
with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"congestion: wrote {png_file}, {width} x {height} px")
