# ==============================================================================
# instances.tsv.sed    A register row renamed to no netlist instance
# ==============================================================================
s/^u_core\/u_clkgen\/tm_start\$_DFF_PN0_\t/u_core\/u_clkgen\/tm_begin$_DFF_PN0_\t/
