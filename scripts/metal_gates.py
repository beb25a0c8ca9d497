#!/usr/bin/env python3
# ==============================================================================
# metal_gates.py    Gate list of a metal-only change in spare kinds
# ==============================================================================
"""Map the cones of a layout edit onto the kinds of spare cell that the
clusters hold, and write the gate list that flow/metal_eco.tcl builds.

The edit comes from scripts/eco_cones.py, which copies the cones of the
patched netlist gate for gate. Each copied gate becomes one spare of its
own function, or a small netlist of spares where the clusters lack it.
Every such netlist is checked against the cell's Liberty function for
every input combination before it is used. Buffers are left out, since
the layout stage buffers long legs itself.
"""

import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import read_liberty  # noqa: E402

# ------------------------------------------------------------------------------
# Spare kinds
# ------------------------------------------------------------------------------

KINDS = {
    "INV1":  ("sg13g2_inv_1",         ["A"], "Y"),
    "INV4":  ("sg13g2_inv_4",         ["A"], "Y"),
    "NAND2": ("sg13g2_nand2_1",       ["A", "B"], "Y"),
    "NOR2":  ("sg13g2_nor2_1",        ["A", "B"], "Y"),
    "AND2":  ("sg13g2_and2_1",        ["A", "B"], "X"),
    "OR2":   ("sg13g2_or2_1",         ["A", "B"], "X"),
    "AOI22": ("sg13g2_a22oi_1",       ["A1", "A2", "B1", "B2"], "Y"),
    "AOI21": ("sg13g2_a21oi_1",       ["A1", "A2", "B1"], "Y"),
    "MUX2":  ("sg13g2_mux2_1",        ["A0", "A1", "S"], "X"),
    "XOR2":  ("sg13g2_xor2_1",        ["A", "B"], "X"),
    "BUF2":  ("sg13g2_buf_2",         ["A"], "X"),
    "BUF4":  ("sg13g2_buf_4",         ["A"], "X"),
    "DLY":   ("sg13g2_dlygate4sd3_1", ["A"], "X"),
}

# Functions that the clusters hold, with the drive of each spare. A gate
# takes the weakest spare at least as strong as itself, else the strongest.
DIRECT = {
    "inv":   [("INV1", 1), ("INV4", 4)],
    "nand2": [("NAND2", 1)],
    "nor2":  [("NOR2", 1)],
    "and2":  [("AND2", 1)],
    "or2":   [("OR2", 1)],
    "a22oi": [("AOI22", 1)],
    "a21oi": [("AOI21", 1)],
    "mux2":  [("MUX2", 1)],
    "xor2":  [("XOR2", 1)],
}

# Functions the clusters lack, as netlists of spares over the cell's pins
DECOMPOSITIONS = {
    "nand2b": "NAND2(INV1(A_N), B)",
    "nor2b":  "NOR2(A, INV1(B_N))",
    "nand3":  "NAND2(AND2(A, B), C)",
    "nand3b": "NAND2(AND2(INV1(A_N), B), C)",
    "nand4":  "OR2(NAND2(A, B), NAND2(C, D))",
    "and3":   "AND2(AND2(A, B), C)",
    "and4":   "NOR2(NAND2(A, B), NAND2(C, D))",
    "nor3":   "NOR2(OR2(A, B), C)",
    "nor4":   "NOR2(OR2(A, B), OR2(C, D))",
    "or3":    "OR2(OR2(A, B), C)",
    "or4":    "OR2(OR2(A, B), OR2(C, D))",
    "o21ai":  "NAND2(OR2(A1, A2), B1)",
    "a21o":   "INV1(AOI21(A1, A2, B1))",
    "a22o":   "INV1(AOI22(A1, A2, B1, B2))",
    "xnor2":  "INV1(XOR2(A, B))",
}

BYPASSED = ("buf",)


