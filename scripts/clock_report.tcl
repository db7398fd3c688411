# libraries of one corner, the groups and dated copies that the flow reads
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "clock report: CORNER is $corner, not SS, TT or FF"
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: the corner's SPEF, else the routed wires extracted here, else an estimate from the placement
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  set missing [expr {$spef eq "" ? "no SPEF was given" : "there is no SPEF at $spef"}]
  if {[design_is_routed]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set parasitics "extracted in this session from the routed wires, since $missing"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement, since $missing and the design is not routed"
  }
}
set_propagated_clock [all_clocks]

# limits in ps
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 30.0}]
set port_limit [expr {[info exists ::env(PORT_WINDOW_LIMIT)] ? $::env(PORT_WINDOW_LIMIT) : 30.0}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 300.0}]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]

# a pin or port is timed where its slack is finite
proc timed {object} {
  set slack [get_property $object slack_max]
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set misses {}
proc judge {passed text} {
  puts "[expr {$passed ? "pass" : "FAIL"}]  $text"
  if {!$passed} {
    lappend ::misses $text
  }
}

# clock-path slew limits of the constraints, as the timer holds them
set written [file tempfile written_file]
close $written
write_sdc $written_file
set channel [open $written_file]
set constraints [string map {"\\\n" " "} [read $channel]]
close $channel
file delete $written_file
set path_limits {}
foreach line [split $constraints "\n"] {
  if {![string match "set_max_transition *get_clocks*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition((?:\s+-[a-z_]+)*)\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} $line \
         -> flags limit names]} {
    error "clock report: cannot read the slew limit in: $line"
  }
  if {[string match *-data_path* $flags] && ![string match *-clock_path* $flags]} {
    continue
  }
  set edges {rise fall}
  if {[string match *-rise* $flags] && ![string match *-fall* $flags]} {
    set edges rise
  } elseif {[string match *-fall* $flags] && ![string match *-rise* $flags]} {
    set edges fall
  }
  foreach name $names {
    lappend path_limits [list $name $edges $limit]
  }
}

# the same limit as the constraints' own variable, which read_sdc leaves behind
set variable_limit ""
if {[info exists ::clock_path_slew_limit]} {
  if {![string is double -strict $::clock_path_slew_limit] || $::clock_path_slew_limit <= 0} {
    error "clock report: the constraints set clock_path_slew_limit to '$::clock_path_slew_limit'"
  }
  set variable_limit $::clock_path_slew_limit
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "clock report: the constraints define no clock"
}
set sources {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

# Arrivals are those of the rising edge at rising-edge sinks. Insertion takes the late arrival, and skew and port
# offsets take the midway between early and late, which is the latency that the port budgets count from and which the
# 5% derates bracket evenly.
set figures {}
set clocked {}
foreach clock $clocks {
  set name [get_name $clock]
  if {[llength [all_registers -fall_clock $clock -clock_pins]] > 0} {
    error "clock report: $name has falling-edge registers, which this report does not measure"
  }
  set sinks [all_registers -rise_clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    error "clock report: $name reaches no register"
  }
  set head "($name ^) r "
  set late {}
  set middle {}
  set memories {}
  set register_total 0.0
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early latest] != 2} {
      error "clock report: no rising arrival of $name at [get_full_name $pin]"
    }
    set pin_name [get_full_name $pin]
    dict set late $pin_name $latest
    dict set middle $pin_name [expr {($early + $latest) / 2}]
    if {[get_property [get_property $pin instance] is_memory]} {
      dict set memories $pin_name 1
    } else {
      set register_total [expr {$register_total + ($early + $latest) / 2}]
    }
  }
  # spare flops that a change has clocked, each with its leaf net
  set spare_sinks {}
  foreach pin $sinks {
    set instance_name [get_full_name [get_property $pin instance]]
    if {[regexp {^spare_[0-9]+_flop$} $instance_name]} {
      set pin_name [get_full_name $pin]
      lappend spare_sinks [list $pin_name [get_full_name [get_nets -of_objects $pin]] [dict get $late $pin_name] \
        [dict get $middle $pin_name]]
    }
  }
  dict set figures $name spare_sinks $spare_sinks

  set register_count [expr {[llength $sinks] - [dict size $memories]}]
  if {$register_count == 0} {
    error "clock report: $name reaches SRAMs alone"
  }
  set register_mean [expr {$register_total / $register_count}]
  set late_times [dict values $late]
  set insertion_max [tcl::mathfunc::max {*}$late_times]
  dict set figures $name sinks [llength $sinks]
  dict set figures $name memories [dict size $memories]
  dict set figures $name insertion_min [tcl::mathfunc::min {*}$late_times]
  dict set figures $name insertion_mean [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times]}]
  dict set figures $name insertion_max $insertion_max
  dict set figures $name insertion_pin [lindex [lsort -real -decreasing -stride 2 -index 1 $late] 0]
  dict set figures $name register_mean $register_mean

  # The tree: every pin that the clock passes, up to the sinks. It is traced through disabled arcs too, so that a
  # sink cut off by a constant or a disabled arc shows as a pin without a slew.
  set tree [get_fanout -from [get_property $clock sources] -trace_arcs all]
  set buffers 0
  foreach pin $tree {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set instance [get_property $pin instance]
      incr buffers [expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}]
    }
  }
  if {$buffers == 0} {
    error "clock report: $name reaches its [llength $sinks] sinks through no buffer, so no clock tree is built"
  }
  dict set figures $name tree_pins [llength $tree]

  # Skew between sinks joined by a timed data path, kept apart for pairs of registers and pairs with an SRAM at
  # either end. Gating checks into clock gates are no such path and are left out.
  set capture_of {}
  foreach pin $sinks {
    dict set capture_of [get_full_name [get_property $pin instance]] [get_full_name $pin]
  }
  set pairs {}
  set skew {registers 0.0 sram 0.0}
  set skew_pair {registers none sram none}
  set pair_count {registers 0 sram 0}
  foreach data [all_registers -rise_clock $clock -data_pins] {
    if {![timed $data]} {
      continue
    }
    set capture [dict get $capture_of [get_full_name [get_property $data instance]]]
    set capture_time [dict get $middle $capture]
    foreach start [get_fanin -to $data -startpoints_only] {
      set launch [get_full_name $start]
      if {$launch eq $capture || ![dict exists $middle $launch] || [dict exists $pairs "$launch $capture"]} {
        continue
      }
      dict set pairs "$launch $capture" 1
      set kind [expr {[dict exists $memories $launch] || [dict exists $memories $capture] ? "sram" : "registers"}]
      dict incr pair_count $kind
      set difference [expr {$capture_time - [dict get $middle $launch]}]
      if {abs($difference) > abs([dict get $skew $kind])} {
        dict set skew $kind $difference
        dict set skew_pair $kind "$launch to $capture"
      }
    }
  }
  if {[dict get $pair_count registers] == 0} {
    error "clock report: no timed path joins two registers of $name"
  }
  foreach kind {registers sram} {
    dict set figures $name skew_$kind [dict get $skew $kind]
    dict set figures $name skew_${kind}_pair [dict get $skew_pair $kind]
    dict set figures $name pairs_$kind [dict get $pair_count $kind]
  }

  # port registers: sinks whose timed data pins an input port reaches, and sinks that reach an output port
  set port_registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      set instance [get_full_name [get_property $pin instance]]
      if {[dict exists $capture_of $instance] && [timed $pin]} {
        dict set port_registers [dict get $capture_of $instance] 1
      }
    }
  }
  foreach port [all_outputs] {
    if {![timed $port]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[dict exists $middle [get_full_name $pin]]} {
        dict set port_registers [get_full_name $pin] 1
      }
    }
  }
  if {[dict size $port_registers] == 0} {
    error "clock report: no timed port path reaches a register of $name"
  }
  set offset 0.0
  dict set figures $name port_pin [lindex $port_registers 0]
  foreach pin_name [dict keys $port_registers] {
    set difference [expr {[dict get $middle $pin_name] - $register_mean}]
    if {abs($difference) > abs($offset)} {
      set offset $difference
      dict set figures $name port_pin $pin_name
    }
  }
  dict set figures $name port_registers [dict size $port_registers]
  dict set figures $name port_offset $offset

  # the clock-path limit of each edge, the tighter of the variable and the timer's own
  set edge_limits {}
  set limit_sources {}
  if {$variable_limit ne ""} {
    dict set edge_limits rise $variable_limit
    dict set edge_limits fall $variable_limit
    lappend limit_sources "clock_path_slew_limit $variable_limit"
  }
  foreach entry $path_limits {
    lassign $entry limit_clock edges limit
    if {$limit_clock ne $name} {
      continue
    }
    foreach edge $edges {
      if {![dict exists $edge_limits $edge] || $limit < [dict get $edge_limits $edge]} {
        dict set edge_limits $edge $limit
      }
    }
    lappend limit_sources "timer [join $edges /] [format %g $limit]"
  }
  dict set figures $name edge_limits $edge_limits
  dict set figures $name limit_sources $limit_sources

  # slew at every pin of the tree, rising and falling, by the kind of pin
  set sink_names {}
  foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
  }
  set reached 0
  set tree_sinks 0
  set slews {}
  set unread {}
  set kinds {}
  set kind_count {}
  foreach pin $tree {
    set pin_name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set kind "clock port"
    } else {
      set instance [get_property $pin instance]
      set side [get_property $pin direction]
      if {[get_property $pin is_register_clock]} {
        set kind [expr {[get_property $instance is_memory] ? "SRAM clock" : "register clock"}]
        incr reached [dict exists $sink_names $pin_name]
        incr tree_sinks
      } elseif {[get_property $instance is_clock_gate]} {
        set kind "clock gate $side"
      } elseif {[get_property $instance is_buffer]} {
        set kind "buffer $side"
      } elseif {[get_property $instance is_inverter]} {
        set kind "inverter $side"
      } else {
        set kind "other $side"
      }
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0 ||
        $rise > 1e6 || $fall > 1e6} {
      lappend unread "$pin_name ($kind, rise '$rise', fall '$fall')"
      continue
    }
    set worst [expr {max($rise, $fall)}]
    lappend slews [list $pin_name $kind $rise $fall $worst]
    dict incr kind_count $kind
    if {![dict exists $kinds $kind] || $worst > [lindex [dict get $kinds $kind] 0]} {
      dict set kinds $kind [list $worst $pin_name]
    }
  }
  set ranked [lsort -real -decreasing -index 4 $slews]
  dict set figures $name slew_max [expr {[llength $ranked] ? [lindex $ranked 0 4] : 0.0}]
  dict set figures $name slew_pin [expr {[llength $ranked] ? [lindex $ranked 0 0] : "none"}]
  dict set figures $name slew_worst [lrange $ranked 0 4]
  dict set figures $name slew_kinds [dict map {kind entry} $kinds {linsert $entry 0 [dict get $kind_count $kind]}]
  dict set figures $name slew_unread $unread
  dict set figures $name slew_read [llength $slews]
  dict set figures $name sinks_reached $reached
  dict set figures $name tree_sinks $tree_sinks
  lappend clocked {*}[dict keys $sink_names]

  set over {}
  foreach entry $slews {
    lassign $entry pin_name kind rise fall
    foreach edge {rise fall} value [list $rise $fall] {
      if {[dict exists $edge_limits $edge] && $value > [dict get $edge_limits $edge]} {
        lappend over [list $value [format "%s (%s) %s %.1f ps" $pin_name $kind $edge $value]]
      }
    }
  }
  dict set figures $name slew_over [lmap entry [lsort -real -decreasing -index 0 $over] {lindex $entry 1}]
}
foreach entry $path_limits {
  if {![dict exists $figures [lindex $entry 0]]} {
    error "clock report: the slew limit on [lindex $entry 0] names no clock of the constraints"
  }
}

