# Layout picture by design unit

import sys
from collections import Counter

import numpy

from design_units import CLOCK, FILL, HOLD, UNITS, UNREACHED, Dump
from drawing import disc, draw_text, draw_text_up, outline, text_width, write_png

text_file, bump_file, png_file, label = sys.argv[1:5]
PIXELS_PER_UM = 4.2
SUPERSAMPLE = 4
BLUR_PX = 5
CLOCK_COLOUR = (20, 20, 20)
HOLD_COLOUR = (255, 225, 0)
FILL_COLOUR = numpy.array([226, 226, 226], dtype=float)
UNREACHED_COLOUR = (120, 120, 120)
MACRO_COLOUR = (62, 72, 88)
NET_COLOURS = {"VDD": (255, 60, 200), "VSS": (0, 0, 0)}
MACRO_NAMES = {"u_input_buffer_0": "input 0", "u_input_buffer_1": "input 1",
               "u_context_store": "context", "u_output_buffer_ram": "output"}

# Read the dump and give every cell its unit
dump = Dump(text_file)
unreached = dump.assign_units("unit picture")
die, core, macros, straps = dump.die, dump.core, dump.macros, dump.straps
count, boxes, kinds, classes = dump.count, dump.boxes, dump.kinds, dump.classes
tally = Counter(classes[index] for index in range(count) if kinds[index] == "cell")
for index, (title, _, _) in enumerate(UNITS):
    print(f"unit picture: {title:24s} {tally[index]:7d} cells")
print(f"unit picture: {'clock tree':24s} {tally[CLOCK]:7d} cells, hold buffers {tally[HOLD]}, "
      f"fill and taps {tally[FILL]}, not reached {tally[UNREACHED]}")

# Paint every cell's class on a fine grid, north up
scale = PIXELS_PER_UM * SUPERSAMPLE
width = int(round((die[2] - die[0]) * PIXELS_PER_UM))
height = int(round((die[3] - die[1]) * PIXELS_PER_UM))
grid = numpy.zeros((height * SUPERSAMPLE, width * SUPERSAMPLE), dtype=numpy.uint8)
for index in range(count):
    if kinds[index] != "cell":
        continue
    x0, y0, x1, y1 = boxes[index]
    column0, column1 = int((x0 - die[0]) * scale + 0.5), int((x1 - die[0]) * scale + 0.5)
    row0, row1 = int((die[3] - y1) * scale + 0.5), int((die[3] - y0) * scale + 0.5)
    grid[row0:row1, column0:column1] = classes[index] + 1
shares = numpy.stack([(grid == value).reshape(height, SUPERSAMPLE, width, SUPERSAMPLE).mean(axis=(1, 3))
                      for value in range(UNREACHED + 2)])


