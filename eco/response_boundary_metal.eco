# Metal-only edits onto spare cells, written by scripts/eco_cones.py (make eco202-edits); do not edit.
# release netlist build/synth/cxl_llr.v b6a07a3a30928881
# patched netlist build/eco202/synth/cxl_llr.v 2b633e317d908f9c
# layout build/flow/results/asap7/cxl_llr/base/6_final.v a52e874601cebf69, build/flow/results/asap7/cxl_llr/base/6_final.def 0e45e178b4e90cf6
# spare table build/eco202/spare_cells.csv d79024180d3b826a
# random simulation: 8 words, seed 1
# (sha256 prefixes)

# packer.buffer_entry[0].beat[11]: new D of packer.buffer_entry[0].beat[11]$_DFF_P_
net eco_packer_buffer_entry_0_beat_11_1
net eco_packer_buffer_entry_0_beat_11_d
# eco_packer_buffer_entry_0_beat_11_1 = AOI22(net1081, net2041, net1081, net1079): spare_packer_1_aoi22_0 (AOI22x1_ASAP7_75t_R, cluster spare_packer_1)
connect spare_packer_1_aoi22_0 A1 net1081
connect spare_packer_1_aoi22_0 A2 net2041
connect spare_packer_1_aoi22_0 B1 net1081
connect spare_packer_1_aoi22_0 B2 net1079
connect spare_packer_1_aoi22_0 Y eco_packer_buffer_entry_0_beat_11_1
# eco_packer_buffer_entry_0_beat_11_d = NAND2(_28710_, eco_packer_buffer_entry_0_beat_11_1): spare_packer_2_nand2_2 (NAND2x1_ASAP7_75t_R, cluster spare_packer_2)
connect spare_packer_2_nand2_2 A _28710_
connect spare_packer_2_nand2_2 B eco_packer_buffer_entry_0_beat_11_1
connect spare_packer_2_nand2_2 Y eco_packer_buffer_entry_0_beat_11_d
connect packer.buffer_entry[0].beat[11]$_DFF_P_ D eco_packer_buffer_entry_0_beat_11_d

# packer.buffer_entry[0].beat[12]: new D of packer.buffer_entry[0].beat[12]$_DFF_P_
net eco_packer_buffer_entry_0_beat_12_1
net eco_packer_buffer_entry_0_beat_12_d
# eco_packer_buffer_entry_0_beat_12_1 = AOI22(net2041, net5648, net5648, net1080): spare_packer_2_aoi22_0 (AOI22x1_ASAP7_75t_R, cluster spare_packer_2)
connect spare_packer_2_aoi22_0 A1 net2041
connect spare_packer_2_aoi22_0 A2 net5648
connect spare_packer_2_aoi22_0 B1 net5648
connect spare_packer_2_aoi22_0 B2 net1080
connect spare_packer_2_aoi22_0 Y eco_packer_buffer_entry_0_beat_12_1
# eco_packer_buffer_entry_0_beat_12_d = NAND2(_28713_, eco_packer_buffer_entry_0_beat_12_1): spare_packer_2_nand2_1 (NAND2x1_ASAP7_75t_R, cluster spare_packer_2)
connect spare_packer_2_nand2_1 A _28713_
connect spare_packer_2_nand2_1 B eco_packer_buffer_entry_0_beat_12_1
connect spare_packer_2_nand2_1 Y eco_packer_buffer_entry_0_beat_12_d
connect packer.buffer_entry[0].beat[12]$_DFF_P_ D eco_packer_buffer_entry_0_beat_12_d

# packer.buffer_entry[1].beat[11]: new D of packer.buffer_entry[1].beat[11]$_DFF_P_
connect packer.buffer_entry[1].beat[11]$_DFF_P_ D eco_packer_buffer_entry_0_beat_11_d

# packer.buffer_entry[1].beat[12]: new D of packer.buffer_entry[1].beat[12]$_DFF_P_
connect packer.buffer_entry[1].beat[12]$_DFF_P_ D eco_packer_buffer_entry_0_beat_12_d
