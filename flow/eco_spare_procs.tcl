# queries and edits of a metal-only change: nets by register name, spare cells by kind and place

proc eco_block {} {
  return [ord::get_db_block]
}

proc dbu_to_um {value} {
  return [format %.2f [expr {$value / double([[eco_block] getDbUnitsPerMicron])}]]
}

# register instances by their RTL name, without the escapes and the synthesized type suffix
proc index_registers {} {
  set ::eco_registers [dict create]
  foreach inst [[eco_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
      dict set ::eco_registers $rtl_name $inst
    }
  }
}

proc register_inst {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco spare: no register $name in the database"
  }
  return [dict get $::eco_registers $name]
}

# an existing instance by RTL register name or instance name, or a spare already taken by its label
proc find_cell {name} {
  if {[info exists ::eco_taken($name)]} {
    return $::eco_taken($name)
  }
  if {[dict exists $::eco_registers $name]} {
    return [dict get $::eco_registers $name]
  }
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco spare: no cell or label $name"
  }
  return $inst
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco spare: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco spare: [$inst getName] has no output"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco spare: net [$net getName] has no driving cell"
}

# the net on a pin of a register
proc register_net {name pin} {
  set net [pin_net [register_inst $name] $pin]
  if {$net eq "NULL"} {
    error "eco spare: $name/$pin is not connected"
  }
  return $net
}

# The net reached from a register pin by stepping to the driving gate of each net and taking the named input.
# Each step names the gate's master pattern, so that a netlist with other logic stops the change here and not in
# the equivalence proof.
proc cone_net {name pin steps} {
  set net [register_net $name $pin]
  foreach {input master_pattern} $steps {
    set gate [[driver_iterm $net] getInst]
    set master [[$gate getMaster] getName]
    if {![string match $master_pattern $master]} {
      error "eco spare: [$net getName] of $name/$pin is driven by $master, not $master_pattern"
    }
    set net [pin_net $gate $input]
  }
  return $net
}

# every net of a buffer and inverter tree from its root, with its polarity against the root
proc tree_nets {root} {
  set nets [dict create [$root getName] [list $root 0]]
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set master [[$gate getMaster] getName]
      if {[string match BUF* $master]} {
        set step 0
      } elseif {[string match INV* $master]} {
        set step 1
      } else {
        continue
      }
      set out [[output_iterm $gate] getNet]
      if {$out eq "NULL" || [dict exists $nets [$out getName]]} {
        continue
      }
      set out_polarity [expr {$polarity ^ $step}]
      dict set nets [$out getName] [list $out $out_polarity]
      lappend queue $out $out_polarity
    }
  }
  return $nets
}

# the root of the buffer and inverter tree that a net belongs to, and the net's polarity against it
proc tree_root {net} {
  set polarity 0
  while {1} {
    set gate [[driver_iterm $net] getInst]
    set master [[$gate getMaster] getName]
    if {[string match BUF* $master]} {
      set net [pin_net $gate A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $gate A]
      set polarity [expr {$polarity ^ 1}]
    } else {
      return [list $net $polarity]
    }
  }
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_distance {net point} {
  set best 1e30
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [manhattan [cell_centre [$iterm getInst]] $point])}]
  }
  return $best
}

# the net of a known signal's tree with the wanted polarity whose nearest pin lies nearest to a cell
proc tree_net_near {signal polarity label} {
  lassign [tree_root $signal] root signal_polarity
  set point [cell_centre [find_cell $label]]
  set best {}
  set best_distance 1e30
  dict for {name entry} [tree_nets $root] {
    lassign $entry net net_polarity
    if {($net_polarity ^ $signal_polarity) != $polarity} {
      continue
    }
    set distance [net_distance $net $point]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco spare: no net of [$signal getName]'s tree with polarity $polarity"
  }
  return $best
}

