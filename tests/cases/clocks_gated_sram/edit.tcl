# ==============================================================================
# edit.tcl    A clock gate ahead of one SRAM macro
# ==============================================================================

set block [ord::get_db_block]
set macro [$block findInst u_core/u_bank4/u_sram/u_macro]
set clock_term [$macro findITerm A_CLK]
set leaf [$clock_term getNet]

set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] case_sram_gate]
[$gate findITerm CLK] connect $leaf
set gated [odb::dbNet_create $block case_sram_clock]
[$gate findITerm GCLK] connect $gated
$clock_term disconnect
$clock_term connect $gated
