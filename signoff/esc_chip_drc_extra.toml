# ==============================================================================
# esc_chip_drc_extra.toml    Release 1.0 GDS under the kit's extra DRC rules
# ==============================================================================

# Run by make drc-extra only, outside make signoff and CI. The extra rules run
# on one core and have never ended on this die at the normal time-outs.

include  = "signoff/esc_chip.limits.toml"
design   = "design.json"
patience = 12

[files]
def = "build/drc_extra/6_final.def"
gds = "build/drc_extra/esc_chip.gds"

[decks]
extra_rules = true

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/esc_chip_func.sdc"]
