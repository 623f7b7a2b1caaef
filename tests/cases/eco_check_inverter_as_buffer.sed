# A taken spare inverter in the cone of u_axi_regs.stall_stretched becomes a buffer.
s/^\( *\)INVx1_ASAP7_75t_L spare_14_invx1_2 (/\1BUFx2_ASAP7_75t_L spare_14_invx1_2 (/
