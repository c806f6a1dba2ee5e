# Power and area budget of a stage

import argparse
import re
from collections import Counter, defaultdict

from design_units import UNITS, Dump

parser = argparse.ArgumentParser()
parser.add_argument("dump", help="scripts/placement_dump.tcl text of the stage")
parser.add_argument("power", help="instance_power.tsv of flow/power_run.tcl")
parser.add_argument("cells", nargs="+", help="scripts/cell_list.tcl texts of the stages, in flow order")
parser.add_argument("--label", required=True)
parser.add_argument("--sram-mw", type=float, default=3.0)
args = parser.parse_args()

CLOCK_GROUP = ["clock tree buffers", "leaf buffers", "leaf clock gates", "delay buffers", "RTL clock gates"]
BUFFER_GROUP = ["placement buffers", "repair buffers", "port buffers"]
OTHER_GROUP = ["registers", "hold buffers", "tie cells"]
PHYSICAL = "fill, decap and taps"
MACROS = "SRAM macros"


def category(name, master, kind):
    if kind == "macro" or kind == "BLOCK":
        return MACROS
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or name.startswith(("TAP_", "PHY_", "FILLER_")):
        return PHYSICAL
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if name.startswith("clkleaf_"):
        return "leaf buffers"
    if name.startswith("clkdelay_"):
        return "delay buffers"
    if master.startswith("ICG"):
        return "leaf clock gates" if re.search(r"_leaf\d+$", name) else "RTL clock gates"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "registers"
    if master.startswith("BUF") and name.startswith(("input", "output")):
        return "port buffers"
    if master.startswith("BUF") and name.startswith("place"):
        return "placement buffers"
    if master.startswith("BUF"):
        return "repair buffers"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "logic"


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    print("\n".join(lines) + "\n")


# Read the stage and give each logic cell its design unit
dump = Dump(args.dump)
dump.assign_units("power breakdown")
power = {}
with open(args.power) as lines:
    header = next(lines).split()
    if header != ["instance", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise SystemExit(f"power breakdown: unread header in {args.power}")
    for line in lines:
        name, internal, switching, leakage, total = line.split()
        power[name.replace("\\", "")] = (float(internal), float(switching), float(leakage))
print(f"power breakdown: {len(power)} instances with power in {args.power}")

# Sum power and area by group
sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
leakage = defaultdict(lambda: [0, 0.0])
missing = 0
for index, name in enumerate(dump.names):
    master = dump.masters[index]
    group = category(name, master, "macro" if dump.kinds[index] == "macro" else dump.types[index])
    if group == "logic":
        unit = dump.units[index]
        group = f"logic, {UNITS[unit][0]}" if unit is not None else "logic, not reached"
    x0, y0, x1, y1 = dump.boxes[index]
    entry = sums[group]
    entry[0] += 1
    entry[1] += (x1 - x0) * (y1 - y0)
    if name not in power:
        if group != PHYSICAL:
            missing += 1
        continue
    for part in range(3):
        entry[2 + part] += power[name][part]
    if group != MACROS:
        leakage[flavour(master)][0] += 1
        leakage[flavour(master)][1] += power[name][2]
if missing:
    raise SystemExit(f"power breakdown: {missing} cells of the dump have no power in {args.power}")

# Report power by group, cells apart from the SRAMs
logic_groups = sorted(group for group in sums if group.startswith("logic, "))
order = CLOCK_GROUP + OTHER_GROUP[:1] + logic_groups + BUFFER_GROUP + OTHER_GROUP[1:] + [PHYSICAL]
cell_total = [sum(sums[group][part] for group in order) for part in range(5)]
total_mw = 1e3 * sum(cell_total[2:])
rows = []
for group in order:
    count, area, internal, switching, leak = sums[group]
    if count == 0:
        continue
    group_mw = 1e3 * (internal + switching + leak)
    rows.append([group, f"{count:,}", f"{1e3 * internal:.2f}", f"{1e3 * switching:.2f}", f"{1e6 * leak:.1f}",
                 f"{group_mw:.2f}", f"{100 * group_mw / total_mw:.1f}"])
rows.append(["all cells, fill and taps included", f"{cell_total[0]:,}", f"{1e3 * cell_total[2]:.2f}", f"{1e3 * cell_total[3]:.2f}",
             f"{1e6 * cell_total[4]:.1f}", f"{total_mw:.2f}", "100.0"])
srams = sums[MACROS][0]
rows.append([f"SRAM macros, {args.sram_mw:g} mW each", f"{srams}", "", "", "", f"{args.sram_mw * srams:.2f}", ""])
table(f"Power of {args.label} at TT", ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)",
                                        "Total (mW)", "Share (%)"], rows)
