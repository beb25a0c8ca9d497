#!/usr/bin/env python3
# ==============================================================================
# crossing_table.py    Crossing datasheet from the crossing reports
# ==============================================================================

import argparse
import os
import re
import sys
import textwrap

CORNERS = ("slow", "fast")
MODES = {"func": "functional"}

ROW = re.compile(r"^(?P<group>\S+ to \S+)\s+(?P<kind>functional|scan)\s+(?P<ends>\d+)\s+"
                 r"(?P<setup_edge>\S+)\s+(?P<hold_edge>\S+)\s+(?P<exceptions>\S+)\s+"
                 r"(?P<setup>\S+)\s+(?P<hold>\S+)\s*(?P<path>.*)$")
VERDICT = re.compile(r"^(?P<verdict>PASS|FAIL)\s+(?P<group>\S+ to \S+) (?P<item>constraint|slack)\b")
TITLE = re.compile(r"^Crossings between .*, corner (?P<corner>\w+), mode (?P<mode>\w+)")
SOURCE = re.compile(r"^Database (?P<database>\S+), parasitics (?P<parasitics>.*)$")


def read_report(path, corner):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        sys.exit(f"crossing_table: cannot read the {corner} report: {error}")

    title = TITLE.match(lines[0]) if lines else None
    source = SOURCE.match(lines[1]) if len(lines) > 1 else None
    if not title or not source:
        sys.exit(f"crossing_table: {path} is not a crossing report")
    if title["corner"] != corner:
        sys.exit(f"crossing_table: {path} is the {title['corner']} corner, not {corner}")

    rows = {}
    verdicts = {}
    for line in lines[2:]:
        row = ROW.match(line)
        if row:
            rows[(row["group"], row["kind"])] = row.groupdict()
            continue
        verdict = VERDICT.match(line)
        if verdict:
            verdicts.setdefault(verdict["group"], []).append(verdict["verdict"])
    if not rows:
        sys.exit(f"crossing_table: {path} holds no crossing group")
    return {"mode": title["mode"], "database": source["database"],
            "parasitics": source["parasitics"], "rows": rows, "verdicts": verdicts}


def both(values):
    """One value where the corners agree, else slow and fast."""
    return values[0] if values[0] == values[1] else " / ".join(values)


