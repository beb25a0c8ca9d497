#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py    Sign-off power split by class, domain and unit
# ==============================================================================

import argparse
import collections
import csv
import json
import os
import re
import sys
import time

CLASSES = ("clock buffers and inverters", "clock gates", "registers behind a gate",
           "registers clocked every cycle", "SRAMs", "logic", "pads")
DOMAINS = ("CLK", "CLK2", "CLK4", "none", "n/a")

# Clock roots
ROOT_PINS = {("pad_clk/u_cell", "p2c"): "CLK"}
ROOT_REGISTERS = {"u_core/u_clkgen/div_count[0]": "CLK2",
                  "u_core/u_clkgen/div_count[1]": "CLK4"}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

SRAM = re.compile(r"RM_IHPSG13_")
PAD = re.compile(r"sg13g2_IOPad|bondpad_|sg13g2_Filler\d+$|sg13g2_Corner$")
PAD_PHYSICAL = re.compile(r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$|sg13g2_Filler\d+$|sg13g2_Corner$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna)\w*$")
GATE = re.compile(r"sg13g2_s?lgcp_")
FLOP = re.compile(r"sg13g2_s?df\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w+$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
MUX = re.compile(r"sg13g2_mux2_")
STANDARD = re.compile(r"sg13g2_\w+$")

SEARCH_LEVELS = 16
SEARCH_CELLS = 20000


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} line 1 is not the expected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} is not understood: {line.strip()[:80]}")
            try:
                values = tuple(float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.strip()[:80]}")
            if fields[0] in rows:
                fail(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], values, fields[5])
    if not rows:
        fail(f"{path} holds no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as source:
        lines = source.read().splitlines()

    # The file ends in a Tcl block that applies the values. Only its braces are
    # checked, so that a block cut short still fails.
    block_start = None
    for number, line in enumerate(lines, 1):
        if block_start is not None:
            continue
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number} is not understood: {line[:80]}")
            continue
        if line.startswith("foreach "):
            block_start = number
            continue
        fail(f"{path} line {number} is not understood: {line[:80]}")
    if block_start is not None:
        block = "\n".join(lines[block_start - 1:])
        if block.count("{") != block.count("}") or not block.rstrip().endswith("}"):
            fail(f"{path} line {block_start} opens a block that does not close")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self):
        self.top = None
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()


def pin_is_output(master, pin):
    if master.startswith("sg13g2_IOPad"):
        return pin == "p2c"
    if SRAM.match(master):
        return pin.startswith("A_DOUT")
    return pin in OUTPUT_PINS


