set step $::env(MODEL_FLAT_STEP)
set work $::env(MODEL_FLAT_DIR)
set mode $::env(MODE)
set top $::env(DESIGN_NAME)
# the view files carry the level's name (VIEW_NAME), the cell keeps the design's
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
set view_dir $::env(VIEW_DIR)
set common_sdc constraints/mxc_common.sdc
set mode_sdc constraints/mxc_$mode.sdc
set mode_names {func functional shift {scan shift}}

# group, label, and port patterns with the clock that the mode's constraints time them by; a port takes the first
# pattern that it matches
set groups {
  vu {vector unit} {vu_* core_clk}
  fwd {forward codes} {fwd_* core_clk}
  bwd {backward read} {bwd_* core_clk}
  spill spill {dma_spill_* core_clk}
  fill fill {dma_fill_* core_clk}
  apb APB {apb_* pclk}
  scan scan {{scan_in\[15\]} pclk {scan_out\[15\]} pclk scan_in* core_clk scan_out* core_clk}
  reset {reset inputs} {core_rst_n core_clk presetn pclk}
}

# the bars, in ps, on model minus flat counted positive where the model is pessimistic
set optimistic_bar 1.0
set pessimistic_bar 10.0

proc fail {message} {
  puts "FAIL model against flat: $message"
  exit 1
}

if {![dict exists $mode_names $mode]} { fail "unknown mode $mode" }

proc read_text {path} {
  if {[catch {open $path} stream]} { fail "cannot read $path" }
  set text [read $stream]
  close $stream
  return $text
}

proc sdc_values {file pattern} {
  set found [regexp -inline -line -- $pattern [read_text $file]]
  if {![llength $found]} { fail "no line of $file matches {$pattern}" }
  return [lrange $found 1 end]
}

# Grid points as data transition/clock transition/load, in ps and fF. Each axis is swept with the others at the
# centre, and the two far corners are added. The largest transitions are the constraints' limits, the centre load
# is their output load.
proc grid {} {
  set data_limit [sdc_values $::common_sdc {^set data_path_slew_limit (\S+)$}]
  set clock_limit [sdc_values $::common_sdc {^set clock_path_slew_limit (\S+)$}]
  set load [sdc_values $::common_sdc {^set_load (\S+) \[all_outputs\]$}]
  set axes [list [list 10 20 40 80 $data_limit] [list 10 20 40 $clock_limit] {1 3 6 12}]
  set centre [list 20 20 $load]
  foreach axis {0 1 2} {
    if {[lindex $centre $axis] ni [lindex $axes $axis]} { fail "the centre [join $centre /] is off axis $axis" }
  }
  set points {}
  foreach axis {0 1 2} {
    foreach value [lindex $axes $axis] {
      set point [join [lreplace $centre $axis $axis $value] /]
      if {$point ni $points} { lappend points $point }
    }
  }
  lappend points [join [lmap axis $axes { lindex $axis 0 }] /] [join [lmap axis $axes { lindex $axis end }] /]
  return $points
}

# points between the axes' values, where the models' tables are interpolated
proc between {} {
  set load [sdc_values $::common_sdc {^set_load (\S+) \[all_outputs\]$}]
  set points {}
  foreach data {30 60 120} { lappend points $data/20/$load }
  foreach clock {15 30 55} { lappend points 20/$clock/$load }
  foreach output_load {2 9} { lappend points 20/20/$output_load }
  return $points
}

