#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py    Changed register cones between two netlists
# ==============================================================================
"""Compare the synthesized netlist of the released RTL with that of the
patched RTL, and write the edit that carries the change into the layout.

Registers, clock gates, SRAMs and pads keep their names through synthesis,
while gates and nets do not. The pins whose function the patch changes are
listed with it, and each of them, and every pin of a boundary cell that only
the patched netlist has, gets the cone of the patched netlist, copied gate
for gate. Every other input pin of a boundary cell is compared by random
simulation of its cone over boundary outputs, ports and constants, and a
difference there stops the script. Random stimuli rarely reach a condition
such as a counter at zero, so this check cannot show that a listed change is
complete; the proof of the final netlist against the patched RTL does.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def read_liberty(paths):
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    tree_pins = defaultdict(set)
    buses = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        bus = None
        for line in open(path, errors="replace"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = bus = None
                continue
            match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                bus = match.group(1)
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell:
                if pin is not None and bus is None:
                    directions[cell][pin] = match.group(1)
                elif bus is not None:
                    directions[cell][bus] = match.group(1)
                    pin = None
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin is not None and bus is None:
                functions[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*bus_type\s*:\s*"?(\w+)"?', line)
            if match and cell and bus:
                buses[cell][bus] = match.group(1)
                continue
            if cell and re.match(r'\s*(ff|latch)\s*\(|\s*clock_gating_integrated_cell\s*:|\s*statetable\s*\(', line):
                sequential.add(cell)
            if cell and pin is not None and re.match(r'\s*clock\s*:\s*"?true', line):
                tree_pins[cell].add(pin)
            match = re.match(r'\s*(clear|preset)\s*:\s*"([^"]*)"', line)
            if match and cell:
                tree_pins[cell].update(re.findall(r"\w+", match.group(2)))
    return directions, functions, sequential, tree_pins


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?'


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+", "", name)


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part for part in re.split(r",", expression[1:-1]) if part.strip()]
        return [clean(part) for part in parts]
    return [clean(expression)]


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, flags=re.M):
            for name in match.group(4).split(","):
                name = clean(name)
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)
        body = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", flags=re.M | re.S)
        for match in body.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if master not in directions and not master.startswith("sg13g2_IOPad"):
                raise SystemExit(f"eco_cones: no Liberty view of {master} in {path}")
            name = clean(match.group(2))
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                if not expression.strip():
                    continue
                bits = split_bits(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            self.cells[name] = master
            self.pins[name] = connections
        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            master = self.cells[name]
            for pin, net in connections.items():
                direction = directions[master].get(pin.split("[")[0], "input")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# ------------------------------------------------------------------------------
# Cone structure
# ------------------------------------------------------------------------------


class Structure:
    """Random simulation of cones, with equal stimuli in both netlists.

    Every boundary output, port and constant gets the same WIDTH random bits
    in both netlists, and every gate is evaluated bitwise from its Liberty
    function. Two pins with different values differ in function. Equal
    values are taken as equal functions; the proof of the final netlist
    against the patched RTL settles what this leaves open.
    """

    WIDTH = 512

    def __init__(self, directions, functions, sequential):
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.mask = (1 << self.WIDTH) - 1
        self.stimuli = {}
        self.compiled = {}

    def boundary(self, master, instance):
        # Kit cells instantiated in the RTL keep their names, as registers do;
        # synthesis names its own gates _N_.
        return master in self.sequential or not master.startswith("sg13g2_") \
            or master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_tie") \
            or re.fullmatch(r"_\d+_", instance) is None

    def constant(self, master):
        if master.startswith("sg13g2_tiehi"):
            return "C1"
        if master.startswith("sg13g2_tielo"):
            return "C0"
        return None

    def stimulus(self, key):
        if key not in self.stimuli:
            digest = hashlib.sha256(repr(key).encode()).digest()
            generator = random.Random(digest)
            self.stimuli[key] = generator.getrandbits(self.WIDTH)
        return self.stimuli[key]

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            text = self.functions[master].get(pin)
            if text is None:
                raise SystemExit(f"eco_cones: {master}/{pin} has no Liberty function")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[(master, pin)] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[(master, pin)]

    def signature(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = self.mask
        elif net not in netlist.driver:
            value = self.stimulus(("P", net))
        else:
            instance, pin = netlist.driver[net]
            master = netlist.cells[instance]
            if self.constant(master):
                value = self.mask if self.constant(master) == "C1" else 0
            elif self.boundary(master, instance):
                value = self.stimulus(("B", instance, pin))
            else:
                values = {}
                for input_pin, input_net in netlist.pins[instance].items():
                    if self.directions[master].get(input_pin) != "output":
                        values[input_pin] = self.signature(netlist, input_net, memo)
                value = eval(self.function(master, pin), {}, values) & self.mask
        memo[net] = value
        return value


class BiasedStructure(Structure):
    """Random simulation with each input at one with probability 1/2, 1/8
    and 7/8 in three parts of the word, so that conditions on many inputs
    at once, such as a count at zero, are reached too."""

    PART = 512
    WIDTH = 3 * PART

    def stimulus(self, key):
        if key not in self.stimuli:
            digest = hashlib.sha256(repr(key).encode()).digest()
            generator = random.Random(digest)
            words = [generator.getrandbits(self.PART) for _ in range(7)]
            rare = words[1] & words[2] & words[3]
            common = words[4] | words[5] | words[6]
            self.stimuli[key] = words[0] | (rare << self.PART) | (common << (2 * self.PART))
        return self.stimuli[key]


def cone(netlist, structure, net, gates, reused=None):
    """Gates of the patched netlist in the fan-in cone of net, stopping at
    nets that the layout already carries (reused)."""
    stack = [net]
    while stack:
        current = stack.pop()
        if current not in netlist.driver:
            continue
        if reused is not None and current in reused:
            continue
        instance, _ = netlist.driver[current]
        master = netlist.cells[instance]
        if structure.boundary(master, instance) or instance in gates:
            continue
        gates.add(instance)
        for pin, input_net in netlist.pins[instance].items():
            if structure.directions[master].get(pin) != "output":
                stack.append(input_net)


# ------------------------------------------------------------------------------
# Edit file
# ------------------------------------------------------------------------------


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--edit", required=True, help="Tcl edit file to write")
    parser.add_argument("--report", required=True, help="summary to write")
    parser.add_argument("--scan-master", action="append", default=[],
                        help="FLOP=SCANFLOP, the scan twin that the layout uses")
    parser.add_argument("--reuse", help="file of the layout's net names: take values that they carry")
    parser.add_argument("--reuse-margin", type=int, default=32,
                        help="fewest ones and zeros of a value's random signature for it to be taken")
    parser.add_argument("--changed", required=True,
                        help="file of INSTANCE/PIN names whose function the patch changes, * as wildcard")
    arguments = parser.parse_args()

    directions, functions, sequential, tree_pins = read_liberty(arguments.lib)
    structure = Structure(directions, functions, sequential)
    released = Netlist(arguments.released, directions)
    patched = Netlist(arguments.patched, directions)
    scan_masters = dict(item.split("=", 1) for item in arguments.scan_master)

    patterns = [line.split("#")[0].strip() for line in open(arguments.changed)]
    patterns = [pattern for pattern in patterns if pattern]

    def matches(name, pattern):
        return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None

    released_memo = {}
    patched_memo = {}
    changed = []
    differing = []
    added = []
    for instance in sorted(patched.cells):
        master = patched.cells[instance]
        if not structure.boundary(master, instance) or structure.constant(master):
            continue
        if instance not in released.cells:
            added.append(instance)
            continue
        if released.cells[instance] != master:
            raise SystemExit(f"eco_cones: {instance} is {released.cells[instance]} in the released "
                             f"netlist and {master} in the patched one")
        for pin, net in sorted(patched.pins[instance].items()):
            if directions[master].get(pin.split("[")[0]) == "output":
                continue
            old_net = released.pins[instance].get(pin)
            new_signature = structure.signature(patched, net, patched_memo)
            old_signature = None if old_net is None else structure.signature(released, old_net, released_memo)
            listed = any(matches(f"{instance}/{pin}", pattern) for pattern in patterns)
            if listed:
                changed.append((instance, pin))
            elif new_signature != old_signature:
                differing.append((instance, pin))
    if differing:
        for instance, pin in differing[:20]:
            print(f"eco_cones: {instance}/{pin} differs in simulation but is not listed as changed")
        raise SystemExit(f"eco_cones: {len(differing)} pins differ outside the listed change")
    unmatched = [pattern for pattern in patterns
                 if not any(matches(f"{instance}/{pin}", pattern) for instance, pin in changed)]
    if unmatched:
        raise SystemExit(f"eco_cones: no pin matches {' '.join(unmatched)}")
    removed = sorted(instance for instance, master in released.cells.items()
                     if structure.boundary(master, instance) and not structure.constant(master)
                     and instance not in patched.cells)

    # With --reuse, a net of the patched cones whose value a gate net of the
    # released netlist already carries in the layout is taken from there, and
    # its cone is not copied. Values seen as nearly constant in the random
    # runs are never matched, since a rare condition could pass for another.
    reused = None
    if arguments.reuse:
        layout_nets = set(line.strip() for line in open(arguments.reuse) if line.strip())
        biased = BiasedStructure(directions, functions, sequential)
        biased_released = {}
        biased_patched = {}
        carriers = {}
        for net in sorted(released.driver):
            instance, _ = released.driver[net]
            master = released.cells[instance]
            if structure.boundary(master, instance) or structure.constant(master) or net not in layout_nets:
                continue
            carriers.setdefault(biased.signature(released, net, biased_released), net)
        reused = {}
        # The changed pins' own nets differ by definition and are always built.
        roots = set(patched.pins[instance][pin] for instance, pin in changed)
        stack = list(roots)
        for instance in added:
            for pin, net in patched.pins[instance].items():
                direction = directions[patched.cells[instance]].get(pin.split("[")[0])
                if direction != "output" and pin not in tree_pins[patched.cells[instance]]:
                    stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in patched.driver:
                continue
            seen.add(net)
            instance, _ = patched.driver[net]
            master = patched.cells[instance]
            if structure.boundary(master, instance):
                continue
            signature = biased.signature(patched, net, biased_patched)
            parts = [(signature >> (part * biased.PART)) & ((1 << biased.PART) - 1) for part in range(3)]
            spread = min(min(bin(part).count("1"), biased.PART - bin(part).count("1")) for part in parts[:1])
            if net not in roots and signature in carriers and spread >= arguments.reuse_margin:
                reused[net] = carriers[signature]
                continue
            for input_pin, input_net in patched.pins[instance].items():
                if directions[master].get(input_pin) != "output":
                    stack.append(input_net)

    # Gates to copy: the cones of changed pins and of every input of an added cell
    gates = set()
    for instance, pin in changed:
        cone(patched, structure, patched.pins[instance][pin], gates, reused)
    # The clock and reset pins of an added register join the layout's trees at
    # their roots' nearest leaves, so only the root is looked up.
    def tree_root(net):
        while net in patched.driver:
            instance, pin = patched.driver[net]
            if not patched.cells[instance].startswith("sg13g2_buf_") or not re.fullmatch(r"_\d+_", instance):
                return instance, pin
            net = patched.pins[instance]["A"]
        raise SystemExit(f"eco_cones: the tree net {net} has no driving cell")

    attached = []
    for instance in added:
        master = patched.cells[instance]
        for pin, net in patched.pins[instance].items():
            if directions[master].get(pin.split("[")[0]) == "output":
                continue
            if pin in tree_pins[master]:
                attached.append((instance, pin) + tree_root(net))
            else:
                cone(patched, structure, net, gates, reused)

    # New names: gates and nets of the copy carry an eco_ prefix
    gate_names = {gate: f"eco_cell_{index}" for index, gate in enumerate(sorted(gates))}
    net_names = {}
    for gate in sorted(gates):
        for pin, net in patched.pins[gate].items():
            if directions[patched.cells[gate]].get(pin) == "output":
                net_names[net] = f"eco_net_{len(net_names)}"
    for instance in added:
        for pin, net in patched.pins[instance].items():
            if directions[patched.cells[instance]].get(pin.split("[")[0]) == "output":
                net_names.setdefault(net, f"eco_net_{len(net_names)}")

    def reference(net):
        if net in ("1'b0", "1'h0"):
            return "C 0"
        if net in ("1'b1", "1'h1"):
            return "C 1"
        if net in net_names:
            return f"N {net_names[net]}"
        if reused and net in reused:
            return f"R {tcl(reused[net])}"
        if net not in patched.driver:
            return f"P {tcl(net)}"
        instance, pin = patched.driver[net]
        master = patched.cells[instance]
        constant = structure.constant(master)
        if constant:
            return f"C {constant[1]}"
        return f"B {tcl(instance)} {pin}"

    lines = ["# Written by scripts/eco_cones.py: the layout edit of the patched RTL", ""]
    lines.append("# Added boundary cells")
    for instance in added:
        master = patched.cells[instance]
        lines.append(f"eco_add_cell {tcl(instance)} {scan_masters.get(master, master)} 1")
    lines.append("")
    lines.append("# Copied gates")
    for gate in sorted(gates):
        lines.append(f"eco_add_cell {gate_names[gate]} {patched.cells[gate]} 0")
    lines.append("")
    lines.append("# Nets of the copy")
    for net, name in net_names.items():
        lines.append(f"eco_add_net {name}")
    lines.append("")
    lines.append("# Connections of added cells and copied gates")
    for instance in added:
        for pin, net in sorted(patched.pins[instance].items()):
            if pin not in tree_pins[patched.cells[instance]]:
                lines.append(f"eco_connect {tcl(instance)} {pin} {reference(net)}")
    lines.append("")
    lines.append("# Clock and reset pins of added cells, to the nearest leaf of each root")
    for instance, pin, root, root_pin in attached:
        lines.append(f"eco_attach {tcl(instance)} {pin} {tcl(root)} {root_pin}")
    for gate in sorted(gates):
        for pin, net in sorted(patched.pins[gate].items()):
            lines.append(f"eco_connect {gate_names[gate]} {pin} {reference(net)}")
    lines.append("")
    lines.append("# Changed pins of released cells")
    for instance, pin in changed:
        lines.append(f"eco_reconnect {tcl(instance)} {pin} {reference(patched.pins[instance][pin])}")
    lines.append("")
    for instance in removed:
        lines.append(f"eco_remove_cell {tcl(instance)}")
    open(arguments.edit, "w").write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for gate in gates:
        masters[patched.cells[gate]] += 1
    report = [
        f"released netlist  {arguments.released}",
        f"patched netlist   {arguments.patched}",
        f"cells released    {len(released.cells)}",
        f"cells patched     {len(patched.cells)}",
        f"changed pins      {len(changed)}",
        f"added registers   {len(added)}",
        f"removed registers {len(removed)}",
        f"copied gates      {len(gates)}",
        "",
    ]
    if reused is not None:
        report.insert(-1, f"reused nets       {len(set(reused.values()))}")
        report += [f"reused   {net} for {patched_net}" for patched_net, net in sorted(reused.items())
                   if any(patched_net in patched.pins[gate].values() for gate in gates)
                   or any(patched.pins[instance][pin] == patched_net for instance, pin in changed)]
    report += [f"changed  {instance}/{pin}" for instance, pin in changed]
    report += [f"added    {instance} {patched.cells[instance]}" for instance in added]
    report += [f"attached {instance}/{pin} to the tree of {root}/{root_pin}" for instance, pin, root, root_pin in attached]
    report += [f"removed  {instance}" for instance in removed]
    report += [f"gates    {master} {count}" for master, count in sorted(masters.items())]
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:9]))


if __name__ == "__main__":
    main()