# spares
proc spare_kind {inst} {
  if {![regexp {^spare_[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind]} {
    return {}
  }
  # the group's two inverters are one kind
  regsub {^inv[0-9]+$} $kind inv kind
  return $kind
}

proc spare_group {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  return $group
}

proc spare_tie_net {inst} {
  set group [spare_group $inst]
  return [[output_iterm [[eco_block] findInst spare_${group}_tielo]] getNet]
}

# a spare is free while every input is on its group's tie net and the output is open
proc spare_free {inst} {
  set tie [spare_tie_net $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne $tie} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# the nearest free spare of a kind to a point, taken under a label
proc take_spare {label kind point} {
  set best {}
  set best_distance 1e30
  foreach inst [[eco_block] getInsts] {
    if {[spare_kind $inst] ne $kind || [info exists ::eco_used([$inst getName])] || ![spare_free $inst]} {
      continue
    }
    set distance [manhattan [cell_centre $inst] $point]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco spare: no free spare $kind for $label"
  }
  set ::eco_taken($label) $best
  set ::eco_used([$best getName]) $label
  lappend ::eco_labels $label
  puts "eco spare: $label takes [$best getName] ([[$best getMaster] getName]), [dbu_to_um $best_distance] um from\
    its anchor"
  return $best
}

# spare LABEL KIND near CELL, or between CELL CELL FRACTION
proc spare {label kind how args} {
  switch -- $how {
    near {
      set point [cell_centre [find_cell [lindex $args 0]]]
    }
    between {
      lassign $args from to fraction
      lassign [cell_centre [find_cell $from]] x0 y0
      lassign [cell_centre [find_cell $to]] x1 y1
      set point [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    default {
      error "eco spare: $label is placed near or between, not $how"
    }
  }
  take_spare $label $kind $point
}

# the output net of a taken spare, made on first use
proc output {label} {
  set inst [find_cell $label]
  set iterm [output_iterm $inst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] eco_$label]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    lappend ::eco_new_nets [$net getName]
  }
  return $net
}

# pins CELL PIN NET ...: moves each pin of a spare or an existing cell onto a net
proc pins {name args} {
  set inst [find_cell $name]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco spare: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    # spares are dont-touch so that repair leaves them; the change edits them and keeps the flag
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set nets_held {}
    foreach edited [list $old $net] {
      if {$edited ne "NULL" && [$edited isDoNotTouch]} {
        $edited setDoNotTouch 0
        lappend nets_held $edited
      }
    }
    $iterm disconnect
    $iterm connect $net
    foreach edited $nets_held {
      $edited setDoNotTouch 1
    }
    $inst setDoNotTouch $held
    lappend ::eco_connections [list [$inst getName] $pin $old_name [$net getName]]
  }
}

# the flip-flop that feeds a scan input, traced back through the hop's buffers and inverters
proc hop_source {iterm} {
  set net [$iterm getNet]
  for {set steps 0} {$steps < 16} {incr steps} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set gate [$driver getInst]
    if {[$gate findITerm SI] ne "NULL"} {
      return $gate
    }
    set master [[$gate getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return {}
    }
    set net [pin_net $gate A]
  }
  return {}
}

# Stitches a spare flip-flop into a core chain between two neighbours on its own clock leaf, at the hop that the
# flop lengthens least, and takes the neighbour's scan enable.
proc scan_insert {label} {
  set flop [find_cell $label]
  set leaf [pin_net $flop CLK]
  set point [cell_centre $flop]
  set best {}
  set best_cost 1e30
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $flop || [spare_kind $sink] ne {} || [$sink findITerm SI] eq "NULL"} {
      continue
    }
    set source [hop_source [$sink findITerm SI]]
    if {$source eq {} || [pin_net $source CLK] ne $leaf} {
      continue
    }
    set source_point [cell_centre $source]
    set sink_point [cell_centre $sink]
    set cost [expr {[manhattan $source_point $point] + [manhattan $point $sink_point] \
      - [manhattan $source_point $sink_point]}]
    if {$cost < $best_cost} {
      set best [list $source $sink]
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "eco spare: no chain hop on [$leaf getName] for $label"
  }
  lassign $best source sink
  set hop_net [pin_net $sink SI]
  pins $label SI $hop_net SE [pin_net $sink SE]
  pins [$sink getName] SI [output $label]
  puts "eco spare: $label stitched between [$source getName] and [$sink getName] on [$leaf getName],\
    [dbu_to_um $best_cost] um added"
  lappend ::eco_scan [list $label [$source getName] [$sink getName] [$leaf getName]]
}

# the RTL register that a new spare flip-flop stands for, which the equivalence proof pairs it with by name
proc register {label name} {
  lappend ::eco_registers_new [list [[find_cell $label] getName] $name]
}
