# ==============================================================================
# edit.sed    XNOR in place of the AND that gates scan_out[1]
# ==============================================================================

# With test_mode at 0 the XNOR drives the inverse of the chain's last bit,
# which is high whenever that bit is low, where the RTL holds scan_out low.
/^ *sg13g2_and2_1 scan_out_gate_1 (/,/;/ s/\.X(/.Y(/
s/^\( *\)sg13g2_and2_1 scan_out_gate_1 (/\1sg13g2_xnor2_1 scan_out_gate_1 (/
