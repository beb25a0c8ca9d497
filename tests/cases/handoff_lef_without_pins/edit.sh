#!/bin/bash
# ==============================================================================
# edit.sh    Abstract LEF with its pins taken out
# ==============================================================================

# The views are links to the built ones, so each edit writes a new file in
# place of its link and never writes through it.
views=$1
lef=$views/esc_chip.lef
sed '/^  PIN /,/^  END /d' "$lef" > "$lef.edit"
mv -f "$lef.edit" "$lef"