def pin_is_port_side(master, pin):
    return (master.startswith("sg13g2_IOPad") or master.startswith("bondpad_")) and pin in ("pad", "padres")


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def where():
        # Line of the token at the current position, found again on failure only
        count = 0
        for match in TOKEN.finditer(text):
            if match.group().startswith(("//", "/*")):
                continue
            if count == position:
                line = text.count("\n", 0, match.start()) + 1
                return f"{path} line {line}"
            count += 1
        return f"{path} at its end"

    def bad(what):
        fail(f"{where()} is not understood ({what})")

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        token = peek()
        if not token or (expected is not None and token != expected):
            bad(f"expected {expected or 'more text'}, found {token or 'the end'}")
        position += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if re.match(r"[A-Za-z_][\w$]*$", token):
            return token
        bad(f"expected a name, found {token}")

    def number():
        token = take()
        if not token.isdigit():
            bad(f"expected a number, found {token}")
        return int(token)

    def bits(first, last):
        step = -1 if first > last else 1
        return range(first, last + step, step)

    widths = {}

    def reference():
        token = peek()
        if re.match(r"\d+'", token):
            take()
            return [None]
        name = identifier()
        if peek() != "[":
            width = widths.get(name)
            return [name] if width is None else [f"{name}[{bit}]" for bit in width]
        take("[")
        first = number()
        last = first
        if peek() == ":":
            take(":")
            last = number()
        take("]")
        return [f"{name}[{bit}]" for bit in bits(first, last)]

    def expression():
        if peek() == ")":
            return []
        if peek() == "{":
            take("{")
            nets = reference()
            while peek() == ",":
                take(",")
                nets += reference()
            take("}")
            return nets
        return reference()

    def declaration(kind):
        width = None
        if peek() == "[":
            take("[")
            first = number()
            take(":")
            last = number()
            take("]")
            width = list(bits(first, last))
        while True:
            name = identifier()
            if width is not None:
                widths[name] = width
            names = [name] if width is None else [f"{name}[{bit}]" for bit in width]
            if kind == "input":
                netlist.inputs.update(names)
            elif kind == "output":
                netlist.outputs.update(names)
            if peek() != ",":
                break
            take(",")
        take(";")

    def instance(master):
        name = identifier()
        if name in netlist.masters:
            bad(f"instance {name} appears twice")
        take("(")
        pins = []
        while peek() != ")":
            take(".")
            pin = identifier()
            take("(")
            nets = expression()
            take(")")
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins += [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.masters[name] = master
        netlist.pins[name] = pins

    take("module")
    netlist.top = identifier()
    take("(")
    while peek() != ")":
        identifier()
        if peek() == ",":
            take(",")
    take(")")
    take(";")
    while True:
        token = peek()
        if token == "endmodule":
            take()
            break
        if token in ("input", "output", "inout", "wire"):
            take()
            declaration(token)
        elif token and (token.startswith("\\") or re.match(r"[A-Za-z_][\w$]*$", token)) \
                and token not in ("assign", "module", "reg", "supply0", "supply1"):
            instance(identifier())
        else:
            bad(f"unexpected {token or 'end of file'}")
    if position != len(tokens):
        bad("text after endmodule")

    # Connectivity
    for port in netlist.inputs:
        netlist.drivers[port] = ("", port)
    for name, master in netlist.masters.items():
        for pin, net in netlist.pins[name]:
            if net is None or pin_is_port_side(master, pin):
                continue
            if pin_is_output(master, pin):
                if net in netlist.drivers:
                    fail(f"net {net} has two drivers, {netlist.drivers[net][0]} and {name}")
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def read_report(path):
    try:
        with open(path) as source:
            report = json.load(source)
        return float(report["figures"]["power_mw"]), report
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} holds no power_mw figure ({error})")


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

def register_base(name):
    return re.sub(r"\$_\w+$", "", name)


def unit_of_name(name):
    """The unit that an instance or net name carries, else None."""
    if name.startswith("spare_"):
        return "spares"
    parts = name.split("/")
    if len(parts) < 2:
        return None
    if parts[0] == "u_core":
        return "u_core/" + parts[1] if len(parts) > 2 else "u_core"
    return "chip top"


def group_name(name, unit):
    spare = re.match(r"spare_\d+_\d+_(\w+?)_\d+$", name)
    if spare:
        return spare.group(1)
    base = register_base(name)
    if unit.startswith("u_core/") and base.startswith(unit + "/"):
        base = base[len(unit) + 1:]
    return re.sub(r"\[\d+\]", "", base)


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

