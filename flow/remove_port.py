#!/usr/bin/env python3
# ==============================================================================
# remove_port.py    Remove an output port and its pads from a netlist
# ==============================================================================

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_port.py TOP PORT IN.v OUT.v")
    top, port, source, target = sys.argv[1:]
    text = open(source).read()

    # Statements end at semicolons, which escaped names in a netlist never hold.
    kept = []
    in_top = False
    removed = 0
    for statement in text.split(";"):
        words = statement.split()
        if re.search(rf"\bmodule\s+{top}\s*\(", statement):
            in_top = True
            statement = re.sub(rf",\s*\\?{port}\b(?!\[)", "", statement)
            statement = re.sub(rf"\(\s*\\?{port}\s*,", "(", statement)
        elif in_top and words and words[0] == "endmodule":
            in_top = False
        elif in_top and words and words[0] in ("output", "wire") and words[-1] == port:
            continue
        elif in_top and re.search(rf"\(\s*{port}(\[\d+\])?\s*\)", statement):
            removed += 1
            continue
        kept.append(statement)

    if removed == 0:
        sys.exit(f"remove_port.py: nothing in {top} drives {port}")
    open(target, "w").write(";".join(kept))
    print(f"removed {port} and {removed} instances on it")


if __name__ == "__main__":
    main()
