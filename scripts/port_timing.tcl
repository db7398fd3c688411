set step $::env(PORT_TIMING_STEP)
set work $::env(PORT_TIMING_DIR)
set top $::env(DESIGN_NAME)
# the view files carry the level's name (VIEW_NAME), the cell keeps the design's
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
set common_sdc constraints/mxc_common.sdc
set func_sdc constraints/mxc_func.sdc

# group, label, port pattern and the prefix of the constraints' port variables
set groups {
  vu {vector unit} vu_* vu
  fwd {forward codes} fwd_* fwd
  bwd {backward read} bwd_* bwd
  spill spill dma_spill_* dma
  fill fill dma_fill_* dma
  apb APB apb_* apb
}

proc fail {message} {
  puts "FAIL port timing: $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} stream]} { fail "cannot read $path" }
  set text [read $stream]
  close $stream
  return $text
}

# the values that the constraints give, taken from their text so that the table follows any change of them
proc sdc_values {file pattern} {
  set found [regexp -inline -line -- $pattern [read_text $file]]
  if {![llength $found]} { fail "no line of $file matches {$pattern}" }
  return [lrange $found 1 end]
}

proc budget {command bound prefix side} {
  lassign [sdc_values $::common_sdc "^$command \\{\\*\\}\\\$(\\w+) -$bound (\\S+) \\\$${prefix}_$side\$"] outside value
  lassign [sdc_values $::common_sdc "^set $outside \\\[at_mean_arrival (\\w+)\\\]\$"] clock
  return [list $clock $value]
}

proc read_corner {tag} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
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
}

# mean clock arrival on the final layout with the hand-off SPEF, which the models were written from, one corner a
# session
if {$step eq "arrival"} {
  set tag $::env(CORNER)
  read_corner $tag
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $::env(VIEW_DIR)/$view_name.spef
  set_propagated_clock [all_clocks]

  # the mean without derates, which the model step takes early and late by the constraints' derates
  unset_timing_derate
  set stream [open $work/arrival_$tag.tcl w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {$mean <= 0} { fail "mean arrival of $name at $tag is $mean, so the clock tree was not seen" }
    puts $stream [list set mean($name) $mean]
    puts "mean arrival $name $tag [format %.1f $mean] ps"
  }
  close $stream
  exit 0
}

