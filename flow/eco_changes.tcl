# the start's cells and nets as stage 1 recorded them
proc read_start_record {} {
  set ::start_cells [dict create]
  set stream [open $::env(ECO_START_CELLS)]
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name master x y orient
    dict set ::start_cells $name [list $master $x $y $orient]
  }
  close $stream
  set ::start_nets [dict create]
  set stream [open $::env(ECO_START_NETS)]
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name pins
    dict set ::start_nets $name $pins
  }
  close $stream
}

proc cell_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc unchanged_cell {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [cell_state $inst]}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins] " "]
}

# signal nets that are new, or whose pins changed, or that reach a cell which is new, moved or resized
proc changed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]} {
      lappend nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {![unchanged_cell [$iterm getInst]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc destroy_changed_wires {} {
  set count 0
  foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# legalize new and changed cells around the unchanged ones, which are locked meanwhile
proc place_changed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s: corner %s worst slack setup %.1f tns %.1f hold %.1f tns %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# the layers and adjustment of the flow's global route; trunk nets keep their own, and ECO nets are leaves
proc routing_layers {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
}

# changes against the start, by name
proc report_changes {label} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $::start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $::start_cells $name] master x y orient
    lassign [cell_state $inst] now_master now_x now_y now_orient
    if {$master ne $now_master} {
      incr resized
    }
    if {$x != $now_x || $y != $now_y || $orient ne $now_orient} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $::start_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $state 0]]
        && ![string match DECAP* [lindex $state 0]]} {
      incr removed
    }
  }
  puts "eco $label: against the start, $added cells added, $removed removed, $resized resized, $moved moved,\
    [llength [changed_nets]] nets changed"
}
