# Design units of a placement dump

import re
from collections import Counter

FANOUT_LIMITS = (16, 64)
MAX_STEPS = 12

# Units in legend order, with the register prefixes below gen_lane[N].u_lane
# or the top level. A prefix list is searched in order, so the catch-all
# datapath prefix of the buffers comes after the datapath units.
UNITS = [
    ("FIR", (31, 119, 180), ["u_datapath.u_fir."]),
    ("Derotator", (255, 127, 14), ["u_datapath.u_derotator."]),
    ("Slicer and DFE", (214, 39, 40), ["u_datapath.u_feedback.", "u_datapath.u_error.", "u_datapath.u_error_monitor."]),
    ("LMS and phase updates", (44, 160, 44), ["u_datapath.u_fir_update.", "u_datapath.u_feedback_update.",
                                              "u_datapath.u_phase_update.", "u_datapath.u_rotate_back.",
                                              "u_datapath.g_sample", "u_datapath.fir_held", "u_datapath.g_angle"]),
    ("Context banks", (148, 103, 189), ["u_datapath.u_banks."]),
    ("Buffers and sequencer", (140, 86, 75), ["u_input", "u_output", "u_context_store.", "u_sequencer.",
                                              "u_datapath.", "lane_reset"]),
    ("APB and registers", (188, 189, 34), ["u_apb_bridge.", "u_core_regs.", "u_reset_sync"]),
    ("Transmit bus", (23, 190, 207), ["u_tx_stage."]),
]
CLOCK, HOLD, FILL, UNREACHED = len(UNITS), len(UNITS) + 1, len(UNITS) + 2, len(UNITS) + 3
CLOCK_NAME = re.compile(r"^(clkbuf|clkleaf|clkdelay)")
LANE_PREFIX = re.compile(r"^gen_lane\[\d+\]\.u_lane\.")


def unit_of(name):
    path = LANE_PREFIX.sub("", name)
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(path.startswith(prefix) for prefix in prefixes):
            return index
    return None


class Dump:
    """Outlines, straps and instances of scripts/placement_dump.tcl's text"""

    def __init__(self, text_file):
        self.names, self.masters, self.types, self.boxes, self.kinds = [], [], [], [], []
        self.net_lists, self.classes, self.units = [], [], []
        self.macros, self.straps = [], []
        with open(text_file) as lines:
            for line in lines:
                self.read_line(line.split())
        self.count = len(self.names)

    def read_line(self, words):
        if words[0] == "die":
            self.die = [float(value) for value in words[1:5]]
        elif words[0] == "core":
            self.core = [float(value) for value in words[1:5]]
        elif words[0] == "strap":
            self.straps.append((words[1], words[2], *(float(value) for value in words[3:7])))
        else:
            name = words[1].replace("\\", "")
            box = [float(value) for value in words[4:8]]
            if words[0] == "macro":
                self.macros.append((name, box))
                unit, shown = unit_of(name), None
            elif words[3] in ("CORE_SPACER", "CORE_WELLTAP") or name.startswith(("TAP_", "PHY_")):
                unit, shown = None, FILL
            elif CLOCK_NAME.match(name) or words[2].startswith("ICG"):
                unit, shown = None, CLOCK
            elif "." in name and unit_of(name) is not None:
                unit = shown = unit_of(name)
            else:
                unit, shown = None, HOLD if name.startswith("hold") else None
            self.names.append(name)
            self.masters.append(words[2])
            self.types.append(words[3])
            self.boxes.append(box)
            self.kinds.append(words[0])
            self.net_lists.append([] if words[8] == "-" else [int(net) for net in words[8].split(",")])
            self.classes.append(shown)
            self.units.append(unit)

    # Walk the nets from the named registers and macros. Every step gives each
    # unnamed cell next to cells of known unit the unit that most of them have.
    # Clock and fill cells are never walked through. The walk first keeps off
    # nets of many pins (resets, enables, scan enable), then takes nets of up to
    # FANOUT_LIMITS[-1] pins for the cells that are left.
    def walk(self, fanout_limit, label):
        members = {}
        for index, nets in enumerate(self.net_lists):
            if self.classes[index] in (CLOCK, FILL):
                continue
            for net in nets:
                members.setdefault(net, []).append(index)
        members = {net: cells for net, cells in members.items() if len(cells) <= fanout_limit}
        frontier = [index for index in range(self.count) if self.units[index] is not None]
        steps = []
        while len(steps) < MAX_STEPS:
            votes = {}
            for index in frontier:
                for net in self.net_lists[index]:
                    for other in members.get(net, ()):
                        if self.units[other] is None and self.classes[other] in (None, HOLD):
                            votes.setdefault(other, Counter())[self.units[index]] += 1
            if not votes:
                break
            for other, tally in votes.items():
                self.units[other] = max(tally.items(), key=lambda item: (item[1], -item[0]))[0]
            frontier = list(votes)
            steps.append(len(frontier))
        print(f"{label}: walk over nets of up to {fanout_limit} pins gave {sum(steps)} cells a unit "
              f"in {len(steps)} steps ({', '.join(str(cells) for cells in steps)})")

    # Give every cell its unit, or mark it as not reached, and count those
    def assign_units(self, label):
        named = sum(1 for unit in self.units if unit is not None)
        print(f"{label}: {self.count} instances, {len(self.macros)} macros, {len(self.straps)} straps, "
              f"{named} with a unit by name")
        for limit in FANOUT_LIMITS:
            self.walk(limit, label)
        unreached = 0
        for index in range(self.count):
            if self.classes[index] is None:
                if self.units[index] is None:
                    self.classes[index] = UNREACHED
                    unreached += 1
                else:
                    self.classes[index] = self.units[index]
        return unreached
