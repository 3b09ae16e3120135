import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: path_excerpts.py SIGNOFF_FOLDER RUN_NAME")
folder, run = Path(sys.argv[1]), sys.argv[2]
MODES = ("func", "shift", "capture", "mbist")
CHECKS = (("setup", "max"), ("hold", "min"))
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
FIELDS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", re.M)


def fail(message):
    sys.exit(f"path_excerpts: {message}")


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        block = block.rstrip()
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", block, re.M)
        if not slack:
            fail(f"a path in {report} has no slack line")
        found.append((float(slack.group(1)), block))
    if not found:
        fail(f"no path in {report}")
    return found


# A path printed without its clock network or fields is refused
def whole(block, report, kind):
    missing = []
    if not re.search(rf"^Path Type: {kind}$", block, re.M):
        missing.append(f"path type {kind}")
    if not FIELDS.search(block):
        missing.append("fanout, cap, slew and delay columns")
    for label in ("data arrival time", "data required time"):
        if len(re.findall(rf"^\s+-?\d+\.\d+\s+{label}$", block, re.M)) < 2:
            missing.append(label)
    if not re.search(r"^\s+\S+\s+\S+\s+clock \S+ \((rise|fall) edge\)$", block, re.M):
        missing.append("clock edge")
    if missing:
        start = block.splitlines()[0]
        fail(f"the worst path in {report} ({start}) lacks: {', '.join(missing)}")


# UNITS
script = folder / "timing" / MODES[0] / CORNERS[0] / "sta.tcl"
units = re.search(r"set_cmd_units -time (\S+) -capacitance (\S+)", script.read_text() if script.exists() else "")
if not units:
    fail(f"no set_cmd_units line in {script}")

# WORST PATH OF EACH MODE AND CHECK
lines = [
    f"Worst extracted paths of sign-off run {run}, written by flow/path_excerpts.py from the run's",
    "timing reports. Each is the path of least slack over every corner of its mode and check, as sign-off",
    "reported it (format full_clock_expanded, fields fanout, cap and slew), with time in",
    f"{units.group(1)} and capacitance in {units.group(2)}.",
]
shown = {}
for mode in MODES:
    corners = sorted(path for path in (folder / "timing" / mode).glob("*") if path.is_dir())
    for name in CORNERS:
        if name not in [corner.name for corner in corners]:
            fail(f"{folder / 'timing' / mode / name} is missing")
    for check, kind in CHECKS:
        worst = None
        for corner in corners:
            report = corner / f"{check}.rpt"
            if not report.exists():
                fail(f"{report} is missing")
            slack, block = min(paths(report), key=lambda entry: entry[0])
            if worst is None or slack < worst[0]:
                worst = (slack, block, corner.name, report)
        slack, block, corner, report = worst
        whole(block, report, kind)
        lines += ["", f"== {mode}, {check}, {corner}: {slack:+.4f} ns"]
        if block in shown:
            lines.append(f"The same path as {shown[block]}.")
            continue
        shown[block] = f"{mode}, {check}, {corner}"
        lines += ["", block]

print("\n".join(lines))
