#!/usr/bin/env python3
# ==============================================================================
# grade_design.py    Design file of a speed grade
# ==============================================================================
"""Write the design file of a speed grade from the project's own.

The grade's sources are a patched copy under SOURCE, so every path into rtl/
and tb/ is moved there. The clock's period and target, the bench runs and
the flow's configuration and constraints are set for the grade."""

import argparse
import json
import sys


def moved(path, source):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--source", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    design["model"] = moved(design["model"], args.source)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: {len(clocks)} clocks on port clk, expected 1")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    # The bench takes its CLK period as a plusarg.
    if any("+period_ns=" in run for run in bench["plusargs"]):
        sys.exit(f"{args.design}: a bench run already sets its period")
    bench["plusargs"] = [f"{run} +period_ns={args.period:g}" for run in bench["plusargs"]]

    design["flow"]["config"] = args.config
    design["flow"]["sdc"] = [args.sdc]

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
