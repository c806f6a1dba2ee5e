# Hold buffer chains by cause
#
# Reads the folder that scripts/hold_paths.tcl wrote and prints, for each
# class of chain end, the chains and buffers, the hold slack of the worst
# path through the end at each corner, and its parts: clock skew between the
# capture and launch clock pins after reconvergence credit, library hold
# time, uncertainty and data path delay.
# Usage: python3 scripts/hold_causes.py FOLDER [--chains FILE] [--margin 8] [--csv FILE]

import argparse
import collections
import json
import os
import re
import statistics
import sys

PS = 1e12


def read_paths(path):
    """Every path of the report_checks JSON documents in a file."""
    text = open(path).read()
    decoder = json.JSONDecoder()
    paths = []
    index = 0
    while True:
        start = text.find('{"checks"', index)
        if start < 0:
            break
        document, index = decoder.raw_decode(text, start)
        paths.extend(document["checks"])
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def clean(name):
    return name.replace("\\", "")


def leaf_driver(clock_path):
    """The leaf driver, delay buffer and tree branch above a clock pin."""
    cells = [(point["instance"], point["cell"]) for point in clock_path if point.get("instance")]
    names = []
    for name, cell in cells:
        if not names or names[-1][0] != name:
            names.append((name, cell))
    leaf = names[-2] if len(names) >= 2 else ("", "")
    delay = any(name.startswith("clkdelay_") for name, _ in names)
    branch = next((name for name, _ in reversed(names) if name.startswith("clkbuf_")), "")
    return leaf, delay, branch


def end_kind(pin, cell):
    name = pin.rsplit("/", 1)[-1]
    if cell.startswith("fake"):
        return "SRAM input"
    if cell.startswith("ICG"):
        return "clock gate " + name
    if cell.startswith(("SDFH", "DFF")):
        return "flip-flop " + name
    if "/" not in pin:
        return "output port"
    return "other " + cell


def start_kind(path):
    start = path["startpoint"]
    if "/" not in start:
        return "input port"
    cell = path["source_path"][0]["cell"]
    if cell.startswith("fake"):
        return "SRAM output"
    if cell.startswith(("SDFH", "DFF")):
        return "flip-flop"
    return cell


def parts(path):
    """Slack and its parts in ps."""
    target = path["target_clock_path"]
    capture = target[-1]["arrival"] * PS
    crpr = path["crpr"] * PS
    hold = path["margin"] * PS
    required = path["required_time"] * PS
    arrival = path["data_arrival_time"] * PS
    uncertainty = required - capture - crpr - hold
    source = path.get("source_clock_path")
    if source:
        launch = source[-1]["arrival"] * PS
    else:
        launch = path["source_path"][0]["arrival"] * PS
    return {
        "slack": path["slack"] * PS,
        "nominal_skew": capture / 1.05 - launch / 0.95,
        "launch": launch,
        "capture": capture,
        "skew": capture + crpr - launch,
        "crpr": crpr,
        "hold": hold,
        "uncertainty": uncertainty,
        "data": arrival - launch,
    }


def classify(driver, end_pin, end_cell, path):
    """Class of a chain by its driver, its end pin and the path through it."""
    end = path["endpoint"] if path else end_pin
    end_inst_cell = path["source_path"][-1]["cell"] if path else end_cell
    if "/" not in driver:
        return "input port to its input buffer"
    if re.match(r"input\d+/Y$", driver):
        return "input buffer to a register"
    if end_pin.endswith("/SI"):
        return "scan hop"
    if end_inst_cell.startswith("fake"):
        return "register to SRAM" if end_cell.startswith("fake") else "register to SRAM through a gate"
    if end.endswith("/D"):
        return "register to register D"
    if "/" not in end:
        return "register to output port"
    return "other: " + end_kind(end, end_inst_cell)


