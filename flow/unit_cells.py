#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = [
    ("ingress", "ingress"),
    ("buffer", "buffer"),
    ("queue", "queue"),
    ("sched", "sched"),
    ("port_shaper", "port_shaper"),
    ("egress", "egress"),
    ("csr", "csr"),
    ("tap", "tap"),
    ("mbist", "mbist"),
    ("sram_wrappers", "SRAM wrappers"),
    ("synchronizers", "synchronizers"),
    ("clock_gates", "clock gates"),
    ("top", "top level"),
    ("scan_flops", "scan flops"),
    ("lockup_latches", "lockup latches"),
    ("sram_macros", "SRAM macros"),
]

TOP_INSTANCES = {
    "u_ingress": "ingress",
    "u_buffer": "buffer",
    "u_queue": "queue",
    "u_sched": "sched",
    "u_port_shaper": "port_shaper",
    "u_egress": "egress",
    "u_csr": "csr",
    "u_tap": "tap",
    "u_mbist": "mbist",
    "u_core_reset": "synchronizers",
    "u_port_reset": "synchronizers",
    "u_link_ram": "sram_wrappers",
    "u_head_ram": "sram_wrappers",
    "u_tail_ram": "sram_wrappers",
    "u_deficit_ram": "sram_wrappers",
}
TOP_INSTANCES.update({f"u_bank{bank}": "sram_wrappers" for bank in range(8)})

SYNCHRONIZER = re.compile(r"^u_\w+_sync$")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"area": None, "sequential": False}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cells[cell]["area"] is None:
                    cells[cell]["area"] = float(match.group(1))
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cells[cell]["sequential"] = True
    return cells


# A flat name is either public (u_sched.bucket[3]_reg) or, written with -norename, private with the
# path of every flattened instance ($flatten\u_csr.\u_done_sync.$abc$...).
def hierarchy(name):
    if name.startswith("$flatten"):
        path = []
        rest = name[len("$flatten"):]
        while rest.startswith("\\"):
            head, _, rest = rest[1:].partition(".")
            path.append(head)
        return path
    if name.startswith("$"):
        return []
    return name.split(".")[:-1]


def unit_of(name, master):
    if master.startswith("RM_IHPSG13_"):
        return "sram_macros"
    if master.startswith("sg13g2_slgcp_"):
        return "clock_gates"
    path = [re.sub(r"\[\d+\]$", "", part) for part in hierarchy(name)]
    if not path:
        # ABC's gates and the tie and assign buffers of the top keep private names. A renamed
        # netlist (_123_) has lost them, so its cells must not be taken for the top's.
        return "top" if name.startswith("$") else None
    if any(SYNCHRONIZER.match(part) for part in path):
        return "synchronizers"
    return TOP_INSTANCES.get(path[0])


def read_instances(path):
    instances = []
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--placed", help="instance list of a placed database (master and name a line)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    counts = {unit: [0, 0, 0.0] for unit, _ in UNITS}
    unmatched = []

    def add(unit, master, cells=1, area=None):
        if master not in library or library[master]["area"] is None:
            sys.exit(f"unit_cells: {master} is in no Liberty file given")
        counts[unit][0] += cells
        counts[unit][1] += cells if library[master]["sequential"] else 0
        counts[unit][2] += library[master]["area"] if area is None else area

    # NETLIST
    instances = read_instances(args.netlist)
    if not instances:
        sys.exit(f"unit_cells: no cell instance in {args.netlist}")
    for master, name in instances:
        unit = unit_of(name, master)
        if unit is None:
            unmatched.append(name)
        else:
            add(unit, master)
    if unmatched:
        for name in unmatched[:10]:
            print(f"unit_cells: no unit for {name}", file=sys.stderr)
        sys.exit(f"unit_cells: {len(unmatched)} of {len(instances)} cells match no unit")

    # SCAN ON THE PLACED DATABASE
    # Each flop swapped for its scan twin adds area and no cell, and each lockup latch comes with its
    # own tie cell.
    if args.placed:
        swapped = 0
        lockups = 0
        with open(args.placed) as file:
            for line in file:
                master, name = line.split()
                if name.startswith("scan_lockup_"):
                    add("lockup_latches", master)
                    lockups += master.startswith("sg13g2_dll")
                elif master.startswith("sg13g2_sdf"):
                    twin = "sg13g2_" + master[len("sg13g2_s"):]
                    if twin not in library:
                        sys.exit(f"unit_cells: {master} has no plain twin {twin}")
                    add("scan_flops", master, 0, library[master]["area"] - library[twin]["area"])
                    swapped += 1
        if swapped == 0 or lockups == 0:
            sys.exit(f"unit_cells: {args.placed} has {swapped} scan flops and {lockups} lockup latches, "
                     "so it is not a stitched placement")

    with open(args.out, "w") as out:
        out.write("unit\tcells\tregisters\tarea_um2\n")
        for unit, label in UNITS:
            cells, registers, area = counts[unit]
            out.write(f"{label}\t{cells}\t{registers}\t{area:.0f}\n")
        total = [sum(values) for values in zip(*counts.values())]
        out.write(f"total\t{total[0]}\t{total[1]}\t{total[2]:.0f}\n")


if __name__ == "__main__":
    main()
