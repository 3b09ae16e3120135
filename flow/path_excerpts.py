"""Short excerpts of a sign-off run's worst extracted paths: for each mode, the path of least setup slack
at the slow corner and of least hold slack at the fast corner, from the run's timing reports
(timing/MODE/CORNER/setup.rpt and hold.rpt). Each excerpt keeps the path's start and end, its group,
the launch clock's arrival at the start, the data required and arrival times and the slack.

    python3 flow/path_excerpts.py build/signoff/NAME RUN > runs/paths_RUN.txt   (make path-excerpts)
"""
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: path_excerpts.py SIGNOFF_FOLDER RUN_NAME")
folder, run = Path(sys.argv[1]), sys.argv[2]
MODES = ("func", "shift", "capture", "mbist")
CHECKS = (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"))


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"path_excerpts: a path in {report} has no slack line")
        found.append((float(slack.group(1)), block))
    if not found:
        sys.exit(f"path_excerpts: no path in {report}")
    return found


def excerpt(block):
    lines = block.splitlines()
    keep = []
    for index, line in enumerate(lines):
        if re.match(r"(Startpoint|Endpoint|Path Group|Path Type):", line) or line.startswith("            ("):
            keep.append(line)
    arrivals = [line for line in lines if re.search(r"/(CLK|GATE_N|GATE|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK)\b", line)
                and not re.search(r"/(Q|Q_N|Y|X)\b", line)]
    keep += [line.rstrip() for line in arrivals[:1]]
    keep += [line.rstrip() for line in lines if re.search(r"data (arrival|required) time$", line)][-2:]
    keep += [line.rstrip() for line in lines if "slack (" in line]
    return "\n".join(keep)


print(f"Worst extracted paths of sign-off run {run} ({folder}), written by flow/path_excerpts.py")
for mode in MODES:
    for check, corner in CHECKS:
        report = folder / "timing" / mode / corner / f"{check}.rpt"
        if not report.exists():
            sys.exit(f"path_excerpts: {report} is missing")
        slack, block = min(paths(report), key=lambda entry: entry[0])
        print(f"\n== {mode}, {check}, {corner}: {slack:+.4f} ns")
        print(excerpt(block))
