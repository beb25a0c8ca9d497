#!/usr/bin/env python3
# ==============================================================================
# layer_rc.py    Per-layer wire RC fitted to the sign-off extraction
# ==============================================================================

import argparse
import os
import re
import sys
import time

import numpy

FARAD = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}
OHM = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

# Nets shorter than this are left out of the per-net spread, because their
# pin access and patches outweigh their wire.
SPREAD_LENGTH_UM = 50.0


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    routing = []
    cuts = []
    vias = {}
    layer = via = None
    layer_type = None
    via_layers = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if layer is None and via is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer, layer_type = words[1], None
                elif words[0].upper() == "VIA" and len(words) >= 2:
                    via, via_layers = words[1], []
                continue
            if layer is not None:
                if words[0] == "TYPE":
                    layer_type = words[1]
                elif words[0] == "END" and words[1:] == [layer]:
                    if layer_type == "ROUTING":
                        routing.append(layer)
                    elif layer_type == "CUT":
                        cuts.append(layer)
                    layer = None
                continue
            if words[0] == "LAYER":
                via_layers.append(words[1])
            elif words[0] == "END" and words[1:] == [via]:
                vias[via] = via_layers
                via = None
    if not routing or not cuts:
        fail(f"{path} holds no routing or cut layers")
    return routing, cuts, vias


def via_cut(name, layers, cuts, where):
    found = [layer for layer in layers if layer in cuts]
    if len(found) != 1:
        fail(f"{where}: via {name} has no single cut layer")
    return found[0]


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

class Net:
    __slots__ = ("length", "vias", "clock")

    def __init__(self):
        self.length = {}
        self.vias = {}
        self.clock = False


def def_statements(lines, path):
    # Statements of a section, each with the line it starts on, up to END
    words = []
    start = None
    for number, line in lines:
        text = line.strip()
        if text.startswith("END "):
            if words:
                fail(f"{path} line {number}: section ends inside a statement")
            return
        for word in text.split():
            if start is None:
                start = number
            if word == ";":
                yield start, words
                words, start = [], None
            else:
                words.append(word)
    fail(f"{path}: section does not end")


def read_def(path, routing, cuts, lef_vias):
    nets = {}
    vias = dict(lef_vias)
    units = None
    with open(path) as source:
        lines = iter(enumerate(source, 1))
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "VIAS":
                read_def_vias(path, lines, vias, cuts)
            elif words[0] == "NETS":
                if units is None:
                    fail(f"{path} line {number}: NETS before UNITS")
                read_def_nets(path, lines, nets, vias, routing, units)
    if not nets:
        fail(f"{path} holds no NETS section")
    return nets


def read_def_vias(path, lines, vias, cuts):
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", "VIAS"]:
            return
        if not words:
            continue
        if words[0] != "-" or "LAYERS" not in words:
            fail(f"{path} line {number} is not understood: {line.strip()[:80]}")
        at = words.index("LAYERS")
        vias[words[1]] = words[at + 1:at + 4]
    fail(f"{path}: VIAS does not end")


def read_def_nets(path, lines, nets, vias, routing, units):
    for number, words in def_statements(lines, path):
        if len(words) < 2 or words[0] != "-":
            fail(f"{path} line {number} is not understood: {' '.join(words)[:80]}")
        name = words[1].replace("\\", "")
        if name in nets:
            fail(f"{path} line {number} repeats net {name}")
        net = Net()
        nets[name] = net
        position = 2
        while position < len(words) and words[position] == "(":
            end = words.index(")", position)
            position = end + 1
        while position < len(words):
            word = words[position]
            if word != "+" or position + 1 >= len(words):
                fail(f"{path} line {number} is not understood at {word} in net {name}")
            key = words[position + 1]
            if key == "USE":
                net.clock = words[position + 2] == "CLOCK"
                position += 3
            elif key == "ROUTED":
                position = read_route(path, number, words, position + 2, net, vias, routing, units)
            else:
                fail(f"{path} line {number}: net {name} has + {key}, which is not read")
    return nets


