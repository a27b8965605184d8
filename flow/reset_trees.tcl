# Buffer trees of the synchronized resets

set block [ord::get_db_block]

# The flow sources this inside a procedure, so the settings that the
# procedures below read are global.
set reset_tree_syncs {core_reset_sync rx_path_reset_sync rx_reset_sync}
set ::reset_leaf_loads 20
set ::reset_branch_leaves 8
set ::reset_leaf_master BUFx6f_ASAP7_75t_L
set ::reset_branch_master BUFx12f_ASAP7_75t_L
set ::reset_leaf_inverter INVx6_ASAP7_75t_L
set ::reset_branch_inverter INVx11_ASAP7_75t_L
set ::reset_root_master BUFx16f_ASAP7_75t_L

proc reset_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reset_location { iterm } {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc reset_centre { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# Items {x y payload} into groups of at most size items, cut into columns
# by x and each column into pieces by y, all of about equal count
proc reset_clusters { items size } {
  set count [llength $items]
  set groups [expr { ($count + $size - 1) / $size }]
  set columns [expr { max(1, int(round(sqrt($groups)))) }]
  set rows [expr { ($groups + $columns - 1) / $columns }]
  set clusters {}
  set sorted [lsort -integer -index 0 $items]
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $column * $count / $columns }]
    set last [expr { ($column + 1) * $count / $columns - 1 }]
    set strip [lsort -integer -index 1 [lrange $sorted $first $last]]
    set strip_count [llength $strip]
    for { set row 0 } { $row < $rows } { incr row } {
      set piece [lrange $strip [expr { $row * $strip_count / $rows }] [expr { ($row + 1) * $strip_count / $rows - 1 }]]
      if { [llength $piece] } {
        lappend clusters $piece
      }
    }
  }
  return $clusters
}

proc reset_buffer { master name input_net loads location } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::reset_tree_nets $net
  return $inst
}

# A tree below net root for the load pins given, its cells named from
# prefix. For loads that take the reset inverted, the cells at the root are
# inverters, so that both kinds of load sit the same number of levels down.
proc reset_tree { root loads prefix inverted } {
  set items [lmap iterm $loads { concat [reset_location $iterm] [list $iterm] }]
  set leaves {}
  set index 0
  foreach cluster [reset_clusters $items $::reset_leaf_loads] {
    set pins [lmap item $cluster { lindex $item 2 }]
    set centre [reset_centre [lmap item $cluster { lrange $item 0 1 }]]
    set master [expr { $inverted ? $::reset_leaf_inverter : $::reset_leaf_master }]
    set leaf [reset_buffer $master ${prefix}_leaf$index $root $pins $centre]
    lappend leaves [concat $centre [list $leaf]]
    incr index
  }
  if { [llength $leaves] <= $::reset_branch_leaves } {
    return "1 level of [llength $leaves] leaves"
  }
  set index 0
  foreach cluster [reset_clusters $leaves $::reset_branch_leaves] {
    set pins {}
    foreach item $cluster {
      set leaf [lindex $item 2]
      if { $inverted } {
        $leaf swapMaster [[ord::get_db] findMaster $::reset_leaf_master]
      }
      lappend pins [$leaf findITerm A]
    }
    set centre [reset_centre [lmap item $cluster { lrange $item 0 1 }]]
    set master [expr { $inverted ? $::reset_branch_inverter : $::reset_branch_master }]
    reset_buffer $master ${prefix}_branch$index $root $pins $centre
    incr index
  }
  return "2 levels of $index branches and [llength $leaves] leaves"
}

# Placement repair buffers each reset as a chain of inverters and small
# buffers behind the scan bypass gate, up to seven deep behind core_reset,
# and their slow edges set some of the closest paths of the block. The
# repeaters are taken out and a tree by location takes their place. Neither
# the last stage nor its gate is copied.
set ::reset_tree_nets {}
foreach sync $reset_tree_syncs {
  set stage [$block findInst "$sync.stages\\\[1\\\]\$_DFF_PN1_"]
  if { $stage == "NULL" } {
    error "reset trees: no last stage of $sync"
  }
  set bypass NULL
  foreach iterm [[reset_output_net $stage] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $stage } {
      set bypass [$iterm getInst]
    }
  }
  if { $bypass == "NULL" } {
    error "reset trees: the last stage of $sync drives nothing"
  }
  set root [reset_output_net $bypass]
  lappend ::reset_tree_nets $root

  # Loads behind the repeaters, true and inverted, and the repeaters
  set loads [dict create 0 {} 1 {}]
  set repeaters {}
  set nets [list [list $root 0]]
  while { [llength $nets] } {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$inst isDoNotTouch] } {
        error "reset trees: [$inst getName] behind $sync is dont_touch"
      }
      if { [regexp {^BUF} $master] } {
        lappend repeaters $inst
        lappend nets [list [reset_output_net $inst] $inverted]
      } elseif { [regexp {^INV} $master] } {
        lappend repeaters $inst
        lappend nets [list [reset_output_net $inst] [expr { !$inverted }]]
      } else {
        dict lappend loads $inverted $iterm
      }
    }
  }
  set true_loads [dict get $loads 0]
  set inverted_loads [dict get $loads 1]

  foreach iterm [concat $true_loads $inverted_loads] {
    $iterm disconnect
  }
  foreach inst $repeaters {
    set net [reset_output_net $inst]
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }

  set shape [reset_tree $root $true_loads ${sync}_tree 0]
  puts "reset trees: $sync, [llength $repeaters] repeaters removed, [llength $true_loads] loads on $shape"
  if { [llength $inverted_loads] } {
    set shape [reset_tree $root $inverted_loads ${sync}_inverted_tree 1]
    puts "reset trees: $sync, [llength $inverted_loads] inverted loads on $shape"
  }

  # The bypass gate is a small cell and the branches lie across the core, so
  # one strong buffer beside the gate drives them.
  set branch_pins {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend branch_pins $iterm
    }
  }
  reset_buffer $::reset_root_master ${sync}_tree_root $root $branch_pins [$bypass getLocation]
  puts "reset trees: $sync, [llength $branch_pins] branches behind one root buffer"
}

# Timing repair would chain the buffers again for area, five deep by global
# routing, so the nets are kept. The cells stay free for repair to size.
foreach net $::reset_tree_nets {
  $net setDoNotTouch 1
}
global_connect
