# Gate patch of the abort disable bit on release 1.4's netlist
#
# gate NAME KIND PIN=NET ... [near=X,Y or near=CELL] [clock=ROOT]
#   KIND is a spare kind (inv nand nor aoi oai and or xor buf flop). A net is named as in release
#   1.4's netlist, as CELL/PIN for the net on that pin, or as @NAME for the output of a gate above.
#   Each gate goes onto the nearest free spare of its kind to the cells that it joins, or to the
#   place or cell given by near. A flop only takes a spare whose clock tree has a root that matches
#   clock. Every output but a flop's is a new net, eco3_NAME; a flop's is the net on its QN pin.
# cut CELL PIN NET @NAME
#   moves the pin of a cell of release 1.4 from NET onto the output of gate NAME.
#
# The spare flops have QN outputs only, so the register's QN net carries ~abort_disable, and the
# flop takes the design's own polarity: D is the bit's next value.

# Register of CONTROL bit 2, on the ungated core clock beside count_enable_q
gate abort_disable flop D=@abort_disable_next near=u_regs.count_enable_q$_SDFFE_PP1P_ clock=u_clock.u_group_mux*

# Write and hold of the bit, 0 after a core reset
# _043123_ is write_control, _043124_ its complement, and net6039 the inverted core reset, as
# count_enable_q's next state uses them. request_q[10] holds req_wdata[2].
gate write_select aoi A1=_043124_ A2=@abort_disable B1=_043123_ B2=u_ring.request_q[10]$_DFFE_PP_/QN
gate abort_disable_next and A=@write_select B=net6039

# Read-back of bit 2 in CONTROL
# _025083_ and _025075_ decode req_addr[3:0] == 2 and req_addr[7:4] == 0, and the QN of req_write
# is ~req_write. The term joins release 1.3's base read data of bit 2 ahead of the select of the
# stall counter, whose AND with perform and ~added_hit it then shares.
gate control_address nand A=_025083_ B=_025075_
gate control_bit nor A=@control_address B=@abort_disable
gate control_read and A=@control_bit B=u_ring.req_write$_DFFE_PP_/QN
gate read_bit2 or A=_042919_ B=@control_read
cut eco1_090045 B2 _042919_ @read_bit2

# ID bit 0, now 1
# eco1_014166 and eco1_014191 decode ~req_write with req_addr == 0, as release 1.3's ID select does.
gate id_select and A=eco1_014166 B=eco1_014191
gate read_bit0 or A=eco1_048525 B=@id_select
cut eco1_096465 B2 eco1_048525 @read_bit0

# Gate threshold_valid in each context's abort cone
# Each context's threshold_valid register has one load in the abort cone besides its own next
# state (an AOI21 or OA21) and its scan link, which keep the ungated value. Contexts 0, 2 and 3
# take ~threshold_valid from the QN pin, so the gate is an OR with abort_disable. Context 1 takes
# threshold_valid through an inverter, so the gate is a NOR of ~threshold_valid and abort_disable.
gate abort_gate0 or A=g_context[0].u_context.threshold_valid$_SDFF_PP0_/QN B=@abort_disable_south
cut _094766_ B _011068_ @abort_gate0
gate abort_gate1 nor A=g_context[1].u_context.threshold_valid$_SDFF_PP0_/QN B=@abort_disable_east
cut _079638_ B _020511_ @abort_gate1
gate abort_gate2 or A=g_context[2].u_context.threshold_valid$_SDFF_PP0_/QN B=@abort_disable_north
cut _090885_ A _011078_ @abort_gate2
gate abort_gate3 or A=g_context[3].u_context.threshold_valid$_SDFF_PP0_/QN B=@abort_disable_north
cut _091873_ E _011083_ @abort_gate3

# Carry abort_disable from the register block to the contexts
# The wire runs about 150 um east along the row of clusters north of the south banks, so it is
# buffered about every 40 to 80 um.
gate abort_disable_true inv A=@abort_disable
gate abort_disable_west buf A=@abort_disable_true near=53.5,54.2
gate abort_disable_east buf A=@abort_disable_west near=134.9,55.6
gate abort_disable_south buf A=@abort_disable_east near=158.9,33.4
gate abort_disable_north buf A=@abort_disable_east near=155.4,75.0
