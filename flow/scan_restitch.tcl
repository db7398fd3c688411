set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set pclk_chain [expr {$chain_count - 1}]

# the clock tree above every scan flop, up to its clock port, through buffers, inverters and clock gates
proc tree_parent {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        return port:[$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      return [$driver getInst]
    }
  }
  return ""
}

# the hook is sourced inside a proc, and the procs below read these
global tree_children scan_flop centre_x centre_y flop_count walk_x walk_y hop_limit repeater_spacing
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set scan_flop($inst) 1
  set node $inst
  while {$node ne "" && ![string match port:* $node] && ![info exists parent($node)]} {
    set parent($node) [tree_parent $node]
    lappend tree_children($parent($node)) $node
    set node $parent($node)
  }
  if {$node eq ""} {
    error "scan restitch: [$inst getName] has no clock port above it"
  }
  if {[string match port:* $node] && $node ni $roots} {
    lappend roots $node
  }
}
foreach clock {core_clk pclk} {
  if {"port:$clock" ni $roots} {
    error "scan restitch: no scan flop is clocked from $clock"
  }
}
if {[llength $roots] != 2} {
  error "scan restitch: scan flops are clocked from [lmap root $roots { string range $root 5 end }]"
}

# count and centre of the flops below each node
proc subtree_centre {node} {
  global tree_children scan_flop centre_x centre_y flop_count
  if {[info exists flop_count($node)]} {
    return
  }
  set x_sum 0
  set y_sum 0
  set count 0
  foreach child $tree_children($node) {
    if {[info exists scan_flop($child)]} {
      lassign [$child getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr count
    } else {
      subtree_centre $child
      incr x_sum [expr {$centre_x($child) * $flop_count($child)}]
      incr y_sum [expr {$centre_y($child) * $flop_count($child)}]
      incr count $flop_count($child)
    }
  }
  set centre_x($node) [expr {$x_sum / $count}]
  set centre_y($node) [expr {$y_sum / $count}]
  set flop_count($node) $count
}

# The flops are walked depth first through the tree, so that neighbours in a chain share a leaf buffer wherever
# they can and otherwise the deepest branch that the tree allows, with the least skew between them. Each node takes
# its branches, and the flops on it as one more, nearest first from where the walk stands. Within a leaf the flops
# follow their nearest neighbour from the step before, and the path is then shortened by reversing any stretch
# whose reversal shortens it.
proc leaf_walk {flops x y} {
  set points {}
  foreach flop $flops {
    lappend points [$flop getLocation]
  }
  set left {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lappend left $index
  }
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach index $left {
      lassign [lindex $points $index] point_x point_y
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set index [lindex $left $best]
    lappend path $index
    set left [lreplace $left $best $best]
    lassign [lindex $points $index] x y
  }

  set last [expr {[llength $path] - 1}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set shorter 0
    for {set i 0} {$i < $last - 1} {incr i} {
      lassign [lindex $points [lindex $path $i]] ax ay
      lassign [lindex $points [lindex $path [expr {$i + 1}]]] bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $points [lindex $path $j]] cx cy
        set change [expr {abs($ax - $cx) + abs($ay - $cy) - $ab}]
        if {$j < $last} {
          lassign [lindex $points [lindex $path [expr {$j + 1}]]] dx dy
          set change [expr {$change + abs($bx - $dx) + abs($by - $dy) - abs($cx - $dx) - abs($cy - $dy)}]
        }
        if {$change < 0} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
            [lrange $path [expr {$j + 1}] end]]
          lassign [lindex $points [lindex $path [expr {$i + 1}]]] bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set shorter 1
        }
      }
    }
    if {!$shorter} {
      break
    }
  }
  return [lmap index $path { lindex $flops $index }]
}

