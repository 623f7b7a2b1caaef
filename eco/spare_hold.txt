# Register pins of the change that take a spare delay cell in front, for hold
u_axi_regs.s_axi_rdata[2]$_DFF_P_/D
