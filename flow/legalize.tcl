# Before legalization

# The density caps of the pin-side zones and the south strip steer global
# placement only. Legalization would count every tap under them as
# misplaced, so they are removed here.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "legalize: $removed density caps removed"