def read_route(path, number, words, position, net, vias, routing, units):
    layer = None
    point = None
    while position < len(words):
        word = words[position]
        if word == "+":
            return position
        if word == "NEW" or layer is None:
            if word == "NEW":
                position += 1
            layer = words[position]
            if layer not in routing:
                fail(f"{path} line {number}: {layer} is not a routing layer")
            point = None
            position += 1
            continue
        if word == "(":
            end = words.index(")", position)
            fields = words[position + 1:end]
            if len(fields) not in (2, 3):
                fail(f"{path} line {number}: point ( {' '.join(fields)} ) is not understood")
            x = point[0] if fields[0] == "*" else int(fields[0])
            y = point[1] if fields[1] == "*" else int(fields[1])
            if point is not None:
                length = (abs(x - point[0]) + abs(y - point[1])) / units
                net.length[layer] = net.length.get(layer, 0.0) + length
            point = (x, y)
            position = end + 1
        elif word == "RECT":
            if words[position + 1] != "(" or words[position + 6] != ")":
                fail(f"{path} line {number}: RECT is not understood")
            position += 7
        elif word in vias:
            cut = vias[word]
            if isinstance(cut, list):
                cut = vias[word] = via_cut(word, cut, [layer for layer in cut if layer not in routing],
                                           f"{path} line {number}")
            net.vias[cut] = net.vias.get(cut, 0) + 1
            position += 1
        else:
            fail(f"{path} line {number}: {word} in a route is not understood")
    return position


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

def read_spef(path):
    names = {}
    totals = {}
    c_scale = r_scale = None
    section = None
    net = None
    cap_sum = 0.0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]

            def bad():
                fail(f"{path} line {number} is not understood: {line.strip()[:80]}")

            if head == "*C_UNIT" or head == "*R_UNIT":
                if len(words) != 3:
                    bad()
                table = FARAD if head == "*C_UNIT" else OHM
                unit = words[2].upper()
                if unit not in table:
                    bad()
                scale = float(words[1]) * table[unit]
                if head == "*C_UNIT":
                    c_scale = scale / FARAD["FF"]
                else:
                    r_scale = scale
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                if net is not None or len(words) != 3 or c_scale is None or r_scale is None:
                    bad()
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in totals:
                    fail(f"{path} line {number} repeats net {name}")
                net = name
                cap_sum = 0.0
                totals[net] = [float(words[2]) * c_scale, 0.0]
                section = "net"
            elif head in ("*CONN", "*CAP", "*RES") and net is not None:
                section = head
            elif head == "*END" and net is not None:
                total = totals[net][0]
                if abs(cap_sum - total) > 1e-3 * max(total, 1e-3):
                    fail(f"{path} line {number}: net {net} totals {total:.4f} fF, its caps sum to {cap_sum:.4f} fF")
                net = None
                section = None
            elif head.startswith("*") and section in (None, "map", "ports") and net is None:
                if section == "map" and len(words) == 2 and head[1:].isdigit():
                    names[head] = words[1]
                elif section is None and head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM",
                                                  "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
                                                  "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                    pass
                else:
                    bad()
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                pass
            elif section == "*CONN" and head in ("*I", "*P"):
                pass
            elif section == "*CAP" and len(words) in (3, 4) and head.isdigit():
                try:
                    cap_sum += float(words[-1]) * c_scale
                except ValueError:
                    bad()
            elif section == "*RES" and len(words) == 4 and head.isdigit():
                try:
                    totals[net][1] += float(words[3]) * r_scale
                except ValueError:
                    bad()
            else:
                bad()
    if net is not None:
        fail(f"{path}: net {net} does not end")
    if not totals:
        fail(f"{path} holds no net")
    return totals


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

def fit(matrix, measured, labels, what):
    for column, label in enumerate(labels):
        if not numpy.any(matrix[:, column] > 0):
            fail(f"no {what} data for {label}")
    values, _, rank, _ = numpy.linalg.lstsq(matrix, measured, rcond=None)
    if rank < len(labels):
        fail(f"the {what} fit is singular ({rank} of {len(labels)} terms)")
    fitted = matrix @ values
    residual = measured - fitted
    dof = max(len(measured) - len(labels), 1)
    sigma2 = residual @ residual / dof
    error = numpy.sqrt(numpy.diag(sigma2 * numpy.linalg.inv(matrix.T @ matrix)))
    for label, value in zip(labels, values):
        if value <= 0:
            fail(f"the {what} fit gives {label} {value:.4g}, which is not positive")
    total = numpy.sum((measured - measured.mean()) ** 2)
    return {"values": values, "error": error, "fitted": fitted, "rms": numpy.sqrt(sigma2),
            "r2": 1 - residual @ residual / total, "sum_ratio": fitted.sum() / measured.sum()}


def spread(measured, fitted, mask):
    ratio = measured[mask] / fitted[mask]
    return numpy.percentile(ratio, [5, 50, 95]), int(mask.sum())


