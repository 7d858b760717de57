# Cut points and clock joins of the dispatch stall ECO

# Join the new read select at the read data register
# Each bit of release 1.2's read data, kept as a net in the patched RTL, is the net at the D pin of
# the read data register in the routed database.
cut u_regs\.base_ack_data\[(\d+)\] u_regs.ack_rdata[\1]$_DFFE_PP_ D

# Clock the new registers
# The stall register takes the shift group of the port registers and the register block's copy
# that of the other event registers; each joins the ungated leaf of that group nearest to it. The
# counter's gate goes on the shift group with the fewest flops.
clock u_dispatch\.ev_stalls\[\d\]\$_SDFF_PP0_ u_dispatch.isect_valid[0]$_SDFFE_PP0P_
clock u_regs\.stalls_q\[\d\]\$_SDFF_PP0_ u_regs.dispatched_q[0]$_SDFF_PP0_
clock u_regs\.u_stall_gate\.u_cell group:fewest