# The largest transition, to 1 ps, at which flat timing stays within the transition limits, on the data inputs and
# on the clock ports with the other axes at the centre, where the largest value on the axis is outside the limits,
# and the far corner with these edges. These edge points are compared too.
proc edges {points} {
  set found {}
  set load [sdc_values $::common_sdc {^set_load (\S+) \[all_outputs\]$}]
  set centre [list 20 20 $load]
  # the bisection's step on each axis, in ps, ps and fF
  set steps {1 1 0.1}
  foreach axis {0 1 2} {
    set inside {}
    set outside {}
    foreach point $points {
      set values [split $point /]
      if {[lreplace $values $axis $axis] ne [lreplace $centre $axis $axis]} continue
      apply_point $point
      if {[llength [over_limits]]} { lappend outside [lindex $values $axis] } else { lappend inside [lindex $values $axis] }
    }
    if {![llength $outside]} continue
    if {![llength $inside]} {
      apply_point [join $centre /]
      fail "flat timing breaks a transition limit at every point of axis $axis with the others at the centre\
        [join $centre /], so the block has no range to compare the models in: [over_limits]"
    }
    set step [lindex $steps $axis]
    set low [expr {round([tcl::mathfunc::max {*}$inside] / $step)}]
    set high [expr {round([tcl::mathfunc::min {*}$outside] / $step)}]
    if {$low > $high} { fail "the transition limits are kept at $low but broken at $high steps on axis $axis" }
    while {$high - $low > 1} {
      set middle [expr {($low + $high) / 2}]
      apply_point [join [lreplace $centre $axis $axis [expr {$middle * $step}]] /]
      if {[llength [over_limits]]} { set high $middle } else { set low $middle }
    }
    set edge($axis) [expr {$step == 1 ? $low : [format %.1f [expr {$low * $step}]]}]
    lappend found [join [lreplace $centre $axis $axis $edge($axis)] /]
  }

  # the far corner within the limits, every axis at its edge or its largest value
  if {[array size edge]} {
    set corner [split [lindex $points [llength [grid]]-1] /]
    foreach axis [array names edge] { lset corner $axis $edge($axis) }
    apply_point [join $corner /]
    if {![llength [over_limits]]} { lappend found [join $corner /] }
  }
  return $found
}

proc point_label {point} {
  lassign [split $point /] data clock load
  return "data $data ps, clock $clock ps, load $load fF"
}

proc read_corner {tag} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT SLVT RVT} {
    set libraries [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*]]
    if {![llength $libraries]} { fail "no $vt library at $tag in $lib_dir" }
    foreach library $libraries {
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
}

# the netlist's ports, as {direction range name}
proc netlist_ports {} {
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} \
                      [read_text $::view_dir/$::view_name.v]]
  set ports {}
  foreach {line direction range msb lsb name} $declarations {
    lappend ports [list $direction $range $name]
  }
  if {![llength $ports]} { fail "no ports in $::view_dir/$::view_name.v" }
  return $ports
}

# clocks and case analysis of the mode's constraints, the same transitions and load on both sides, and no
# uncertainty, driving cell or reference pin
proc boundary {} {
  set clocks 0
  foreach line [split [read_text $::mode_sdc] \n] {
    if {[regexp {^(source constraints/mxc_period\.sdc$|create_clock |set_case_analysis )} $line -> command]} {
      eval $line
      if {$command eq "create_clock "} { incr clocks }
    }
  }
  if {!$clocks} { fail "no create_clock in $::mode_sdc" }
  set_propagated_clock [all_clocks]

  # each signal port in its group, with an input delay of 0 on its clock
  set constant {}
  foreach line [split [read_text $::mode_sdc] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports (\w+)\]} $line -> name]} { lappend constant $name }
  }
  set ::clock_inputs {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ::clock_inputs [get_full_name $source] }
  }
  set ::data_inputs {}
  set members {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $::clock_inputs} continue
    if {$direction eq "input"} { lappend ::data_inputs $port }
    if {$name in $constant} continue
    set found 0
    foreach {group label patterns} $::groups {
      foreach {pattern clock} $patterns {
        if {[string match $pattern $name]} {
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {!$found} { fail "port $name is in no group" }
    dict lappend members $group $direction $name
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
      set ::port_clock($name) $clock
    }
  }
  foreach {group label patterns} $::groups {
    if {![dict exists $members $group]} { fail "group $group ($patterns) has no ports" }
  }
  return $members
}