proc tree_walk {node} {
  global tree_children scan_flop centre_x centre_y flop_count walk_x walk_y
  set flops {}
  set items {}
  foreach child $tree_children($node) {
    if {[info exists scan_flop($child)]} {
      lappend flops $child
    } else {
      subtree_centre $child
      lappend items [list $child $centre_x($child) $centre_y($child)]
    }
  }
  if {[llength $flops] > 0} {
    set x_sum 0
    set y_sum 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    lappend items [list "" [expr {$x_sum / [llength $flops]}] [expr {$y_sum / [llength $flops]}]]
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach item $items {
      lassign $item branch x y
      set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set branch [lindex $items $best 0]
    set items [lreplace $items $best $best]
    if {$branch eq ""} {
      set run [leaf_walk $flops $walk_x $walk_y]
      lassign [[lindex $run end] getLocation] walk_x walk_y
      set order [concat $order $run]
    } else {
      set order [concat $order [tree_walk $branch]]
    }
  }
  return $order
}

# The scan ports are on the west edge. Cut straight from the walk, a chain could end at the far side of the strip,
# 300 ps of wire from its port at SS, and timing repair met that by moving 1,000 to 1,400 more cells to SLVT. The
# core walk is therefore cut into runs of equal length, six for each chain, and each chain takes two runs from each
# third of the strip: out to the east through the northern run of each pair and back through the southern one. Both
# ends of every chain then lie in the western third, and only the five steps between runs leave the order of the tree.
set walk_x 0
set walk_y 0
set core [tree_walk port:core_clk]
set core_count [llength $core]
set run_count [expr {6 * $pclk_chain}]
set runs {}
for {set run 0} {$run < $run_count} {incr run} {
  set members [lrange $core [expr {$run * $core_count / $run_count}] [expr {($run + 1) * $core_count / $run_count - 1}]]
  set x_sum 0
  set y_sum 0
  foreach flop $members {
    lassign [$flop getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  lappend runs [list $members [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
}
set by_x [lsort -integer -index 1 $runs]
set third [expr {$run_count / 3}]
set thirds {}
foreach start [list 0 $third [expr {2 * $third}]] {
  lappend thirds [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $third - 1}]]]
}
set chains {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  set outward {}
  set back {}
  foreach runs_of_third $thirds {
    lappend back [lindex $runs_of_third [expr {2 * $chain}] 0]
    lappend outward [lindex $runs_of_third [expr {2 * $chain + 1}] 0]
  }
  lappend chains [concat {*}$outward {*}[lreverse $back]]
}
lappend chains [tree_walk port:pclk]

# A chain must not end on the first stage of a synchronizer, whose output would then feed a port. Such a stage moves
# in front of the last flop of its chain that is not one.
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set before $end
  while {$before >= 0 && [string match *sync_stage1* [[lindex $chain $before] getName]]} {
    incr before -1
  }
  if {$before < 0} {
    error "scan restitch: a chain holds only first synchronizer stages"
  }
  if {$before != $end} {
    set chain [concat [lrange $chain 0 [expr {$before - 1}]] [lrange $chain [expr {$before + 1}] end] \
      [list [lindex $chain $before]]]
  }
  lappend ordered $chain
}

# The first stitch left a buffer at each scan port, and placement repair may have added more along the old wires.
# Each port keeps the buffer next to it, moved onto the port, and loses the others.
proc port_buffers {bterm} {
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  set buffers {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set pins {}
    foreach pin [$net getITerms] {
      if {($inward && [$pin isInputSignal]) || (!$inward && [$pin isOutputSignal])} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != 1} {
      break
    }
    set inst [[lindex $pins 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [llength $buffers] > 0} {
      return $buffers
    }

    # A buffer that also drives logic belongs to the logic, and the port's buffers end before it. Repair put one on
    # the net from a chain's last flop to its scan-out buffer at the pin, which also fed logic.
    if {!$inward && [llength $buffers] > 0 && [llength [lmap pin [$net getITerms] {
          expr {[$pin isInputSignal] ? $pin : [continue]} }]] > 1} {
      return $buffers
    }
    if {![string match BUF* $master]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm [expr {$inward ? "Y" : "A"}]] getNet]
  }
  error "scan restitch: [$bterm getName] does not reach a scan flop through buffers alone"
}

set heads {}
set tails {}
set old_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set buffers [port_buffers $bterm]
    set buffer [lindex $buffers 0]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    foreach other [lrange $buffers 1 end] {
      lappend old_nets [[$other findITerm A] getNet] [[$other findITerm Y] getNet]
      odb::dbInst_destroy $other
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend heads $buffer
    } else {
      set input [$buffer findITerm A]
      lappend old_nets [$input getNet]
      $input disconnect
      lappend tails $buffer
    }
  }
}

# restitch: each SI to the scan_in buffer or to the QN net of the flop before it, the scan_out buffer to the QN net
# of the last flop
foreach chain $ordered {
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $ordered $chain]
  set net [[[lindex $heads $chain] findITerm Y] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan restitch: [$flop getName] has no QN net"
    }
  }
  [[lindex $tails $chain] findITerm A] connect $net
  puts "scan stitch: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# nets and buffers that drove scan inputs alone now drive nothing
set removed_nets {}
set removed_buffers 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && $net ni $removed_nets && [llength [$net getBTerms]] == 0} {
    set pins [$net getITerms]
    if {[llength $pins] > 1} {
      break
    }
    set input "NULL"
    if {[llength $pins] == 1} {
      set driver [lindex $pins 0]
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed_buffers
    }
    odb::dbNet_destroy $net
    lappend removed_nets $net
    set net $input
  }
}
puts "scan restitch: $removed_buffers buffers left without loads removed"

# Steps between runs reach 300 um, and such a wire on a QN pin slowed the functional paths of its flop by over
# 200 ps at SS. Every scan connection longer than 50 um therefore gets a buffer beside the flop that drives it, and
# another every 80 um towards its load.
set hop_limit [ord::microns_to_dbu 50]
set repeater_spacing [ord::microns_to_dbu 80]
proc repeat_wire {load driver_x driver_y load_x load_y first_step} {
  global hop_limit repeater_spacing
  set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  if {$length <= $hop_limit} {
    return 0
  }
  set steps [expr {int(ceil(double($length) / $repeater_spacing))}]
  for {set step [expr {$steps - 1}]} {$step >= $first_step} {incr step -1} {
    set x [expr {$driver_x + ($load_x - $driver_x) * $step / $steps}]
    set y [expr {$driver_y + ($load_y - $driver_y) * $step / $steps}]
    set repeater [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_repeater \
      -net_name scan_repeater_net]
    set load [get_pins [get_name $repeater]/A]
  }
  return [expr {$steps - $first_step}]
}

set repeaters 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [[lindex $heads $chain] getLocation] driver_x driver_y
  set first_step 1
  foreach flop [lindex $ordered $chain] {
    lassign [$flop getLocation] load_x load_y
    incr repeaters [repeat_wire [get_pins [$flop getName]/SI] $driver_x $driver_y $load_x $load_y $first_step]
    set driver_x $load_x
    set driver_y $load_y
    set first_step 0
  }
  set tail [lindex $tails $chain]
  lassign [$tail getLocation] load_x load_y
  incr repeaters [repeat_wire [get_pins [$tail getName]/A] $driver_x $driver_y $load_x $load_y 0]
}
puts "scan restitch: $repeaters buffers on scan connections longer than 50 um"
