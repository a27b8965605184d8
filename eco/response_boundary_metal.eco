# Metal-only edits onto spare cells, written by scripts/eco_cones.py (make eco202-edits); do not edit.
# release netlist build/synth/cxl_llr.v b6a07a3a30928881
# patched netlist build/eco202/synth/cxl_llr.v 2b633e317d908f9c
# layout build/flow/results/asap7/cxl_llr/base/6_final.v a52e874601cebf69, build/flow/results/asap7/cxl_llr/base/6_final.def 0e45e178b4e90cf6
# spare table build/eco202/spare_cells.csv d79024180d3b826a
# random simulation: 8 words, seed 1
# arrivals build/eco202/arrivals_setup.tsv 04cba41f0d86bc21
# hold arrivals build/eco202/arrivals_hold.tsv 6ca16672267c2d9b
# (sha256 prefixes)

# packer.buffer_entry[0].beat[11]: new D of packer.buffer_entry[0].beat[11]$_DFF_P_
net eco_packer_buffer_entry_0_beat_11_1
net eco_packer_buffer_entry_0_beat_11_2
net eco_packer_buffer_entry_0_beat_11_3
net eco_packer_buffer_entry_0_beat_11_4
net eco_packer_buffer_entry_0_beat_11_5
net eco_packer_buffer_entry_0_beat_11_6
net eco_packer_buffer_entry_0_beat_11_d
# eco_packer_buffer_entry_0_beat_11_1 = INV(net994): spare_request_2_inv_0 (INVx1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_inv_0 A net994
connect spare_request_2_inv_0 Y eco_packer_buffer_entry_0_beat_11_1
# eco_packer_buffer_entry_0_beat_11_2 = NAND2(net1081, net1005): spare_request_2_nand2_0 (NAND2x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_nand2_0 A net1081
connect spare_request_2_nand2_0 B net1005
connect spare_request_2_nand2_0 Y eco_packer_buffer_entry_0_beat_11_2
# eco_packer_buffer_entry_0_beat_11_3 = NOR2(net816, eco_packer_buffer_entry_0_beat_11_2): spare_request_2_nor2_1 (NOR2x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_nor2_1 A net816
connect spare_request_2_nor2_1 B eco_packer_buffer_entry_0_beat_11_2
connect spare_request_2_nor2_1 Y eco_packer_buffer_entry_0_beat_11_3
# eco_packer_buffer_entry_0_beat_11_4 = NAND2(eco_packer_buffer_entry_0_beat_11_1, eco_packer_buffer_entry_0_beat_11_3): spare_request_2_nand2_3 (NAND2x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_nand2_3 A eco_packer_buffer_entry_0_beat_11_1
connect spare_request_2_nand2_3 B eco_packer_buffer_entry_0_beat_11_3
connect spare_request_2_nand2_3 Y eco_packer_buffer_entry_0_beat_11_4
# eco_packer_buffer_entry_0_beat_11_5 = INV(net2042): spare_request_2_inv_3 (INVx1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_inv_3 A net2042
connect spare_request_2_inv_3 Y eco_packer_buffer_entry_0_beat_11_5
# eco_packer_buffer_entry_0_beat_11_6 = OAI21(eco_packer_buffer_entry_0_beat_11_5, net1079, net1081): spare_request_2_aoi22_0 (AOI22x1_ASAP7_75t_R, cluster spare_request_2, inputs joined)
connect spare_request_2_aoi22_0 A2 eco_packer_buffer_entry_0_beat_11_5
connect spare_request_2_aoi22_0 B2 net1079
connect spare_request_2_aoi22_0 A1 net1081
connect spare_request_2_aoi22_0 B1 net1081
connect spare_request_2_aoi22_0 Y eco_packer_buffer_entry_0_beat_11_6
# eco_packer_buffer_entry_0_beat_11_d = OAI21(net927, eco_packer_buffer_entry_0_beat_11_4, eco_packer_buffer_entry_0_beat_11_6): spare_request_2_oai21_0 (OAI21x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_oai21_0 A1 net927
connect spare_request_2_oai21_0 A2 eco_packer_buffer_entry_0_beat_11_4
connect spare_request_2_oai21_0 B eco_packer_buffer_entry_0_beat_11_6
connect spare_request_2_oai21_0 Y eco_packer_buffer_entry_0_beat_11_d
connect packer.buffer_entry[0].beat[11]$_DFF_P_ D eco_packer_buffer_entry_0_beat_11_d

