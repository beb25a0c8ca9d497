# ==============================================================================
# esc_chip_175.toml    Release 1.6 sign-off, the 175 MHz grade
# ==============================================================================

# Release 1.5's function with the two-cycle SRAM read, laid out afresh at
# 175 MHz with release 1.3's floorplan and spares.
include  = "signoff/esc_chip_175.limits.toml"
design   = "build/grade175/design.json"
patience = 3

[vars]
variant = "grade175"

[files]
synth = "build/grade175/synth/esc_chip.v"
def   = "build/flow/results/ihp-sg13g2/esc_chip/$variant/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/esc_chip/$variant/esc_chip.gds"

# ------------------------------------------------------------------------------
# Corners, with the pad library beside the standard cells
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Rule decks: the kit's main rules and density, without its extra rules, as
# the release bar takes them on a design of over 10,000 cells. On this die
# one extra deck ran for over two hours without an end (runs/signoff_runs.rst).
# ------------------------------------------------------------------------------

[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Pad ring: the flow platform's views, which add the I/O cells and bond pad
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
# Output pads at the board load
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["pad_eng*/u_cell/pad", "pad_eclk*/u_cell/pad", "pad_bclk/u_cell/pad",
          "pad_bsync/u_cell/pad", "pad_scan_out*/u_cell/pad"]
reason = "every output pad drives the 10 pF board load of the specification, above the 0.7 to 2.6 pF and 1.2 ns limits of its Liberty, and within the range of its delay tables"

# ------------------------------------------------------------------------------
# Registers clocked apart
# ------------------------------------------------------------------------------

# The ECLK registers take CLK's falling edge, so that ECLK leaves at 270
# degrees of CLK2. The first of them heads scan chain 0, which makes it a
# port register of scan_in[0], half a CLK period from bsync.
[[timing.offset]]
name   = ["u_core/u_clkgen/eclk0_q*", "u_core/u_clkgen/eclk1_q*"]
reason = "falling-edge ECLK registers, clocked half a CLK period from the rising-edge port registers by design"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/grade175/esc_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esc_chip_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan, added by the layout flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so rst_n drives every reset directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset pin, asserted asynchronously and released by one synchronizer in each domain"
