source flow/zones.tcl

# instances of one macro, in index order of their names
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# tile buffer: each facing pair holds one part of a row in both halves, elements 0 to 15 in the west pair, half 0 on
# the west. Both macros of a pair take the same write data and are read through one select, so each row bit meets its
# two pins across the channel at the same height. Turned upside down (R180, MX), their read data pins lie at the top,
# beside the band where the registers and the column quantizer are.
foreach name [macros_of fakeram7_64x256] {
  if {![regexp {half\\?\[(\d)\\?\]\.part\\?\[(\d)\\?\]} $name -> half part]} {
    error "macro place: tile buffer macro $name has no half and part in its name"
  }
  set tile_macro($half,$part) $name
}
if {$level eq "mxc" || $tile_arrangement eq "facing"} {
  for {set part 0} {$part < 2} {incr part} {
    set pair_west [expr {$zone4_west + $part * (2 * $tile_width + $tile_channel + $pair_gap)}]
    place_macro -macro_name $tile_macro(0,$part) -location [list $pair_west $core_lly] -orientation R180
    place_macro -macro_name $tile_macro(1,$part) \
      -location [list [expr {$pair_west + $tile_width + $tile_channel}] $core_lly] -orientation MX
  }
} else {
  # stacked: part 0 flush with the north edge upright (MY, R0), its read data pins at the bottom, and part 1 flush
  # with the south edge upside down (R180, MX), its read data pins at the top, so that both pairs' read data leave
  # their channels into the band between the pairs
  set east_x [expr {$zone4_west + $tile_width + $tile_channel}]
  set north_y [grid_below [expr {$core_ury - $tile_height}]]
  place_macro -macro_name $tile_macro(0,0) -location [list $zone4_west $north_y] -orientation MY
  place_macro -macro_name $tile_macro(1,0) -location [list $east_x $north_y] -orientation R0
  place_macro -macro_name $tile_macro(0,1) -location [list $zone4_west $core_lly] -orientation R180
  place_macro -macro_name $tile_macro(1,1) -location [list $east_x $core_lly] -orientation MX
}

set bank_macros [macros_of fakeram_256x128]
if {$level eq "mxc"} {
  # stash banks: each pair stacked at the north edge, pins of both banks on the channel between them
  for {set pair 0} {$pair < 2} {incr pair} {
    set pair_west [expr {$zone2_west + $pair * ($bank_width + $pair_gap)}]
    place_macro -macro_name [lindex $bank_macros [expr {2 * $pair}]] \
      -location [list $pair_west $bank_stack_bottom] -orientation R270
    place_macro -macro_name [lindex $bank_macros [expr {2 * $pair + 1}]] \
      -location [list $pair_west [expr {$core_ury - $bank_height}]] -orientation R90
  }
} else {
  # Stash banks upright, flush with the north edge, pins of both banks of a pair on the channel between them: the
  # west bank turned R180, the east one mirrored (MX). Upside down, a bank has its write data, address, enables and
  # clock in the lower half of its pin edge, near the channel's mouth, and its read data, whose paths have the most
  # slack, deep in the channel. The other way up (MY and R0) the trial route of both tile buffer arrangements took
  # the fill and transpose paths to the write data 70 to 223 ps past their placement estimate, to as low as -155.8 ps.
  for {set pair 0} {$pair < 2} {incr pair} {
    set pair_west [expr {$zone2_west + $pair * ($bank_pair_width + $pair_gap)}]
    place_macro -macro_name [lindex $bank_macros [expr {2 * $pair}]] -location [list $pair_west $bank_bottom] \
      -orientation R180
    place_macro -macro_name [lindex $bank_macros [expr {2 * $pair + 1}]] \
      -location [list [expr {$pair_west + $bank_width + $bank_channel}] $bank_bottom] -orientation MX
  }
}

# scale bank under the east stash pair (east of both pairs in the derivative), pins facing the backward read logic
# to the west
place_macro -macro_name [lindex [macros_of fakeram7_128x64] 0] \
  -location [list [expr {$zone2_east - $scale_width}] $core_lly] -orientation R0

# Turned R90 or R270, a stash bank's pins stand in a row along its long edge, and the router reaches each only where
# an M4 track and an M5 track cross inside it. The bank moves by less than one track pitch until the first pin's
# centre lies on both, which puts every pin there, since their pitch is six tracks.
proc track_offset {layer coordinate direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set below [expr {$origin + (($coordinate - $origin) / $pitch) * $pitch - $coordinate}]
  return [list $below [expr {$below + $pitch}]]
}

set core_box [[ord::get_db_block] getCoreArea]
foreach name [macros_of fakeram_256x128] {
  set inst [[ord::get_db_block] findInst $name]
  lassign [[$inst findITerm rd_out\[0\]] getAvgXY] found pin_x pin_y
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set shift_y [lindex [track_offset M4 $pin_y y] 0]
  if {[$box yMin] + $shift_y < [$core_box yMin]} {
    set shift_y [lindex [track_offset M4 $pin_y y] 1]
  }
  if {$level eq "mxc"} {
    set shift_x [lindex [track_offset M5 $pin_x x] 0]
    if {[$box xMin] + $shift_x < [$core_box xMin]} {
      set shift_x [lindex [track_offset M5 $pin_x x] 1]
    }
  } else {
    # upright, a pin is reached along its M4 track from the channel, and only its height needs to be on the grid
    set shift_x 0
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  puts "macro place: $name moved by $shift_x, $shift_y database units onto the M4 and M5 tracks"
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# soft blockages keep the placer out of the stash channel mouths, which the macro pin wiring needs. The tile buffer
# channels get none: their read select and read registers stand beside the read data pins, so that half as many wires
# leave the channel as with them in the band above.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}

set mouth 4.0
if {$level eq "mxc"} {
  set channel_bottom [expr {$bank_stack_bottom + $bank_height}]
  set channel_top [expr {$channel_bottom + $bank_channel}]
  set pair_east [expr {$zone2_west + $bank_width}]
  soft_blockage $zone2_west $channel_bottom [expr {$zone2_west + $mouth}] $channel_top
  soft_blockage [expr {$pair_east - $mouth}] $channel_bottom [expr {$pair_east + $pair_gap + $mouth}] $channel_top
  soft_blockage [expr {$zone2_east - $mouth}] $channel_bottom $zone2_east $channel_top
} else {
  # each upright pair's channel opens only to the south, at the top of the band of rows under the banks
  for {set pair 0} {$pair < 2} {incr pair} {
    set channel_west [expr {$zone2_west + $pair * ($bank_pair_width + $pair_gap) + $bank_width}]
    soft_blockage $channel_west $bank_bottom [expr {$channel_west + $bank_channel}] [expr {$bank_bottom + $mouth}]
  }
}