proc apply_point {point} {
  lassign [split $point /] data clock load
  set_input_transition $data $::data_inputs
  set_input_transition $clock [get_ports $::clock_inputs]
  set_load $load [all_outputs]
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

# what the timer gives for a pin without a path
proc is_none {value} { expr {[string is double -strict $value] && abs($value) >= 1e20} }

# pins over a transition limit, as {pin slew limit}; every violator that the timer counts must be read from its
# report
proc over_limits {} {
  set count [sta::max_slew_violation_count]
  if {!$count} { return {} }
  with_output_to_variable report { report_check_types -max_slew -violators -digits 2 }
  set found {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      fail "unparsed line of the transition report: $line"
    }
    lappend found [list $pin $slew $limit]
  }
  if {[llength $found] != $count} {
    fail "the timer counts $count pins over a transition limit, its report names [llength $found]:\n$report"
  }
  return $found
}

# setup and hold requirements of each input and the clock-to-output of each output, rise and fall, from the clock
# edge at the clock port, at every grid point
proc measure {members side tag points} {
  set stream [open $::work/${side}_${::mode}_$tag.tcl w]
  puts $stream [list set points $points]
  puts $stream [list set members $members]

  # a port that the netlist leaves unconnected has no timing, and its model pin must have none either
  set connected {}
  foreach {group entries} $members {
    foreach {direction name} $entries {
      if {$side eq "flat" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]]} {
        puts $stream [list set unconnected($name) 1]
        continue
      }
      lappend connected $direction $name
    }
  }

  foreach point $points {
    apply_point $point
    if {$side eq "flat"} {
      set over [over_limits]
      if {[llength $over]} {
        puts $stream [list set outside($point) $over]
        puts "$side $::mode $tag [point_label $point]: [llength $over] pins over a transition limit, not compared"
        continue
      }
    }
    set timed 0
    foreach {direction name} $connected {
      set port [get_ports $name]
      foreach rf {rise fall} {
        if {$direction eq "input"} {
          set period [get_property [get_clocks $::port_clock($name)] period]
          set setup [get_property $port slack_max_$rf]
          set hold [get_property $port slack_min_$rf]
          if {[is_none $setup] && [is_none $hold]} {
            puts $stream [list set untimed($point,$name,$rf) 1]
            continue
          }
          if {![finite $setup] || ![finite $hold]} {
            fail "$side $::mode $tag [point_label $point]: only one of setup and hold is checked from $name ($rf),\
              slack $setup and $hold"
          }
          puts $stream [list set figure($point,$name,setup,$rf) [expr {$period - $setup}]]
          puts $stream [list set figure($point,$name,hold,$rf) [expr {-$hold}]]
        } else {
          set max [get_property $port arrival_max_$rf]
          set min [get_property $port arrival_min_$rf]
          if {[is_none $max] && [is_none $min]} {
            puts $stream [list set untimed($point,$name,$rf) 1]
            continue
          }
          if {![finite $max] || ![finite $min]} {
            fail "$side $::mode $tag [point_label $point]: only one clocked arrival at $name ($rf), max $max and min $min"
          }
          puts $stream [list set figure($point,$name,max,$rf) $max]
          puts $stream [list set figure($point,$name,min,$rf) $min]
        }
        incr timed
      }
    }
    puts "$side $::mode $tag [point_label $point]: $timed port edges timed"
  }
  puts $stream "set complete 1"
  close $stream
}

