# A row that ends beside a macro can have its first M5 strap of one supply several microns in, where the strap of
# that net falls just outside the row's end and so meets no rail of it. A clock buffer switches every cycle and
# draws the most current of any cell, and one such buffer at the west end of a tile-buffer channel row, 5.3 um from
# its first VSS strap, read 1.39% of static drop on VSS against the block's goal of 1.35%. Each clock buffer is
# therefore moved along its row until both of its rails are fed as well as at the middle of a row between two
# straps 5.4 um apart, and the detailed placement that follows legalizes it there.
set block [ord::get_db_block]
set rail_limit [ord::microns_to_dbu 1.35]
set site_step [[lindex [$block getRows] 0] getSpacing]

set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}

# the places where each rail meets the straps above it: the via stacks up from the M2 followpins
set rail_vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M2"} {
        dict lappend rail_vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

# A cell between two vias of its rail is fed from both sides, and one beyond the last via from one side alone. The
# reach is the rail's length to the nearest via, or the two lengths in parallel, taken from the cell's middle.
proc rail_reach {centre vias} {
  set left {}
  set right {}
  foreach via $vias {
    if {$via <= $centre && ($left eq {} || $via > $left)} {
      set left $via
    }
    if {$via >= $centre && ($right eq {} || $via < $right)} {
      set right $via
    }
  }
  if {$left eq {} && $right eq {}} {
    return {}
  }
  if {$left eq {}} {
    return [expr {$right - $centre}]
  }
  if {$right eq {}} {
    return [expr {$centre - $left}]
  }
  if {$left == $right} {
    return 0
  }
  return [expr {double($centre - $left) * ($right - $centre) / ($right - $left)}]
}

# both rails of a cell, at its bottom and top edge, no farther from their vias than the middle of a row between two
# straps is
proc rails_near {x y width height rail_vias limit} {
  foreach rail [list $y [expr {$y + $height}]] {
    if {![dict exists $rail_vias $rail]} {
      return 0
    }
    set reach [rail_reach [expr {$x + $width / 2}] [dict get $rail_vias $rail]]
    if {$reach eq {} || $reach > $limit} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set row {}
  foreach candidate [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}] {
    set box [$candidate getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq {}} {
    continue
  }
  set height [[$inst getMaster] getHeight]
  if {[rails_near $x $y $width $height $rail_vias $rail_limit]} {
    continue
  }
  set box [$row getBBox]
  set target {}
  for {set step 1} {$step * $site_step <= [ord::microns_to_dbu 8] && $target eq {}} {incr step} {
    foreach candidate_x [list [expr {$x + $step * $site_step}] [expr {$x - $step * $site_step}]] {
      if {$candidate_x >= [$box xMin] && $candidate_x + $width <= [$box xMax] &&
          [rails_near $candidate_x $y $width $height $rail_vias $rail_limit]} {
        set target $candidate_x
        break
      }
    }
  }
  if {$target eq {}} {
    puts "clock buffer rails: [$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) has no place in its row near a via on both rails"
    continue
  }
  $inst setLocation $target $y
  puts [format "clock buffer rails: %s moved from x %.3f to %.3f um at y %.3f um" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $target] [ord::dbu_to_microns $y]]
  incr moved
}
puts "clock buffer rails: $moved clock buffers moved"
