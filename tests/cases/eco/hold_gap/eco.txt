func u_fifo.head[0]$_DFF_P_/D 12.400
shift u_fifo.head[0]$_DFF_P_/D 12.400
func u_ram0.u_sram/we_in 3.100
shift u_ram0.u_sram/we_in 3.100
func cmd_out_flush 41.700
shift cmd_out_flush 41.700
