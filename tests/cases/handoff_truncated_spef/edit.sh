#!/bin/bash
# ==============================================================================
# edit.sh    Slow-corner SPEF cut off halfway
# ==============================================================================

# The views are links to the built ones, so each edit writes a new file in
# place of its link and never writes through it.
views=$1
spef=$views/esc_chip_slow.spef
head -c $(( $(stat -L -c %s "$spef") / 2 )) "$spef" > "$spef.cut"
mv -f "$spef.cut" "$spef"