# table
puts "clock report: corner $corner, constraints $::env(SDC_FILE), database $::env(DATABASE)"
puts "parasitics $parasitics"
puts [format "%-9s %6s %6s %26s %9s %9s %7s %6s %8s %9s %9s" clock sinks tree "insertion min/mean/max" "reg skew" \
  "SRAM skew" pairs ports "reg mean" "port off" "slew max"]
dict for {name figure} $figures {
  set sram_skew [expr {[dict get $figure pairs_sram] ? [format %.1f [dict get $figure skew_sram]] : "-"}]
  puts [format "%-9s %6d %6d %8.1f %8.1f %8.1f %9.1f %9s %7d %6d %8.1f %9.1f %9.1f" $name [dict get $figure sinks] \
    [dict get $figure tree_pins] [dict get $figure insertion_min] [dict get $figure insertion_mean] \
    [dict get $figure insertion_max] [dict get $figure skew_registers] $sram_skew \
    [expr {[dict get $figure pairs_registers] + [dict get $figure pairs_sram]}] [dict get $figure port_registers] \
    [dict get $figure register_mean] [dict get $figure port_offset] [dict get $figure slew_max]]
}
puts "times in ps. Insertion is the late arrival at every register and SRAM clock pin. Skew (capture less launch)"
puts "and port offsets use the arrival midway between early and late, against the registers' mean without the SRAMs."
dict for {name figure} $figures {
  puts "$name latest sink [dict get $figure insertion_pin]"
  puts "$name spare flop sinks [llength [dict get $figure spare_sinks]]"
  foreach entry [dict get $figure spare_sinks] {
    lassign $entry pin_name leaf latest midway
    puts [format "%s spare flop sink %s on %s, insertion %.1f ps, %.1f ps from the register mean" $name $pin_name \
      $leaf $latest [expr {$midway - [dict get $figure register_mean]}]]
  }
  puts "$name worst register skew [dict get $figure skew_registers_pair]"
  puts "$name worst SRAM skew [dict get $figure skew_sram_pair]"
  puts "$name port register farthest from the mean [dict get $figure port_pin]"
  dict for {kind entry} [dict get $figure slew_kinds] {
    lassign $entry count worst pin_name
    puts [format "%s %-18s %6d pins, worst slew %5.1f ps at %s" $name $kind $count $worst $pin_name]
  }
  foreach entry [dict get $figure slew_worst] {
    lassign $entry pin_name kind rise fall
    puts [format "%s slew rise %5.1f fall %5.1f ps %s (%s)" $name $rise $fall $pin_name $kind]
  }
  foreach text [lrange [dict get $figure slew_over] 0 9] {
    puts "$name over the clock-path limit: $text"
  }
  foreach text [lrange [dict get $figure slew_unread] 0 9] {
    puts "$name slew not read: $text"
  }
}

