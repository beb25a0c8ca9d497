# ==============================================================================
# config_metal.mk    Layout settings for release 1.4, metal-only on 1.3
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

# Metal-only change (flow/metal_eco.tcl). A released net at the fanout limit
# is tapped on a branch with room, a leg longer than the leg limit (um) gets
# a spare buffer, and the used spare register joins a chain of the given
# length, through a spare delay cell when METAL_SCAN_DELAY is 1.
export METAL_FANOUT       = 8
export METAL_LEG          = 300
export METAL_CHAIN_LENGTH = 5093
export METAL_SCAN_DELAY   = 0
