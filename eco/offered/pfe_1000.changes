# Offered write on the signed layout of pfe_1000 (release 1.2.1): spare pin, and the net it joins
# Nets of the release keep their names; new nets are named offered_*.

# req_valid, delayed for hold at the flop (cluster 139, on the way from its input buffer)
spare_139_buf_0   A   net5612              # req_valid, after its input buffer
spare_139_buf_0   Y   offered_delay_0
spare_139_inv_0   A   offered_delay_0
spare_139_inv_0   Y   offered_delay_1
spare_139_inv_1   A   offered_delay_1
spare_139_inv_1   Y   offered_valid

# req_valid of the previous edge (cluster 127, beside the port register)
spare_127_flop_0  D   offered_valid
spare_127_nor2_0  A   @spare_127_flop_0/QN
spare_127_nor2_0  B   _00763_              # port_data[0], QN
spare_127_nor2_0  Y   offered_first
spare_127_inv_0   A   offered_first
spare_127_inv_0   Y   offered_first_n

# kind bit 2 or 1 set (cluster 138)
spare_138_nand2_0 A   _00764_              # port_data[1], QN
spare_138_nand2_0 B   _00765_              # port_data[2], QN
spare_138_nand2_0 Y   offered_upper

# the write, beside the waiting-write drop (cluster 113)
spare_113_nor2_0  A   offered_first_n
spare_113_nor2_0  B   offered_upper
spare_113_nor2_0  Y   offered_write

# the waiting-write drop's port term, in place of the accepted write
remap4780         A   offered_write
