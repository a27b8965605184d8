# Registers and buffers at the south ports

# A port register takes its D from a south input, or drives a south output,
# through nothing but buffers and inverters. The clock pins are left out.
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# {port {registers} {repeaters}} for every signal port on the south edge.
# The repeaters are those on the way to a register, or, for a port that
# reaches none, the one right at its pin.
proc south_port_cells { } {
  set block [ord::get_db_block]
  set south [[$block getDieArea] yMin]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [lsearch -exact {rx_clk tx_clk} $name] >= 0 || [[$bterm getBBox] yMin] != $south } {
      continue
    }
    set port_net [$bterm getNet]
    if { $port_net == "NULL" } {
      continue
    }
    set input [expr { [$bterm getIoType] == "INPUT" }]
    set registers {}
    set repeaters {}
    set at_pin {}
    set nets [list $port_net]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
          lappend registers $inst
        } elseif { [is_repeater $inst] } {
          lappend repeaters $inst
          if { $net == $port_net } {
            lappend at_pin $inst
          }
          foreach next [$inst getITerms] {
            if { ($input ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] != "NULL" } {
              lappend nets [$next getNet]
            }
          }
        }
      }
    }
    if { ![llength $registers] } {
      set repeaters $at_pin
    }
    lappend found [list $name $registers $repeaters]
  }
  return $found
}

proc south_port_registers { } {
  set registers [dict create]
  foreach entry [south_port_cells] {
    foreach inst [lindex $entry 1] {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# Everything that the south strip holds: the port cells and every register
# of rx_clk. The rx_clk registers beyond the lanes (rx_valid's, the write
# pointer, the pointer synchronizer and the reset synchronizer) all time
# against the pins too, and in the strip their clock leaf stays near the
# rx_clk pin.
proc south_strip_cells { } {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach entry [south_port_cells] {
    foreach inst [concat [lindex $entry 1] [lindex $entry 2]] {
      dict set cells [$inst getName] $inst
    }
  }
  set rx_root [[[$block findInst rx_clock_mux.mux] findITerm Y] getNet]
  foreach iterm [$rx_root getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![[$inst getMaster] isBlock] } {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}
