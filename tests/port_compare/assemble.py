#!/usr/bin/env python3
# ==============================================================================
# assemble.py    Two RTL copies side by side under one top
# ==============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "esc_chip"
CLOCK = "clk"
RESET = "rst_n"

# Comments, strings, macro uses, escaped names, identifiers, other characters
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"|`\w+|\\\S+|[A-Za-z_][\w$]*|\s+|.", re.S)
COMMENTS = ("//", "/*")
DECLARATION = {"module", "macromodule", "endmodule"}
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "signed", "unsigned", "var"}


class AssembleError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sources of one copy
# ------------------------------------------------------------------------------

def source_files(copy):
    listing = copy / "rtl" / "files.f"
    if not listing.is_file():
        raise AssembleError(f"{listing} is missing")
    files = []
    for line in listing.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith(("-", "+")):
            raise AssembleError(f"{listing}: option '{line}' is not handled")
        path = copy / line
        if not path.is_file():
            raise AssembleError(f"{listing} names {line}, which is missing")
        files.append(line)
    if not files:
        raise AssembleError(f"{listing} lists no source")
    return files


def code_tokens(text):
    return [match.group() for match in TOKEN.finditer(text)]


def significant(tokens, index, step):
    index += step
    while 0 <= index < len(tokens) and (tokens[index].isspace() or tokens[index].startswith(COMMENTS)):
        index += step
    return index


def token_at(tokens, index):
    return tokens[index] if 0 <= index < len(tokens) else ""


def declared_modules(texts):
    names = set()
    for tokens in texts.values():
        for index, token in enumerate(tokens):
            if token in ("module", "macromodule"):
                name = token_at(tokens, significant(tokens, index, 1))
                if name in names:
                    raise AssembleError(f"module {name} is declared twice")
                names.add(name)
    return names


# A module name is renamed where it is declared, closed or instantiated. A
# module name in any other place fails, because a port or hierarchical name
# of that spelling would be renamed on one side of a connection only.
def rename(tokens, modules, prefix, path):
    renamed = list(tokens)
    for index, token in enumerate(tokens):
        if token not in modules:
            continue
        before = significant(tokens, index, -1)
        after = significant(tokens, index, 1)
        previous = token_at(tokens, before)
        if previous == ":" and token_at(tokens, significant(tokens, before, -1)) == "endmodule":
            previous = "endmodule"
        following = token_at(tokens, after)
        if previous in DECLARATION or following == "#" or \
           (re.match(r"[A-Za-z_]", following) and token_at(tokens, significant(tokens, after, 1)) in ("(", "[")):
            renamed[index] = prefix + token
        else:
            raise AssembleError(f"{path}: module name {token} is used outside a declaration or instance")
    return "".join(renamed)


def renamed_copy(copy, prefix, output):
    files = source_files(copy)
    texts = {name: code_tokens((copy / name).read_text()) for name in files}
    modules = declared_modules(texts)
    if TOP not in modules:
        raise AssembleError(f"{copy}/rtl/files.f declares no module {TOP}")
    folder = output / "rtl" / prefix.rstrip("_")
    folder.mkdir(parents=True)
    written = []
    for name in files:
        target = folder / Path(name).name
        if target.exists():
            raise AssembleError(f"{copy}/rtl/files.f lists two files named {target.name}")
        target.write_text(rename(texts[name], modules, prefix, copy / name))
        written.append(str(target.relative_to(output)))
    return written


# ------------------------------------------------------------------------------
# Ports of the top
# ------------------------------------------------------------------------------

def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise AssembleError("unbalanced parentheses in the header")


def top_header(copy):
    """Header text, parameters and ports of the top of one copy."""
    path = copy / "rtl" / f"{TOP}.v"
    if not path.is_file():
        raise AssembleError(f"{path} is missing")
    tokens = [token for token in code_tokens(path.read_text()) if not token.startswith(COMMENTS)]
    text = "".join(tokens)
    match = re.search(rf"\bmodule\s+{TOP}\b", text)
    if match is None:
        raise AssembleError(f"{path} declares no module {TOP}")
    position = match.end()

    parameters = []
    header_start = position
    rest = text[position:].lstrip()
    if rest.startswith("#"):
        open_at = text.index("(", position)
        close_at = closing(text, open_at)
        for item in split_top_level(text[open_at + 1:close_at]):
            name = re.match(r"(?:parameter\s+)?(?:\w+\s+)*?(?:\[[^\]]*\]\s*)?(\w+)\s*=", item)
            if name is None:
                raise AssembleError(f"{path}: parameter '{item}' not understood")
            parameters.append(name.group(1))
        position = close_at + 1

    open_at = text.index("(", position)
    close_at = closing(text, open_at)
    if not text[close_at + 1:].lstrip().startswith(";"):
        raise AssembleError(f"{path}: the port list of {TOP} is not in ANSI form")

    ports = []
    direction, width = None, ""
    for item in split_top_level(text[open_at + 1:close_at]):
        words = re.match(r"((?:\s*(?:input|output|inout|wire|reg|logic|tri|signed|unsigned|var)\b)*)\s*"
                         r"(\[[^\]]*\])?\s*(\w+)\s*$", item)
        if words is None:
            raise AssembleError(f"{path}: port '{item}' not understood")
        kinds = words.group(1).split()
        if any(kind in ("input", "output", "inout") for kind in kinds):
            direction = next(kind for kind in kinds if kind in ("input", "output", "inout"))
            width = words.group(2) or ""
        elif words.group(2):
            width = words.group(2)
        if direction is None or words.group(3) in KEYWORDS:
            raise AssembleError(f"{path}: port '{item}' has no direction")
        ports.append((words.group(3), direction, re.sub(r"\s+", "", width)))
    header = re.sub(r"\n\s*\n(\s*\n)+", "\n\n", "module " + TOP + text[header_start:close_at + 1] + ";")
    return header, parameters, ports


