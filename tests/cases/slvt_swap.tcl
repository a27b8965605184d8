# A copy of a database with every RVT cell on its SLVT twin, which the SLVT share limit must reject

read_db $::env(SWAP_FROM)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] } {
    set master [$db findMaster $twin]
    if { $master != "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $master] } {
      incr swapped
    }
  }
}
puts "slvt_swap: $swapped cells moved to SLVT"
write_db $::env(SWAP_TO)
