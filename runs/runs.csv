run,stage reached,cells,core (um),utilization (%),core_clk wns (ps),rx_clk wns (ps),hclk wns (ps),tx_clk wns (ps),tns (ps),hold (ps),overflow (gcell edges / tracks),drc,record
floorplan-1,macro placement,49803,228.96 x 114.48,,,,,,,,,,
floorplan-2,power grid (failed),49803,228.96 x 114.48,,,,,,,,,,pdn_channels.rst
place-1,global placement,49803,228.96 x 114.48,51.6,36.7,299.5,673.4,108.0,0,,13 / 13,,
place-2,legalization (failed),49803,228.96 x 114.48,51.7,,,,,,,,,legalize_blockages.rst
place-3,legalized placement,53527,232.74 x 116.37,51.6,34.0,264.4,693.9,108.4,0,25.7,62 / 66,,first_placement.rst
