# Netlist activity over the bench's power window

import re
import sys

saif_in, window_file, saif_out = sys.argv[1:4]
SCOPE = ["bichir_dfe_tb", "dut"]


def fail(message):
    sys.exit(f"activity saif: {message}")


# Read the window that the full run reported
figures = {}
with open(window_file) as lines:
    for line in lines:
        found = re.match(r"FIGURE (power_from_ns|power_to_ns) ([0-9.]+)$", line.strip())
        if found:
            figures[found.group(1)] = float(found.group(2))
if len(figures) != 2:
    fail(f"{window_file} gives no power window")
window_ns = figures["power_to_ns"] - figures["power_from_ns"]

# Verilator counts toggles and high time from the dump's start, but gives the
# whole run as the duration and the time before the dump as low. Keep the
# design's subtree and restate both over the window.
stack = []
kept = 0
toggles = 0
clock_toggles = None
duration = None
with open(saif_in) as source, open(saif_out, "w") as target:
    for line in source:
        text = line.strip()
        instances = [entry[1] for entry in stack if entry[0] == "INSTANCE"]
        inside = instances[:len(SCOPE)] == SCOPE
        if text.startswith("(TIMESCALE"):
            found = re.match(r"\(TIMESCALE\s*(\d+)\s*(fs|ps|ns)\)", text)
            if not found:
                fail(f"unread timescale {text}")
            units_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[found.group(2)] / int(found.group(1))
            duration = round(window_ns * units_per_ns)
            target.write(line)
        elif text.startswith("(DURATION"):
            if duration is None:
                fail("no timescale ahead of the duration")
            target.write(f"(DURATION {duration})\n")
        elif text.startswith("(INSTANCE"):
            name = text.split()[1]
            path = instances + [name]
            shown = path[:len(SCOPE)] == SCOPE[:len(path)]
            stack.append(("INSTANCE", name, shown))
            if shown:
                if len(path) > len(SCOPE):
                    name = re.sub(r"([\[\]])", r"\\\1", name)
                target.write(f"{' ' * len(path)}(INSTANCE {name}\n")
        elif text == "(NET":
            stack.append(("NET", None, inside))
            if inside:
                target.write(f"{' ' * len(instances)} (NET\n")
        elif text == ")":
            if not stack:
                target.write(")\n")
                continue
            kind, name, shown = stack.pop()
            if shown:
                target.write(f"{' ' * len(instances)})\n")
        elif stack and stack[-1][0] == "NET":
            if not stack[-1][2]:
                continue
            found = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$", text)
            if not found:
                fail(f"unread net line {text}")
            name, high, high_z, unknown, count = found.group(1), int(found.group(3)), int(found.group(4)), int(found.group(5)), int(found.group(7))
            low = max(0, duration - high - high_z - unknown)
            target.write(f"{' ' * len(instances)}  ({name} (T0 {low}) (T1 {high}) (TZ {high_z}) (TX {unknown}) (TC {count}))\n")
            kept += 1
            toggles += count
            if len(instances) == len(SCOPE) and name == "clk":
                clock_toggles = count
        else:
            target.write(line)
if stack:
    fail(f"{saif_in} ends inside {stack[-1][0]} {stack[-1][1]}")

# Check the window against the core clock, which toggles twice a nanosecond
if clock_toggles is None:
    fail(f"{saif_in} has no clk at the design's top")
if abs(clock_toggles - 2 * window_ns) > 2:
    fail(f"clk toggled {clock_toggles} times in a window of {window_ns:.1f} ns")
print(f"activity saif: {kept} nets and pins over {window_ns:.1f} ns (clk toggled {clock_toggles} times), "
      f"{toggles / max(kept, 1) / window_ns:.4f} toggles per ns on average, in {saif_out}")