# flat timing of the hand-off netlist and SPEF with the constraints' derates and transition limits
if {$step eq "flat"} {
  set tag $::env(CORNER)
  read_corner $tag
  read_verilog $view_dir/$view_name.v
  link_design $top
  read_spef $view_dir/$view_name.spef
  set members [boundary]
  set derates 0
  set limits 0
  foreach line [split [read_text $common_sdc] \n] {
    if {[regexp {^(set_timing_derate |set sram_cells |set \w+_path_slew_limit |set_max_transition )} $line -> command]} {
      eval $line
      if {$command eq "set_timing_derate "} { incr derates }
      if {$command eq "set_max_transition "} { incr limits }
    }
  }
  if {!$derates} { fail "no set_timing_derate in $common_sdc" }
  if {$limits != 2} { fail "$common_sdc holds $limits set_max_transition lines, not the clock and data path limits" }
  set points [concat [grid] [between]]
  set edge_points [edges $points]
  measure $members flat $tag [concat $points $edge_points]
  exit 0
}

# the model as the only cell of a top, without derates, which its arcs must hold
if {$step eq "model"} {
  set tag $::env(CORNER)
  set model $::env(MODEL)
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_*]] 0]
  if {[catch {read_liberty $model} message]} { fail "$model does not load: $message" }
  if {![llength [get_lib_cells -quiet */$top]]} { fail "$model holds no cell $top" }

  set names {}
  set lines {}
  foreach entry [netlist_ports] {
    lassign $entry direction range name
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  set stream [open $work/wrapper_${mode}_$tag.v w]
  puts $stream "module wrapper ([join $names {, }]);"
  puts $stream [join $lines \n]
  puts $stream "  $top block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $stream endmodule
  close $stream
  if {[catch {read_verilog $work/wrapper_${mode}_$tag.v; link_design wrapper} message]} {
    fail "the netlist's ports do not fit $model: $message"
  }
  # the grid of the flat session, edge points included
  set flat_file $work/flat_${mode}_$tag.tcl
  if {![file exists $flat_file]} { fail "$flat_file is missing, so the model step has no grid" }
  set points [lindex [lindex [regexp -inline -line {^set points .*$} [read_text $flat_file]] 0] 2]
  if {![llength $points]} { fail "no grid in $flat_file" }
  measure [boundary] model $tag $points
  exit 0
}

if {$step ne "table"} { fail "unknown step $step" }