# targets: skew and insertion at the slow corner, slew at the typical one, port registers at every corner
dict for {name figure} $figures {
  if {$corner eq "SS"} {
    foreach kind {registers sram} label {"register skew" "SRAM skew"} {
      if {[dict get $figure pairs_$kind] == 0} {
        continue
      }
      set skew [dict get $figure skew_$kind]
      judge [expr {abs($skew) <= $skew_limit}] [format "%s %s %.1f ps, %s, limit %.1f ps at SS" $name $label $skew \
        [dict get $figure skew_${kind}_pair] $skew_limit]
    }
    judge [expr {[dict get $figure insertion_max] <= $insertion_limit}] [format "%s insertion %.1f ps at %s, limit %.1f ps at SS" \
      $name [dict get $figure insertion_max] [dict get $figure insertion_pin] $insertion_limit]
  }
  judge [expr {abs([dict get $figure port_offset]) <= $port_limit}] [format "%s port register %s %.1f ps from the mean, limit %.1f ps" \
    $name [dict get $figure port_pin] [dict get $figure port_offset] $port_limit]
  if {$corner eq "TT"} {
    judge [expr {[dict get $figure slew_max] <= $slew_limit}] [format "%s clock slew %.1f ps at %s, limit %.1f ps at TT" \
      $name [dict get $figure slew_max] [dict get $figure slew_pin] $slew_limit]
  }
}

