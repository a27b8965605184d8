# Metal-only edits onto spare cells, written by scripts/eco_cones.py (make eco-edits); do not edit.
# release netlist build/synth/cxl_llr.v 74910f6cc2629dc7
# patched netlist build/eco/synth/cxl_llr.v 5110ddea35f25c48
# layout build/flow/results/asap7/cxl_llr/base/6_final.v eb3b9a2d30f4f319, build/flow/results/asap7/cxl_llr/base/6_final.def cf14d5abbf7866e8
# spare table eco/spare_cells.csv 06dc793840f7710b
# random simulation: 8 words, seed 1
# (sha256 prefixes)

# registers.access_read_data[11]: new D of registers.access_read_data[11]$_DFFE_PP_
net eco_registers_access_read_data_11_1
net eco_registers_access_read_data_11_2
net eco_registers_access_read_data_11_3
net eco_registers_access_read_data_11_4
net eco_registers_access_read_data_11_5
net eco_registers_access_read_data_11_6
net eco_registers_access_read_data_11_7
net eco_registers_access_read_data_11_d
# eco_registers_access_read_data_11_1 = NOR2(_24705_, _13191_): spare_registers_1_nor2_3 (NOR2x1_ASAP7_75t_R, cluster spare_registers_1)
connect spare_registers_1_nor2_3 A _24705_
connect spare_registers_1_nor2_3 B _13191_
connect spare_registers_1_nor2_3 Y eco_registers_access_read_data_11_1
# eco_registers_access_read_data_11_2 = NAND2(_07833_, eco_registers_access_read_data_11_1): spare_registers_1_nand2_1 (NAND2x1_ASAP7_75t_R, cluster spare_registers_1)
connect spare_registers_1_nand2_1 A _07833_
connect spare_registers_1_nand2_1 B eco_registers_access_read_data_11_1
connect spare_registers_1_nand2_1 Y eco_registers_access_read_data_11_2
# eco_registers_access_read_data_11_3 = OAI22(eco_registers_access_read_data_11_2, spare_replay_0_sdfh_0_scan_out, _31569_, _07817_): spare_replay_0_oai22_0 (OAI22x1_ASAP7_75t_R, cluster spare_replay_0)
connect spare_replay_0_oai22_0 A1 eco_registers_access_read_data_11_2
connect spare_replay_0_oai22_0 A2 spare_replay_0_sdfh_0_scan_out
connect spare_replay_0_oai22_0 B1 _31569_
connect spare_replay_0_oai22_0 B2 _07817_
connect spare_replay_0_oai22_0 Y eco_registers_access_read_data_11_3
# eco_registers_access_read_data_11_4 = NOR2(_31566_, _07801_): spare_replay_0_nor2_3 (NOR2x1_ASAP7_75t_R, cluster spare_replay_0)
connect spare_replay_0_nor2_3 A _31566_
connect spare_replay_0_nor2_3 B _07801_
connect spare_replay_0_nor2_3 Y eco_registers_access_read_data_11_4
# eco_registers_access_read_data_11_5 = NOR2(eco_registers_access_read_data_11_3, eco_registers_access_read_data_11_4): spare_replay_0_nor2_0 (NOR2x1_ASAP7_75t_R, cluster spare_replay_0)
connect spare_replay_0_nor2_0 A eco_registers_access_read_data_11_3
connect spare_replay_0_nor2_0 B eco_registers_access_read_data_11_4
connect spare_replay_0_nor2_0 Y eco_registers_access_read_data_11_5
# eco_registers_access_read_data_11_6 = NAND2(_31628_, eco_registers_access_read_data_11_5): spare_registers_2_nand2_1 (NAND2x1_ASAP7_75t_R, cluster spare_registers_2)
connect spare_registers_2_nand2_1 A _31628_
connect spare_registers_2_nand2_1 B eco_registers_access_read_data_11_5
connect spare_registers_2_nand2_1 Y eco_registers_access_read_data_11_6
# eco_registers_access_read_data_11_7 = OAI21(_31655_, eco_registers_access_read_data_11_6, net2750): spare_registers_2_oai21_1 (OAI21x1_ASAP7_75t_R, cluster spare_registers_2)
connect spare_registers_2_oai21_1 A1 _31655_
connect spare_registers_2_oai21_1 A2 eco_registers_access_read_data_11_6
connect spare_registers_2_oai21_1 B net2750
connect spare_registers_2_oai21_1 Y eco_registers_access_read_data_11_7
# eco_registers_access_read_data_11_d = OAI21(_07719_, net2750, eco_registers_access_read_data_11_7): spare_registers_2_oai21_0 (OAI21x1_ASAP7_75t_R, cluster spare_registers_2)
connect spare_registers_2_oai21_0 A1 _07719_
connect spare_registers_2_oai21_0 A2 net2750
connect spare_registers_2_oai21_0 B eco_registers_access_read_data_11_7
connect spare_registers_2_oai21_0 Y eco_registers_access_read_data_11_d
connect registers.access_read_data[11]$_DFFE_PP_ D eco_registers_access_read_data_11_d

