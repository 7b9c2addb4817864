# Offered write on the signed layout of pfe (release 1.2.1): spare pin, and the net it joins
# Nets of the release keep their names; new nets are named offered_*.

# req_valid of the previous edge (cluster 152, beside the port register)
spare_152_flop_0  D   net5649              # req_valid, after its input buffer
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
