#!/usr/bin/env python3
# ==============================================================================
# splice_def.py    Routed entries of changed nets into a patched DEF
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter

LAYERS = {f"Metal{level}" for level in range(1, 6)}
CUTS = {f"Via{level}" for level in range(1, 5)}
KIT_VIA = re.compile(r"^(Via[1-4])_\w+$")
TOKEN = re.compile(r'#[^\n]*|"[^"]*"|[^\s"]+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Bytes are read and written as Latin-1, so that every file passes through
# unchanged whatever its encoding.
ENCODING = "latin-1"


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sections and entries
# ------------------------------------------------------------------------------

def section(text, name, path):
    heads = list(re.finditer(rf"^[ \t]*{name}[ \t]+\d+[ \t]*;[^\n]*\n", text, re.M))
    if len(heads) != 1:
        raise DefError(f"{path} has {len(heads)} {name} sections, expected 1")
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, heads[0].end())
    if end is None:
        raise DefError(f"{path} has no END {name}")
    return heads[0].end(), end.start()


def entries(text, start, stop, path):
    """Spans of each entry, from its dash to its semicolon, by name."""
    found = {}
    entry = None
    for match in TOKEN.finditer(text, start, stop):
        token = match.group()
        if token.startswith("#"):
            continue
        if entry is None:
            if token != "-":
                raise DefError(f"{path}: '{token}' between entries at byte {match.start()}")
            entry = [match.start(), None]
        elif entry[1] is None:
            entry[1] = token
        elif token == ";":
            begin, name = entry
            found.setdefault(name, []).append((begin, match.end()))
            entry = None
    if entry is not None:
        raise DefError(f"{path}: entry {entry[1]} has no closing semicolon")
    return found


def read_nets(path):
    with open(path, encoding=ENCODING) as source:
        return [line.strip() for line in source if line.strip()]


def via_layers(text, path):
    """Layers of each via that the VIAS section defines."""
    layers = {}
    if not re.search(r"^[ \t]*VIAS[ \t]+\d+", text, re.M):
        return layers
    start, stop = section(text, "VIAS", path)
    for block in re.finditer(r"-\s+(\S+)(.*?);", text[start:stop], re.S):
        name, body = block.groups()
        named = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        shapes = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", body)
        layers[name] = set(named.groups()) if named else set(shapes)
    return layers


# ------------------------------------------------------------------------------
# Wiring of one entry
# ------------------------------------------------------------------------------

def wiring(entry):
    """Connections, layers and vias named in one NETS entry."""
    tokens = [token for token in TOKEN.findall(entry) if not token.startswith("#")]
    connections = []
    layers = set()
    vias = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1

    in_route = False
    while index < len(tokens):
        token = tokens[index]
        previous = tokens[index - 1]
        if token in ("+", ";"):
            in_route = False
        elif (previous == "+" and token in WIRING) or token == "NEW":
            in_route = True
            index += 1
            layers.add(tokens[index])
        elif in_route and token in ("(", "RECT", "VIRTUAL"):
            index = tokens.index(")", index)
        elif in_route and token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif in_route and token != "TAPER" and token not in ORIENTS:
            vias.add(token)
        index += 1
    return connections, layers, vias


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def splice(patched, routed, names, patched_path, routed_path, defined_vias):
    patched_span = section(patched, "NETS", patched_path)
    routed_span = section(routed, "NETS", routed_path)
    patched_entries = entries(patched, *patched_span, patched_path)
    routed_entries = entries(routed, *routed_span, routed_path)

    faults = []
    for name in names:
        for label, found in (("patched", patched_entries), ("routed", routed_entries)):
            count = len(found.get(name, []))
            if count == 0:
                faults.append(f"FAIL  nets      {name} is not in the {label} DEF")
            elif count > 1:
                faults.append(f"FAIL  nets      {name} has {count} entries in the {label} DEF")
    if faults:
        return None, faults

    # Routed entries
    for name in names:
        begin, end = routed_entries[name][0]
        connections, layers, vias = wiring(routed[begin:end])
        old = patched_entries[name][0]
        old_connections, _, _ = wiring(patched[old[0]:old[1]])
        if Counter(connections) != Counter(old_connections):
            faults.append(f"FAIL  pins      {name} connects other pins in the routed DEF")
        if len(connections) > 1 and not layers:
            faults.append(f"FAIL  wiring    {name} has no wiring in the routed DEF")
        for layer in sorted(layers - LAYERS):
            faults.append(f"FAIL  layers    {name} is routed on {layer}")
        for via in sorted(vias):
            kit = KIT_VIA.match(via)
            cuts = {kit.group(1)} if kit else defined_vias.get(via)
            if cuts is None:
                faults.append(f"FAIL  vias      {name} uses {via}, which the patched DEF does not define")
            elif cuts - LAYERS - CUTS:
                faults.append(f"FAIL  vias      {name} uses {via} on {' '.join(sorted(cuts - LAYERS - CUTS))}")
    if faults:
        return None, faults

    # New text
    pieces = []
    cursor = 0
    spans = sorted((patched_entries[name][0], name) for name in names)
    for (begin, end), name in spans:
        new_begin, new_end = routed_entries[name][0]
        pieces.append(patched[cursor:begin])
        pieces.append(routed[new_begin:new_end])
        cursor = end
    pieces.append(patched[cursor:])
    final = "".join(pieces)

    faults = kept(patched, routed, final, names)
    return final, faults


