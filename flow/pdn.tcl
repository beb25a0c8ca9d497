# ==============================================================================
# pdn.tcl    Core ring, straps and SRAM grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# No TopMetal2 shape is wider than 5 um, so the 5 um spacing of TM2.bR never
# applies and the ring fits the 20 um between core and pads. The pads are
# joined to the ring afterwards (pad_links.tcl).
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.0

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 (VDD! low, VDDARRAY! high, VSS!
# full height). Metal5 stripes cross them and rise to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -pitch 24.0 -offset 6.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
