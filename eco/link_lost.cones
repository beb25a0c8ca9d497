# Register inputs whose function the link-loss patch changes: the header
# word carries the flag in bit 1 on both engine ports.
u_core/u_rseq/tx0_data[1]$*/D
u_core/u_rseq/tx1_data[1]$*/D
