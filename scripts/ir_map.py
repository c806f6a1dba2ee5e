# Static IR maps, bump currents and the verdict

import math
import os
import sys
import tomllib

import numpy

import drawing
from drawing import disc, outline, write_png

out_dir = sys.argv[1]
runs = sys.argv[2].split()
limits_file = sys.argv[3]
SUPPLY = {"VDD": 0.7, "VSS": 0.0}
SCALE = 1.25
BIN_UM = 1.0
PIXELS_PER_UM = 3
PAD_UM = 20.0
NET_COLOURS = {"VDD": [255, 60, 200], "VSS": [0, 0, 0]}
label = os.environ.get("IR_LABEL", "")

# Take the limit from the specification's figure at 1.0 times the virus power
with open(limits_file, "rb") as stream:
    drop_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
limit_mv = drop_pct / 100 * SUPPLY["VDD"] * 1e3 * SCALE
print(f"ir map: limit {limit_mv:.2f} mV per rail at {SCALE} times ({drop_pct}% of 0.7 V at 1.0 times)")
if os.environ.get("IR_LIMIT_MV"):
    limit_mv = float(os.environ["IR_LIMIT_MV"])
    print(f"ir map: limit set to {limit_mv:.2f} mV by IR_LIMIT_MV")

# Read the die, the macros and the bumps with their feed points
macros = []
with open(f"{out_dir}/layout.txt") as lines:
    for line in lines:
        words = line.split()
        if words[0] == "die":
            die = [float(value) for value in words[1:5]]
            centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
        else:
            macros.append([float(value) for value in words[1:5]] + [words[5]])
bumps = []
with open(f"{out_dir}/bumps/bumps.tsv") as lines:
    next(lines)
    for line in lines:
        name, net, x, y, points = line.split()
        bumps.append({"name": name, "net": net, "x": float(x), "y": float(y), "points": int(points), "ma": {}})
feeds = {}
for net in SUPPLY:
    with open(f"{out_dir}/bumps/{net}.vsrc") as lines:
        feeds[net] = [tuple(float(value) for value in line.split(",")[:3]) for line in lines if line.strip()]

# Write labels in upper case apart from the m of mV and mW
def draw_text(image, x, y, text, colour, size=2):
    drawing.draw_text(image, x, y, text.upper().replace("MV", "mV").replace("MW", "mW"), colour, size)