clock_mw = sum(1e3 * sum(sums[group][2:]) for group in CLOCK_GROUP)
register_mw = 1e3 * sum(sums["registers"][2:])
print(f"power breakdown: clock network {clock_mw:.2f} mW, registers {register_mw:.2f} mW, "
      f"together {100 * (clock_mw + register_mw) / total_mw:.1f}% of {total_mw:.2f} mW of cell power\n")

# Report leakage by threshold flavour
leak_total = sum(value[1] for value in leakage.values())
rows = [[name, f"{leakage[name][0]:,}", f"{1e6 * leakage[name][1]:.1f}", f"{100 * leakage[name][1] / leak_total:.1f}"]
        for name in ("SLVT", "LVT", "RVT") if name in leakage]
rows.append(["all", f"{sum(value[0] for value in leakage.values()):,}", f"{1e6 * leak_total:.1f}", "100.0"])
table(f"Leakage of {args.label} by threshold flavour, fill included", ["Flavour", "Cells", "Leakage (uW)", "Share (%)"], rows)

# Report area by the same groups, without fill and taps
area_groups = [group for group in order if group != PHYSICAL and sums[group][0]]
area_total = sum(sums[group][1] for group in area_groups)
rows = [[group, f"{sums[group][0]:,}", f"{sums[group][1]:.1f}", f"{100 * sums[group][1] / area_total:.1f}"]
        for group in area_groups]
rows.append(["standard cells", f"{sum(sums[group][0] for group in area_groups):,}", f"{area_total:.1f}", "100.0"])
table(f"Standard-cell area of {args.label}", ["Group", "Cells", "Area (um2)", "Share (%)"], rows)


# Compare each stage's cells with the one before: added and removed by group,
# resized and threshold swaps of the cells both hold
def read_cells(path):
    cells = {}
    with open(path) as lines:
        for line in lines:
            name, master, kind, area = line.split()
            group = category(name.replace("\\", ""), master, kind)
            if group not in (PHYSICAL, MACROS):
                cells[name] = (master, float(area), group)
    return cells


def stage_name(path):
    return re.sub(r"\.txt$", "", path.rsplit("/", 1)[-1])


previous = None
rows = []
for path in args.cells:
    cells = read_cells(path)
    area = sum(value[1] for value in cells.values())
    if previous is None:
        rows.append([stage_name(path), f"{len(cells):,}", f"{area:.0f}", "", "", "", ""])
    else:
        before_name, before = previous
        added = Counter(cells[name][2] for name in cells.keys() - before.keys())
        removed = Counter(before[name][2] for name in before.keys() - cells.keys())
        resized = swapped = 0
        resize_area = 0.0
        for name in cells.keys() & before.keys():
            if cells[name][0] == before[name][0]:
                continue
            if cells[name][1] == before[name][1] and re.sub(r"_[A-Z]+$", "", cells[name][0]) == re.sub(r"_[A-Z]+$", "", before[name][0]):
                swapped += 1
            else:
                resized += 1
                resize_area += cells[name][1] - before[name][1]
        rows.append([stage_name(path), f"{len(cells):,}", f"{area:.0f}",
                     ", ".join(f"{group} {count:+,}" for group, count in sorted((added - removed).items(), key=lambda item: -abs(item[1])) if count) or "none",
                     f"{sum(removed.values()):,}", f"{resized:,} ({resize_area:+.0f} um2)", f"{swapped:,}"])
    previous = (stage_name(path), cells)
table(f"Cell count of {args.label} by stage, fill, taps and SRAMs apart",
      ["Stage", "Cells", "Area (um2)", "Net change by group", "Removed", "Resized", "Threshold swaps"], rows)
