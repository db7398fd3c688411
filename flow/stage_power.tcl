foreach file [list $::env(DATABASE) $::env(ACTIVITY)] {
  if {![file readable $file]} {
    error "stage power: cannot read $file"
  }
}

# typical libraries of every flavour, as the sign-off's power check reads them
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libraries [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
    if {[llength $libraries] != 1} {
      error "stage power: expected one typical $group $vt library in $lib_dir, found [llength $libraries]"
    }
    read_liberty [lindex $libraries 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics of the stage
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(PARASITICS)
  }
}

# The activity file names the pins of the simulated netlist's cells. Clock pins outside the gated branches take
# the clock of the constraints, and every pin that the file does not name takes the activity of its driver,
# propagated through the cells' functions.
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# a cell is in the clock network when each of its outputs drives a clock net, clock gates included
foreach net [sta::find_all_clk_nets] {
  set clock_net([get_full_name $net]) 1
}

# power of every cell outside the macros, by class
set classes {clock flop logic hold}
foreach class $classes {
  foreach part {internal switching leakage} {
    set power($class,$part) 0.0
  }
  set cells($class) 0
}
set hold_pattern {^(BUF|HB)[^_]*_ASAP7_75t_R$}
set origins [dict create]
set unsourced {}
set pins 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set liberty [get_property $inst liberty_cell]
  if {[string match fakeram* $cell] || $liberty in {"" NULL}} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set on_clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ![info exists clock_net([get_full_name $net])]} {
      set on_clock 0
    }
  }
  if {$on_clock} {
    set class clock
  } elseif {[get_property $liberty is_sequential]} {
    set class flop
  } elseif {[regexp $hold_pattern $cell]} {
    set class hold
  } else {
    set class logic
  }
  incr cells($class)
  lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leakage
  set power($class,internal) [expr {$power($class,internal) + $internal}]
  set power($class,switching) [expr {$power($class,switching) + $switching}]
  set power($class,leakage) [expr {$power($class,leakage) + $leakage}]

  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ni {input output} || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin in {unknown defaulted input global}} {
      lappend unsourced [get_full_name $pin]
    }
  }
}

puts [format "%-8s %7s %10s %10s %10s %10s" class cells internal switching leakage "total mW"]
set total 0.0
foreach class $classes {
  set sum($class) [expr {1e3 * ($power($class,internal) + $power($class,switching) + $power($class,leakage))}]
  set total [expr {$total + $sum($class)}]
  puts [format "%-8s %7d %10.3f %10.3f %10.3f %10.3f" $class $cells($class) [expr {1e3 * $power($class,internal)}] \
    [expr {1e3 * $power($class,switching)}] [expr {1e3 * $power($class,leakage)}] $sum($class)]
}

# The timer's own groups, which the sign-off reports, must add up to the same power, with the hold cells counted
# as combinational.
lassign [lrange [sta::design_power [sta::cmd_corner]] 0 23] - - - - - - - sequential - - - combinational - - - clock
set groups [expr {1e3 * ($sequential + $combinational + $clock)}]
puts [format "timer groups: clock network %.3f mW, sequential %.3f mW, combinational %.3f mW" [expr {1e3 * $clock}] \
  [expr {1e3 * $sequential}] [expr {1e3 * $combinational}]]
if {abs($groups - $total) > 0.001 * $total} {
  error [format "stage power: the classes add up to %.3f mW and the timer's groups to %.3f mW" $total $groups]
}

puts [format "stage power: clock network %.3f mW, flip-flops %.3f mW, logic %.3f mW, hold cells %.3f mW,\
  outside the macros %.3f mW" $sum(clock) $sum(flop) $sum(logic) $sum(hold) $total]

# each class divided by its estimate's ratio to the sign-off on the release layout, at this kind of parasitics
if {[info exists ::env(POWER_FACTORS)] && $::env(POWER_FACTORS) ne ""} {
  set calibrated 0.0
  foreach class $classes {
    set corrected($class) [expr {$sum($class) / [dict get $::env(POWER_FACTORS) $class]}]
    set calibrated [expr {$calibrated + $corrected($class)}]
  }
  puts [format "calibrated: clock network %.3f mW, flip-flops %.3f mW, logic %.3f mW, hold cells %.3f mW,\
    outside the macros %.3f mW" $corrected(clock) $corrected(flop) $corrected(logic) $corrected(hold) $calibrated]
}

# activity sources of the pins counted
set annotated 0
foreach origin {saif vcd user} {
  if {[dict exists $origins $origin]} {
    incr annotated [dict get $origins $origin]
  }
}
puts "activity origins: [lsort -stride 2 -index 0 $origins]"
puts "stage power pins: $pins, from the activity file $annotated, left unannotated [expr {$pins - $annotated}],\
  of them without a source [llength $unsourced]"
foreach pin [lrange [lsort $unsourced] 0 9] {
  puts "without a source: $pin"
}
if {$annotated < $::env(MIN_ANNOTATED_SHARE) * $pins} {
  error "stage power: $annotated of $pins pins take their activity from the file, fewer than\
    [expr {round(100 * $::env(MIN_ANNOTATED_SHARE))}]%"
}
if {[llength $unsourced] > $::env(MAX_UNSOURCED_PINS)} {
  error "stage power: [llength $unsourced] pins have no source of activity, more than $::env(MAX_UNSOURCED_PINS)"
}
