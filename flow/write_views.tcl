# One corner a session: with both corners loaded the fast model takes the slow clock-to-output, which hides hold
# misses at the top.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag $::env(VIEW_CORNER)
set top $::env(DESIGN_NAME)
# the view files carry the level's name (VIEW_NAME), the cell and its abstract keep the design's
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
set model_name $::env(MODEL_NAME)
set model $::env(VIEW_DIR)/$model_name.lib
foreach vt {LVT SLVT RVT} {
  foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*]] {
    regexp {asap7sc7p5t_([A-Z]+)_} [file tail $library] -> group
    if {![info exists read($group,$vt)]} {
      set read($group,$vt) 1
      read_liberty $library
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# the hand-off SPEF, so that the models and flat timing of the views read the same parasitics
read_spef $::env(VIEW_DIR)/$view_name.spef
set_propagated_clock [all_clocks]

# the model carries the tree's own latency, not a source latency of the port
set_clock_latency -source 0 [all_clocks]

proc arrivals {} {
  set found {}
  foreach port [all_outputs] {
    foreach key {max_rise max_fall min_rise min_fall} {
      dict set found [get_full_name $port] $key [get_property $port arrival_$key]
    }
  }
  return $found
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

# The model writer applies the derates to the input checks but leaves them out of the clock-to-output arcs. Each
# output's arcs are therefore scaled by its own ratio of arrival with and without derates, early and late, which
# also covers the SRAMs' larger derate.
set derated [arrivals]
write_timing_model -library_name $model_name $model

# The writer's setup tables rise too little with the data input's transition (up to 1.3 ps short at 20 ps on
# inputs behind long wires), while the column at 0 ps and the hold tables equal flat timing at their own columns.
# Between its columns, 40 ps apart at 60 ps and 80 ps apart at 120 ps, a linear table misses the curved change of
# setup and hold with the transition by up to 1.3 ps. Each setup and hold table is therefore rebuilt from its 0 ps
# column and the change of that input's slack in this session at each transition of a denser axis.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set transitions {0 5 10 15 20 30 40 50 60 70 80 100 120 140 160 320}
set check_slack {}
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      dict set check_slack setup [get_full_name $port] $edge $transition [get_property $port slack_max_$edge]
      dict set check_slack hold [get_full_name $port] $edge $transition [get_property $port slack_min_$edge]
    }
  }
}
set_input_transition 0 $data_inputs

unset_timing_derate
set plain [arrivals]

set stream [open $model]
set lines [split [read $stream] \n]
close $stream

# table templates, as {variable_1 variable_2 index_1 index_2}
set templates {}
set template ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} { dict set templates $template {} }
  if {$template ne "" && [regexp {^\s*(variable_\d|index_\d)\s*[:(]\s*"?([^");]+)} $line -> key value]} {
    dict set templates $template $key [string trim $value]
  }
  if {[regexp {^\s*\}} $line]} { set template "" }
}