def kept(patched, routed, final, names):
    """Faults where the spliced text holds more than the listed nets' entries."""
    faults = []
    patched_span = section(patched, "NETS", "the patched DEF")
    patched_entries = entries(patched, *patched_span, "the patched DEF")
    routed_entries = entries(routed, *section(routed, "NETS", "the routed DEF"), "the routed DEF")
    final_span = section(final, "NETS", "the spliced DEF")
    final_entries = entries(final, *final_span, "the spliced DEF")
    if final[:final_span[0]] != patched[:patched_span[0]] or final[final_span[1]:] != patched[patched_span[1]:]:
        faults.append("FAIL  sections  text outside the NETS section differs from the patched DEF")
    if final_entries.keys() != patched_entries.keys():
        faults.append("FAIL  nets      the spliced DEF names other nets than the patched DEF")
        return faults
    restored = final
    for name in sorted(names, key=lambda name: final_entries[name][0][0], reverse=True):
        begin, end = final_entries[name][0]
        new_begin, new_end = routed_entries[name][0]
        old_begin, old_end = patched_entries[name][0]
        if final[begin:end] != routed[new_begin:new_end]:
            faults.append(f"FAIL  entries   {name} differs from its routed entry")
        restored = restored[:begin] + patched[old_begin:old_end] + restored[end:]
    if restored != patched:
        faults.append("FAIL  restore   with the old entries put back, the spliced DEF differs from the patched DEF")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched_def")
    parser.add_argument("routed_def")
    parser.add_argument("nets_file")
    parser.add_argument("-o", "--output", required=True, help="spliced DEF")
    options = parser.parse_args()
    inputs = {os.path.realpath(path) for path in (options.patched_def, options.routed_def, options.nets_file)}
    if os.path.realpath(options.output) in inputs:
        sys.exit(f"FAIL  input     the output {options.output} is one of the inputs")

    try:
        with open(options.patched_def, encoding=ENCODING, newline="") as source:
            patched = source.read()
        with open(options.routed_def, encoding=ENCODING, newline="") as source:
            routed = source.read()
        names = read_nets(options.nets_file)
        if not names:
            raise DefError(f"{options.nets_file} names no nets")
        if len(set(names)) != len(names):
            raise DefError(f"{options.nets_file} names a net twice")
        defined_vias = via_layers(patched, options.patched_def)
        final, faults = splice(patched, routed, names, options.patched_def, options.routed_def,
                               defined_vias)
    except (OSError, DefError) as error:
        faults = [f"FAIL  input     {error}"]

    # A failed splice leaves no output behind, so that no later step takes an
    # old one for its result.
    if faults:
        print("\n".join(faults))
        if os.path.isfile(options.output):
            os.remove(options.output)
        sys.exit(1)
    with open(options.output, "w", encoding=ENCODING, newline="") as output:
        output.write(final)
    print(f"PASS  splice    {len(names)} nets replaced in {options.output}, every other entry and "
          f"section as in {options.patched_def}")


if __name__ == "__main__":
    main()
