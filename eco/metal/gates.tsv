# GATES ON SPARE MASTERS
# An input row takes the output of the gate that it names, or the net that the named pin has
# in the start database. An output row moves that register pin onto the gate's output.
# _70552_ is the OR3 in front of masked_q[31] in repair-2's changed design, and its C input
# carries channel_rst.
# gate	master	pin	net
bus_error	NAND2xp5	A	u_ahb_regs.rd_err_q$_SDFF_PN0_/QN
bus_error	NAND2xp5	B	u_ahb_regs.wr_err_q$_SDFF_PN0_/QN
line_enable	NOR2xp33	A	_70552_/C
line_enable	NOR2xp33	B	u_ahb_regs.irq_enable[31]$_DFF_P_/QN
line_31	AO21x1	A1	line_enable
line_31	AO21x1	A2	bus_error
line_31	AO21x1	B	u_irq.masked_q[31]$_SDFF_PP0_/D
line_31	AO21x1	Y	u_irq.masked_q[31]$_SDFF_PP0_/D
irq_any	AO21x1	A1	line_enable
irq_any	AO21x1	A2	bus_error
irq_any	AO21x1	B	u_irq.irq_any$_SDFF_PP0_/D
irq_any	AO21x1	Y	u_irq.irq_any$_SDFF_PP0_/D