proc numbers {line} {
  set head [string range $line 0 [string first \" $line]]
  set tail [string range $line [string last \" $line] end]
  return [list $head [split [string range $line [string length $head] end-[string length $tail]] ,] $tail]
}

proc scaled {line factor} {
  lassign [numbers $line] head values tail
  return $head[join [lmap value $values { format %.2f [expr {$value * $factor}] }] ,]$tail
}

# the change of a setup or hold requirement from 0 ps, by the slack at the measured transitions
proc check_change {check pin edge transition} {
  set slack [dict get $::check_slack $check $pin $edge]
  if {$transition ni $::transitions} { error "transition $transition ps at $pin is not measured" }
  foreach point [list 0 $transition] {
    if {![finite [dict get $slack $point]]} { error "no $check slack at $pin ($edge) at $point ps to rebuild its table" }
  }
  return [expr {[dict get $slack 0] - [dict get $slack $transition]}]
}

proc derate_arc {group pin} {
  set early [expr {[lsearch -regexp $group {^\s*sdf_cond\s*:}] >= 0}]
  set side [expr {$early ? "min" : "max"}]
  set result {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> kind]} {
      set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
      set with [dict get $::derated $pin ${side}_$edge]
      set without [dict get $::plain $pin ${side}_$edge]
      if {![finite $with] || ![finite $without] || $without <= 0} {
        error "no clocked $side $edge arrival at $pin to derate its arc: $with with derates, $without without"
      }
      set table $kind
      set factor [expr {$with / $without}]
      dict set ::factors $pin ${side}_$edge $factor
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      set table ""
    } elseif {$table ne "" && [string first \" $line] >= 0} {
      set line [scaled $line $factor]
    }
    lappend result $line
  }
  return $result
}

# each table on a template of the same clock axis and the measured transitions as its data axis
proc dense_template {template} {
  set axes [dict get $::templates $template]
  if {[dict get $axes variable_2] ne "constrained_pin_transition"} {
    error "check template $template indexes [dict get $axes variable_2], not the data transition"
  }
  if {[lindex [split [dict get $axes index_2] ,] 0] != 0} { error "check template $template starts after 0 ps" }
  set name ${template}_dense
  if {![dict exists $::dense_templates $name]} {
    dict set ::dense_templates $name [list "  lu_table_template($name) \{" \
      "    variable_1 : [dict get $axes variable_1];" "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[dict get $axes index_1]\");" "    index_2(\"[join $::transitions ,]\");" "  \}"]
  }
  return $name
}

proc rebuild_check {group pin check} {
  # a hold check that the constraints remove (the reset inputs' false paths) keeps the writer's table, which is left
  # without the exception
  if {$check eq "hold" && ![finite [dict get $::check_slack hold $pin rise 0]] \
        && ![finite [dict get $::check_slack hold $pin fall 0]]} {
    lappend ::kept $pin
    return $group
  }
  set result {}
  set table ""
  foreach line $group {
    if {[regexp {^(\s*(rise|fall)_constraint\()(\w+)(\).*)$} $line -> head edge template tail]} {
      set line $head[dense_template $template]$tail
      set changes [lmap column $::transitions { check_change $check $pin $edge $column }]
      set table $edge
      incr ::rebuilt($check)
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      set table ""
    } elseif {$table ne "" && [string first \" $line] >= 0} {
      lassign [numbers $line] head values tail
      set base [lindex $values 0]
      set line $head[join [lmap change $changes { format %.2f [expr {$base + $change}] }] ,]$tail
    }
    lappend result $line
  }
  return $result
}

# derate the clock-to-output groups and rebuild the setup groups; a group of another kind on an output is refused
set outputs [dict keys $derated]
set factors {}
set dense_templates {}
array set rebuilt {setup 0 hold 0}
set kept {}
set written {}
set pin ""
set depth 0
foreach line $lines {
  if {$depth == 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
    if {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend written $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
  if {$depth > 0} continue
  set kind [lindex [regexp -inline -- {timing_type\s*:\s*(\w+)} [join $group \n]] 1]
  if {$pin in $outputs} {
    if {$kind ni {rising_edge falling_edge}} { error "output $pin has a $kind arc, which is not derated here" }
    lappend written {*}[derate_arc $group $pin]
  } elseif {$kind in {setup_rising setup_falling hold_rising hold_falling}} {
    lappend written {*}[rebuild_check $group $pin [lindex [split $kind _] 0]]
  } else {
    lappend written {*}$group
  }
}
foreach pin $outputs {
  if {![dict exists $factors $pin]} { error "output $pin has no clock-to-output arc in $model" }
  if {[dict size [dict get $factors $pin]] != 4} { error "output $pin lacks an early or a late arc in $model" }
}
# the dense templates ahead of the cell
set cell_line [lsearch -regexp $written {^\s*cell\s*\(}]
if {$cell_line < 0} { error "no cell group in $model" }
set written [linsert $written $cell_line {*}[concat {*}[dict values $dense_templates]]]
set stream [open $model w]
puts -nonewline $stream [join $written \n]
close $stream
set all [concat {*}[lmap pin $outputs { dict values [dict get $factors $pin] }]]
puts "derated the clock-to-output arcs of [llength $outputs] outputs of $model_name by\
  [format %.4f [tcl::mathfunc::min {*}$all]] to [format %.4f [tcl::mathfunc::max {*}$all]]"
puts "rebuilt $rebuilt(setup) setup and $rebuilt(hold) hold tables of $model_name on [llength $transitions] data\
  transitions, the writer's hold tables kept at [expr {[llength $kept] ? [lsort -unique $kept] : "no pin"}]"

if {$tag eq "SS" && $::env(VIEW_MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$view_name.lef
}