# A spare flop is free while every input is on its group's tie net and its output is open.
proc spare_flop_free {instance_name} {
  if {![regexp {^spare_([0-9]+)_flop$} $instance_name -> group]} {
    return 0
  }
  set tie [get_nets -quiet -of_objects [get_pins -quiet spare_${group}_tielo/L]]
  if {$tie eq {}} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $instance_name]] {
    # the timer gives NULL for the net of an open pin
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net {}
    }
    set direction [get_property $pin direction]
    if {$direction eq "input" && ($net eq {} || [get_full_name $net] ne [get_full_name $tie])} {
      return 0
    }
    if {$direction eq "output" && $net ne {}} {
      return 0
    }
  }
  return 1
}

# Register clock pins without a clock. Those of free spare flops are counted apart, and a spare flop that a change
# has taken is held to a clock like every other register.
set clocked_pins {}
foreach pin_name $clocked {
  dict set clocked_pins $pin_name 1
}
set unclocked {}
set spare_unclocked 0
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[dict exists $clocked_pins $pin_name]} {
    continue
  }
  if {[spare_flop_free [get_full_name [get_property $pin instance]]]} {
    incr spare_unclocked
  } else {
    lappend unclocked $pin_name
  }
}
judge [expr {[llength $unclocked] == 0}] "[llength $unclocked] register and SRAM clock pins have no clock[expr {
  [llength $unclocked] ? " (first [lindex $unclocked 0])" : ""}], $spare_unclocked spare flop clock pins tied"