# model against flat at both corners over the grid
set corners {SS FF}
set measures {
  input setup 1
  input hold 1
  output max 1
  output min -1
}
set failures {}
set compared_points {}
foreach tag $corners {
  foreach side {flat model} {
    set file $work/${side}_${mode}_$tag.tcl
    if {![file exists $file]} { fail "$file is missing, so the $side $mode $tag session did not finish" }
    foreach name {figure unconnected untimed outside} { array unset $name }
    unset -nocomplain members points complete
    source $file
    if {![info exists complete] || ![info exists members] || ![info exists points]} { fail "$file is incomplete" }
    foreach name {figure unconnected untimed outside} { array set ${name}_$side [array get $name] }
    set members_of($side,$tag) $members
    set points_of($side,$tag) $points
  }
  set required [concat [grid] [between]]
  if {$points_of(flat,$tag) ne $points_of(model,$tag) || [lrange $points_of(flat,$tag) 0 [llength $required]-1] ne $required} {
    fail "the grid at $tag differs between flat timing, the model and this step"
  }
  set edges_of($tag) [lrange $points_of(flat,$tag) [llength $required] end]
  if {[dict keys $members_of(flat,$tag)] ne [dict keys $members_of(model,$tag)]} {
    fail "the groups differ at $tag between flat timing and the model"
  }
  foreach point [array names outside_flat] {
    dict set outside_points $point $tag $outside_flat($point)
  }
  foreach point $points_of(flat,$tag) {
    if {[info exists outside_flat($point)]} continue
    dict set compared_points $point $tag 1
    foreach {group entries} $members_of(flat,$tag) {
      if {[lsort -stride 2 -index 1 $entries] ne [lsort -stride 2 -index 1 [dict get $members_of(model,$tag) $group]]} {
        fail "group $group has other ports at $tag in flat timing than in the model"
      }
      foreach {direction name} $entries {
        if {$point eq [lindex $points_of(flat,$tag) 0]} { incr count($group,$direction,$tag) }
        if {[info exists unconnected_flat($name)]} {
          if {[llength [array names figure_model *,$name,*]]} {
            fail "$name is unconnected in the netlist but timed in the $mode $tag model"
          }
          dict set unconnected_ports $name 1
          continue
        }
        foreach rf {rise fall} {
          set flat_untimed [info exists untimed_flat($point,$name,$rf)]
          set model_untimed [info exists untimed_model($point,$name,$rf)]
          if {$flat_untimed && $model_untimed} {
            dict set untimed_ports $group $name 1
            continue
          }
          if {$flat_untimed} { fail "$name ($rf) is timed in the $mode $tag model at [point_label $point] but not flat" }
          if {$model_untimed} { fail "$name ($rf) is timed flat at $mode $tag [point_label $point] but not in the model" }
          foreach {kind measure sign} $measures {
            if {$kind ne $direction} continue
            set key $point,$name,$measure,$rf
            foreach side {flat model} {
              if {![info exists figure_${side}($key)]} {
                fail "no $measure $rf figure of $name at $tag [point_label $point] from $side timing"
              }
            }
            set model_figure [set figure_model($key)]
            set flat_figure [set figure_flat($key)]
            set difference [expr {$sign * ($model_figure - $flat_figure)}]
            set slot $group,$direction,$measure,$tag
            set entry [list $difference $name $rf $point]
            if {![info exists low($slot)] || $difference < [lindex $low($slot) 0]} { set low($slot) $entry }
            if {![info exists high($slot)] || $difference > [lindex $high($slot) 0]} { set high($slot) $entry }
            if {![info exists point_low($point,$tag)] || $difference < [lindex $point_low($point,$tag) 0]} {
              set point_low($point,$tag) $entry
            }
            if {![info exists point_high($point,$tag)] || $difference > [lindex $point_high($point,$tag) 0]} {
              set point_high($point,$tag) $entry
            }
            set where "$name $measure $rf at $tag, [point_label $point]: model [format %.1f $model_figure] ps,\
              flat [format %.1f $flat_figure] ps"
            if {$difference < -$optimistic_bar} {
              lappend failures "$where, optimistic by [format %.1f [expr {-$difference}]] ps"
            } elseif {$difference > $pessimistic_bar} {
              lappend failures "$where, pessimistic by [format %.1f $difference] ps"
            }
          }
        }
      }
    }
  }
  foreach name {figure unconnected untimed outside} { array unset ${name}_flat; array unset ${name}_model }
}
if {![dict size $compared_points]} { fail "no grid point is compared in the $mode mode" }

