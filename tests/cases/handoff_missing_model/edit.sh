#!/bin/bash
# ==============================================================================
# edit.sh    Fast-corner Liberty model left out
# ==============================================================================

# Only the link is removed, never the built view.
views=$1
rm -f "$views/esc_chip_fast.lib"
