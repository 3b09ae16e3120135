import argparse
import re
import sys
from collections import defaultdict

# NETLISTS
# Yosys and OpenROAD both write one flat module with one instance a statement and named pin connections.
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
SEQUENTIAL = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp", "sg13g2_tie", "RM_IHPSG13")


def plain(name):
    return name.strip().lstrip("\\")


# A bus pin of a macro is connected by a concatenation, most significant bit first.
def connections(text):
    pins = {}
    for pin, nets in CONNECTION.findall(text):
        nets = nets.strip()
        if nets.startswith("{"):
            bits = [plain(net) for net in nets.strip("{}").split(",")]
            pins |= {f"{pin}[{len(bits) - 1 - index}]": net for index, net in enumerate(bits) if net}
        elif nets:
            pins[pin] = plain(nets)
    return pins


def output_pins(libraries):
    outputs = defaultdict(set)
    for path in libraries:
        cell = None
        for line in open(path):
            if found := re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                cell = found[1]
            elif found := re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line):
                pin = found[1]
            elif re.match(r"\s*direction\s*:\s*\"?output", line) and cell:
                outputs[cell].add(re.sub(r"\[.*", "", pin))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
        self.inputs, self.outputs = set(), set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                getattr(self, direction + "s").update(self.bits(plain(name), width))
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            name = plain(name)
            pins = connections(pins)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if re.sub(r"\[.*", "", pin) in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def bits(name, width):
        if not width:
            return [name]
        high, low = map(int, width[1:-1].split(":"))
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def master(self, name):
        return self.instances[name][0]

    def is_gate(self, name):
        master = self.master(name)
        return not master.startswith(SEQUENTIAL) and not master.startswith("sg13g2_tie")


def is_output(netlist, name, pin):
    return re.sub(r"\[.*", "", pin) in OUTPUTS[netlist.master(name)]


# CONES
# A cone runs back from a register's data pin through gates and stops at registers, latches, clock
# gates, macros, ports and tie cells.
def cone(netlist, net, gates, leaves):
    pending = [net]
    while pending:
        net = pending.pop()
        if net in netlist.inputs:
            leaves[net] = ("port", net)
            continue
        if net not in netlist.drivers:
            sys.exit(f"eco_cones: {net} has no driver")
        name, pin = netlist.drivers[net]
        if not netlist.is_gate(name):
            leaves[net] = ("tie", netlist.master(name), pin) if netlist.master(name).startswith("sg13g2_tie") else ("pin", name, pin)
            continue
        if name in gates:
            continue
        gates.add(name)
        _, pins = netlist.instances[name]
        pending += [other for other_pin, other in pins.items() if not is_output(netlist, name, other_pin)]


# SWEEP
# The gates of the released netlist that drive nothing once the changed registers' data pins are
# taken off their nets. Antenna diodes load a net without reading it.
def swept(netlist, registers):
    taken = {(register, "D") for register in registers}
    removed = set()
    pending = [netlist.instances[register][1]["D"] for register in registers]
    while pending:
        net = pending.pop()
        if net not in netlist.drivers or net in netlist.inputs:
            continue
        readers = [(name, pin) for name, pin in netlist.loads[net]
                   if (name, pin) not in taken and name not in removed and netlist.master(name) != "sg13g2_antennanp"]
        name, _ = netlist.drivers[net]
        if readers or net in netlist.outputs or name in removed or not netlist.is_gate(name):
            continue
        removed.add(name)
        removed |= {load for load, _ in netlist.loads[net] if netlist.master(load) == "sg13g2_antennanp"}
        _, pins = netlist.instances[name]
        pending += [other for pin, other in pins.items() if not is_output(netlist, name, pin)]
    return removed


parser = argparse.ArgumentParser()
parser.add_argument("--eco-synth", required=True)
parser.add_argument("--released", required=True)
parser.add_argument("--registers", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--frozen-except")
arguments = parser.parse_args()

OUTPUTS = output_pins(arguments.liberty)
registers = [line.split()[0] for line in open(arguments.registers) if line.strip() and not line.startswith("#")]
new = Netlist(arguments.eco_synth, OUTPUTS)
released = Netlist(arguments.released, OUTPUTS)

gates, leaves = set(), {}
for register in registers:
    if register not in new.instances or register not in released.instances:
        sys.exit(f"eco_cones: register {register} is not in both netlists")
    cone(new, new.instances[register][1]["D"], gates, leaves)
removed = swept(released, registers)

# The edit list read by the ECO stage: gates with their masters and pins, the nets where the cones
# meet the released design, and each changed register's new data net.
with open(arguments.out, "w") as out:
    for name in sorted(gates):
        master, pins = new.instances[name]
        out.write(f"gate\t{name}\t{master}\n")
        for pin, net in sorted(pins.items()):
            out.write(f"pin\t{name}\t{pin}\t{net}\n")
    for net, leaf in sorted(leaves.items()):
        out.write("leaf\t" + "\t".join((net,) + leaf) + "\n")
    for register in registers:
        out.write(f"register\t{register}\t{new.instances[register][1]['D']}\n")
    for name in sorted(removed):
        out.write(f"removed\t{name}\t{released.master(name)}\n")

diodes = sum(released.master(name) == "sg13g2_antennanp" for name in removed)
ties = sum(leaf[0] == "tie" for leaf in leaves.values())
print(f"eco_cones: {len(registers)} registers, {len(gates)} gates in their cones, {len(leaves)} nets where the cones "
      f"meet the released design ({ties} constants)")
print(f"eco_cones: {len(removed)} released cells drive nothing once those registers are rewired "
      f"({diodes} antenna diodes among them)")

# The removed cells, as the sign-off configuration's [frozen] except list.
if arguments.frozen_except:
    with open(arguments.frozen_except, "w") as out:
        out.write("# Generated by 'make eco1-except' (flow/eco_cones.py): the released cells that the ECO removes.\n")
        out.write("[frozen]\nexcept = [\n")
        out.write("".join(f'  "{name}",\n' for name in sorted(removed)))
        out.write("]\n")
