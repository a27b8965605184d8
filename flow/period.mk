# core_clk and tx_clk period of the layout (ps)

# The layout is built for the 1.25 GHz grade and signed off at both grades.
# Synthesis, every flow stage and the views take this period, and every
# stage's stamp holds it, so a changed period rebuilds from synthesis.
FLOW_PERIOD := 800