# packer.buffer_entry[0].beat[12]: new D of packer.buffer_entry[0].beat[12]$_DFF_P_
net eco_packer_buffer_entry_0_beat_12_1
net eco_packer_buffer_entry_0_beat_12_2
net eco_packer_buffer_entry_0_beat_12_3
net eco_packer_buffer_entry_0_beat_12_4
net eco_packer_buffer_entry_0_beat_12_5
net eco_packer_buffer_entry_0_beat_12_6
net eco_packer_buffer_entry_0_beat_12_d
# eco_packer_buffer_entry_0_beat_12_1 = INV(net850): spare_request_2_inv_2 (INVx1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_inv_2 A net850
connect spare_request_2_inv_2 Y eco_packer_buffer_entry_0_beat_12_1
# eco_packer_buffer_entry_0_beat_12_2 = NAND2(net1082, eco_packer_buffer_entry_0_beat_12_1): spare_request_2_nand2_1 (NAND2x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_nand2_1 A net1082
connect spare_request_2_nand2_1 B eco_packer_buffer_entry_0_beat_12_1
connect spare_request_2_nand2_1 Y eco_packer_buffer_entry_0_beat_12_2
# eco_packer_buffer_entry_0_beat_12_3 = NOR2(net847, eco_packer_buffer_entry_0_beat_12_2): spare_request_2_nor2_3 (NOR2x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_nor2_3 A net847
connect spare_request_2_nor2_3 B eco_packer_buffer_entry_0_beat_12_2
connect spare_request_2_nor2_3 Y eco_packer_buffer_entry_0_beat_12_3
# eco_packer_buffer_entry_0_beat_12_4 = NAND2(net851, eco_packer_buffer_entry_0_beat_12_3): spare_request_2_nand2_2 (NAND2x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_nand2_2 A net851
connect spare_request_2_nand2_2 B eco_packer_buffer_entry_0_beat_12_3
connect spare_request_2_nand2_2 Y eco_packer_buffer_entry_0_beat_12_4
# eco_packer_buffer_entry_0_beat_12_5 = OAI21(eco_packer_buffer_entry_0_beat_11_5, net1080, net1082): spare_request_2_oai22_0 (OAI22x1_ASAP7_75t_R, cluster spare_request_2, inputs joined)
connect spare_request_2_oai22_0 A1 eco_packer_buffer_entry_0_beat_11_5
connect spare_request_2_oai22_0 A2 net1080
connect spare_request_2_oai22_0 B1 net1082
connect spare_request_2_oai22_0 B2 net1082
connect spare_request_2_oai22_0 Y eco_packer_buffer_entry_0_beat_12_5
# eco_packer_buffer_entry_0_beat_12_6 = HB1(eco_packer_buffer_entry_0_beat_12_5): spare_request_2_hb1_0 (HB1xp67_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_hb1_0 A eco_packer_buffer_entry_0_beat_12_5
connect spare_request_2_hb1_0 Y eco_packer_buffer_entry_0_beat_12_6
# eco_packer_buffer_entry_0_beat_12_d = OAI21(net848, eco_packer_buffer_entry_0_beat_12_4, eco_packer_buffer_entry_0_beat_12_6): spare_request_2_oai21_1 (OAI21x1_ASAP7_75t_R, cluster spare_request_2)
connect spare_request_2_oai21_1 A1 net848
connect spare_request_2_oai21_1 A2 eco_packer_buffer_entry_0_beat_12_4
connect spare_request_2_oai21_1 B eco_packer_buffer_entry_0_beat_12_6
connect spare_request_2_oai21_1 Y eco_packer_buffer_entry_0_beat_12_d
connect packer.buffer_entry[0].beat[12]$_DFF_P_ D eco_packer_buffer_entry_0_beat_12_d

# packer.buffer_entry[1].beat[11]: new D of packer.buffer_entry[1].beat[11]$_DFF_P_
connect packer.buffer_entry[1].beat[11]$_DFF_P_ D eco_packer_buffer_entry_0_beat_11_d

# packer.buffer_entry[1].beat[12]: new D of packer.buffer_entry[1].beat[12]$_DFF_P_
connect packer.buffer_entry[1].beat[12]$_DFF_P_ D eco_packer_buffer_entry_0_beat_12_d
