# Hand-built clock cells kept through repair

# The tx_clk inverter and its delay buffers set the forwarded clock's edge
# against the transmit data. Buffer removal and sizing would undo that, so
# the cells from the tx_clk port back to the first cell with several inputs
# are marked dont_touch, with their nets.
set block [ord::get_db_block]
set net [[$block findBTerm tx_clk] getNet]
set kept {}
while { $net != "NULL" } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    break
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 } {
    break
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  lappend kept [$inst getName]
  set net [[lindex $inputs 0] getNet]
}
puts "keep: [llength $kept] cells on the tx_clk path: $kept"
