# ==============================================================================
# handoff_views.tcl    Abstract LEF and netlists of the routed chip
# ==============================================================================

read_db $::env(ODB_FILE)
set out $::env(HANDOFF_DIR)

# Abstract
write_abstract_lef $out/esc_chip.lef

# Physical-only masters
# Bond pads are covers in the kit's LEF, and pad fillers and corners are pad
# spacers, so the classes alone pick every cell that has no logic.
set physical_classes {COVER COVER_BUMP PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach class $physical_classes {
      if { [string match $class [$master getType]] } {
        lappend physical_masters [$master getName]
        break
      }
    }
  }
}
puts "Physical-only masters: [lsort $physical_masters]"

# Netlists
write_verilog $out/esc_chip_physical.v
write_verilog -remove_cells $physical_masters $out/esc_chip.v