def box_blur(values, size):
    padded = numpy.pad(values, ((size // 2 + 1, size // 2), (size // 2 + 1, size // 2)))
    sums = padded.cumsum(0).cumsum(1)
    return (sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size] + sums[:-size, :-size]) / size ** 2


# Colour each pixel by the unit that fills most of the area around it, paler
# where the cells are sparse, with fill in grey and rows without cells white
logic = [index + 1 for index in range(len(UNITS))] + [UNREACHED + 1]
palette = numpy.array([colour for _, colour, _ in UNITS] + [UNREACHED_COLOUR], dtype=float)
near = numpy.stack([box_blur(shares[value], BLUR_PX) for value in logic])
covered = near.sum(0) + box_blur(shares[HOLD + 1] + shares[CLOCK + 1], BLUR_PX)
strength = numpy.clip(0.3 + covered / 0.5, 0.0, 1.0)[..., None]
image = palette[near.argmax(0)] * strength + FILL_COLOUR * (1 - strength)
image[covered == 0] = FILL_COLOUR
image[shares[1:].sum(0) == 0] = 255
image[shares[HOLD + 1] > 0.2] = HOLD_COLOUR
image[shares[CLOCK + 1] > 0.2] = CLOCK_COLOUR


def to_px(x, y):
    return int(round((x - die[0]) * PIXELS_PER_UM)), int(round((die[3] - y) * PIXELS_PER_UM))


# Draw the top straps as thin lines along their middles
for net, layer, x0, y0, x1, y1 in straps:
    colour = numpy.array(NET_COLOURS[net], dtype=float)
    px0, py1 = to_px(x0, y0)
    px1, py0 = to_px(x1, y1)
    if x1 - x0 < y1 - y0:
        middle = (px0 + px1) // 2
        image[max(0, py0):py1, middle] = 0.35 * colour + 0.65 * image[max(0, py0):py1, middle]
    else:
        middle = (py0 + py1) // 2
        image[middle, max(0, px0):px1] = 0.35 * colour + 0.65 * image[middle, max(0, px0):px1]
image = image.astype(numpy.uint8)

# Draw the macros with their role, reading up the macro where it is narrow
for name, (x0, y0, x1, y1) in macros:
    px0, py1 = to_px(x0, y0)
    px1, py0 = to_px(x1, y1)
    image[py0:py1, px0:px1] = MACRO_COLOUR
    outline(image, px0, py0, px1 - 1, py1 - 1, (0, 0, 0), 1)
    role = next(text for key, text in MACRO_NAMES.items() if f".{key}." in name)
    if text_width(role) + 8 < px1 - px0:
        draw_text(image, (px0 + px1 - text_width(role)) // 2, (py0 + py1) // 2 - 7, role, (255, 255, 255))
    else:
        draw_text_up(image, (px0 + px1) // 2 - 7, (py0 + py1 + text_width(role)) // 2, role, (255, 255, 255))

# Mark the bumps at their centres
with open(bump_file) as lines:
    next(lines)
    for line in lines:
        _, net, x, y, _ = line.split()
        cx, cy = to_px(float(x), float(y))
        disc(image, cx, cy, 8, (255, 255, 255))
        disc(image, cx, cy, 6, NET_COLOURS[net])

# Frame the die and dash the core outline
outline(image, 0, 0, width - 1, height - 1, (0, 0, 0), 2)
core_x0, core_y1 = to_px(core[0], core[1])
core_x1, core_y0 = to_px(core[2], core[3])
dashes = (numpy.arange(width) // 6) % 2 == 0
image[core_y0, core_x0:core_x1][dashes[core_x0:core_x1]] = 60
image[core_y1, core_x0:core_x1][dashes[core_x0:core_x1]] = 60
dashes = (numpy.arange(height) // 6) % 2 == 0
image[core_y0:core_y1, core_x0][dashes[core_y0:core_y1]] = 60
image[core_y0:core_y1, core_x1][dashes[core_y0:core_y1]] = 60

# Lay out the page: title, scale and north arrow, the die, then the legend
margin = 20
row_px = 26
legend_rows = 5
page_width = width + 2 * margin
top = 44
legend_top = top + height + 18
notes = [f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} µm, core outline dashed, no cells in white.",
         "Unnamed gates take the unit of the registers on their nets."]
page = numpy.full((legend_top + (legend_rows + len(notes)) * row_px + 12, page_width, 3), 255, dtype=numpy.uint8)
page[top:top + height, margin:margin + width] = image
draw_text(page, margin, 14, f"BICHIR-DFE, {label}", (0, 0, 0))
bar_um = 50
bar_px = int(round(bar_um * PIXELS_PER_UM))
bar_x1 = page_width - margin - 60
bar_x0 = bar_x1 - bar_px
page[26:30, bar_x0:bar_x1] = 0
page[20:36, bar_x0:bar_x0 + 2] = 0
page[20:36, bar_x1 - 2:bar_x1] = 0
draw_text(page, bar_x0 - text_width(f"{bar_um} µm") - 12, 14, f"{bar_um} µm", (0, 0, 0))
arrow_x = page_width - margin - 20
page[12:36, arrow_x - 1:arrow_x + 2] = 0
for step in range(8):
    page[12 + step, arrow_x - step:arrow_x + step + 1] = 0
draw_text(page, arrow_x - 30, 14, "N", (0, 0, 0))

entries = [(title, "fill", colour) for title, colour, _ in UNITS]
entries += [("Clock tree and gates", "fill", CLOCK_COLOUR), ("Hold buffers", "fill", HOLD_COLOUR),
            ("Fill and taps", "fill", tuple(int(value) for value in FILL_COLOUR)),
            ("SRAM macro", "fill", MACRO_COLOUR)]
if unreached:
    entries.append(("Not reached by the walk", "fill", UNREACHED_COLOUR))
entries += [("M8, M9 VDD, VSS straps", "lines", None), ("VDD, VSS bumps", "bumps", None)]
column_px = (page_width - 2 * margin) // 3
for number, (title, style, colour) in enumerate(entries):
    x = margin + (number // legend_rows) * column_px
    y = legend_top + (number % legend_rows) * row_px
    if style == "fill":
        page[y:y + 16, x:x + 24] = colour
        outline(page, x, y, x + 23, y + 15, (90, 90, 90), 1)
    elif style == "lines":
        page[y + 4, x:x + 24] = NET_COLOURS["VDD"]
        page[y + 11, x:x + 24] = NET_COLOURS["VSS"]
    else:
        disc(page, x + 6, y + 8, 6, NET_COLOURS["VDD"])
        disc(page, x + 18, y + 8, 6, NET_COLOURS["VSS"])
    draw_text(page, x + 32, y + 1, title, (0, 0, 0))
for number, note in enumerate(notes):
    draw_text(page, margin, legend_top + (legend_rows + number) * row_px + 8, note, (70, 70, 70))
write_png(png_file, page, f"Written by scripts/unit_picture.py (make picture) from {label}")
print(f"unit picture: wrote {png_file}, {page_width} x {page.shape[0]} px")
