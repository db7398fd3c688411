# The trunk's columns and line are the 5:1 strip's, and its line would cross the derivative's upright stash banks.
if {$::env(LEVEL) ne "mxc"} {
  error "clock trunk: the trunk is laid out for the level mxc only, not $::env(LEVEL)"
}

# columns of the strip, one tap each, and the root at mid-strip
set block [ord::get_db_block]
set column_width 50.9
set column_count 8
set root_x [expr {$column_width * $column_count / 2}]
set trunk_cell BUFx16f_ASAP7_75t_SL
set group_cell BUFx4f_ASAP7_75t_SL

# The run and the taps stand on one line in the band between the north stash banks and above the tile buffer, which
# is clear of macros over the whole strip; only the input buffer stands at the pin.
set trunk_y 62.4

set clock [get_clocks core_clk]
set port_net [get_nets -of_objects [get_property $clock sources]]
set sinks [get_pins -of_objects $port_net -filter "direction==input"]
if {[llength $sinks] == 0} {
  error "clock trunk: core_clk has no sinks"
}

# columns by the middle of each sink's cell; the few sinks east of the last column join it
set column_of {}
foreach pin $sinks {
  set box [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set column_of [get_full_name $pin] [expr {min(int($x / $column_width), $column_count - 1)}]
}

# This file is sourced inside a procedure, so its procedures take what they need as arguments.
proc column_sinks {sinks column_of first last} {
  set selected {}
  foreach pin $sinks {
    set index [dict get $column_of [get_full_name $pin]]
    if {$index >= $first && $index <= $last} {
      lappend selected $pin
    }
  }
  return $selected
}

# The new nets are marked as clock nets, since design repair after global routing otherwise took them for data and
# put LVT BUFx2 and BUFx4f cells into the run and the root, which cost about 100 ps.
proc trunk_buffer {cell name loads x y} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net]
  set net [[[[ord::get_db_block] findInst [get_name $buffer]] findITerm Y] getNet]
  $net setSigType CLOCK
  return [get_name $buffer]
}

# run
set trunk_cells {}
set pin_box [[$block findBTerm [get_full_name [get_property $clock sources]]] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lappend trunk_cells [trunk_buffer $trunk_cell clktrunk_in $sinks 2.0 $pin_y]
lappend trunk_cells [trunk_buffer $trunk_cell clktrunk_run $sinks [expr {$root_x / 2}] $trunk_y]

# root and taps
set taps {}
lappend trunk_cells [trunk_buffer $trunk_cell clktrunk_root $sinks $root_x $trunk_y]
foreach level {1 2 3} {
  set span [expr {$column_count >> $level}]
  for {set first 0} {$first < $column_count} {incr first $span} {
    set last [expr {$first + $span - 1}]
    set x [expr {$column_width * ($first + $last + 1) / 2.0}]
    set tap [trunk_buffer $trunk_cell clktrunk_tap${level}_$first [column_sinks $sinks $column_of $first $last] \
      $x $trunk_y]
    lappend trunk_cells $tap
    dict set taps $level $first $tap
  }
}

# Each column's ungated registers go behind one buffer, so that every register of the column is one cell below the
# tree of its tap, as the gated ones are below their clock gate. The builder does not balance the trees it makes on
# separate nets, so this level stands in for the gate's.
set tree_nets {}
for {set index 0} {$index < $column_count} {incr index} {
  set registers {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [column_sinks $sinks $column_of $index $index] {
    if {![get_property [get_property $pin instance] is_clock_gate]} {
      lappend registers $pin
      set box [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
      set sum_x [expr {$sum_x + [ord::dbu_to_microns [$box xMin]]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns [$box yMin]]}]
    }
  }
  set tap [get_cells [dict get $taps 3 $index]]
  lappend tree_nets [get_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction==output"]]]
  if {[llength $registers] == 0} {
    continue
  }
  set count [llength $registers]
  set group [insert_buffer -buffer_cell $group_cell -load_pins $registers \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name clktrunk_group_$index \
    -net_name clktrunk_group_${index}_net]
  lappend tree_nets [get_name [get_nets -of_objects [get_pins -of_objects $group -filter "direction==output"]]]
}
detailed_placement
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}

# trees: from each tap to its gates and group buffer, below every clock gate and group buffer, and the whole of every
# other clock
foreach pin $sinks {
  set inst [get_property $pin instance]
  if {[get_property $inst is_clock_gate]} {
    lappend tree_nets [get_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]]
  }
}
foreach other [all_clocks] {
  if {[get_name $other] ne "core_clk"} {
    lappend tree_nets [get_name [get_nets -of_objects [get_property $other sources]]]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "clock trunk: [llength $trunk_cells] trunk buffers, [llength $tree_nets] nets left to the tree builder"