# ------------------------------------------------------------------------------
# Top of the pair
# ------------------------------------------------------------------------------

def bits(width):
    if not width:
        return 1
    bounds = re.fullmatch(r"\[(\d+):(\d+)\]", width)
    if bounds is None:
        raise AssembleError(f"range {width} is not a pair of numbers")
    return abs(int(bounds.group(1)) - int(bounds.group(2))) + 1


def instance(module, name, parameters, ports, prefix):
    length = max(len(port) for port, _, _ in ports)
    connections = ",\n".join(f"    .{port.ljust(length)} ({prefix + port if direction == 'output' else port})"
                              for port, direction, _ in ports)
    if parameters:
        overrides = ",\n".join(f"    .{parameter} ({parameter})" for parameter in parameters)
        return f"  {module} #(\n{overrides}\n  ) {name} (\n{connections}\n  );"
    return f"  {module} {name} (\n{connections}\n  );"


def wrapper(header, parameters, ports):
    outputs = [(port, width) for port, direction, width in ports if direction == "output"]
    if not outputs:
        raise AssembleError(f"{TOP} has no output port")
    length = max(len(port) for port, _ in outputs)
    count = sum(bits(width) for _, width in outputs)
    text = [
        "// ==========================================================================",
        f"// {TOP}.sv    Two releases under one top, outputs compared",
        "// ==========================================================================",
        "",
        "`timescale 1ns/1ps",
        "`default_nettype none",
        "",
        header,
        "",
        "  // ------------------------------------------------------------------------",
        "  // Copies",
        "  // ------------------------------------------------------------------------",
        "",
    ]
    for port, width in outputs:
        text.append(f"  wire {width.ljust(6)} ref_{port};")
    for port, width in outputs:
        text.append(f"  wire {width.ljust(6)} new_{port};")
    text += [
        "",
        instance(f"ref_{TOP}", "ref_chip", parameters, ports, "ref_"),
        "",
        instance(f"new_{TOP}", "new_chip", parameters, ports, "new_"),
        "",
        "  // The reference copy drives the pins",
    ]
    for port, _ in outputs:
        text.append(f"  assign {port.ljust(length)} = ref_{port};")
    text += [
        "",
        "  // ------------------------------------------------------------------------",
        "  // Comparison",
        "  // ------------------------------------------------------------------------",
        "",
        f"  // The comparison starts at the first rise of {RESET} after it was low.",
        "  // From a random start the two copies draw different register states, and",
        "  // only the bench's first reset brings them together, so the same rule",
        "  // holds for every run.",
        "  bit          comparing  = 1'b0;",
        "  int unsigned mismatches = 0;",
        "  realtime     first_time = 0.0;",
        "",
        "  initial begin",
        f"    $display(\"PORT COMPARE: {len(outputs)} output ports, {count} bits, ref_chip against new_chip\");",
        f"    wait ({RESET} === 1'b0);",
        f"    wait ({RESET} === 1'b1);",
        "    comparing = 1'b1;",
        "    $display(\"PORT COMPARE: from %0.3f ns, at both CLK edges and every change\", $realtime);",
        "  end",
        "",
        "  function automatic void mismatch(string port, string moment, string ref_value, string new_value);",
        "    mismatches++;",
        "    if (mismatches == 1) first_time = $realtime;",
        "    if (mismatches <= 20)",
        "      $display(\"PORT MISMATCH %s, ref %s, new %s, %s at %0.3f ns\", port, ref_value, new_value, moment,",
        "               $realtime);",
        "    if (mismatches == 1)",
        "      $error(\"port %s of the two copies differs at %0.3f ns\", port, $realtime);",
        "  endfunction",
        "",
        "  // Sampled values are those held just before the edge or change, so that",
        "  // the order of updates within one time step never counts.",
    ]
    for port, width in outputs:
        value = f"{bits(width)}'h%h"
        ref_sampled = f"$sformatf(\"{value}\", $sampled(ref_{port}))"
        new_sampled = f"$sformatf(\"{value}\", $sampled(new_{port}))"
        text += [
            f"  assert property (@({CLOCK}) !comparing || ref_{port} === new_{port})",
            f"    else mismatch(\"{port}\", {CLOCK} ? \"before the CLK rise\" : \"before the CLK fall\",",
            f"                  {ref_sampled}, {new_sampled});",
            f"  assert property (@(ref_{port} or new_{port}) !comparing || ref_{port} === new_{port})",
            f"    else mismatch(\"{port}\", \"before a change\", {ref_sampled}, {new_sampled});",
            "",
        ]
    text += [
        "  // Values held at the end of the run",
        "  final begin",
    ]
    for port, width in outputs:
        value = f"{bits(width)}'h%h"
        text += [
            f"    if (comparing && ref_{port} !== new_{port})",
            f"      mismatch(\"{port}\", \"at the end\", $sformatf(\"{value}\", ref_{port}), "
            f"$sformatf(\"{value}\", new_{port}));",
        ]
    text += [
        "    if (!comparing)",
        f"      $error(\"PORT COMPARE FAIL: {RESET} never rose after a low, nothing was compared\");",
        "    if (mismatches != 0)",
        "      $display(\"PORT COMPARE FAIL: %0d mismatches, the first at %0.3f ns\", mismatches, first_time);",
        "  end",
        "",
        "endmodule",
        "",
        "`default_nettype wire",
        "",
    ]
    return "\n".join(text)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def patched_copy(copy, patch, folder):
    shutil.copytree(copy, folder)
    result = subprocess.run(["patch", "-p1", "--batch", "-d", str(folder), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise AssembleError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return folder


def described(ports):
    return [" ".join(item for item in (direction, width, port) if item) for port, direction, width in sorted(ports)]


def assemble(reference, candidate, output, patch):
    for copy in (reference, candidate):
        if not (copy / "rtl" / "files.f").is_file():
            raise AssembleError(f"{copy} holds no rtl/files.f")
    for needed in ("tb", "tests/cases/bench_runs.txt"):
        if not (reference / needed).exists():
            raise AssembleError(f"{reference}/{needed} is missing")
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)
    if patch is not None:
        candidate = patched_copy(candidate, patch, output / "patched_new")

    header, parameters, ports = top_header(reference)
    _, new_parameters, new_ports = top_header(candidate)
    if parameters != new_parameters:
        raise AssembleError(f"PORT LIST differs, parameters {parameters} in ref, {new_parameters} in new")
    if sorted(ports) != sorted(new_ports):
        only_ref = ", ".join(described(set(ports) - set(new_ports))) or "nothing"
        only_new = ", ".join(described(set(new_ports) - set(ports))) or "nothing"
        raise AssembleError(f"PORT LIST differs, ref alone has {only_ref}, new alone has {only_new}")
    inouts = [port for port, direction, _ in ports if direction == "inout"]
    if inouts:
        raise AssembleError(f"inout ports {inouts} cannot be shared by two copies")
    for needed in (CLOCK, RESET):
        if (needed, "input", "") not in ports:
            raise AssembleError(f"{TOP} has no one-bit input {needed}")

    ref_files = renamed_copy(reference, "ref_", output)
    new_files = renamed_copy(candidate, "new_", output)
    (output / "rtl" / f"{TOP}.sv").write_text(wrapper(header, parameters, ports))

    listing = ["// Reference copy"] + ref_files + ["", "// New copy"] + new_files
    listing += ["", "// Top of the pair", f"rtl/{TOP}.sv", ""]
    (output / "rtl" / "files.f").write_text("\n".join(listing))
    shutil.copytree(reference / "tb", output / "tb")
    (output / "tests" / "cases").mkdir(parents=True)
    shutil.copy(reference / "tests" / "cases" / "bench_runs.txt", output / "tests" / "cases")

    outputs = [port for port, direction, _ in ports if direction == "output"]
    print(f"assembled {output}: {len(ref_files)} + {len(new_files)} files, "
          f"{len(outputs)} output ports compared ({', '.join(outputs)})")
    tb_new = candidate / "tb"
    if tb_new.is_dir():
        differ = subprocess.run(["diff", "-rq", str(reference / "tb"), str(tb_new)], capture_output=True, text=True)
        if differ.returncode != 0:
            print(f"note: the bench of {candidate} differs from the reference's, which is used")


def main():
    parser = argparse.ArgumentParser(description="Two RTL copies side by side under one top")
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the candidate")
    arguments = parser.parse_args()
    try:
        assemble(arguments.reference.resolve(), arguments.candidate.resolve(), arguments.output.resolve(),
                 arguments.patch)
    except (AssembleError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
