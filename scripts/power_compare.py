# Virus against sustained workload power

import sys

virus_file, workload_file = sys.argv[1:3]


def read(path):
    with open(path) as lines:
        return dict(line.rstrip("\n").split(" ", 1) for line in lines if line.strip())


virus = read(virus_file)
workload = read(workload_file)
if virus["stage"] != workload["stage"]:
    sys.exit(f"power compare: the runs come from {virus['stage']} and {workload['stage']}")
print(f"power compare: {virus['stage']}, parasitics {virus['parasitics']}")

# Compare the standard cells alone, since every SRAM counts a fixed 3 mW
failed = False
for label, parts in (("switching", ["switching"]), ("dynamic (internal and switching)", ["internal", "switching"])):
    figures = [sum(float(run[f"cells_{part}_mw"]) for part in parts) for run in (virus, workload)]
    verdict = "pass" if figures[0] > figures[1] else "FAIL"
    failed |= verdict != "pass"
    print(f"power compare: cell {label} power: virus {figures[0]:.3f} mW, workload {figures[1]:.3f} mW, "
          f"ratio {figures[0] / figures[1]:.3f}: {verdict}")
for run in (virus, workload):
    print(f"power compare: {run['run']}: cells {float(run['cells_total_mw']):.3f} mW with leakage "
          f"{float(run['cells_leakage_mw']):.3f} mW, macros {float(run['macros_total_mw']):.3f} mW before the 3 mW each")
if failed:
    sys.exit("power compare: the virus does not draw more cell switching power than the workload")
print("power compare: passed")