# one model at its corner
if {$step eq "model"} {
  set tag $::env(CORNER)
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_*]] 0]
  if {[catch {read_liberty $::env(MODEL)} message]} { fail "$::env(MODEL) does not load: $message" }
  if {![llength [get_lib_cells -quiet */$top]]} { fail "$::env(MODEL) holds no cell $top" }

  # a top with the model as its only instance and the netlist's ports
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} \
                      [read_text $::env(VIEW_DIR)/$view_name.v]]
  set names {}
  set lines {}
  foreach {line direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  if {![llength $names]} { fail "no ports in $::env(VIEW_DIR)/$view_name.v" }
  set stream [open $work/wrapper.v w]
  puts $stream "module wrapper ([join $names {, }]);"
  puts $stream [join $lines \n]
  puts $stream "  $top block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $stream endmodule
  close $stream
  read_verilog $work/wrapper.v
  link_design wrapper

  # clocks, case analysis, drive, load and uncertainty of the functional constraints. The derates stay out, since the
  # model's arcs hold them already.
  foreach line [split [read_text $func_sdc] \n] {
    if {[regexp {^(source constraints/mxc_period\.sdc$|create_clock |set_case_analysis )} $line]} { eval $line }
  }
  source constraints/mxc_drive.sdc
  set_propagated_clock [all_clocks]
  set_load {*}[sdc_values $common_sdc {^set_load (\S+) \[all_outputs\]$}] [all_outputs]
  set setup_uncertainty [sdc_values $common_sdc {^set_clock_uncertainty -setup (\S+) \[all_clocks\]$}]
  set hold_uncertainty [sdc_values $common_sdc {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$}]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  # each budget counts from the mean arrival, taken late for the launch of inputs and the hold of outputs and early
  # for the hold of inputs and the capture of outputs, as the flat timing derates the reference register's clock path
  source $work/arrival_$tag.tcl
  set late [sdc_values $common_sdc {^set_timing_derate -late (\S+) -cell_delay$}]
  set early [sdc_values $common_sdc {^set_timing_derate -early (\S+) -cell_delay$}]
  set stream [open $work/ports_$tag.tcl w]
  foreach {group label pattern prefix} $groups {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {![llength $inputs] && ![llength $outputs]} { fail "group $group ($pattern) has no ports" }
    foreach side {inputs outputs} {
      set ports [set $side]
      if {![llength $ports]} continue
      set command [expr {$side eq "inputs" ? "set_input_delay" : "set_output_delay"}]
      lassign [budget $command max $prefix $side] clock max_budget
      lassign [budget $command min $prefix $side] min_clock min_budget
      set at $mean($clock)
      if {$side eq "inputs"} {
        set_input_delay -clock $clock -max [expr {$max_budget + $late * $at}] $ports
        set_input_delay -clock $clock -min [expr {$min_budget + $early * $at}] $ports
      } else {
        set_output_delay -clock $clock -max [expr {$max_budget - $early * $at}] $ports
        set_output_delay -clock $clock -min [expr {$min_budget - $late * $at}] $ports
      }
      set names [lmap port $ports { get_full_name $port }]
      set shown [expr {[llength $names] == 1 ? [lindex $names 0] : $pattern}]
      puts $stream [list dict set result $group $side [list label $label ports $shown budget $max_budget \
                                                            clock $clock count [llength $ports]]]
      set ports_of($group,$side) $ports
      set clock_of($group,$side) $clock
    }
  }

  # rising edge at the model's clock pins, early for min and late for max, read from the arrival report since the
  # paths start at the model's output pins
  foreach name [lmap clock [all_clocks] { get_name $clock }] {
    with_output_to_variable report [list report_arrival -digits 6 block/$name]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early_arrival late_arrival]} {
      fail "no rising arrival at block/$name in: $report"
    }
    set pin_arrival($name,min) $early_arrival
    set pin_arrival($name,max) $late_arrival
  }

  foreach {group label pattern prefix} $groups {
    foreach side {inputs outputs} {
      if {![info exists ports_of($group,$side)]} continue
      set ports $ports_of($group,$side)
      set clock $clock_of($group,$side)
      foreach delay {max min} {
        if {$side eq "inputs"} {
          set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        } else {
          set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        if {![llength $ends]} { fail "group $group has no $delay path at its $side at $tag" }
        set slack {}
        set worst {}
        foreach end $ends {
          lappend slack [sta::time_sta_ui [$end slack]]
          set points [get_property $end points]
          set first [lindex $points 0]
          set last [lindex $points end]
          if {$side eq "inputs"} {
            # the check of the model's input pin against its own clock pin
            if {[get_full_name [get_property $last pin]] ni [lmap port $ports { format block/%s [get_full_name $port] }]} {
              fail "a path from group $group ends at [get_full_name [get_property $last pin]], not at a model pin"
            }
            lappend worst [sta::time_sta_ui [$end margin]]
          } else {
            # clock-to-output from the clock edge at the model's clock pin
            set start [get_full_name [get_property $first pin]]
            if {$start ni [lmap port $ports { format block/%s [get_full_name $port] }]} {
              fail "a path to group $group starts at $start, not at a model pin"
            }
            lappend worst [expr {[sta::time_sta_ui [$end data_arrival_time]] - $pin_arrival($clock,$delay)}]
          }
        }
        set slack [tcl::mathfunc::min {*}$slack]
        if {$side eq "inputs" || $delay eq "max"} {
          set worst [tcl::mathfunc::max {*}$worst]
        } else {
          set worst [tcl::mathfunc::min {*}$worst]
        }
        puts $stream [list dict set result $group $side $delay [list figure $worst margin $slack paths [llength $ends]]]
        puts "$tag $group $side $delay figure [format %.1f $worst] margin [format %.1f $slack] ([llength $ends] paths)"
      }
    }
  }
  close $stream
  exit 0
}