def parse_expression(text):
    """NAND2(AND2(A, B), C) as a nested tuple (kind, [arguments])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[(),]", text)
    position = 0

    def node():
        nonlocal position
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "(":
            position += 1
            arguments = []
            while tokens[position] != ")":
                arguments.append(node())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return (name, arguments)
        return name

    tree = node()
    if position != len(tokens):
        raise SystemExit(f"metal_gates: cannot read {text}")
    return tree


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression, {}, dict(values)))


def evaluate_tree(tree, values, functions):
    if isinstance(tree, str):
        return values[tree]
    kind, arguments = tree
    master, pins, output = KINDS[kind]
    inputs = {pin: evaluate_tree(argument, values, functions) for pin, argument in zip(pins, arguments)}
    return evaluate(functions[master][output], inputs)


def check_decomposition(function_name, master, functions, directions):
    """Every input combination of the cell against its spare netlist."""
    tree = parse_expression(DECOMPOSITIONS[function_name])
    inputs = sorted(pin for pin, direction in directions[master].items() if direction == "input")
    outputs = [pin for pin, direction in directions[master].items() if direction == "output"]
    if len(outputs) != 1:
        raise SystemExit(f"metal_gates: {master} has {len(outputs)} outputs")

    def leaves(node):
        if isinstance(node, str):
            return {node}
        kind, arguments = node
        if len(arguments) != len(KINDS[kind][1]):
            raise SystemExit(f"metal_gates: {kind} takes {len(KINDS[kind][1])} inputs in {function_name}")
        return set().union(*(leaves(argument) for argument in arguments))

    if leaves(tree) != set(inputs):
        raise SystemExit(f"metal_gates: the netlist of {function_name} reads {sorted(leaves(tree))}, "
                         f"the cell has {inputs}")
    for bits in itertools.product([False, True], repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if evaluate(functions[master][outputs[0]], values) != evaluate_tree(tree, values, functions):
            raise SystemExit(f"metal_gates: the netlist of {function_name} differs from {master} at {values}")
    return tree


# ------------------------------------------------------------------------------
# Edit file
# ------------------------------------------------------------------------------

def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "{":
            depth = 1
            end = position + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[position + 1:end - 1])
            position = end
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def reference_words(words):
    """A reference of the edit: C 0, N NET, R NET, P PORT or B INST PIN."""
    if words[0] == "B":
        return ("B", words[1], words[2])
    return (words[0], words[1])


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edit", help="edit file of scripts/eco_cones.py")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--gates", required=True, help="gate list to write")
    parser.add_argument("--report", required=True, help="summary to write")
    arguments = parser.parse_args()

    directions, functions, _, _ = read_liberty(arguments.lib)
    for kind, (master, pins, output) in KINDS.items():
        if master not in functions or output not in functions[master]:
            raise SystemExit(f"metal_gates: no Liberty function of {master}")

    cells = {}
    registers = []
    connections = defaultdict(dict)
    attached = defaultdict(dict)
    reconnects = []
    for number, line in enumerate(open(arguments.edit), 1):
        line = line.split("#")[0].strip() if line.lstrip().startswith("#") else line.strip()
        if not line:
            continue
        words = tcl_words(line)
        command = words[0]
        if command == "eco_add_cell":
            name, master, register = words[1:4]
            cells[name] = master
            if register == "1":
                registers.append(name)
        elif command == "eco_add_net":
            pass
        elif command == "eco_connect":
            connections[words[1]][words[2]] = reference_words(words[3:])
        elif command == "eco_attach":
            attached[words[1]][words[2]] = (words[3], words[4])
        elif command == "eco_reconnect":
            reconnects.append((words[1], words[2], reference_words(words[3:])))
        elif command == "eco_remove_cell":
            raise SystemExit(f"metal_gates: line {number} removes {words[1]}, which a metal-only change cannot")
        else:
            raise SystemExit(f"metal_gates: line {number} has an unknown command {command}")

    # Registers take a spare register, whose clock and reset stay as built
    for register in registers:
        if not cells[register].startswith("sg13g2_sdfrbpq_"):
            raise SystemExit(f"metal_gates: {register} is {cells[register]}, which no spare register serves")
        if set(attached[register]) != {"CLK", "RESET_B"}:
            raise SystemExit(f"metal_gates: {register} needs its clock and reset from the trees")

    # Buffers of the copy are left out: their output net becomes their input
    aliases = {}
    gates = [name for name in cells if name not in registers]
    for gate in gates:
        function = re.match(r"sg13g2_(\w+?)_\d+$", cells[gate])
        if function and function.group(1) in BYPASSED:
            source = connections[gate]["A"]
            output = connections[gate]["X"]
            if output[0] != "N":
                raise SystemExit(f"metal_gates: {gate} drives {output}")
            aliases[output[1]] = source

    def resolve(reference):
        seen = 0
        while reference[0] == "N" and reference[1] in aliases:
            reference = aliases[reference[1]]
            seen += 1
            if seen > 100:
                raise SystemExit("metal_gates: a loop of buffers")
        if reference[0] == "C" and reference[1] != "0":
            raise SystemExit("metal_gates: a gate reads a constant 1, which the tie cells cannot give")
        return reference

    # Each copied gate in spare kinds
    lines = ["# Written by scripts/metal_gates.py: the cones of the patched netlist in spare kinds", ""]
    kinds = defaultdict(int)
    mapped = []
    internal = 0
    checked = {}
    for gate in sorted(gates, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        master = cells[gate]
        match = re.match(r"sg13g2_(\w+?)_(\d+)$", master)
        if not match:
            raise SystemExit(f"metal_gates: {gate} is {master}, not a kit gate")
        function, drive = match.group(1), int(match.group(2))
        if function in BYPASSED:
            continue
        pins = connections[gate]
        outputs = [pin for pin in pins if directions[master].get(pin) == "output"]
        if len(outputs) != 1 or pins[outputs[0]][0] != "N":
            raise SystemExit(f"metal_gates: {gate} has no single output net")
        output_net = pins[outputs[0]][1]

        if function in DIRECT:
            choices = DIRECT[function]
            kind = next((kind for kind, strength in choices if strength >= drive), choices[-1][0])
            _, kind_pins, kind_output = KINDS[kind]
            inputs = [(pin, resolve(pins[pin])) for pin in kind_pins]
            mapped.append((gate, master, kind, kind_output, output_net, inputs))
            kinds[kind] += 1
            continue
        if function not in DECOMPOSITIONS:
            raise SystemExit(f"metal_gates: {gate} is {master}, which neither a spare nor a netlist of spares serves")
        if function not in checked:
            checked[function] = check_decomposition(function, master, functions, directions)

        def build(node, net):
            nonlocal internal
            if isinstance(node, str):
                return resolve(pins[node])
            kind, children = node
            if net is None:
                net = f"metal_net_{internal}"
                internal += 1
            _, kind_pins, kind_output = KINDS[kind]
            inputs = [(pin, build(child, None)) for pin, child in zip(kind_pins, children)]
            mapped.append((gate, master, kind, kind_output, net, inputs))
            kinds[kind] += 1
            return ("N", net)

        build(checked[function], output_net)

    for register in registers:
        reference = resolve(connections[register]["D"])
        clock_root = attached[register]["CLK"]
        reset_root = attached[register]["RESET_B"]
        output = next(reference for pin, reference in connections[register].items() if pin == "Q") \
            if "Q" in connections[register] else None
        lines.append(f"metal_register {tcl(register)} Q {output[1] if output else '{}'} "
                     f"{tcl(' '.join(clock_root))} {tcl(' '.join(reset_root))}")
        lines.append(f"metal_input {tcl(register)} D {' '.join(tcl(word) for word in reference)}")
    lines.append("")
    for index, (gate, master, kind, output_pin, output_net, inputs) in enumerate(mapped):
        lines.append(f"metal_gate g{index} {kind} {output_pin} {output_net}  ;# {gate} {master}")
        for pin, reference in inputs:
            lines.append(f"metal_input g{index} {pin} {' '.join(tcl(word) for word in reference)}")
    lines.append("")
    for instance, pin, reference in reconnects:
        reference = resolve(reference)
        lines.append(f"metal_reconnect {tcl(instance)} {pin} {' '.join(tcl(word) for word in reference)}")
    open(arguments.gates, "w").write("\n".join(lines) + "\n")

    report = [
        f"edit                  {arguments.edit}",
        f"registers             {len(registers)}",
        f"copied gates          {len(gates)}",
        f"buffers left out      {len(aliases)}",
        f"spare gates           {len(mapped)}",
        f"changed pins          {len(reconnects)}",
        "",
    ]
    report += [f"kind     {kind:6s} {count}" for kind, count in sorted(kinds.items())]
    report += [f"checked  {function:6s} {DECOMPOSITIONS[function]}" for function in sorted(checked)]
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
