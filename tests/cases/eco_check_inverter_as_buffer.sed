# The first gate of the ECO, an inverter in the cone of u_axi_regs.frame_delayed, becomes a buffer.
s/^\( *\)INVx1_ASAP7_75t_L eco_gate_1 (/\1BUFx2_ASAP7_75t_L eco_gate_1 (/