proc cell {value} {
  set text [format %.1f $value]
  return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

proc row {cells} {
  set lines "   * - [lindex $cells 0]"
  foreach value [lrange $cells 1 end] { append lines "\n     - $value" }
  return [join [lmap line [split $lines \n] { string trimright $line }] \n]
}

# the values that the points between take on one axis
proc between_axis {axis} {
  set centre [list 20 20 [sdc_values $::common_sdc {^set_load (\S+) \[all_outputs\]$}]]
  set found {}
  foreach point [between] {
    set value [lindex [split $point /] $axis]
    if {$value != [lindex $centre $axis]} { lappend found $value }
  }
  return $found
}

proc values {list} { return "[join [lrange $list 0 end-1] {, }] and [lindex $list end]" }

set run [lindex [sdc_values $view_dir/MANIFEST.txt {^run (\S+)$}] 0]
set mode_name [dict get $mode_names $mode]
set heading "Models against flat timing, $mode_name mode"
set text "$heading\n[string repeat - [string length $heading]]\n\n"
set data_limit [sdc_values $common_sdc {^set data_path_slew_limit (\S+)$}]
set clock_limit [sdc_values $common_sdc {^set clock_path_slew_limit (\S+)$}]
set load [sdc_values $common_sdc {^set_load (\S+) \[all_outputs\]$}]
append text "Written by ``scripts/model_flat.tcl`` (``make model-flat``) from the views of run ``$run``. Each model of\
  the $mode_name mode is the only cell of a top and is compared with flat timing of the hand-off netlist and SPEF at\
  its corner, with the constraints' derates, under the mode's clocks at the clock ports and no uncertainty. The grid\
  takes data input transitions of 10, 20, 40, 80 and $data_limit ps, clock port transitions of 10, 20, 40 and\
  $clock_limit ps and output loads of 1, 3, 6 and 12 fF. Each axis is swept with the other two at 20 ps and $load fF,\
  and the two far corners are added, [llength [grid]] points in all. It adds [llength [between]] points between the\
  axes' values, where the models' tables are interpolated: data transitions of [values [between_axis 0]] ps,\
  clock transitions of [values [between_axis 1]] ps and loads of [values [between_axis 2]] fF. A difference is\
  the model's figure less the flat one, counted positive where the model is pessimistic, and each cell gives the\
  lowest and the highest over the group's ports, rise and fall, and the points compared. The bars are\
  [cell -$optimistic_bar] and +[cell $pessimistic_bar] ps.\n"
if {[info exists outside_points]} {
  append text "\nAt these points flat timing itself breaks a transition limit of the constraints, so they lie outside\
    the block's range and are not compared:\n\n"
  foreach point [dict keys $outside_points] {
    set parts {}
    foreach tag $corners {
      if {![dict exists $outside_points $point $tag]} continue
      set over [dict get $outside_points $point $tag]
      set worst [lindex [lsort -real -decreasing -index 1 $over] 0]
      lassign $worst pin slew limit
      lappend parts "at $tag [llength $over] [expr {[llength $over] == 1 ? "pin" : "pins"}], the worst ``$pin`` at\
        [cell $slew] ps against [cell $limit] ps"
    }
    append text "- [point_label $point]: [join $parts {, }].\n"
  }
}
set edge_parts {}
set corner_parts {}
set centre [list 20 20 $load]
set units {{ps at the data inputs} {ps at the clock ports} {fF at the outputs}}
foreach tag $corners {
  foreach point $edges_of($tag) {
    set values [split $point /]
    set moved [lmap axis {0 1 2} { expr {[lindex $values $axis] != [lindex $centre $axis] ? $axis : [continue]} }]
    if {[llength $moved] == 1} {
      lappend edge_parts "[lindex $values $moved] [lindex $units $moved] at $tag"
    } else {
      lappend corner_parts "[point_label $point] at $tag"
    }
  }
}
if {[llength $edge_parts]} {
  append text "\nThe largest transitions and loads, to 1 ps and 0.1 fF, at which flat timing stays within the limits\
    with the other axes at the centre are [join $edge_parts {, }]. The models are compared at these edge points too"
  if {[llength $corner_parts]} {
    append text ", and at the far corner within the limits ([join $corner_parts {, }])"
  }
  append text ".\n"
}

# The range on each axis at each corner: its edge where flat timing breaks a limit on that axis, else the axis's
# largest value. It must not fall below the level's figures (MODEL_RANGE, data, clock and load at SS and then FF).
if {![info exists ::env(MODEL_RANGE)] || [llength $::env(MODEL_RANGE)] != 6
    || 0 in [lmap value $::env(MODEL_RANGE) { string is double -strict $value }]} {
  fail "MODEL_RANGE must give six figures, data, clock and load at SS and then FF"
}
set range_parts {}
foreach tag $corners floors [list [lrange $::env(MODEL_RANGE) 0 2] [lrange $::env(MODEL_RANGE) 3 5]] {
  foreach axis {0 1 2} floor $floors {
    set broken 0
    set largest 0
    foreach point [grid] {
      set values [split $point /]
      if {[lreplace $values $axis $axis] ne [lreplace $centre $axis $axis]} continue
      set largest [expr {max($largest, [lindex $values $axis])}]
      if {[info exists outside_points] && [dict exists $outside_points $point $tag]} { set broken 1 }
    }
    set range $largest
    if {$broken} {
      set range ""
      foreach point $edges_of($tag) {
        set values [split $point /]
        if {[lreplace $values $axis $axis] eq [lreplace $centre $axis $axis]} { set range [lindex $values $axis] }
      }
      if {$range eq ""} { fail "flat timing breaks a limit on axis $axis at $tag, but no edge of that axis was found" }
    }
    lappend range_parts "$range [lindex $units $axis] at $tag (at least $floor)"
    if {$range < $floor} {
      lappend failures "the range at $tag, $range [lindex $units $axis], is below the level's $floor"
    }
  }
}
append text "\nThe range of the ports, each axis with the others at the centre, is [join $range_parts {, }].\n"
if {[info exists unconnected_ports]} {
  append text "\nThe netlist leaves [join [lmap name [dict keys $unconnected_ports] { format ``%s`` $name }] {, }]\
    unconnected, so these have no timing in either view and are counted but not compared.\n"
}
if {[info exists untimed_ports]} {
  set parts {}
  foreach {group label patterns} $groups {
    if {[dict exists $untimed_ports $group]} { lappend parts "[dict size [dict get $untimed_ports $group]] of $label" }
  }
  append text "\nIn this mode [join $parts {, }] have no check or clocked arrival in flat timing and none in the\
    model, so they are counted but not compared.\n"
}
# one table of the mode, a row for each group and corner, each cell the lowest and highest difference
set heading {Group Inputs Outputs Corner {Setup (ps)} {Hold (ps)} {Clock-to-output max (ps)} {Clock-to-output min (ps)}}
set rows {}
foreach {group label patterns} $groups {
  set first 1
  foreach tag $corners {
    set cells {}
    foreach direction {input output} pair {{setup hold} {max min}} {
      set ports [expr {[info exists count($group,$direction,$tag)] ? $count($group,$direction,$tag) : 0}]
      foreach measure $pair {
        set slot $group,$direction,$measure,$tag
        if {![info exists low($slot)]} {
          if {$ports && !([info exists untimed_ports] && [dict exists $untimed_ports $group])} {
            fail "group $group has no ${direction}s that are compared at $tag"
          }
          lappend cells none
          continue
        }
        lappend cells "[cell [lindex $low($slot) 0]] to [cell [lindex $high($slot) 0]]"
        foreach end {low high} {
          lassign [set ${end}($slot)] difference name rf point
          puts "$mode $tag $group ${direction}s $measure $end [cell $difference] ps at $name ($rf), [point_label $point]"
        }
      }
      set ports_of($direction) $ports
    }
    set head [expr {$first ? [list $label $ports_of(input) $ports_of(output)] : {{} {} {}}}]
    set first 0
    lappend rows [row [concat $head [list $tag] $cells]]
  }
}
append text "\n.. list-table::\n   :header-rows: 1\n\n[row $heading]\n[join $rows \n]\n"

foreach tag $corners {
  foreach point [concat [grid] [between] $edges_of($tag)] {
    if {![info exists point_low($point,$tag)]} continue
    lassign $point_low($point,$tag) low_difference low_name low_rf
    lassign $point_high($point,$tag) high_difference high_name high_rf
    puts "$mode $tag [point_label $point]: low [cell $low_difference] ps at $low_name ($low_rf),\
      high [cell $high_difference] ps at $high_name ($high_rf)"
  }
}
set stream [open $work/model_flat_$mode.rst w]
puts -nonewline $stream $text
close $stream
puts -nonewline $text
foreach failure $failures { puts "FAIL model against flat: $failure" }
if {[llength $failures]} { exit 1 }
puts "models of the $mode_name mode of run $run against flat timing: PASS"
