# Top: sticky hold status in STATUS bit 18
# Island 6 holds the register and its four gates. The nets are those of the routed top:
# _00986_ is a read of STATUS (register_read with the address at STATUS), _01039_ the old data
# input of u_regs.read_data[18], and net3278 a leaf of the main reset with five loads.

# Take a flop for the new register
eco_rename spare_6_flop_1 {u_regs.held_seen$_DFF_PN0_}
eco_connect {u_regs.held_seen$_DFF_PN0_} RESET_B net3278
eco_connect {u_regs.held_seen$_DFF_PN0_} D eco_held_seen_next
eco_connect {u_regs.held_seen$_DFF_PN0_} Q_N eco_held_seen_n

# Set on a hold, keep until a read of STATUS
eco_connect spare_6_inv_1 A u_period.bank_held
eco_connect spare_6_inv_1 Y eco_held_n
eco_connect spare_6_o21ai A1 eco_held_seen_n
eco_connect spare_6_o21ai A2 _00986_
eco_connect spare_6_o21ai B1 eco_held_n
eco_connect spare_6_o21ai Y eco_held_seen_next

# Read it back in bit 18 of STATUS
eco_connect spare_6_a21oi A1 spare_6_flop_1_q
eco_connect spare_6_a21oi A2 _00986_
eco_connect spare_6_a21oi B1 _01039_
eco_connect spare_6_a21oi Y eco_read_data_18_n
eco_connect spare_6_inv_0 A eco_read_data_18_n
eco_connect spare_6_inv_0 Y eco_read_data_18_next
eco_connect {u_regs.read_data[18]$_DFFE_PP0P_} D eco_read_data_18_next