# clock-path slew at every pin of each tree against the constraints' limit, at every corner
dict for {name figure} $figures {
  set edge_limits [dict get $figure edge_limits]
  set missing {}
  foreach edge {rise fall} {
    if {![dict exists $edge_limits $edge]} {
      lappend missing $edge
    }
  }
  judge [expr {[llength $missing] == 0}] "$name clock-path slew limit set by the constraints\
    [expr {[llength $missing] ? "on no [join $missing " or "] edge" : "on both edges"}]"
  set unread [dict get $figure slew_unread]
  judge [expr {[llength $unread] == 0}] "$name slew read at [dict get $figure slew_read] of [dict get $figure tree_pins]\
    tree pins[expr {[llength $unread] ? ", first missing [lindex $unread 0]" : ""}]"
  judge [expr {[dict get $figure sinks_reached] == [dict get $figure sinks] &&
               [dict get $figure tree_sinks] == [dict get $figure sinks]}] "$name tree reaches\
    [dict get $figure tree_sinks] register and SRAM clock pins, the timer clocks [dict get $figure sinks] of them"
  if {[dict size $edge_limits] == 0} {
    continue
  }
  set limits [lsort -unique [dict values $edge_limits]]
  judge [expr {[llength [dict get $figure slew_over]] == 0}] [format \
    "%s clock-path slew %.1f ps at %s, limit %s ps (%s), %d pin edges over" $name [dict get $figure slew_max] \
    [dict get $figure slew_pin] [join $limits /] [join [dict get $figure limit_sources] ", "] \
    [llength [dict get $figure slew_over]]]
}
if {[llength $misses] > 0} {
  error "clock report: [llength $misses] targets missed at $corner with $::env(SDC_FILE)"
}
puts "clock report: pass at $corner with $::env(SDC_FILE)"
