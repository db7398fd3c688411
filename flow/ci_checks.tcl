source flow/read_slow_corner.tcl
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set faults 0

# every constraint names something, so any message while reading the constraints fails
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
  puts "ci: the constraints name objects that do not exist or commands that do nothing"
  incr faults
}

# every endpoint is timed
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -loops -generated_clocks
}
puts $unconstrained
if {[string trim $unconstrained] ne ""} {
  puts "ci: the constraints leave endpoints, outputs or clocks untimed"
  incr faults
}

# Every register is clocked but the free spare flops, whose inputs are on their groups' tie nets and whose outputs
# are open. The timer lists their clock pins among the unclocked pins even with case analysis on those pins or their
# arcs disabled, so they leave its list by name once the database shows the flop free. A spare flop that a change has
# taken is a register like any other.
proc spare_clock_tied {block line} {
  if {![regexp {^spare_([0-9]+)_flop/CLK$} $line -> group]} {
    return 0
  }
  set flop [$block findInst spare_${group}_flop]
  set tie [$block findInst spare_${group}_tielo]
  if {$flop eq "NULL" || $tie eq "NULL" || [[$tie findITerm L] getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne [[$tie findITerm L] getNet]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
with_output_to_variable unclocked { check_setup -verbose -no_clock }
set unclocked_lines [lmap line [split [string trim $unclocked] \n] { string trim $line }]
set spare_pins {}
set other_lines {}
foreach line $unclocked_lines {
  if {[spare_clock_tied $block $line]} {
    lappend spare_pins $line
  } else {
    lappend other_lines $line
  }
}
set header [format "Warning: There are %d unclocked register/latch pins." [llength $spare_pins]]
if {[llength $spare_pins] > 0 && [lindex $other_lines 0] eq $header} {
  set other_lines [lrange $other_lines 1 end]
}
set spare_flops 0
foreach inst [$block getInsts] {
  incr spare_flops [regexp {^spare_[0-9]+_flop$} [$inst getName]]
}
puts "ci: [llength $spare_pins] spare flop clock pins tied, [expr {$spare_flops - [llength $spare_pins]}] spare flops\
  taken as registers"
if {[llength $other_lines] > 0} {
  puts [join $other_lines \n]
  puts "ci: registers other than the free spare flops have no clock"
  incr faults
}

# every macro is placed and fixed, inside the core, on the manufacturing grid and clear of the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ci: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "ci: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ci: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "ci: [llength $macros] macros checked"
if {[llength $macros] != 9} {
  puts "ci: the design has [llength $macros] macros, not 9"
  incr faults
}

# the cells stand legally in the rows
if {[catch {check_placement -verbose} message]} {
  puts "ci: the placement is not legal: $message"
  incr faults
}

# every supply pin of every instance is on its net, and each supply net is one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "ci: $unconnected supply pins are not connected"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: supply net $net is not one connected grid: $message"
    incr faults
  }
}

if {$faults > 0} {
  error "ci: $faults checks failed"
}
puts "ci: constraints, macros, placement and supplies pass"