def cell(value):
    return "" if value == "-" else value


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    border = " ".join("=" * width for width in widths)
    lines = [border]
    for index, row in enumerate(rows):
        lines.append(" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(border)
    lines.append(border)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=74)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", help="crossing report of the slow corner")
    parser.add_argument("fast", help="crossing report of the fast corner")
    parser.add_argument("--run", required=True, help="flow variant the reports were run on")
    parser.add_argument("--commit", required=True, help="commit the run was built from")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Euxenite-ESC clock crossings")
    options = parser.parse_args()

    reports = {corner: read_report(path, corner)
               for corner, path in zip(CORNERS, (options.slow, options.fast))}
    slow, fast = reports["slow"], reports["fast"]
    if slow["database"] != fast["database"] or slow["mode"] != fast["mode"]:
        sys.exit("crossing_table: the two reports come from different databases or modes")

    keys = list(slow["rows"])
    missing = [key for key in keys if key not in fast["rows"]] + \
              [key for key in fast["rows"] if key not in slow["rows"]]
    if missing:
        sys.exit(f"crossing_table: groups in one report only: {missing}")
    groups = list(dict.fromkeys(group for group, _ in keys))

    # Tables
    def figures(kind):
        rows = [["Group", "Endpoints", "Setup edge", "Hold edge", "Exceptions",
                 "Slow setup", "Fast setup", "Slow hold", "Fast hold"]]
        for group in groups:
            pair = [reports[corner]["rows"][(group, kind)] for corner in CORNERS]
            rows.append([cell(field) for field in (
                group, both([row["ends"] for row in pair]),
                both([row["setup_edge"] for row in pair]), both([row["hold_edge"] for row in pair]),
                both([row["exceptions"] for row in pair]),
                *[row["setup"] for row in pair], *[row["hold"] for row in pair])])
        return rows

    functional = figures("functional")
    scan = figures("scan")
    for row in functional[1:]:
        verdicts = [verdict for corner in CORNERS
                    for verdict in reports[corner]["verdicts"].get(row[0], [])]
        row.append("not judged" if not verdicts else "FAIL" if "FAIL" in verdicts else "PASS")
    functional[0].append("Report")

    # A path takes two lines, its end point on a continuation line.
    worst = [["Group", "Kind", "Corner", "Start and end point"]]
    for group in groups:
        for kind in ("functional", "scan"):
            paths = [reports[corner]["rows"][(group, kind)]["path"] for corner in CORNERS]
            entries = [("both", paths[0])] if paths[0] == paths[1] else zip(CORNERS, paths)
            for corner, path in entries:
                if not path:
                    worst.append([group, kind, corner, "no path"])
                    continue
                start, _, end = path.partition(" -> ")
                worst.append([group, kind, corner, f"``{start}``"])
                worst.append(["", "", "", f"``{end}``"])

    empty = [row[0] for row in functional[1:] if row[1] == "0"]
    failed = [row[0] for row in functional[1:] if row[-1] == "FAIL"]

    # Datasheet
    excepted = [row[0] for row in functional[1:] if row[4] != "none"]
    exceptions = "No crossing carries a false path, a clock group, a multicycle path or a " \
                 "maximum delay." if not excepted else \
                 f"The report finds exceptions on {', '.join(excepted)} (section 2)."
    intro = paragraph(
        "The core runs in three clock domains: CLK from the clk pad, and CLK2 and CLK4 "
        "divided from it. Every transfer between them is register to register and is "
        f"timed as one CLK period for setup and at the same edge for hold. {exceptions} "
        "A CLK register that CLK2 or CLK4 reads is loaded through an enable in the RTL "
        "only on CLK edges where that clock does not rise, so every transfer takes exactly "
        "one CLK period and the constraints need no multicycle path (the specification, "
        "section 9).")
    edges = [row[2] for row in functional[1:] if re.fullmatch(r"[0-9.]+", row[2])]
    period = float(edges[0]) if edges else None
    if period is None:
        sys.exit("crossing_table: no setup edge of a functional crossing, so no CLK period")
    name = os.path.basename(options.output)
    rule = "=" * (len(options.title) + 2)
    mode = MODES.get(slow["mode"], slow["mode"])
    method = paragraph(
        f"The figures come from the crossing report of run {options.run} at commit "
        f"{options.commit}, with CLK at {period:g} ns, on its routed database ({slow['database']}) with parasitics "
        f"{slow['parasitics']}, in the {mode} mode. Each corner is timed in a "
        "session of its own. A group is judged on its functional paths, and fails on an "
        "edge other than one CLK period for setup or the same edge for hold, on any "
        "exception, on a register that reaches the domain untimed, or on a negative slack.")
    summary = "Every judged group passes at both corners." if not failed else \
        f"{', '.join(failed)} {'fails' if len(failed) == 1 else 'fail'}."
    if empty:
        summary += f" {', '.join(empty)} has no functional path, so it is not judged."

    scan_note = ("The scan data pins keep their setup arcs in the functional mode, so the hops "
                 "of the scan chains between domains are timed as well. They are listed apart "
                 "and are not judged against the one-period rule.")
    halved = [row[0] for row in scan[1:] if period and any(
        abs(float(edge) - period / 2) < 0.002 for edge in re.findall(r"-?[0-9]+\.[0-9]+", row[2]))]
    if halved:
        scan_note += (f" Some {', '.join(halved)} hops have a setup edge of half a CLK period, "
                      "because they are launched on the falling CLK edge (the ECLK registers "
                      "at the head of chain 0 are clocked on it).")
    scan_note = paragraph(scan_note)

    document = f"""..
   ==========================================================================
   {name:<16} Euxenite-ESC clock domain crossings
   ==========================================================================

   Generated by scripts/crossing_table.py from the crossing reports of both
   corners with make crossing-doc. Rerun the reports, not this file.

{rule}
{options.title}
{rule}

1. Crossings
============

{intro}

{method}

2. Functional crossings
=======================

{paragraph(summary)}

The crossing groups are given in the following table. Edges and slacks
are in ns, edges being the capture edge less the launch edge.

{table(functional)}

3. Scan hops
============

{scan_note}

The scan hops are given in the following table, in ns.

{table(scan)}

4. Worst paths
==============

The worst setup path of each group and kind is given in the following
table, with its start point above its end point. The corner is "both"
where the slow and fast corners share the path.

{table(worst)}
"""
    with open(options.output, "w") as output:
        output.write(document)
    print(f"crossing_table: {len(groups)} groups from run {options.run} at {options.commit} "
          f"written to {options.output}")


if __name__ == "__main__":
    main()
