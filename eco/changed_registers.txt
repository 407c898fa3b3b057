# registers of release 1.1 whose next state the patch changes
u_msg_in.port_valid*
u_energy.ed_position*
