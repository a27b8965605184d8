# Metal-only ECO: the edits on the routed layout, without their wires

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc edit_error { line_number text } {
  error "eco_apply: $::env(ECO_EDITS) line $line_number: $text"
}

proc find_iterm { line_number inst_name pin_name } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    edit_error $line_number "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    edit_error $line_number "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if { [$iterm getSigType] in {POWER GROUND} } {
    edit_error $line_number "$inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

# Spare cells and their tie nets are marked do-not-touch so that repair keeps
# them. The mark is lifted for each edit and set again after it.
proc rewire { iterm net } {
  set objects [list [$iterm getInst]]
  if { [$iterm getNet] != "NULL" } {
    lappend objects [$iterm getNet]
  }
  if { $net != "NULL" } {
    lappend objects $net
  }
  set marked [lmap object $objects { expr { [$object isDoNotTouch] ? $object : [continue] } }]
  foreach object $marked {
    $object setDoNotTouch 0
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  if { $net != "NULL" } {
    $iterm connect $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Edits
set touched [dict create]
set edits [open $::env(ECO_EDITS) r]
set line_number 0
while { [gets $edits line] >= 0 } {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if { [llength $words] == 0 } {
    continue
  }
  set verb [lindex $words 0]
  if { [catch { dict get {net 2 connect 4 disconnect 3} $verb } count] || [llength $words] != $count } {
    edit_error $line_number "cannot parse '[string trim $line]'"
  }
  switch $verb {
    net {
      set net_name [lindex $words 1]
      if { [$block findNet $net_name] != "NULL" } {
        edit_error $line_number "net $net_name exists already"
      }
      odb::dbNet_create $block $net_name
      dict set touched $net_name 1
    }
    connect {
      lassign $words verb inst_name pin_name net_name
      set iterm [find_iterm $line_number $inst_name $pin_name]
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        edit_error $line_number "no net $net_name"
      }
      if { [$net isSpecial] } {
        edit_error $line_number "net $net_name is a special net"
      }
      set old_net [$iterm getNet]
      if { $old_net != "NULL" } {
        dict set touched [$old_net getName] 1
      }
      rewire $iterm $net
      dict set touched $net_name 1
    }
    disconnect {
      lassign $words verb inst_name pin_name
      set iterm [find_iterm $line_number $inst_name $pin_name]
      set old_net [$iterm getNet]
      if { $old_net == "NULL" } {
        edit_error $line_number "$inst_name/$pin_name is not connected"
      }
      dict set touched [$old_net getName] 1
      rewire $iterm NULL
    }
  }
}
close $edits
if { [dict size $touched] == 0 } {
  error "eco_apply: $::env(ECO_EDITS) holds no edit"
}

# Wires of the touched nets
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "eco_apply: touched $net_name, [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports"
}

write_def $::env(ECO_PATCHED_DEF)
set list [open $::env(ECO_TOUCHED) w]
puts $list [join [dict keys $touched] "\n"]
close $list
puts "eco_apply: [dict size $touched] touched nets"
