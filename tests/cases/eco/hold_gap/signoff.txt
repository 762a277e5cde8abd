func u_fifo.head[0]$_DFF_P_/D 11.900
shift u_fifo.head[0]$_DFF_P_/D 11.900
func u_ram0.u_sram/we_in -0.400
shift u_ram0.u_sram/we_in -0.400
func cmd_out_flush 41.200
shift cmd_out_flush 41.200
