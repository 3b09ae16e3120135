import argparse
import random
import re
import subprocess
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


# LIBERTY
# Output pins and their functions, in the Liberty syntax of the kit ("!", "*", "+", "^").
def read_liberty(paths):
    outputs, functions = defaultdict(set), {}
    for path in paths:
        cell = pin = None
        direction = ""
        for line in open(path):
            if found := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                cell = found[1]
            elif found := re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line):
                pin = re.sub(r"\[.*", "", found[1])
            elif re.match(r"\s*direction\s*:\s*\"?output", line) and cell:
                outputs[cell].add(pin)
            elif (found := re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)) and cell and pin in outputs[cell]:
                functions[(cell, pin)] = found[1]
    return outputs, functions


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin values and the all-ones mask."""
    tokens = re.findall(r"\w+|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            return f"({inner})"
        if token in ("0", "1"):
            return "0" if token == "0" else "mask"
        return f"pins[{token!r}]"

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    return eval(f"lambda pins, mask: {disjunction()}")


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
        return not self.master(name).startswith(SEQUENTIAL)


def is_output(netlist, name, pin):
    return re.sub(r"\[.*", "", pin) in OUTPUTS[netlist.master(name)]


# SIMULATION
# Both netlists are simulated on the same values of their registers, latches, clock gates, macros and
# ports, which keep their names. Random patterns come in blocks with a one in 2, 4, 8 and up to 1,024
# of the bits, and the mirrored densities, so that wide ANDs and ORs (a counter at all ones) take both
# values. A walking zero and a walking one over every signal follow, so that an AND of 31 counter bits
# is told from one of 32. scan_en is 0, as in functional mode.
BLOCK = 512
DENSITIES = (1, 2, 3, 4, 5, 6, 8, 10)
WALK = 16384
WORDS = 2 * BLOCK * len(DENSITIES) + 2 * WALK


class Simulator:
    def __init__(self, netlist, seed_of):
        self.netlist, self.seed_of, self.values = netlist, seed_of, {}

    def value(self, net):
        pending = [net]
        while pending:
            net = pending[-1]
            if net in self.values:
                pending.pop()
                continue
            if net in self.netlist.inputs:
                self.values[net] = 0 if net == "scan_en" else self.seed_of(("port", net))
                pending.pop()
                continue
            if net not in self.netlist.drivers:
                self.values[net] = self.seed_of(("floating", net))
                pending.pop()
                continue
            name, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[name]
            function = FUNCTIONS.get((master, re.sub(r"\[.*", "", pin)))
            if master.startswith(SEQUENTIAL) and not master.startswith("sg13g2_tie") or function is None:
                self.values[net] = self.seed_of(("state", name, pin if not function or "IQ" not in function else function))
                pending.pop()
                continue
            inputs = {other_pin: other for other_pin, other in pins.items() if not is_output(self.netlist, name, other_pin)}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                pending.extend(missing)
                continue
            self.values[net] = COMPILED[function]({pin: self.values[other] for pin, other in inputs.items()}, MASK)
            pending.pop()
        return self.values[net]


def seeds(seed):
    known = {}
    generator = random.Random(seed)

    def block(ones):
        word = generator.getrandbits(BLOCK)
        for _ in range(ones - 1):
            word |= generator.getrandbits(BLOCK)
        return word

    def seed_of(key):
        if key[0] == "state" and key[2] == "IQN":
            return MASK ^ seed_of(("state", key[1], "IQ"))
        if key not in known:
            value = 0
            for ones in DENSITIES:
                value = (value << BLOCK) | block(ones)
            for ones in DENSITIES:
                value = (value << BLOCK) | ((1 << BLOCK) - 1) ^ block(ones)
            position = (len(known) * 7919 + seed) % WALK
            value = (value << WALK) | ((1 << WALK) - 1) ^ (1 << position)
            value = (value << WALK) | (1 << position)
            known[key] = value
        return known[key]
    return seed_of


# CONES
# A cone runs back from a register's data pin through gates, and stops at a net whose simulated values
# equal those of a released net (or their complement, through a new inverter), or at registers,
# latches, clock gates, macros, ports and tie cells.
def cone(netlist, net, gates, leaves, match):
    pending = [net]
    while pending:
        net = pending.pop()
        if net in leaves or net in gates:
            continue
        if net in netlist.inputs:
            leaves[net] = ("port", net)
            continue
        if net not in netlist.drivers:
            sys.exit(f"eco_cones: {net} has no driver")
        if found := match(net):
            leaves[net] = found
            continue
        name, pin = netlist.drivers[net]
        if not netlist.is_gate(name):
            leaves[net] = ("tie", netlist.master(name), pin) if netlist.master(name).startswith("sg13g2_tie") else ("pin", name, pin)
            continue
        gates[net] = name
        _, pins = netlist.instances[name]
        pending += [other for other_pin, other in pins.items() if not is_output(netlist, name, other_pin)]


# SWEEP
# The gates of the released netlist that drive nothing once the changed registers' data pins are
# taken off their nets. Antenna diodes load a net without reading it, and a net that a cone now reads
# stays.
def swept(netlist, registers, read):
    taken = {(register, "D") for register in registers}
    removed = set()
    pending = [netlist.instances[register][1]["D"] for register in registers]
    while pending:
        net = pending.pop()
        if net not in netlist.drivers or net in netlist.inputs or net in read:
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
parser.add_argument("--folder", required=True, help="where the proofs are written and run")
arguments = parser.parse_args()

OUTPUTS, FUNCTIONS = read_liberty(arguments.liberty)
COMPILED = {text: compile_function(text) for text in set(FUNCTIONS.values())}
MASK = (1 << WORDS) - 1
# A register marked "whole" takes its cone whole, with no net of the released design inside it.
listed = [line.split() for line in open(arguments.registers) if line.strip() and not line.startswith("#")]
registers = [fields[0] for fields in listed]
whole = {fields[0] for fields in listed if fields[1:] == ["whole"]}
new = Netlist(arguments.eco_synth, OUTPUTS)
released = Netlist(arguments.released, OUTPUTS)
seed_of, check_of = seeds(1), seeds(2)
new_values, released_values = Simulator(new, seed_of), Simulator(released, seed_of)
new_check, released_check = Simulator(new, check_of), Simulator(released, check_of)

# Every released net driven by a gate, by its values. The changed registers' own data nets are left
# out, since they carry the old function.
cut = {released.instances[register][1]["D"] for register in registers}
by_value = defaultdict(list)
for net, (name, pin) in released.drivers.items():
    if net in cut or released.master(name) == "sg13g2_antennanp":
        continue
    value = released_values.value(net)
    if value not in (0, MASK):
        by_value[value].append(net)


# DEPTH
# Gates between a net and the registers, macros and ports; a buffer counts as no gate, so that a
# released net's buffered copy can stand in where the net itself has no load to spare. A released net can stand in for a new one
# only if it is no deeper: the first cut of the cones took the released decode of a counter's clear,
# 15 gates deep and built to enter the last gate of the old counter, as the head of the new counter's
# 13-gate chain, and missed setup by 3.6 ns at placement. Two gates more still missed by 0.8 ns.
def depths(netlist):
    found = {}

    def depth(net):
        pending = [net]
        while pending:
            net = pending[-1]
            if net in found:
                pending.pop()
                continue
            driver = netlist.drivers.get(net)
            if not driver or not netlist.is_gate(driver[0]):
                found[net] = 0
                pending.pop()
                continue
            name, _ = driver
            inputs = [other for pin, other in netlist.instances[name][1].items() if not is_output(netlist, name, pin)]
            missing = [other for other in inputs if other not in found]
            if missing:
                pending.extend(missing)
                continue
            step = 0 if netlist.master(name).startswith("sg13g2_buf") else 1
            found[net] = step + max((found[other] for other in inputs), default=0)
            pending.pop()
        return found[net]
    return depth


new_depth, released_depth = depths(new), depths(released)


refused = set()


def match(net):
    value = new_values.value(net)
    for wanted, kind in ((value, "pin"), (MASK ^ value, "inverted")):
        candidates = [other for other in by_value.get(wanted, [])
                      if released_depth(other) <= new_depth(net) and (net, other) not in refused]
        if candidates:
            other = min(candidates, key=released_depth)
            name, pin = released.drivers[other]
            return (kind, name, pin)
    return None


# PROOF
# Simulated equality is not enough: in record_eco1b a net of DROP_QUEUE's cone matched a released net on
# both pattern sets and was not equal. Every match is therefore proved before it is used. Both cones are
# written as one combinational Verilog module over the shared registers, latches, macros and ports, with
# scan_en at 0 as in the simulation, and Yosys's SAT solver proves each pair's difference to be 0. A
# proof that fails or runs out of time refuses the match.
PROOF_TIMEOUT = 120


def verilog_function(text):
    out, previous = [], None
    for token in re.findall(r"\w+|[!*+^()]", text):
        if previous is not None and (previous == ")" or re.match(r"\w", previous)) and (token in "(!" or re.match(r"\w", token)):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")", "0": "1'b0", "1": "1'b1"}.get(
            token, "{" + token + "}" if re.match(r"\w", token) else token))
        previous = token
    return " ".join(out)


class Miter:
    def __init__(self):
        self.inputs, self.lines, self.signals, self.outputs = {}, [], {}, []

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def signal(self, netlist, side, net):
        pending = [net]
        while pending:
            net = pending[-1]
            if (side, net) in self.signals:
                pending.pop()
                continue
            result = None
            if net in netlist.inputs:
                result = "1'b0" if net == "scan_en" else self.input(("port", net))
            elif net not in netlist.drivers:
                result = self.input(("floating", net))
            else:
                name, pin = netlist.drivers[net]
                master, pins = netlist.instances[name]
                function = FUNCTIONS.get((master, re.sub(r"\[.*", "", pin)))
                if master.startswith(SEQUENTIAL) and not master.startswith("sg13g2_tie") or function is None:
                    if function == "IQN":
                        result = "~" + self.input(("state", name, "IQ"))
                    elif function in (None, "IQ"):
                        result = self.input(("state", name, pin if not function else function))
                    else:
                        sys.exit(f"eco_cones: no proof model for {master} pin {pin} ({function})")
                else:
                    inputs = {other_pin: other for other_pin, other in pins.items() if not is_output(netlist, name, other_pin)}
                    missing = [other for other in inputs.values() if (side, other) not in self.signals]
                    if missing:
                        pending.extend(missing)
                        continue
                    wire = f"w{len(self.lines)}"
                    expression = verilog_function(function).format(**{pin: self.signals[(side, other)] for pin, other in inputs.items()})
                    self.lines.append(f"  wire {wire} = {expression};")
                    result = wire
            self.signals[(side, net)] = result
            pending.pop()
        return self.signals[(side, net)]

    def pair(self, new_net, released_net, inverted):
        left = self.signal(new, "new", new_net)
        right = self.signal(released, "released", released_net)
        output = f"m{len(self.outputs)}"
        self.lines.append(f"  // {output}: new {new_net}, released {released_net}{', inverted' if inverted else ''}")
        self.lines.append(f"  assign {output} = {left} ^ {right}{' ^ 1' if inverted else ''};")
        self.outputs.append(output)
        return output


def prove(pairs, folder, run):
    """Proves each (new net, released net, kind); returns the pairs that were not proved equal."""
    if not pairs:
        return set()
    base = f"eco_miter_{run}"
    miter = Miter()
    outputs = [miter.pair(net, other, kind == "inverted") for net, other, kind in pairs]
    with open(f"{folder}/{base}.v", "w") as file:
        file.write("module eco_miter(" + ", ".join(list(miter.inputs.values()) + miter.outputs) + ");\n")
        file.write("".join(f"  input {name};  // {' '.join(key)}\n" for key, name in miter.inputs.items()))
        file.write("".join(f"  output {name};\n" for name in miter.outputs))
        file.write("\n".join(miter.lines) + "\nendmodule\n")
    with open(f"{folder}/{base}.ys", "w") as file:
        file.write(f"read_verilog {base}.v\nhierarchy -top eco_miter\n")
        for output in outputs:
            file.write(f"log PROOF {output}\nsat -prove {output} 0 -timeout {PROOF_TIMEOUT}\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{base}.log", f"{base}.ys"], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"eco_cones: the proof run failed (see {folder}/{base}.log): {result.stderr[-500:]}")
    verdicts = {}
    current = None
    for line in open(f"{folder}/{base}.log"):
        if found := re.match(r"PROOF (m\d+)", line):
            current = found[1]
        elif "SAT proof finished - no model found: SUCCESS!" in line and current:
            verdicts[current] = True
        elif ("model found: FAIL!" in line or "TIMEOUT" in line) and current:
            verdicts[current] = False
    unknown = [output for output in outputs if output not in verdicts]
    if unknown:
        sys.exit(f"eco_cones: no verdict for {len(unknown)} proofs (first {unknown[0]}); see {folder}/{base}.log")
    return {(net, other) for (net, other, kind), output in zip(pairs, outputs) if not verdicts[output]}


# CUTS
# A match must hold again on a second, independent set of patterns, then leave the released net a load
# to spare under the library's fanout limit of 8 (the ECO adds one buffer to it), and then be proved.
# Any that fails is refused and the cones are cut again.
MAX_FANOUT = 8
proved = set()
for attempt in range(40):
    gates, leaves = {}, {}
    for register in sorted(registers, key=lambda name: name not in whole):
        if register not in new.instances or register not in released.instances:
            sys.exit(f"eco_cones: register {register} is not in both netlists")
        cone(new, new.instances[register][1]["D"], gates, leaves, (lambda net: None) if register in whole else match)
    matches = [(net, released.instances[leaf[1]][1][leaf[2]], leaf[0]) for net, leaf in leaves.items()
               if leaf[0] in ("pin", "inverted")]
    wrong = set()
    for net, other, kind in matches:
        expected = new_check.value(net) ^ (MASK if kind == "inverted" else 0)
        if released_check.value(other) != expected:
            wrong.add((net, other))
    print(f"eco_cones: cut {attempt + 1}, {len(wrong)} matches refused on the second patterns")
    if wrong:
        refused |= wrong
        continue
    read = {released.instances[name][1][pin] for kind, name, pin in (leaf for leaf in leaves.values() if leaf[0] in ("pin", "inverted"))}
    removed = swept(released, registers, read)
    full = {other for other in read if len([load for load, _ in released.loads[other] if load not in removed]) + 1 > MAX_FANOUT}
    # A register's own output that a cone reads where no buffered copy of it has a load to spare is
    # refused once and then taken as it is; it is listed below.
    crowded = {(net, other) for net, other, kind in matches if other in full} - refused
    print(f"eco_cones: cut {attempt + 1}, {len(crowded)} matches refused for fanout")
    if crowded:
        refused |= crowded
        continue
    wrong = prove([entry for entry in matches if entry not in proved], arguments.folder, attempt + 1)
    proved |= {entry for entry in matches if (entry[0], entry[1]) not in wrong}
    print(f"eco_cones: cut {attempt + 1}, {len(matches)} matches, {len(wrong)} refused by proof")
    if not wrong:
        break
    refused |= wrong
else:
    sys.exit("eco_cones: matches still refused after 40 cuts")
over = sorted(full)
print(f"eco_cones: {len(over)} released nets read by the cones have no load to spare: {' '.join(over)}")
# The edit list read by the ECO stage: gates with their masters and pins, the nets where the cones
# meet the released design, and each changed register's new data net.
with open(arguments.out, "w") as out:
    for name in sorted(gates.values()):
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

kinds = defaultdict(int)
for leaf in leaves.values():
    kinds[leaf[0]] += 1
print(f"eco_cones: {len(registers)} registers, {len(gates)} gates in their cones, {len(leaves)} nets where the cones "
      f"meet the released design ({kinds['pin']} equal to a released net, {kinds['inverted']} inverted, "
      f"{kinds['port']} ports, {kinds['tie']} constants)")
print(f"eco_cones: {len(removed)} released cells drive nothing once those registers are rewired "
      f"({sum(released.master(name) == 'sg13g2_antennanp' for name in removed)} antenna diodes among them)")

# The removed cells, as the sign-off configuration's [frozen] except list.
if arguments.frozen_except:
    with open(arguments.frozen_except, "w") as out:
        out.write("# Generated by 'make eco1-except' (flow/eco_cones.py): the released cells that the ECO removes.\n")
        out.write("[frozen]\nexcept = [\n")
        out.write("".join(f'  "{name}",\n' for name in sorted(removed)))
        out.write("]\n")
