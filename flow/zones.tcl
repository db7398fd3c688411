set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# The level (make's LEVEL) selects the zones: mxc, the block in its 5:1 strip, or mxc_tall, the derivative in a 3:1
# outline. Only the macros' outlines are read from their abstracts; every zone width is the level's own.
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {mxc mxc_tall}} {
  error "zones: LEVEL must be mxc or mxc_tall"
}
set level $::env(LEVEL)

proc master_outline {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "zones: no abstract of $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
# place_macro rounds a location to the nearest multiple of 48 nm; a macro that stands flush with the north edge is
# placed at the multiple below, so that it stays inside the core
proc grid_below {y} {
  return [expr {floor($y / 0.048 + 1e-9) * 0.048}]
}

lassign [master_outline fakeram7_64x256] tile_width tile_height
lassign [master_outline fakeram_256x128] bank_upright_width bank_upright_height
lassign [master_outline fakeram7_128x64] scale_width scale_height

# shared pin channels between facing macros, and the gap between two pairs that stand back to back. A tile buffer
# channel is crossed at its mouth by about 530 nets (256 write data, 256 read data and the controls), which takes
# 14 um of M3, M5 and M7 at three quarters of their tracks.
set bank_channel 10.0
set tile_channel 14.0
set pair_gap 2.16

if {$level eq "mxc"} {
  # stash banks turned R90 or R270, so that their outline as placed swaps width and height
  set bank_width $bank_upright_height
  set bank_height $bank_upright_width

  # zone 1: port registers, register file, crossings and reset synchronizers at the west edge
  set zone1_east [expr {$core_llx + 12.0}]

  # zone 2: two stacked pairs of stash banks flush with the north edge, the scale bank under the east pair
  set zone2_west $zone1_east
  set zone2_east [expr {$zone2_west + 2 * $bank_width + $pair_gap}]
  set bank_stack_bottom [expr {$core_ury - 2 * $bank_height - $bank_channel}]

  # zone 5: row quantizer and forward output registers at the east end
  set zone5_east $core_urx
  set zone5_west [expr {$core_urx - 30.0}]

  # zone 4: tile buffer flush with the south edge, with the trackers and input registers in the band above. Zone 3,
  # between it and the stash, holds the transpose staging and the column quantizer.
  set zone4_east $zone5_west
  set zone4_west [expr {$zone4_east - 4 * $tile_width - 2 * $tile_channel - $pair_gap}]

  # the backward read port's pins lie under the stash banks, west of the scale bank
  set bwd_field_east [expr {$zone2_east - $scale_width}]
} else {
  # The derivative's banks stand upright (R180 or MX) at their full 84 um height, flush with the north edge, as two
  # facing pairs whose pins meet in a channel between them. The band of rows under them holds the backward read
  # response registers, over the backward read pins.
  set bank_width $bank_upright_width
  set bank_height $bank_upright_height
  set bank_pair_width [expr {2 * $bank_width + $bank_channel}]
  set bank_bottom [grid_below [expr {$core_ury - $bank_height}]]

  set zone1_east [expr {$core_llx + 12.0}]

  # zone 2: the two bank pairs back to back, and the scale bank east of them, flush with the south edge, its pins
  # facing west to the backward read logic under the east pair
  set zone2_west $zone1_east
  set bank_pairs_east [expr {$zone2_west + 2 * $bank_pair_width + $pair_gap}]
  set zone2_east [expr {$bank_pairs_east + $pair_gap + $scale_width}]
  set bwd_field_east $bank_pairs_east

  set zone5_east $core_urx
  set zone5_west [expr {$core_urx - 30.0}]

  # zone 4, the tile buffer, in one of two arrangements (make's TILE_ARRANGEMENT): facing, its two facing pairs side
  # by side and flush with the south edge as in the 5:1 strip, which leaves zone 3 about 10 um and puts the transpose
  # and column quantizer in the band above the tile buffer; or stacked, one pair flush with the south edge and the
  # other flush with the north edge, which leaves zone 3 about 93 um of the core's full height.
  if {![info exists ::env(TILE_ARRANGEMENT)] || $::env(TILE_ARRANGEMENT) ni {facing stacked}} {
    error "zones: TILE_ARRANGEMENT must be facing or stacked"
  }
  set tile_arrangement $::env(TILE_ARRANGEMENT)
  set zone4_east $zone5_west
  if {$tile_arrangement eq "facing"} {
    set zone4_west [expr {$zone4_east - 4 * $tile_width - 2 * $tile_channel - $pair_gap}]
  } else {
    set zone4_west [expr {$zone4_east - 2 * $tile_width - $tile_channel}]
  }
}