class Clocks:
    def __init__(self, netlist, activity):
        self.netlist = netlist
        self.activity = activity
        self.memo = {}

    def probability(self, instance, pin):
        key = f"{instance.replace('/', '.')}.{pin}"
        if key not in self.activity:
            fail(f"no activity for pin {instance}/{pin}")
        return self.activity[key][1]

    def input_net(self, instance, pin):
        for name, net in self.netlist.pins[instance]:
            if name == pin:
                return net
        return None

    def step(self, instance, master):
        """Input net a clock passes through in functional mode, and whether a gate."""
        if GATE.match(master):
            return self.input_net(instance, "CLK"), True
        if MUX.match(master):
            pin = "A1" if self.probability(instance, "S") >= 0.5 else "A0"
            return self.input_net(instance, pin), False
        if BUFFER.match(master):
            return self.input_net(instance, "A"), False
        return None, False

    def root(self, instance, pin):
        if (instance, pin) in ROOT_PINS:
            return ROOT_PINS[(instance, pin)]
        return ROOT_REGISTERS.get(register_base(instance)) if pin in ("Q", "Q_N") else None

    def trace(self, net):
        """Domain reached backwards from a net, and whether through a clock gate."""
        path = []
        seen = set()
        result = (None, False)
        while net is not None:
            if net in self.memo:
                result = self.memo[net]
                break
            if net in seen:
                break
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None or not driver[0]:
                break
            instance, pin = driver
            domain = self.root(instance, pin)
            if domain:
                result = (domain, False)
                break
            upstream, gated = self.step(instance, self.netlist.masters[instance])
            if upstream is None:
                break
            path.append((net, gated))
            net = upstream
        domain, gated = result
        for step_net, step_gated in reversed(path):
            gated = gated or step_gated
            self.memo[step_net] = (domain, gated)
        if net is not None and net not in self.memo:
            self.memo[net] = result
        return self.memo[path[0][0]] if path else result

    def network(self, sink_nets):
        """Buffers, inverters and muxes between a root and a clock pin, test paths included."""
        cells = set()
        stack = list(sink_nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None or not driver[0]:
                continue
            instance = driver[0]
            master = self.netlist.masters[instance]
            if GATE.match(master):
                stack.append(self.input_net(instance, "CLK"))
            elif MUX.match(master):
                stack += [self.input_net(instance, "A0"), self.input_net(instance, "A1")]
                cells.add(instance)
            elif BUFFER.match(master):
                stack.append(self.input_net(instance, "A"))
                cells.add(instance)
        return {cell for cell in cells if self.trace(self.output_net(cell))[0]}

    def output_net(self, instance):
        master = self.netlist.masters[instance]
        for pin, net in self.netlist.pins[instance]:
            if pin_is_output(master, pin):
                return net
        return None


# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------

def clock_pin(netlist, instance):
    pins = dict(netlist.pins[instance])
    for pin in ("CLK", "A_CLK", "GATE", "GATE_N"):
        if pin in pins:
            return pin, pins[pin]
    return None, None


def breakdown(power, activity, netlist, power_mw):
    masters = netlist.masters

    # Every row of the power result placed in the netlist
    physical_only = 0
    for name, (cell, _, _) in power.items():
        if name in masters:
            if masters[name] != cell:
                fail(f"instance {name} is {cell} in the power result, {masters[name]} in the netlist")
        elif PHYSICAL.match(cell) or PAD_PHYSICAL.match(cell):
            physical_only += 1
        else:
            fail(f"instance {name} of the power result is not in the netlist")
    unpowered = sorted(name for name in masters if name not in power)

    # Totals
    total_mw = sum(values[3] for _, values, _ in power.values()) * 1e3
    if abs(total_mw - power_mw) > 0.01:
        fail(f"the instances sum to {total_mw:.4f} mW, the run's power_mw is {power_mw:.4f} mW")

    # Clock tracing
    clocks = Clocks(netlist, activity)
    for (instance, pin) in ROOT_PINS:
        if instance not in masters:
            fail(f"clock root {instance}/{pin} is not in the netlist")
    for register in ROOT_REGISTERS:
        if not any(register_base(name) == register for name in masters):
            fail(f"clock root register {register} is not in the netlist")

    sequential = {}
    for name, master in masters.items():
        if FLOP.match(master) or LATCH.match(master) or GATE.match(master) or SRAM.match(master):
            pin, net = clock_pin(netlist, name)
            if pin is None:
                fail(f"{master} {name} has no clock pin")
            sequential[name] = (pin, net)
    sink_nets = [net for _, net in sequential.values()]
    for name, master in masters.items():
        if master.startswith("sg13g2_IOPad"):
            sink_nets += [net for pin, net in netlist.pins[name] if pin == "c2p"]
    sink_nets += list(netlist.outputs)
    clock_tree = clocks.network(sink_nets)

    # Class and domain
    classes = {}
    domains = {}
    physical = set()
    for name in power:
        cell = power[name][0]
        master = masters.get(name, cell)
        if SRAM.match(master):
            classes[name] = "SRAMs"
            domains[name] = clocks.trace(sequential[name][1])[0] or "none"
        elif PAD.match(master) or PAD_PHYSICAL.match(master):
            classes[name] = "pads"
            domains[name] = "n/a"
        elif PHYSICAL.match(master):
            classes[name] = "logic"
            domains[name] = "n/a"
            physical.add(name)
        elif GATE.match(master):
            classes[name] = "clock gates"
            domains[name] = clocks.trace(sequential[name][1])[0] or "none"
        elif FLOP.match(master) or LATCH.match(master):
            domain, gated = clocks.trace(sequential[name][1])
            classes[name] = "registers behind a gate" if gated else "registers clocked every cycle"
            domains[name] = domain or "none"
        elif name in clock_tree:
            classes[name] = "clock buffers and inverters"
            domains[name] = clocks.trace(clocks.output_net(name))[0]
        elif STANDARD.match(master):
            classes[name] = "logic"
            domains[name] = "n/a"
        else:
            fail(f"cell {master} of instance {name} is of no known kind")

    # Units by name, then the rules for the rest
    units = {}
    by_rule = collections.Counter()
    for name in power:
        if classes[name] == "pads":
            units[name] = "pads"
        elif name in physical and not name.startswith("spare_"):
            units[name] = "chip top"
        else:
            unit = unit_of_name(name)
            if unit:
                units[name] = unit

    sink_units = {}

    def reached(cell):
        if cell in sink_units:
            return sink_units[cell]
        counts = collections.Counter()
        for load, pin in netlist.loads.get(clocks.output_net(cell), ()):
            master = masters[load]
            if load in clock_tree or (GATE.match(master) and pin == "CLK"):
                counts.update(reached(load))
            elif load in sequential and pin == sequential[load][0]:
                counts[units.get(load) or "unassigned"] += 1
            elif master.startswith("sg13g2_IOPad"):
                counts["chip top"] += 1
        if clocks.output_net(cell) in netlist.outputs:
            counts["chip top"] += 1
        sink_units[cell] = counts
        return counts

    def majority(counts):
        best = max(counts.values()) if counts else 0
        leaders = [unit for unit, count in counts.items() if count == best]
        return leaders[0] if len(leaders) == 1 else None

    sys.setrecursionlimit(100000)
    for name in sorted(clock_tree):
        if name not in units:
            units[name] = majority(reached(name)) or "unassigned"
            by_rule["clock tree majority" if units[name] != "unassigned" else "clock tree unassigned"] += 1

    def endpoints(net):
        counts = collections.Counter()
        frontier = [net]
        seen_nets = {net}
        cells = 0
        for _ in range(SEARCH_LEVELS):
            following = []
            for current in frontier:
                if current in netlist.outputs:
                    counts["chip top"] += 1
                for load, pin in netlist.loads.get(current, ()):
                    master = masters[load]
                    if load in sequential or load in clock_tree:
                        counts[units.get(load, "unassigned")] += 1
                    elif master.startswith("sg13g2_IOPad"):
                        counts["chip top"] += 1
                    elif STANDARD.match(master) and not PHYSICAL.match(master):
                        cells += 1
                        output = clocks.output_net(load)
                        if output is not None and output not in seen_nets:
                            seen_nets.add(output)
                            following.append(output)
            if counts or cells > SEARCH_CELLS or not following:
                break
            frontier = following
        return counts

    for name in power:
        if name in units:
            continue
        if classes[name] != "logic" or name not in masters:
            units[name] = "unassigned"
            continue
        output = clocks.output_net(name)
        unit = unit_of_name(output) if output else None
        if unit:
            by_rule["logic output net"] += 1
        elif output:
            counts = endpoints(output)
            unit = majority(counts)
            if unit:
                by_rule["logic forward search"] += 1
            elif counts:
                by_rule["logic tie"] += 1
        if not unit:
            unit = "unassigned"
            by_rule["logic unassigned"] += 1
        units[name] = unit

    # Clock frequencies from the roots
    frequencies = {}
    for (instance, pin), domain in ROOT_PINS.items():
        key = f"{instance.replace('/', '.')}.{pin}"
        if key not in activity:
            fail(f"no activity for clock root {instance}/{pin}")
        frequencies[domain] = activity[key][0] / 2
    for name in masters:
        domain = ROOT_REGISTERS.get(register_base(name))
        if domain:
            key = f"{name.replace('/', '.')}.Q"
            if key not in activity:
                fail(f"no activity for clock root {name}/Q")
            frequencies[domain] = activity[key][0] / 2
    for domain, frequency in frequencies.items():
        if frequency <= 0:
            fail(f"clock {domain} does not toggle in the activity")

    def toggles(instance, pin):
        key = f"{instance.replace('/', '.')}.{pin}"
        if key not in activity:
            fail(f"no activity for pin {instance}/{pin}")
        return activity[key]

    # Register groups
    groups = {}
    for name in power:
        if not classes[name].startswith("registers"):
            continue
        unit = units[name]
        key = (unit, group_name(name, unit))
        group = groups.setdefault(key, {"flops": 0, "gated": 0, "domains": set(), "clock": 0.0,
                                        "data": 0.0, "rated": 0, "power": 0.0})
        group["flops"] += 1
        group["gated"] += classes[name] == "registers behind a gate"
        group["domains"].add(domains[name])
        group["power"] += power[name][1][3]
        frequency = frequencies.get(domains[name])
        pins = dict(netlist.pins[name])
        if frequency:
            group["rated"] += 1
            group["clock"] += toggles(name, sequential[name][0])[0] / (2 * frequency)
            if "D" in pins:
                group["data"] += toggles(name, "D")[0] / frequency

    # SRAMs
    srams = []
    for name in sorted(power):
        if classes[name] != "SRAMs":
            continue
        frequency = frequencies.get(domains[name])
        pins = [pin for pin, _ in netlist.pins[name]]
        busy = sum(toggles(name, pin)[0] for pin in pins if re.match(r"A_(DIN|ADDR)\[", pin))
        srams.append({"name": name, "unit": units[name], "domain": domains[name],
                      "access": toggles(name, "A_MEN")[1], "write": toggles(name, "A_WEN")[1],
                      "read": toggles(name, "A_REN")[1],
                      "pins": busy / frequency if frequency else None,
                      "power": power[name][1][3]})

    by_class = collections.defaultdict(float)
    for name, key in classes.items():
        by_class[key] += power[name][1][3]
    class_sum = sum(by_class.values()) * 1e3
    if len(classes) != len(power) or abs(class_sum - power_mw) > 0.01:
        fail(f"the classes sum to {class_sum:.4f} mW, the run's power_mw is {power_mw:.4f} mW")

    return {"classes": classes, "domains": domains, "units": units, "physical": physical,
            "groups": groups, "srams": srams, "frequencies": frequencies, "by_rule": by_rule,
            "total_mw": class_sum, "physical_only": physical_only, "unpowered": unpowered}


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def table(rows, header):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}"