def read_platform(path):
    values = {}
    pattern = re.compile(r"^set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$")
    with open(path) as source:
        for line in source:
            match = pattern.match(line.strip())
            if not match:
                continue
            options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
            values[match.group(2)] = {key: float(value) for key, value in options.items()}
    return values


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to a sign-off extraction.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="extraction of the DEF for one flow corner")
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5", help="routing layers to fit")
    parser.add_argument("--vias", default="Via1 Via2 Via3 Via4", help="via layers to fit")
    parser.add_argument("--platform", help="platform RC script, shown beside the fit")
    parser.add_argument("--source", default="the sign-off's extraction", help="run named in the header")
    parser.add_argument("--tcl", required=True, help="Tcl file to write")
    parser.add_argument("--only", metavar="CORNER",
                        help="write this corner's values alone, for every corner of the session")
    arguments = parser.parse_args()

    started = time.time()
    layers = arguments.layers.split()
    via_layers = arguments.vias.split()
    corners = []
    try:
        for item in arguments.spef:
            corner, _, path = item.partition("=")
            if not corner or not path:
                fail(f"--spef {item} is not CORNER=FILE")
            corners.append((corner, path))
        for path in [arguments.def_file, arguments.lef] + [path for _, path in corners]:
            if not os.path.isfile(path):
                fail(f"{path} is missing")

        routing, cuts, lef_vias = read_lef(arguments.lef)
        for layer in layers:
            if layer not in routing:
                fail(f"{layer} is not a routing layer of {arguments.lef}")
        for layer in via_layers:
            if layer not in cuts:
                fail(f"{layer} is not a cut layer of {arguments.lef}")
        nets = read_def(arguments.def_file, routing, cuts, lef_vias)
        for name, net in nets.items():
            for layer in net.length:
                if net.length[layer] > 0 and layer not in layers:
                    fail(f"net {name} has wire on {layer}, which is not fitted")
            for layer in net.vias:
                if layer not in via_layers:
                    fail(f"net {name} has vias on {layer}, which is not fitted")
        names = sorted(name for name, net in nets.items() if net.length)
        lengths = numpy.array([[nets[name].length.get(layer, 0.0) for layer in layers] for name in names])
        counts = numpy.array([[nets[name].vias.get(layer, 0) for layer in via_layers] for name in names],
                             dtype=float)
        clock = numpy.array([nets[name].clock for name in names])
        print(f"{arguments.def_file}: {len(nets)} nets, {len(names)} with wire, "
              f"{clock.sum()} of them clock nets")
        print("Wire length (mm): " + ", ".join(
            f"{layer} {lengths[:, column].sum() / 1000:.1f}" for column, layer in enumerate(layers)))
        print("Vias: " + ", ".join(
            f"{layer} {int(counts[:, column].sum())}" for column, layer in enumerate(via_layers)))

        results = {}
        for corner, path in corners:
            totals = read_spef(path)
            missing = [name for name in names if name not in totals]
            if missing:
                fail(f"{path} has no net {missing[0]} of the DEF ({len(missing)} missing)")
            extra = [name for name in totals if name not in nets]
            if extra:
                fail(f"{path} has net {extra[0]}, which the DEF lacks ({len(extra)} such)")
            capacitance = numpy.array([totals[name][0] for name in names])
            resistance = numpy.array([totals[name][1] for name in names])
            cap_fit = fit(lengths, capacitance, layers, "capacitance")
            res_fit = fit(numpy.hstack([lengths, counts]), resistance, layers + via_layers, "resistance")
            results[corner] = (cap_fit, res_fit, capacitance, resistance)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 1
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    platform = read_platform(arguments.platform) if arguments.platform else {}
    long_nets = lengths.sum(axis=1) >= SPREAD_LENGTH_UM
    wire_rc = {}
    for corner, (cap_fit, res_fit, capacitance, resistance) in results.items():
        print()
        print(f"Corner {corner}")
        print(f"  {'Layer':10s} {'C (fF/um)':>12s} {'+-':>8s} {'platform':>9s} "
              f"{'R (ohm/um)':>11s} {'+-':>8s} {'platform':>9s}")
        for column, layer in enumerate(layers):
            known = platform.get(layer, {})
            print(f"  {layer:10s} {cap_fit['values'][column]:12.4f} {cap_fit['error'][column]:8.4f} "
                  f"{known.get('capacitance', float('nan')) * 1e3:9.4f} "
                  f"{res_fit['values'][column]:11.4f} {res_fit['error'][column]:8.4f} "
                  f"{known.get('resistance', float('nan')) * 1e3:9.4f}")
        for column, layer in enumerate(via_layers, len(layers)):
            known = platform.get(layer, {})
            print(f"  {layer:10s} {'':12s} {'':8s} {'':9s} "
                  f"{res_fit['values'][column]:11.4f} {res_fit['error'][column]:8.4f} "
                  f"{known.get('resistance', float('nan')) * 1e3:9.4f}  (ohm per via)")
        for label, result, measured in (("capacitance", cap_fit, capacitance), ("resistance", res_fit, resistance)):
            (low, middle, high), count = spread(measured, result["fitted"], long_nets)
            print(f"  Fit of {label}: R2 {result['r2']:.4f}, rms residual {result['rms']:.3f}, "
                  f"sum fitted/extracted {result['sum_ratio']:.4f}")
            print(f"    extracted/fitted over {count} nets of {SPREAD_LENGTH_UM:.0f} um or more: "
                  f"5 % {low:.3f}, median {middle:.3f}, 95 % {high:.3f}")

        # Wire values by the layer mix of each kind of net
        for kind, mask in (("signal", ~clock), ("clock", clock)):
            share = lengths[mask].sum(axis=0)
            share = share / share.sum()
            wire_rc[(corner, kind)] = (share @ cap_fit["values"], share @ res_fit["values"][:len(layers)])
            print(f"  {kind} wires: C {wire_rc[(corner, kind)][0]:.4f} fF/um, "
                  f"R {wire_rc[(corner, kind)][1]:.4f} ohm/um, layer shares " +
                  " ".join(f"{layer} {value:.2f}" for layer, value in zip(layers, share)))

    ratios = [results[corner][2].sum() / results[corners[0][0]][2].sum() for corner, _ in corners]
    print()
    print("Total capacitance against " + corners[0][0] + ": " +
          ", ".join(f"{corner} {ratio:.4f}" for (corner, _), ratio in zip(corners, ratios)))

    write_tcl(arguments, corners, layers, via_layers, results, wire_rc)
    print(f"PASS  fitted {len(layers)} layers and {len(via_layers)} vias at {len(corners)} corners")
    print(f"Wrote {arguments.tcl} in {time.time() - started:.0f} s")
    return 0


