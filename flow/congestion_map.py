import struct
import sys
import zlib

import numpy as np

gcell_file, png_file = sys.argv[1:3]

# gcell grid
macros = []
rows = []
with open(gcell_file) as source:
    for line in source:
        key, *fields = line.split()
        if key == "die":
            die_x, die_y = map(float, fields)
        elif key == "x":
            grid_x = np.array(fields, dtype=float)
        elif key == "y":
            grid_y = np.array(fields, dtype=float)
        elif key == "macro":
            macros.append([float(field) for field in fields])
        elif key == "layers":
            layers = fields
        elif key == "gcell":
            rows.append([int(field) for field in fields])
gcells = np.array(rows)
if not len(gcells) or gcells.shape[1] != 2 + 2 * len(layers):
    sys.exit(f"congestion_map: no gcells in {gcell_file}")

# The router counts blockages and the layer adjustment as usage, so a gcell over a macro reads well filled.
capacity = gcells[:, 2::2].sum(axis=1)
usage = gcells[:, 3::2].sum(axis=1)
ratio = usage / np.maximum(capacity, 1)
blocked = capacity == 0
share = np.zeros((len(grid_y), len(grid_x)))
share[gcells[:, 1], gcells[:, 0]] = ratio
closed = np.zeros(share.shape, dtype=bool)
closed[gcells[:, 1], gcells[:, 0]] = blocked

# colours
stops = np.array([0.0, 0.4, 0.6, 0.8, 1.0])
ramp = np.array([[20, 20, 90], [0, 140, 200], [0, 180, 80], [230, 220, 0], [230, 40, 0]])
overflow_colour = [255, 0, 255]
closed_colour = [70, 70, 70]
outline_colour = [255, 255, 255]


def paint(values):
    clipped = np.clip(values, 0.0, 1.0)
    colour = np.stack([np.interp(clipped, stops, ramp[:, band]) for band in range(3)], axis=-1)
    colour[values > 1.0] = overflow_colour
    return colour.astype(np.uint8)


# map, north up
map_width = 560
map_height = round(map_width * die_y / die_x)
scale = map_width / die_x
columns = np.clip(np.searchsorted(grid_x, (np.arange(map_width) + 0.5) / scale, side="right") - 1,
                  0, len(grid_x) - 1)
lines = np.clip(np.searchsorted(grid_y, (map_height - np.arange(map_height) - 0.5) / scale,
                                side="right") - 1, 0, len(grid_y) - 1)
picture = paint(share[np.ix_(lines, columns)])
picture[closed[np.ix_(lines, columns)]] = closed_colour
for x0, y0, x1, y1 in macros:
    left, right = int(x0 * scale), min(int(x1 * scale), map_width - 1)
    top, bottom = map_height - 1 - min(int(y1 * scale), map_height - 1), map_height - 1 - int(y0 * scale)
    picture[top:bottom + 1, [left, right]] = outline_colour
    picture[[top, bottom], left:right + 1] = outline_colour

# legend, 0 to 100% and overflow on top
glyphs = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "5": "111100111001111",
    "%": "101001010100101", ">": "100010001010100",
}


def write(image, text, row, column, size=2):
    for glyph in text:
        bits = np.array([int(bit) for bit in glyphs[glyph]]).reshape(5, 3)
        block = np.kron(bits, np.ones((size, size), dtype=int)).astype(bool)
        image[row:row + 5 * size, column:column + 3 * size][block] = outline_colour
        column += 4 * size


legend = np.zeros((map_height, 56, 3), dtype=np.uint8)
bar_top, bar_bottom = 30, map_height - 20
levels = np.linspace(1.0, 0.0, bar_bottom - bar_top)
legend[bar_top:bar_bottom, 4:18] = paint(levels)[:, None, :]
legend[bar_top - 16:bar_top - 4, 4:18] = overflow_colour
write(legend, ">100%", bar_top - 15, 22, 1)
for level in (0, 25, 50, 75, 100):
    row = bar_bottom - 1 - round(level / 100 * (bar_bottom - bar_top - 1))
    legend[row, 18:22] = outline_colour
    write(legend, f"{level}%" if level in (0, 50, 100) else "", row - 5, 24)
image = np.concatenate([picture, legend], axis=1)

# png
height, width = image.shape[:2]
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_file, "wb") as target:
    target.write(b"\x89PNG\r\n\x1a\n")
    target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    target.write(chunk(b"IEND", b""))
print(f"{png_file}: {width} x {height} px, {len(layers)} layers, worst gcell {ratio.max():.0%}, "
      f"{(ratio > 1.0).sum()} gcells over capacity")