# registers.cfg_retry_limit[2]: new D of registers.cfg_retry_limit[2]$_DFFE_PP_
net eco_registers_cfg_retry_limit_2_1
net eco_registers_cfg_retry_limit_2_d
# eco_registers_cfg_retry_limit_2_1 = AOI21(_31716_, _31678_, _31721_): spare_registers_1_aoi21_1 (AOI21x1_ASAP7_75t_R, cluster spare_registers_1)
connect spare_registers_1_aoi21_1 A1 _31716_
connect spare_registers_1_aoi21_1 A2 _31678_
connect spare_registers_1_aoi21_1 B _31721_
connect spare_registers_1_aoi21_1 Y eco_registers_cfg_retry_limit_2_1
# eco_registers_cfg_retry_limit_2_d = NAND2(net4300, eco_registers_cfg_retry_limit_2_1): spare_registers_1_nand2_3 (NAND2x1_ASAP7_75t_R, cluster spare_registers_1)
connect spare_registers_1_nand2_3 A net4300
connect spare_registers_1_nand2_3 B eco_registers_cfg_retry_limit_2_1
connect spare_registers_1_nand2_3 Y eco_registers_cfg_retry_limit_2_d
connect registers.cfg_retry_limit[2]$_DFFE_PP_ D eco_registers_cfg_retry_limit_2_d

# registers.cfg_retry_limit[3]: new D of registers.cfg_retry_limit[3]$_DFFE_PP_
net eco_registers_cfg_retry_limit_3_1
net eco_registers_cfg_retry_limit_3_d
# eco_registers_cfg_retry_limit_3_1 = NAND2(_31716_, net3430): spare_registers_0_nand2_1 (NAND2x1_ASAP7_75t_R, cluster spare_registers_0)
connect spare_registers_0_nand2_1 A _31716_
connect spare_registers_0_nand2_1 B net3430
connect spare_registers_0_nand2_1 Y eco_registers_cfg_retry_limit_3_1
# eco_registers_cfg_retry_limit_3_d = OAI22(net5687, eco_registers_cfg_retry_limit_3_1, _31716_, _07759_): spare_registers_0_oai22_0 (OAI22x1_ASAP7_75t_R, cluster spare_registers_0)
connect spare_registers_0_oai22_0 A1 net5687
connect spare_registers_0_oai22_0 A2 eco_registers_cfg_retry_limit_3_1
connect spare_registers_0_oai22_0 B1 _31716_
connect spare_registers_0_oai22_0 B2 _07759_
connect spare_registers_0_oai22_0 Y eco_registers_cfg_retry_limit_3_d
connect registers.cfg_retry_limit[3]$_DFFE_PP_ D eco_registers_cfg_retry_limit_3_d

# registers.crc_error_seen: spare_replay_0_sdfh_0 (SDFHx1_ASAP7_75t_R, cluster spare_replay_0)
# spare_replay_0_sdfh_0 takes over registers.crc_error_seen$_DFF_P_
net eco_registers_crc_error_seen_1
net eco_registers_crc_error_seen_2
net eco_registers_crc_error_seen_3
net eco_registers_crc_error_seen_d
# eco_registers_crc_error_seen_1 = NAND2(_12111_, _31702_): spare_registers_1_nand2_2 (NAND2x1_ASAP7_75t_R, cluster spare_registers_1)
connect spare_registers_1_nand2_2 A _12111_
connect spare_registers_1_nand2_2 B _31702_
connect spare_registers_1_nand2_2 Y eco_registers_crc_error_seen_1
# eco_registers_crc_error_seen_2 = NAND2(spare_replay_0_sdfh_0_scan_out, _12111_): spare_registers_1_nand2_0 (NAND2x1_ASAP7_75t_R, cluster spare_registers_1)
connect spare_registers_1_nand2_0 A spare_replay_0_sdfh_0_scan_out
connect spare_registers_1_nand2_0 B _12111_
connect spare_registers_1_nand2_0 Y eco_registers_crc_error_seen_2
# eco_registers_crc_error_seen_3 = OAI21(_24706_, eco_registers_crc_error_seen_1, eco_registers_crc_error_seen_2): spare_registers_1_oai21_1 (OAI21x1_ASAP7_75t_R, cluster spare_registers_1)
connect spare_registers_1_oai21_1 A1 _24706_
connect spare_registers_1_oai21_1 A2 eco_registers_crc_error_seen_1
connect spare_registers_1_oai21_1 B eco_registers_crc_error_seen_2
connect spare_registers_1_oai21_1 Y eco_registers_crc_error_seen_3
# eco_registers_crc_error_seen_d = NOR2(net3405, eco_registers_crc_error_seen_3): spare_replay_0_nor2_2 (NOR2x1_ASAP7_75t_R, cluster spare_replay_0)
connect spare_replay_0_nor2_2 A net3405
connect spare_replay_0_nor2_2 B eco_registers_crc_error_seen_3
connect spare_replay_0_nor2_2 Y eco_registers_crc_error_seen_d
connect spare_replay_0_sdfh_0 D eco_registers_crc_error_seen_d