# Shade from dark blue through green to yellow up to the limit, red above it
def shade(fraction):
    stops = numpy.array([[20, 20, 90], [30, 110, 170], [40, 170, 110], [200, 210, 40], [250, 240, 80]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    lower = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - lower)[..., None]
    colour = stops[lower] * (1 - part) + stops[lower + 1] * part
    colour[fraction > 1.0] = [230, 30, 30]
    return colour.astype(numpy.uint8)


# Sum the current that leaves each feed point through the grid. Every node
# of a rail lies at or beyond its supply, so all branches at a feed point
# carry current away from it.
def feed_currents(path, net):
    ends = []
    with open(path) as lines:
        next(lines)
        for line in lines:
            if "M9" not in line:
                continue
            layer0, x0, y0, layer1, x1, y1, amps = line.rstrip().split(",")
            if layer0 == "M9":
                ends.append((float(x0), float(y0), abs(float(amps))))
            if layer1 == "M9":
                ends.append((float(x1), float(y1), abs(float(amps))))
    ends = numpy.array(ends).reshape(-1, 3)
    sums = []
    for px, py, size in feeds[net]:
        inside = (numpy.abs(ends[:, 0] - px) <= size / 2) & (numpy.abs(ends[:, 1] - py) <= size / 2)
        sums.append(float(ends[inside, 2].sum()))
    return sums


columns = int(math.ceil((die[2] - die[0]) / BIN_UM))
rows = int(math.ceil((die[3] - die[1]) / BIN_UM))
verdicts = []
summary = open(f"{out_dir}/ir_maps.txt", "w")
summary.write(f"limit {limit_mv:.2f} mV per rail at {SCALE} times the run's power\n")
failed = False
for run in runs:
    with open(f"{out_dir}/{run}.power.txt") as lines:
        power = dict(line.split() for line in lines)
    total_w = (float(power["cells_mw"]) + float(power["srams_mw"])) * 1e-3
    for net, supply in SUPPLY.items():
        stem = f"{out_dir}/{run}.{net}"

        # Read each supply pin's voltage
        if not os.path.exists(f"{stem}.voltage.csv"):
            print(f"ir map: {stem}.voltage.csv is missing, no map for {run} {net}")
            failed = True
            continue
        names, xs, ys, drops = [], [], [], []
        with open(f"{stem}.voltage.csv") as lines:
            next(lines)
            for line in lines:
                inst, pin, layer, x, y, volts = line.rstrip().split(",")
                names.append(inst)
                xs.append(float(x))
                ys.append(float(y))
                drops.append(abs(supply - float(volts)) * 1e3)
        if not drops:
            print(f"ir map: {stem}.voltage.csv holds no pin")
            failed = True
            continue
        xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
        worst = int(numpy.argmax(drops))

        # Keep the worst and mean drop of every bin
        column = numpy.clip(((xs - die[0]) / BIN_UM).astype(int), 0, columns - 1)
        row = numpy.clip(((ys - die[1]) / BIN_UM).astype(int), 0, rows - 1)
        flat = row * columns + column
        worst_bin = numpy.full(rows * columns, -1.0)
        numpy.maximum.at(worst_bin, flat, drops)
        sum_bin = numpy.bincount(flat, weights=drops, minlength=rows * columns)
        pins_bin = numpy.bincount(flat, minlength=rows * columns)
        with open(f"{stem}.map.csv", "w") as table:
            table.write("x_um,y_um,worst_drop_mv,mean_drop_mv,pins\n")
            for index in numpy.nonzero(pins_bin)[0]:
                table.write(f"{die[0] + (index % columns + 0.5) * BIN_UM:.1f},{die[1] + (index // columns + 0.5) * BIN_UM:.1f},"
                            f"{worst_bin[index]:.3f},{sum_bin[index] / pins_bin[index]:.3f},{pins_bin[index]}\n")

        # Paint the map, north up, with a scale and a title
        scale_px = PIXELS_PER_UM
        map_w, map_h = columns * scale_px, rows * scale_px
        margin = 12 * scale_px
        left, top = margin, 46 + margin
        image = numpy.full((top + map_h + margin + 48, left + map_w + margin + 130, 3), 255, dtype=numpy.uint8)
        cells = shade(worst_bin.reshape(rows, columns)[::-1] / limit_mv)
        cells[worst_bin.reshape(rows, columns)[::-1] < 0] = [200, 200, 200]
        image[top:top + map_h, left:left + map_w] = numpy.repeat(numpy.repeat(cells, scale_px, 0), scale_px, 1)

        def to_px(x, y):
            return left + int((x - die[0]) * scale_px), top + map_h - 1 - int((y - die[1]) * scale_px)

        for x0, y0, x1, y1, _ in macros:
            px0, py1 = to_px(x0, y0)
            px1, py0 = to_px(x1, y1)
            outline(image, px0, py0, px1, py1, [255, 255, 255], 2)
        # Mark each bump by its pad and a disc in its net's colour, with its
        # grid indices as in the bump table
        for bump in bumps:
            colour = NET_COLOURS[bump["net"]]
            px0, py1 = to_px(bump["x"] - PAD_UM / 2, bump["y"] - PAD_UM / 2)
            px1, py0 = to_px(bump["x"] + PAD_UM / 2, bump["y"] + PAD_UM / 2)
            outline(image, px0, py0, px1, py1, colour, 3 if bump["net"] == net else 1)
            cx, cy = to_px(bump["x"], bump["y"])
            disc(image, cx, cy, 6, [255, 255, 255])
            disc(image, cx, cy, 4, colour)
            tag = bump["name"].removeprefix("bump_").replace("_", ",")
            image[max(0, cy + 8):cy + 19, max(0, cx - 3 * len(tag) - 2):cx + 3 * len(tag) + 2] = [255, 255, 255]
            draw_text(image, max(0, cx - 3 * len(tag) + 1), cy + 10, tag, colour, 1)
        wx, wy = to_px(xs[worst], ys[worst])
        image[max(0, wy - 12):wy + 13, max(0, wx - 1):wx + 2] = [255, 255, 255]
        image[max(0, wy - 1):wy + 2, max(0, wx - 12):wx + 13] = [255, 255, 255]
        draw_text(image, left, 6, f"{net} {run} at {SCALE}x: worst {drops[worst]:.2f} mV, limit {limit_mv:.2f} mV", [0, 0, 0])
        draw_text(image, left, 24, f"{label}, {total_w * 1e3:.1f} mW" if label else f"{total_w * 1e3:.1f} mW", [60, 60, 60])
        draw_text(image, left, top + map_h + margin + 8, "bumps: VDD magenta, VSS black, this rail thick", [60, 60, 60])
        draw_text(image, left, top + map_h + margin + 26, "white cross: worst pin. grey: macros", [60, 60, 60])
        bar_x = left + map_w + margin + 20
        for step in range(map_h):
            image[top + step, bar_x:bar_x + 20] = shade(numpy.array([1.0 - step / (map_h - 1)]))[0]
        for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
            y = top + int((1.0 - fraction) * (map_h - 1))
            image[y, bar_x + 20:bar_x + 26] = [0, 0, 0]
            draw_text(image, bar_x + 30, max(0, y - 7), f"{fraction * limit_mv:.1f}", [0, 0, 0])
        draw_text(image, bar_x, top - 30, "mV", [0, 0, 0])
        write_png(f"{stem}.png", image)

        # Add the current of each bump of this rail
        current_file = f"{stem}.current.csv"
        drawn_ma = total_w / SUPPLY["VDD"] * 1e3
        if os.path.exists(current_file):
            sums = feed_currents(current_file, net)
            for bump in bumps:
                if bump["net"] != net:
                    continue
                bump["ma"][run] = 1e3 * sum(amps for (px, py, size), amps in zip(feeds[net], sums)
                                            if abs(px - bump["x"]) <= 10.5 and abs(py - bump["y"]) <= 10.5)
            fed_ma = 1e3 * sum(sums)
            balance = f"bumps carry {fed_ma:.1f} mA of the {drawn_ma:.1f} mA drawn"
        else:
            balance = f"no branch currents in {current_file}, so no bump currents"
            failed = True

        verdict = "pass" if drops[worst] <= limit_mv else "FAIL"
        failed |= verdict != "pass"
        line = (f"{run} {net}: worst {drops[worst]:.2f} mV {verdict} (limit {limit_mv:.2f} mV; {drops[worst] / SCALE:.2f} mV at 1.0 times) at {names[worst]} "
                f"({xs[worst]:.1f}, {ys[worst]:.1f}) um, mean {drops.mean():.2f} mV over {len(drops)} pins; {balance}")
        print(f"ir map: {line}")
        summary.write(line + "\n")
        verdicts.append(line)

# Write the bump table, each bump's centre from the die's lower left corner
# and from its centre, with its current in every run
source = f" for {label}" if label else ""
with open(f"{out_dir}/bumps.csv", "w") as table:
    table.write(f"# Written by scripts/ir_map.py (make ir-maps){source}: bump centres in um, current in mA that each bump\n"
                f"# feeds into its rail at {SCALE} times each run's power with every SRAM at 3 mW\n")
    table.write("bump,net,x_um,y_um,x_from_centre_um,y_from_centre_um,feed_points,"
                + ",".join(f"{run}_ma" for run in runs) + "\n")
    for bump in bumps:
        missing = [run for run in runs if run not in bump["ma"]]
        if missing:
            print(f"ir map: {bump['name']} has no current in {' '.join(missing)}")
            failed = True
        currents = [f"{bump['ma'][run]:.2f}" if run in bump["ma"] else "" for run in runs]
        table.write(f"{bump['name']},{bump['net']},{bump['x'] - die[0]:.3f},{bump['y'] - die[1]:.3f},"
                    f"{bump['x'] - centre[0]:.3f},{bump['y'] - centre[1]:.3f},{bump['points']}," + ",".join(currents) + "\n")
print(f"ir map: bump table in {out_dir}/bumps.csv")
for bump in bumps:
    currents = ", ".join(f"{run} {bump['ma'][run]:.2f} mA" for run in runs if run in bump["ma"])
    print(f"ir map: {bump['name']} {bump['net']} at ({bump['x']:.1f}, {bump['y']:.1f}) um, {bump['points']} feed points, {currents}")
summary.close()
if failed:
    sys.exit("ir map: a rail is over the limit or could not be read")
print("ir map: every rail within the limit")