def counted_as(pin, cell):
    """The kind that scripts/hold_buffers.tcl counts a chain end as."""
    name = pin.rsplit("/", 1)[-1]
    if name == "SI":
        return "scan input"
    if cell.startswith("fake"):
        return "SRAM input"
    if cell.startswith(("DFF", "SDF")):
        return "flip-flop " + name
    return "gate input"


def median(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--margin", type=float, default=8.0)
    parser.add_argument("--chains", help="chains.txt of the stage after hold repair")
    parser.add_argument("--against", help="folder of the same database under other parasitics")
    parser.add_argument("--csv")
    args = parser.parse_args()
    print(f"hold causes: reading {args.folder}", file=sys.stderr)

    # Chains and their ends
    chains = {}
    ends = collections.defaultdict(list)
    for line in open(args.chains or os.path.join(args.folder, "chains.txt")):
        head, driver, count, pin, cell = line.split()
        chains[head] = (clean(driver), int(count))
        ends[clean(pin)].append((head, cell))
    corners = [corner for corner in ("slow", "typical", "fast")
               if os.path.exists(os.path.join(args.folder, f"ends_{corner}.json"))]
    if not corners:
        sys.exit(f"hold causes: no ends_*.json in {args.folder}")

    # Worst path through each end at each corner
    through = {corner: {} for corner in corners}
    for corner in corners:
        for path in read_paths(os.path.join(args.folder, f"ends_{corner}.json")):
            pins = [clean(point["pin"]) for point in path["source_path"]]
            for pin in pins:
                known = through[corner].get(pin)
                if pin in ends and (known is None or path["slack"] < known["slack"]):
                    through[corner][pin] = path
        print(f"hold causes: {len(through[corner])} of {len(ends)} chain ends timed at {corner}", file=sys.stderr)
    setup = {}
    setup_file = os.path.join(args.folder, "setup.txt")
    if os.path.exists(setup_file):
        for line in open(setup_file):
            pin, slack = line.split()
            setup[clean(pin)] = float(slack) if slack not in ("INF", "-INF") else float(slack.replace("INF", "inf"))

    # One row per chain end
    rows = []
    for pin, heads in ends.items():
        for head, cell in heads:
            driver, count = chains[head]
            worst_corner = min(corners, key=lambda c: through[c][pin]["slack"] if pin in through[c] else 1.0)
            path = through[worst_corner].get(pin)
            row = {"pin": pin, "cell": cell, "driver": driver, "buffers": count,
                   "class": classify(driver, pin, cell, path), "worst": worst_corner,
                   "counted": counted_as(pin, cell),
                   "setup": setup.get(pin, float("nan"))}
            if path:
                row["endpoint"] = clean(path["endpoint"])
                row["start"] = start_kind(path)
                row["end"] = end_kind(path["endpoint"], path["source_path"][-1]["cell"])
                target_leaf, target_delay, target_branch = leaf_driver(path["target_clock_path"])
                source = path.get("source_clock_path")
                if source:
                    source_leaf, source_delay, source_branch = leaf_driver(source)
                else:
                    source_leaf, source_delay, source_branch = ("port", ""), False, "port"
                row["leaves"] = ("same leaf" if source_leaf[0] == target_leaf[0]
                                 else "same branch" if source_branch == target_branch
                                 else "other branch")
                row["capture_leaf"] = target_leaf[1][:3]
                row["capture_delay_buffer"] = target_delay
            for corner in corners:
                if pin in through[corner]:
                    for key, value in parts(through[corner][pin]).items():
                        row[f"{key}_{corner}"] = value
            rows.append(row)

    # Sum by class
    print(f"hold causes: {len(chains)} chains, {sum(c for _, c in chains.values())} buffers, {len(rows)} chain ends")
    classes = collections.defaultdict(list)
    for row in rows:
        classes[row["class"]].append(row)
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        heads = {row["pin"] for row in members}
        buffers = sum(row["buffers"] for row in members)
        worst = collections.Counter(row["worst"] for row in members)
        print(f"\n{name}: {len(members)} chain ends, {buffers} buffers (counted per end), "
              f"worst at " + ", ".join(f"{c} {n}" for c, n in worst.most_common()))
        for corner in corners:
            timed = [row for row in members if f"slack_{corner}" in row]
            if not timed:
                continue
            slack = [row[f"slack_{corner}"] for row in timed]
            skew = [row[f"skew_{corner}"] for row in timed]
            data = [row[f"data_{corner}"] for row in timed]
            hold = [row[f"hold_{corner}"] for row in timed]
            unc = [row[f"uncertainty_{corner}"] for row in timed]
            nominal = [row[f"nominal_skew_{corner}"] for row in timed]
            under = sum(1 for s in slack if s < args.margin)
            failing = sum(1 for s in slack if s < 0)
            skew_only = sum(1 for row in timed if row[f"slack_{corner}"] < args.margin
                            and row[f"slack_{corner}"] + max(row[f"skew_{corner}"], 0) >= args.margin)
            margin_only = sum(1 for s in slack if 0 <= s < args.margin)
            print(f"  {corner:7s} slack median {median(slack):6.1f} worst {min(slack):6.1f}; "
                  f"under {args.margin:g}: {under}, under 0: {failing}, margin only: {margin_only}, "
                  f"cleared by zero skew: {skew_only}; medians: skew {median(skew):5.1f} "
                  f"(without derates {median(nominal):5.1f}), "
                  f"hold time {median(hold):5.1f}, uncertainty {median(unc):4.1f}, data {median(data):5.1f}")
        leaves = collections.Counter(row.get("leaves", "untimed") for row in members)
        capture = collections.Counter(row.get("capture_leaf", "") for row in members)
        delay = sum(1 for row in members if row.get("capture_delay_buffer"))
        print("  leaves: " + ", ".join(f"{k} {n}" for k, n in leaves.most_common())
              + "; capture leaf: " + ", ".join(f"{k} {n}" for k, n in capture.most_common())
              + f"; capture behind a delay buffer: {delay}")
        setups = [row["setup"] for row in members if row["setup"] == row["setup"]]
        if setups:
            print(f"  setup slack at the end: median {median(setups):.1f} ps, worst {min(setups):.1f} ps")

    # Compare the slack of each chain end with another folder's
    if args.against:
        other = {corner: {} for corner in corners}
        for corner in corners:
            name = os.path.join(args.against, f"ends_{corner}.json")
            if not os.path.exists(name):
                continue
            for path in read_paths(name):
                for point in path["source_path"]:
                    pin = clean(point["pin"])
                    known = other[corner].get(pin)
                    if pin in ends and (known is None or path["slack"] < known["slack"]):
                        other[corner][pin] = path
        print(f"\nslack here less slack in {args.against}, median (10th to 90th percentile):")
        for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
            line = []
            for corner in corners:
                differences = sorted(row[f"slack_{corner}"] - other[corner][row["pin"]]["slack"] * PS
                                     for row in members if f"slack_{corner}" in row and row["pin"] in other[corner])
                if differences:
                    low = differences[len(differences) // 10]
                    high = differences[(len(differences) * 9) // 10]
                    line.append(f"{corner} {median(differences):+5.1f} ({low:+.1f} to {high:+.1f})")
            print(f"  {name:40s} " + ", ".join(line))

    # Cross the counted kinds with the classes
    print("\nchain ends by counted kind and class:")
    crossed = collections.Counter((row["counted"], row["class"]) for row in rows)
    for (counted, name), count in sorted(crossed.items()):
        print(f"  {counted:14s} {name:40s} {count:5d}")

    if args.csv:
        keys = sorted({key for row in rows for key in row})
        with open(args.csv, "w") as table:
            table.write(",".join(keys) + "\n")
            for row in rows:
                table.write(",".join(str(row.get(key, "")) for key in keys) + "\n")


if __name__ == "__main__":
    main()
