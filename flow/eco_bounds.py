"""The ECO's size bounds, derived from its cones (flow/eco_cones.py) and the released netlist before the
ECO stage runs. signoff/gnateater_eco1.toml takes its goals from this report (make eco1-bounds).

  cells_removed  the predicted cells, exactly
  cells_added    the cone gates, one buffer for each released net that the cones read as it is, one
                 inverter for each released net that they read inverted, the buffers that the library's
                 fanout limit of 8 needs on new nets, an allowance of one cell in five of the cone and
                 meeting cells for the repair of slew, detours and hold, and 9 antenna diodes
  nets_rerouted  the nets whose pins change (new nets, the repair buffers' nets, released nets that gain
                 or lose a pin), the removed cells' nets and the 23 nets with a non-default rule that each
                 reroute routes again, doubled for the neighbours that the detailed router moves
"""
import argparse
import math
import re
import sys
from collections import defaultdict

FANOUT = 8
DIODES = 9
# The allowance: the trial eco1_m added 193 repair buffers to 1,032 cone and meeting cells (19%), and
# its first bound, one in ten, was too small.
ALLOWANCE = 0.2
RULE_NETS = 23
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}

parser = argparse.ArgumentParser()
parser.add_argument("--cones", required=True)
parser.add_argument("--released", required=True, help="the released final netlist")
arguments = parser.parse_args()

rows = [line.rstrip("\n").split("\t") for line in open(arguments.cones) if line.strip()]
gates = [row for row in rows if row[0] == "gate"]
pins = [row for row in rows if row[0] == "pin"]
leaves = [row for row in rows if row[0] == "leaf"]
registers = [row for row in rows if row[0] == "register"]
removed = {row[1] for row in rows if row[0] == "removed"}
if not gates or not registers:
    sys.exit("eco_bounds: the cones list no gates or no registers")

# Released netlist: each cell's pins and nets.
text = open(arguments.released).read()
cells = {}
for master, name, body in re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("input", "output", "wire", "inout", "assign", "module"):
        continue
    connections = {}
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        net = net.strip()
        if net and not net.startswith("{"):
            connections[pin] = net.lstrip("\\").strip()
    cells[name.lstrip("\\")] = connections
for name in removed | {row[1] for row in registers}:
    if name not in cells:
        sys.exit(f"eco_bounds: {name} is not in the released netlist")

# New nets: loads inside the cones (gate inputs and the registers' data pins).
loads = defaultdict(int)
new_nets = set()
for _, name, pin, net in pins:
    if pin in OUTPUT_PINS:
        new_nets.add(net)
    else:
        loads[net] += 1
for _, name, net in registers:
    loads[net] += 1
over = {net: count for net, count in loads.items() if count > FANOUT}
fanout_buffers = sum(math.ceil(count / FANOUT) for count in over.values())

meeting = {(row[3], row[4]) for row in leaves if row[2] in ("pin", "inverted")}
for name, pin in meeting:
    if name not in cells or pin not in cells[name]:
        sys.exit(f"eco_bounds: the meeting pin {name}/{pin} is not in the released netlist")
buffers = len({(row[3], row[4]) for row in leaves if row[2] == "pin"})
inverters = len({(row[3], row[4]) for row in leaves if row[2] == "inverted"})
ties = sum(1 for row in leaves if row[2] == "tie")

removed_outputs = {net for name in removed for pin, net in cells[name].items() if pin in OUTPUT_PINS}
losing = {net for name in removed for pin, net in cells[name].items() if pin not in OUTPUT_PINS}
losing |= {cells[row[1]]["D"] for row in registers}
gaining = {cells[name][pin] for name, pin in meeting}
released_changed = (losing | gaining) - removed_outputs

cells = len(gates) + buffers + inverters + ties
allowance = math.ceil(ALLOWANCE * cells)
added = cells + fanout_buffers + allowance + DIODES
changed_new = len(new_nets) + buffers + inverters + ties + fanout_buffers + allowance
rerouted = 2 * (changed_new + len(released_changed) + len(removed_outputs) + RULE_NETS)

print(f"eco_bounds: {len(gates)} cone gates, {buffers} meeting buffers, {inverters} inverters, {ties} tie cells, "
      f"{len(meeting)} released nets read")
print(f"eco_bounds: {len(over)} new nets over {FANOUT} loads need {fanout_buffers} buffers; {allowance} cells allowed "
      f"for the repair of slew, long wires and hold; {DIODES} antenna diodes")
print(f"eco_bounds: {changed_new} new nets, {len(released_changed)} released nets that gain or lose a pin, "
      f"{len(removed_outputs)} nets of removed cells, {RULE_NETS} rule nets")
print(f"BOUND cells_moved 0")
print(f"BOUND cells_removed {len(removed)}")
print(f"BOUND cells_added {added}")
print(f"BOUND nets_rerouted {rerouted}")
