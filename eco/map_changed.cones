# Register inputs whose function the map-change patch changes: the header
# word carries the flag in bit 2 on both engine ports.
u_core/u_rseq/tx0_data[2]$*/D
u_core/u_rseq/tx1_data[2]$*/D
