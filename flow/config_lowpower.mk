# ==============================================================================
# config_lowpower.mk    Layout settings for release 1.5, low power
# ==============================================================================

# Release 1.3's floorplan, grid, pins, clock roots and spare clusters, on
# release 1.5's netlist with its added clock gates.
include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk
