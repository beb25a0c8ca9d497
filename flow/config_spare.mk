# ==============================================================================
# config_spare.mk    Layout settings for release 1.3, the grade with spares
# ==============================================================================

# Release 1.2's settings, with the spare clusters placed at the end of the
# floorplan (flow/spare_cells.tcl) and their registers given the domains
# around them after global placement (flow/spare_domains.tcl).
include $(dir $(lastword $(MAKEFILE_LIST)))config_160.mk

export PAD_LINKS_TCL   = $(FLOW_DIR)/pad_links.tcl
export SPARE_CELLS_TCL = $(FLOW_DIR)/spare_cells.tcl
export POST_PDN_TCL    = $(FLOW_DIR)/post_pdn_spare.tcl

export SCAN_STITCH_TCL       = $(FLOW_DIR)/scan_stitch.tcl
export SPARE_DOMAINS_TCL     = $(FLOW_DIR)/spare_domains.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_gp_spare.tcl
