# bound of the level in ps, on the placement estimate at the slow corner (flow/LEVEL.mk); unset, no net is split
set split_limit [expr {[info exists ::env(CLOCK_SPLIT_SLEW)] ? $::env(CLOCK_SPLIT_SLEW) : 0}]
if {$split_limit > 0} {
  set block [ord::get_db_block]

  proc worst_load_slew {net} {
    set worst 0.0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    return $worst
  }

  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  proc centre {places} {
    set x 0.0
    set y 0.0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  }

  # The root net of a gate's branch, from the buffer behind the gate to its leaf buffers, can route much longer than
  # its places suggest, since the trunk rule's only horizontal layer, M6, is the router's most crowded over the stash
  # banks and their channels. Where the level gives CLOCK_SPLIT_SPAN, in um, such a net is split as well when a load
  # stands farther than that from its driver.
  set split_span [expr {[info exists ::env(CLOCK_SPLIT_SPAN)] ? round($::env(CLOCK_SPLIT_SPAN) * 1000) : 0}]
  proc gate_branch_reach {net inst} {
    set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$input_driver eq "NULL" || [$input_driver getInst] eq "NULL"
        || ![string match ICG* [[[$input_driver getInst] getMaster] getName]]} {
      return 0
    }
    lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
    set reach 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    return $reach
  }

  # slow nets, found before any is changed
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
      continue
    }
    set slew [worst_load_slew $net]
    set inst [$driver getInst]
    set far [expr {$split_span > 0 && [string match BUF* [[$inst getMaster] getName]]
                   && [gate_branch_reach $net $inst] > $split_span}]
    if {$slew <= $split_limit && !$far} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] < 3} {
      puts [format "clock net split: %s reads %.1f ps but its driver %s cannot be copied" [$net getName] $slew \
        [$inst getName]]
      continue
    }
    lappend slow [list $net $inst $slew]
  }

  # The buffer gets a copy of the same size on the same input net, and the loads are shared out between the two by
  # place. The tree keeps its depth, so the sinks below move by a few ps, where an added stage would move them by a
  # buffer's delay.
  foreach entry $slow {
    lassign $entry net inst slew
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend loads [list $load [list $x $y]]
      }
    }
    # the two loads farthest apart seed the groups
    set span -1
    foreach first $loads {
      foreach second $loads {
        set length [distance [lindex $first 1] [lindex $second 1]]
        if {$length > $span} {
          set span $length
          set seeds [list [lindex $first 1] [lindex $second 1]]
        }
      }
    }
    set kept {}
    set moved {}
    foreach load $loads {
      if {[distance [lindex $load 1] [lindex $seeds 0]] <= [distance [lindex $load 1] [lindex $seeds 1]]} {
        lappend kept $load
      } else {
        lappend moved $load
      }
    }

    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $copy_net
    }

    # each driver halfway from the old place to the middle of its group
    set old [$inst getLocation]
    foreach cell [list $inst $copy] group [list $kept $moved] {
      set places {}
      foreach load $group {
        lappend places [lindex $load 1]
      }
      lassign [centre $places] x y
      $cell setLocation [expr {round(([lindex $old 0] + $x) / 2)}] [expr {round(([lindex $old 1] + $y) / 2)}]
      $cell setPlacementStatus PLACED
    }
    puts [format "clock net split: %s read %.1f ps at %d loads, %d now driven by %s" [$net getName] $slew \
      [llength $loads] [llength $moved] [$copy getName]]
  }

  if {[llength $slow] > 0} {
    global_connect
    detailed_placement
    source flow/clock_buffer_rails.tcl
    estimate_parasitics -placement
    foreach entry $slow {
      lassign $entry net inst
      set copy_net [$block findNet [$net getName]_split]
      puts [format "clock net split: %s now %.1f ps, %s %.1f ps" [$net getName] [worst_load_slew $net] \
        [$copy_net getName] [worst_load_slew $copy_net]]
    }
  }
  puts "clock net split: [llength $slow] nets over $split_limit ps or with a gate's leaf buffer beyond\
    [expr {$split_span / 1000.0}] um split"
}
