# Pins that release 1.5 moves on the routed layout of release 1.4
# Each synchronizer's asynchronous clears go to the tie-high net that fed its first stage's data pin, and that data
# pin goes to the reset pin's buffered net, so both stages take the pin at clock edges alone. No cell is added.
instance	pin	old_net	new_net
u_core_reset_sync.stages[0]$_DFF_PN0_	D	net6052	net1082
u_core_reset_sync.stages[0]$_DFF_PN0_	RESETN	net1082	net6052
u_core_reset_sync.stages[1]$_DFF_PN0_	RESETN	net1082	net6052
u_ring_reset_sync.stages[0]$_DFF_PN0_	D	net6053	net6088
u_ring_reset_sync.stages[0]$_DFF_PN0_	RESETN	net6088	net6053
u_ring_reset_sync.stages[1]$_DFF_PN0_	RESETN	net6088	net6053
