# Offered write on the signed layout of pfe (release 1.2.1): spare pin, and the net it joins
# Nets of the release keep their names; new nets are named offered_*.

# req_valid, delayed for hold at the flop (clusters 151 and 152, beside its input buffer)
spare_151_buf_0   A   net5649              # req_valid, after its input buffer
spare_151_buf_0   Y   offered_delay_0
spare_151_inv_0   A   offered_delay_0
spare_151_inv_0   Y   offered_delay_1
spare_151_inv_1   A   offered_delay_1
spare_151_inv_1   Y   offered_delay_2
spare_152_buf_0   A   offered_delay_2
spare_152_buf_0   Y   offered_delay_3
spare_152_inv_0   A   offered_delay_3
spare_152_inv_0   Y   offered_delay_4
spare_152_inv_1   A   offered_delay_4
spare_152_inv_1   Y   offered_valid

# req_valid of the previous edge (cluster 152)
spare_152_flop_0  D   offered_valid
spare_152_nor2_0  A   @spare_152_flop_0/QN
spare_152_nor2_0  B   _00763_              # port_data[0], QN
spare_152_nor2_0  Y   offered_first

# kind bits 2 and 1 at 0, and the write (cluster 150)
spare_150_nor2_0  A   _09920_              # port_data[1]
spare_150_nor2_0  B   net4232              # port_data[2]
spare_150_nor2_0  Y   offered_upper_zero
spare_150_nand2_0 A   offered_first
spare_150_nand2_0 B   offered_upper_zero
spare_150_nand2_0 Y   offered_write_n

# the waiting-write drop's port term, in place of the accepted write
_29485_           C   offered_write_n