def write_outputs(run, power, result, report, rst_path, csv_path):
    classes = result["classes"]
    domains = result["domains"]
    units = result["units"]
    total = sum(values[3] for _, values, _ in power.values())

    # By class
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (_, values, _) in power.items():
        key = classes[name]
        entry = parts[key]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
    physical = [0, 0.0, 0.0, 0.0, 0.0]
    for name in result["physical"]:
        physical[0] += 1
        for index in range(4):
            physical[index + 1] += power[name][1][index]
    class_rows = []
    for key in CLASSES:
        entry = parts.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        class_rows.append([key, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                           share(entry[4], total)])
        if key == "logic" and physical[4] > 0:
            class_rows.append(["fill, tap, decap, antenna (in logic)", physical[0], mw(physical[1]),
                               mw(physical[2]), mw(physical[3]), mw(physical[4]), share(physical[4], total)])
    totals = [sum(entry[index] for entry in parts.values()) for index in range(5)]
    class_rows.append(["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]), "100.0"])

    # By domain
    domain_power = collections.defaultdict(lambda: collections.defaultdict(float))
    domain_count = collections.Counter()
    for name, (_, values, _) in power.items():
        domain_power[domains[name]][classes[name]] += values[3]
        if classes[name].startswith("registers"):
            domain_count[domains[name]] += 1
    domain_rows = []
    for domain in DOMAINS:
        if domain not in domain_power:
            continue
        entry = domain_power[domain]
        frequency = result["frequencies"].get(domain)
        registers = entry["registers behind a gate"] + entry["registers clocked every cycle"]
        other = entry["logic"] + entry["pads"]
        domain_rows.append([domain, f"{frequency / 1e6:.2f}" if frequency else "",
                            domain_count[domain], mw(entry["clock buffers and inverters"]),
                            mw(entry["clock gates"]), mw(registers), mw(entry["SRAMs"]), mw(other),
                            mw(sum(entry.values())), share(sum(entry.values()), total)])

    # By unit
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_count = collections.Counter()
    for name, (_, values, _) in power.items():
        unit_power[units[name]][classes[name]] += values[3]
        unit_count[units[name]] += 1
    unit_rows = []
    for unit in sorted(unit_power, key=lambda key: -sum(unit_power[key].values())):
        entry = unit_power[unit]
        registers = entry["registers behind a gate"] + entry["registers clocked every cycle"]
        unit_rows.append([unit, unit_count[unit], mw(entry["clock buffers and inverters"]),
                          mw(entry["clock gates"]), mw(registers), mw(entry["SRAMs"]),
                          mw(entry["logic"]), mw(entry["pads"]), mw(sum(entry.values())),
                          share(sum(entry.values()), total)])

    # Register groups
    group_rows = []
    ordered = sorted(result["groups"].items(), key=lambda item: -item[1]["power"])
    for (unit, base), group in ordered[:40]:
        gated = {0: "no", group["flops"]: "yes"}.get(group["gated"], f"{group['gated']} of {group['flops']}")
        domain = "/".join(sorted(group["domains"]))
        rated = group["rated"]
        group_rows.append([unit, base, group["flops"], gated, domain,
                           f"{group['clock'] / rated:.3f}" if rated else "",
                           f"{group['data'] / rated:.4f}" if rated else "", mw(group["power"])])

    sram_rows = [[sram["name"], sram["domain"], f"{sram['access']:.3f}", f"{sram['write']:.3f}",
                  f"{sram['read']:.3f}", f"{sram['pins']:.3f}" if sram["pins"] is not None else "",
                  mw(sram["power"])] for sram in result["srams"]]

    figures = report.get("figures", {})
    figure_rows = [[key, f"{figures[key]:.3f}"] for key in
                   ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "macro_power_mw", "pad_power_mw", "power_mw") if key in figures]

    by_rule = result["by_rule"]
    unassigned = unit_power.get("unassigned", {})
    unassigned_mw = sum(unassigned.values()) * 1e3 if unassigned else 0.0
    none_registers = domain_count.get("none", 0)

    placed = (f"Cells placed by rule: {by_rule['clock tree majority']} clock-tree cells by majority "
              f"({by_rule['clock tree unassigned']} unassigned), {by_rule['logic output net']} logic "
              f"cells by output net, {by_rule['logic forward search']} by forward search, and "
              f"{by_rule['logic unassigned']} unassigned ({by_rule['logic tie']} of them on a tie). "
              f"The unassigned cells draw {unassigned_mw:.3f} mW.")

    lines = []
    title = f"Power breakdown of {report.get('top', 'the chip')}"
    lines += [title, "=" * len(title), ""]
    lines.append(f"The sign-off power run {report.get('name', '')} in {run} totals "
                 f"{result['total_mw']:.3f} mW over {len(power)} instances, and its power_mw figure is "
                 f"{float(figures.get('power_mw', 0)):.3f} mW. Each instance is given one class, clock "
                 f"domain and unit below, and each table sums to that total.")
    lines += ["", "1. Rules", "--------", ""]
    lines += [
        "Clock roots are the core side of the CLK pad (CLK) and the divider registers "
        "div_count[0] (CLK2) and div_count[1] (CLK4) in u_clkgen. A clock pin is traced back "
        "through buffers, inverters, delay cells, clock gates and clock muxes (the input that "
        "the select's static probability picks) to the first root. A register, clock gate or "
        "SRAM with no root reached is in domain none.",
        "",
        "A clock buffer or inverter is every such cell met on the way back from a clock pin "
        "(both mux inputs, so the test clock paths too) whose own output reaches a root. "
        "A register behind a gate passes a clock gate on its functional clock path.",
        "",
        "The unit is taken from the instance name's hierarchy (u_core/u_NAME), pads and the pad "
        "ring are pads, names starting with spare_ are spares, and fill, tap, decap and antenna "
        "cells outside the spare clusters are chip top. A cell whose name carries no hierarchy is "
        "placed by one rule. A clock-tree cell takes the unit of most clock pins it reaches "
        "through the tree and clock gates. A logic cell takes the unit named by its output net "
        f"when that is hierarchical, else the unit of most registers, clock gates and SRAMs at "
        f"the nearest level reached forward through logic (at most {SEARCH_LEVELS} levels and "
        f"{SEARCH_CELLS} cells, an output pad counting as chip top), else unassigned. A tie "
        "between units leaves the cell unassigned.",
        "",
        placed,
        "",
        f"Of the power result's instances, {result['physical_only']} are physical-only cells "
        f"(fill, decap, tap, antenna, pad-ring filler, corner and supply pads) that the netlist "
        f"does not hold. " + (f"Netlist instances without a power row: {len(result['unpowered'])}."
                              if result["unpowered"] else "Every netlist instance has a power row."),
    ]
    if none_registers:
        lines += ["", f"{none_registers} registers reach no clock root."]

    lines += ["", "2. Power by class", "-----------------", ""]
    lines.append("The following table splits the total by class (mW).")
    lines += ["", table(class_rows, ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "%"]), ""]

    lines += ["3. Power by clock domain", "------------------------", ""]
    lines.append("The following table splits the total by clock domain (mW), with each clock's "
                 "frequency in MHz derived from its root's toggle rate.")
    lines += ["", table(domain_rows, ["Domain", "MHz", "Flops", "Clock tree", "Gates",
                                      "Registers", "SRAMs", "Logic, pads", "Total", "%"]), ""]

    lines += ["4. Power by unit", "----------------", ""]
    lines.append("The following table splits the total by unit (mW).")
    lines += ["", table(unit_rows, ["Unit", "Cells", "Clock tree", "Gates", "Registers", "SRAMs",
                                    "Logic", "Pads", "Total", "%"]), ""]

    lines += ["5. Register groups", "------------------", ""]
    lines.append("The following table lists the 40 register groups that draw most power. The clock "
                 "share is the fraction of the domain's cycles in which the clock pin rises, and the "
                 "D toggles are counted per cycle of the domain.")
    lines += ["", table(group_rows, ["Unit", "Register", "Flops", "Gated", "Domain", "Clock share",
                                     "D toggles", "mW"]), ""]

    lines += ["6. SRAMs", "--------", ""]
    lines.append("The following table gives each SRAM's access, write and read shares (static "
                 "probability of A_MEN, A_WEN and A_REN), the summed toggles of its A_DIN and A_ADDR "
                 "pins per clock cycle, and its power.")
    lines += ["", table(sram_rows, ["SRAM", "Domain", "Access", "Write", "Read", "Pin toggles", "mW"]), ""]

    lines += ["7. Sign-off groups", "------------------", ""]
    lines.append("The following table repeats the run's own power groups (mW) for comparison.")
    lines += ["", table(figure_rows, ["Figure", "mW"]), ""]

    with open(rst_path, "w") as output:
        output.write("\n".join(lines))

    with open(csv_path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["instance", "cell", "class", "domain", "unit", "total_w"])
        for name, (cell, _, total_text) in power.items():
            writer.writerow([name, cell, classes[name], domains[name], units[name], total_text])

    return class_rows, domain_rows, placed


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power run by class, domain and unit.")
    parser.add_argument("run", help="folder of the power run")
    parser.add_argument("--rst", help="breakdown.rst, by default in the run folder")
    parser.add_argument("--csv", help="breakdown.csv, by default in the run folder")
    arguments = parser.parse_args()

    started = time.time()
    paths = {"power": os.path.join(arguments.run, "power", "instances.tsv"),
             "activity": os.path.join(arguments.run, "activity", "activity.tcl"),
             "netlist": os.path.join(arguments.run, "layout", "final.v"),
             "report": os.path.join(arguments.run, "report.json")}
    try:
        for path in paths.values():
            if not os.path.isfile(path):
                fail(f"{path} is missing")
        power_mw, report = read_report(paths["report"])
        power = read_power(paths["power"])
        activity = read_activity(paths["activity"])
        netlist = read_netlist(paths["netlist"])
        result = breakdown(power, activity, netlist, power_mw)
        rst_path = arguments.rst or os.path.join(arguments.run, "breakdown.rst")
        csv_path = arguments.csv or os.path.join(arguments.run, "breakdown.csv")
        class_rows, domain_rows, placed = write_outputs(arguments.run, power, result, report, rst_path, csv_path)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    for row in class_rows:
        print(f"{row[0]:40s} {row[5]:>10s} mW {row[6]:>6s} %")
    print("Domains: " + ", ".join(f"{row[0]} {row[8]} mW" for row in domain_rows))
    print(placed)
    print(f"PASS  classes sum to {result['total_mw']:.4f} mW, power_mw {power_mw:.4f} mW")
    print(f"Wrote {rst_path} and {csv_path} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
