# written by scripts/layout_compare.py
file,path,release-201,v20-rebuild,verdict
final DEF,flow/results/asap7/cxl_llr/base/6_final.def,0e45e178b4e90cf6a597bb3dcaece0899cbaf3a690231a17030b0a74be6d00f8,0e45e178b4e90cf6a597bb3dcaece0899cbaf3a690231a17030b0a74be6d00f8,equal
final netlist,flow/results/asap7/cxl_llr/base/6_final.v,a52e874601cebf691ad8532d6e77f6a0125e65283ed77a8bb3aad633e31f4451,a52e874601cebf691ad8532d6e77f6a0125e65283ed77a8bb3aad633e31f4451,equal
flow SPEF,flow/results/asap7/cxl_llr/base/6_final.spef,1223afca7c03c7bde5159eb5afaf4220f37d319f1662ed4d05585f7265a6149d,1223afca7c03c7bde5159eb5afaf4220f37d319f1662ed4d05585f7265a6149d,equal
abstract,views/base/cxl_llr.lef,01abeaa524ac380009f07cc5b4f150a145e48a965fa5d060569c64907db01c53,01abeaa524ac380009f07cc5b4f150a145e48a965fa5d060569c64907db01c53,equal
view SPEF SS,views/base/cxl_llr_SS.spef,3e49552411c7c6cc413eed7eeeabc80a647bb20bfe2116d68e21a67b61a2c794,3e49552411c7c6cc413eed7eeeabc80a647bb20bfe2116d68e21a67b61a2c794,equal
view SPEF FF,views/base/cxl_llr_FF.spef,1223afca7c03c7bde5159eb5afaf4220f37d319f1662ed4d05585f7265a6149d,1223afca7c03c7bde5159eb5afaf4220f37d319f1662ed4d05585f7265a6149d,equal
sign-off SPEF SS (cxl_llr),signoff/cxl_llr/parasitics/SS.spef,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,equal (date line left out)
sign-off SPEF TT (cxl_llr),signoff/cxl_llr/parasitics/TT.spef,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,equal (date line left out)
sign-off SPEF FF (cxl_llr),signoff/cxl_llr/parasitics/FF.spef,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,equal (date line left out)
sign-off SPEF SS (cxl_llr_1250),signoff/cxl_llr_1250/parasitics/SS.spef,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,equal (date line left out)
sign-off SPEF TT (cxl_llr_1250),signoff/cxl_llr_1250/parasitics/TT.spef,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,equal (date line left out)
sign-off SPEF FF (cxl_llr_1250),signoff/cxl_llr_1250/parasitics/FF.spef,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,69c95b27b6331e1db02913dc3102d47c7bcb9795bc7516d0dd8eb2c10896d73f,equal (date line left out)
GDS,flow/results/asap7/cxl_llr/base/6_final.gds,13e5a67a3fed8f36b7e80ddb7ba3b6f74f0a2171958fdc81d488e84db9865b8a,59a23ec4ebac98085032e24a641c3bde2b51e6b08f1c0b2610eec2a492386d81,same layout
