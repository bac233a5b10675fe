# Partition: readout valid only while the sweep leaves the captured bank
# Island 1 lies between the readout's and the sweep's bank registers. rd_valid took
# u_readout.capture_pending alone.

# Compare the captured bank with the sweep's
eco_connect spare_1_xor2 A u_readout.capture_bank
eco_connect spare_1_xor2 B u_sweep.read_bank
eco_connect spare_1_xor2 X eco_bank_free

# Qualify the capture with it
eco_connect spare_1_nand2_0 A u_readout.capture_pending
eco_connect spare_1_nand2_0 B eco_bank_free
eco_connect spare_1_nand2_0 Y eco_rd_valid_n
eco_connect spare_1_inv_0 A eco_rd_valid_n
eco_connect spare_1_inv_0 Y eco_rd_valid_next
eco_connect {u_readout.rd_valid$_DFF_PN0_} D eco_rd_valid_next