def write_tcl(arguments, corners, layers, via_layers, results, wire_rc):
    rule = "# " + "=" * 78
    lines = [rule, f"# {os.path.basename(arguments.tcl)}    Wire RC per layer for the flow's corners", rule, ""]
    lines += ["# Generated by scripts/layer_rc.py. Do not edit.",
              f"# Source: {arguments.source}.",
              "# Least-squares fit of each net's extracted capacitance and resistance to its",
              "# routed length on each layer and its via count.",
              f"#   DEF    {os.path.basename(arguments.def_file)}"]
    for corner, path in corners:
        lines.append(f"#   {corner:6s} {os.path.basename(path)}")
    lines += ["# Units are those of the Liberty files: kohm and pF, per um for wires.",
              "# The routed chip has no wire on Metal1 or the top metals, so they are not set.", ""]
    written = corners
    if arguments.only:
        written = [(corner, path) for corner, path in corners if corner == arguments.only]
        if not written:
            raise SystemExit(f"FAIL  --only {arguments.only}: no such corner")
        lines += [f"# The {arguments.only} corner's values serve every corner of the session.", ""]
    for corner, _ in written:
        cap_fit, res_fit = results[corner][:2]
        scope = "" if arguments.only else f"-corner {corner:4s} "
        lines += [f"# {corner}"]
        for column, layer in enumerate(layers):
            lines.append(f"set_layer_rc {scope}-layer {layer:8s} "
                         f"-resistance {res_fit['values'][column] * 1e-3:.5E} "
                         f"-capacitance {cap_fit['values'][column] * 1e-3:.5E}")
        for column, layer in enumerate(via_layers, len(layers)):
            lines.append(f"set_layer_rc {scope}-via   {layer:8s} "
                         f"-resistance {res_fit['values'][column] * 1e-3:.5E}")
        for kind in ("signal", "clock"):
            capacitance, resistance = wire_rc[(corner, kind)]
            lines.append(f"set_wire_rc  {scope}-{kind:6s}       "
                         f"-resistance {resistance * 1e-3:.5E} -capacitance {capacitance * 1e-3:.5E}")
        lines.append("")
    with open(arguments.tcl, "w") as tcl:
        tcl.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
