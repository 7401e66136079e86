instance,pin,base_net,patch_net
u_control_registers.u_revision.g_bit[0].u_bit.u_tie_high,L_HI,_5154_,u_control_registers.u_revision.g_bit[0].u_bit._1_
u_control_registers.u_revision.g_bit[0].u_bit.u_tie_low,L_LO,u_control_registers.u_revision.g_bit[0].u_bit._1_,_5154_
u_control_registers.u_revision.g_bit[1].u_bit.u_tie_high,L_HI,u_control_registers.u_revision.g_bit[1].u_bit._1_,_5155_
u_control_registers.u_revision.g_bit[1].u_bit.u_tie_low,L_LO,_5155_,u_control_registers.u_revision.g_bit[1].u_bit._1_
u_core_sync_reset.stages[0]$_DFF_P_,D,net15442,reset_u_core_reset_inverted_4_0
