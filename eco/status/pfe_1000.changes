# STATUS on the signed layout of pfe_1000: spare pin, and the net it joins
# Nets of the release keep their names; new nets are named status_*.

# set term: inverters beside the copies' in-flight flags (cluster 75), the OAI22 beside the
# slots' full flags (cluster 99), so that each source register sees a short tap
spare_75_inv_0    A   _08022_              # u_tracker.stage_live[0], QN
spare_75_inv_0    Y   status_live_0
spare_75_inv_1    A   _08023_              # u_tracker.stage_live[1], QN
spare_75_inv_1    Y   status_live_1
spare_99_oai22_0  A1  _08024_              # u_data_path.stage_full[0], QN
spare_99_oai22_0  A2  status_live_0
spare_99_oai22_0  B1  _08025_              # u_data_path.stage_full[1], QN
spare_99_oai22_0  B2  status_live_1
spare_99_oai22_0  Y   status_set

# address 0x05 and the write (cluster 125)
spare_125_nand2_0 A   _10030_              # cfg_addr[7:4] == 0
spare_125_nand2_0 B   _10028_              # cfg_addr[3:0] == 5
spare_125_nand2_0 Y   status_address_n
spare_125_inv_0   A   _10059_              # cfg_wr_valid
spare_125_inv_0   Y   status_write_n
spare_125_nor2_0  A   status_write_n
spare_125_nor2_0  B   status_address_n
spare_125_nor2_0  Y   status_clear
spare_125_nor2_1  A   @spare_111_flop_1/QN  # STATUS, inverted
spare_125_nor2_1  B   status_clear
spare_125_nor2_1  Y   status_hold

# next state with the controller reset (cluster 124)
spare_124_nor2_0  A   status_set
spare_124_nor2_0  B   status_hold
spare_124_nor2_0  Y   status_next_n
spare_124_nor2_1  A   net3282              # rst
spare_124_nor2_1  B   status_next_n
spare_124_nor2_1  Y   status_next

# the register and the read data, ahead of the way select (cluster 111)
spare_111_flop_1  D   status_next
spare_111_nor2_1  A   @spare_111_flop_1/QN
spare_111_nor2_1  B   status_address_n
spare_111_nor2_1  Y   status_read
spare_111_nor2_0  A   _10098_              # cfg_rd_data[0]
spare_111_nor2_0  B   status_read
spare_111_nor2_0  Y   status_data_n
spare_111_inv_0   A   status_data_n
spare_111_inv_0   Y   status_data
_29573_           A2  status_data          # payload bit 0, configuration side
_29573_           A3  status_data
