# Placement picture from an instance dump

import sys

import numpy

from drawing import write_png

text_file, png_file = sys.argv[1], sys.argv[2]
scale = 4

# read the die and the instances
macros = []
cells = []
with open(text_file) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "die":
            width, height = float(words[3]), float(words[4])
        elif words[0] in ("macro", "cell"):
            x0, y0, x1, y1 = (float(value) for value in words[4:8])
            (macros if words[0] == "macro" else cells).append((x0, y0, x1 - x0, y1 - y0))
print(f"layout picture: die {width} x {height} um, {len(cells)} cells, {len(macros)} macros")

# fill 1 um bins with the cell area, which gives the density
columns, rows = int(width) + 1, int(height) + 1
density = [[0.0] * columns for _ in range(rows)]
for x, y, dx, dy in cells:
    column = min(columns - 1, int(x + dx / 2))
    row = min(rows - 1, int(y + dy / 2))
    density[row][column] += dx * dy

# shade the density from white to dark blue, macros in orange, north at the top
pixels = []
for row in range(rows * scale):
    source_row = rows - 1 - row // scale
    line = bytearray([0])
    for column in range(columns * scale):
        value = min(1.0, density[source_row][column // scale])
        line += bytes((int(255 - 215 * value), int(255 - 190 * value), int(255 - 100 * value)))
    pixels.append(line)
for x, y, dx, dy in macros:
    for row in range(int((height - y - dy) * scale), int((height - y) * scale)):
        for column in range(int(x * scale), int((x + dx) * scale)):
            pixels[row][1 + 3 * column:4 + 3 * column] = bytes((224, 128, 32))

# write the PNG
image = numpy.frombuffer(b"".join(line[1:] for line in pixels), dtype=numpy.uint8).reshape(rows * scale, columns * scale, 3)
write_png(png_file, image)
print(f"layout picture: wrote {png_file}")