if {$step ne "table"} { fail "unknown step $step" }

# table of both corners; every margin must be zero or more
set corners {SS FF}
foreach tag $corners {
  foreach file [list arrival_$tag.tcl ports_$tag.tcl] {
    if {![file exists $work/$file]} { fail "$work/$file is missing, so the $tag sessions did not finish" }
  }
  set result {}
  source $work/arrival_$tag.tcl
  source $work/ports_$tag.tcl
  set results($tag) $result
  foreach name [array names mean] { set arrival($name,$tag) $mean($name) }
}

proc cell {value} { format %.1f $value }

proc row {cells} {
  set lines "   * - [lindex $cells 0]"
  foreach value [lrange $cells 1 end] { append lines "\n     - $value" }
  return [join [lmap line [split $lines \n] { string trimright $line }] \n]
}

set run [lindex [sdc_values $::env(VIEW_DIR)/MANIFEST.txt {^run (\S+)$}] 0]
set text "Port timing of the models\n-------------------------\n\n"
append text "Written by ``scripts/port_timing.tcl`` (``make port-timing``) from the views of run ``$run``. Each\
  model is the only cell of a top, timed at its own corner, and every budget counts from the mean clock arrival at\
  the block's registers, read from the final layout with its SPEF and without derates.\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n[row {Clock {SS (ps)} {FF (ps)}}]\n"
foreach name [lsort [lmap key [array names arrival *,SS] { lindex [split $key ,] 0 }]] {
  append text "[row [list ``$name`` [cell $arrival($name,SS)] [cell $arrival($name,FF)]]]\n"
}

set failures {}
foreach side {inputs outputs} {
  if {$side eq "inputs"} {
    set heading {Group {Budget (ps)} Corner {Setup (ps)} {Hold (ps)} {Setup margin (ps)} {Hold margin (ps)}}
  } else {
    set heading {Group {Budget (ps)} Corner {Clock-to-output max (ps)} {Clock-to-output min (ps)}
                 {Setup margin (ps)} {Hold margin (ps)}}
  }
  append text "\n[string totitle $side]:\n\n.. list-table::\n   :header-rows: 1\n\n[row $heading]\n"
  foreach {group label pattern prefix} $groups {
    foreach tag $corners {
      if {![dict exists $results($tag) $group $side]} continue
      set entry [dict get $results($tag) $group $side]
      foreach delay {max min} {
        if {![dict exists $entry $delay]} { fail "group $group has no $delay figures at its $side at $tag" }
        set margin [dict get $entry $delay margin]
        if {$margin < 0} {
          lappend failures "group $group $side at $tag: [expr {$delay eq "max" ? "setup" : "hold"}] margin [cell $margin] ps"
        }
      }
      if {$tag eq [lindex $corners 0]} {
        set first [list "[dict get $entry label] (``[dict get $entry ports]``)" [dict get $entry budget]]
      } else {
        set first {{} {}}
      }
      append text "[row [list {*}$first $tag [cell [dict get $entry max figure]] [cell [dict get $entry min figure]] \
                           [cell [dict get $entry max margin]] [cell [dict get $entry min margin]]]]\n"
    }
  }
}

set stream [open $::env(PORT_TIMING_DIR)/port_timing.rst w]
puts -nonewline $stream $text
close $stream
puts -nonewline $text
foreach failure $failures { puts "FAIL port timing: $failure" }
if {[llength $failures]} { exit 1 }
puts "port timing of run $run: PASS"
