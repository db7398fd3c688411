set step $::env(PORT_TIMING_STEP)
set work $::env(PORT_TIMING_DIR)
set mode $::env(MODE)
set top $::env(DESIGN_NAME)
# the view files carry the level's name (VIEW_NAME), the cell keeps the design's
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
set common_sdc constraints/mxc_common.sdc
set mode_sdc constraints/mxc_$mode.sdc
set mode_names {func functional shift {scan shift}}

# group, label, the modes that hold it and its port patterns; a port takes the first group with a pattern that it
# matches
set groups {
  vu {vector unit} {func shift} vu_*
  fwd {forward codes} {func shift} fwd_*
  bwd {backward read} {func shift} bwd_*
  spill spill {func shift} dma_spill_*
  fill fill {func shift} dma_fill_*
  apb APB {func shift} apb_*
  chain15 {scan chain 15} {func shift} {{scan_in\[15\]} {scan_out\[15\]}}
  scan {scan chains 0 to 14} {func shift} {scan_in* scan_out*}
  core_reset {core reset} shift core_rst_n
  apb_reset {APB reset} shift presetn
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

if {![dict exists $mode_names $mode]} { fail "unknown mode $mode" }

# the mode's constraints and the project's files that they source
proc constraint_files {path} {
  set files [list $path]
  foreach line [split [read_text $path] \n] {
    if {[regexp {^source (constraints/\S+)$} $line -> sourced]} { lappend files {*}[constraint_files $sourced] }
  }
  return $files
}

# the commands of a file as line number and text, a command over several lines joined into one
proc commands {path} {
  set found {}
  set text ""
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {$text eq ""} {
      if {[regexp {^\s*(#|$)} $line]} continue
      set first $number
      set text [string trim $line]
    } else {
      append text " " [string trim $line]
    }
    if {[string index $text end] eq "\\"} {
      set text [string trimright [string range $text 0 end-1]]
      continue
    }
    if {[info complete $text]} {
      lappend found $first $text
      set text ""
    }
  }
  if {$text ne ""} { fail "$path ends within the command of line $first" }
  return $found
}

# Every input and output delay of the mode's constraints, by port, with the clock whose mean arrival it counts from.
# The budgets of mxc_common.sdc put the reference first, those of the mode's own file put -max and -min first. An
# input delay on a clock without a reference starts a maximum delay bound and is no budget, so it is kept apart. A
# delay of any other form fails.
proc read_budgets {} {
  set files [constraint_files $::mode_sdc]
  if {$::common_sdc ni $files} { fail "$::mode_sdc does not source $::common_sdc" }
  set all {}
  foreach file $files {
    foreach {line text} [commands $file] {
      if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} { set outside($name) $clock }
      if {[regexp {^set (\w+) (\[get_ports .*\])$} $text -> name expression]} { set defined($name) $expression }
      lappend all $file $line $text
      lappend texts($file) $text
    }
  }
  foreach {file line text} $all {
    if {![regexp {^set_(input|output)_delay } $text]} continue
    set where "$file line $line"
    if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9]+(?:\.[0-9]+)?) (\S.*)$} $text \
           -> side reference bound value target]} {
    } elseif {[regexp {^set_(input|output)_delay -(max|min) (-?[0-9]+(?:\.[0-9]+)?) \{\*\}\$(\w+) (\S.*)$} $text \
                 -> side bound value reference target]} {
    } elseif {[regexp {^set_input_delay (-?[0-9]+(?:\.[0-9]+)?) -clock (\w+) (\[get_ports \w+\])$} $text \
                 -> value clock target]} {
      set side input
      set reference ""
    } else {
      fail "$where unparsed: $text"
    }

    # the ports as the constraints name them
    if {[regexp {^\$(\w+)$} $target -> name]} {
      if {![info exists defined($name)]} { fail "$where: \$$name is set by no get_ports in the mode's constraints" }
      set expression $defined($name)
    } elseif {[regexp {^\[get_ports (\{[^{}]*\}|[^][{}\s]+)\]$} $target]} {
      set expression $target
    } else {
      fail "$where: unparsed ports $target"
    }
    set ports [uplevel #0 [list subst $expression]]
    if {![llength $ports]} { fail "$where: $target names no port" }

    if {$reference eq ""} {
      foreach command {set_max_delay {set_false_path -hold}} {
        set follows 0
        foreach other $texts($file) {
          if {[string match "$command *" $other] && [string first " -from $target " "$other "] >= 0} { set follows 1 }
        }
        if {!$follows} { fail "$where gives $target an input delay without a reference, but no $command from it" }
      }
    } elseif {![info exists outside($reference)]} {
      fail "$where: \$$reference is set by no at_mean_arrival in the mode's constraints"
    }
    foreach port $ports {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction ne $side} { fail "$where gives $direction $name an $side delay" }
      if {$reference eq ""} {
        set ::asynchronous($name) [list $clock $where]
        continue
      }
      if {[info exists ::budget($name,$bound)]} {
        fail "$name has two -$bound budgets, [lindex $::budget($name,$bound) 2] and $where"
      }
      set ::budget($name,$bound) [list $value $outside($reference) $where]
    }
  }
}

# a group's ports as one name, the pattern that matches them and no other port, or the range of one bus
proc shown {names patterns all} {
  if {[llength $names] == 1} { return [lindex $names 0] }
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $all $pattern]
    if {[lsort $matched] eq [lsort $names]} { return $pattern }
  }
  set indices {}
  foreach name $names {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} { return [join $names {, }] }
    lappend bases $base
    lappend indices $index
  }
  set indices [lsort -integer $indices]
  if {[llength [lsort -unique $bases]] == 1 && [lindex $indices end] - [lindex $indices 0] + 1 == [llength $indices]} {
    return "[lindex $bases 0]\[[lindex $indices end]:[lindex $indices 0]\]"
  }
  return [join $names {, }]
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
  read_sdc $mode_sdc
  read_spef $::env(VIEW_DIR)/$view_name.spef
  set_propagated_clock [all_clocks]

  # the mean without derates, which the model step takes early and late by the constraints' derates
  unset_timing_derate
  set stream [open $work/arrival_${mode}_$tag.tcl w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {$mean <= 0} { fail "mean arrival of $name at $tag is $mean, so the clock tree was not seen" }
    puts $stream [list set mean($name) $mean]
    puts "mean arrival $name $mode $tag [format %.1f $mean] ps"
  }
  close $stream
  exit 0
}

# one model at its corner and in its mode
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
  set stream [open $work/wrapper_${mode}_$tag.v w]
  puts $stream "module wrapper ([join $names {, }]);"
  puts $stream [join $lines \n]
  puts $stream "  $top block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $stream endmodule
  close $stream
  read_verilog $work/wrapper_${mode}_$tag.v
  link_design wrapper

  # clocks, case analysis, drive, load and uncertainty of the mode's constraints. The derates stay out, since the
  # model's arcs hold them already.
  set clocks 0
  set constant {}
  foreach line [split [read_text $mode_sdc] \n] {
    if {[regexp {^(source constraints/mxc_period\.sdc$|create_clock |set_case_analysis )} $line -> command]} {
      eval $line
      if {$command eq "create_clock "} { incr clocks }
    }
    if {[regexp {^set_case_analysis \S+ \[get_ports (\w+)\]$} $line -> name]} { lappend constant $name }
  }
  if {!$clocks} { fail "no create_clock in $mode_sdc" }
  if {"constraints/mxc_drive.sdc" ni [constraint_files $mode_sdc]} { fail "$mode_sdc does not source mxc_drive.sdc" }
  source constraints/mxc_drive.sdc
  set_propagated_clock [all_clocks]
  set_load {*}[sdc_values $common_sdc {^set_load (\S+) \[all_outputs\]$}] [all_outputs]
  set setup_uncertainty [sdc_values $common_sdc {^set_clock_uncertainty -setup (\S+) \[all_clocks\]$}]
  set hold_uncertainty [sdc_values $common_sdc {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$}]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

  # every signal port in its group; the groups that the mode does not hold must have no budget in it
  read_budgets
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach name [array names budget] {
    set name [lindex [split $name ,] 0]
    if {$name in $clock_ports || $name in $constant} {
      fail "$name has a budget but is a clock or held by case analysis"
    }
  }
  set unheld {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $constant} continue
    set found ""
    foreach {group label modes patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set found $group
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { fail "port $name is in no group" }
    if {$mode in $modes} {
      lappend members($found,[get_property $port direction]s) $port
    } elseif {[info exists budget($name,max)] || [info exists budget($name,min)]} {
      fail "$name has a budget in the $mode mode, but its group $found is held in the [join $modes { and }] mode only"
    } elseif {[info exists asynchronous($name)]} {
      lassign $asynchronous($name) start_clock start_where
      dict set unheld $name "an input delay on ``$start_clock`` without a reference as the start of a maximum delay,\
        [regsub {^(\S+)} $start_where {``\1``}]"
    } else {
      dict set unheld $name "no input or output delay"
    }
  }

  # each budget counts from the mean arrival, taken late for the launch of inputs and the hold of outputs and early
  # for the hold of inputs and the capture of outputs, as the flat timing derates the reference register's clock path
  source $work/arrival_${mode}_$tag.tcl
  set late [sdc_values $common_sdc {^set_timing_derate -late (\S+) -cell_delay$}]
  set early [sdc_values $common_sdc {^set_timing_derate -early (\S+) -cell_delay$}]
  set stream [open $work/ports_${mode}_$tag.tcl w]
  puts $stream [list set unheld $unheld]
  foreach {group label modes patterns} $groups {
    if {$mode ni $modes} continue
    if {![info exists members($group,inputs)] && ![info exists members($group,outputs)]} {
      fail "group $group ($patterns) has no ports"
    }
    foreach side {inputs outputs} {
      if {![info exists members($group,$side)]} continue
      set ports $members($group,$side)
      set names [lmap port $ports { get_full_name $port }]
      foreach bound {max min} {
        foreach name $names {
          if {![info exists budget($name,$bound)]} { fail "$name of group $group has no -$bound budget in $mode_sdc" }
        }
        lassign $budget([lindex $names 0],$bound) value clock where
        foreach name $names {
          lassign $budget($name,$bound) other other_clock other_where
          if {$other != $value || $other_clock ne $clock} {
            fail "group $group $side: -$bound budget $value ps on $clock ($where) but $other ps on $other_clock\
              ($other_where) at $name"
          }
        }
        set ${bound}_budget $value
        set ${bound}_clock $clock
        puts "$mode $tag $group $side -$bound budget $value ps on $clock, $where"
      }
      if {$max_clock ne $min_clock} { fail "group $group $side counts -max from $max_clock and -min from $min_clock" }
      set clock $max_clock
      set at $mean($clock)
      if {$side eq "inputs"} {
        set_input_delay -clock $clock -max [expr {$max_budget + $late * $at}] $ports
        set_input_delay -clock $clock -min [expr {$min_budget + $early * $at}] $ports
      } else {
        set_output_delay -clock $clock -max [expr {$max_budget - $early * $at}] $ports
        set_output_delay -clock $clock -min [expr {$min_budget - $late * $at}] $ports
      }
      set same {}
      foreach port [concat [all_inputs] [all_outputs]] {
        if {"[get_property $port direction]s" eq $side} { lappend same [get_full_name $port] }
      }
      puts $stream [list dict set result $group $side [list label $label ports [shown $names $patterns $same] \
                                                            budget $max_budget clock $clock count [llength $ports]]]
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

  foreach {group label modes patterns} $groups {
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
        puts "$mode $tag $group $side $delay figure [format %.1f $worst] margin [format %.1f $slack]\
          ([llength $ends] paths)"
      }
    }
  }
  puts $stream "set complete 1"
  close $stream
  exit 0
}

if {$step ne "table"} { fail "unknown step $step" }

# table of both corners in the mode; every margin must be zero or more
set corners {SS FF}
foreach tag $corners {
  foreach file [list arrival_${mode}_$tag.tcl ports_${mode}_$tag.tcl] {
    if {![file exists $work/$file]} { fail "$work/$file is missing, so the $mode $tag sessions did not finish" }
  }
  set result {}
  unset -nocomplain unheld complete
  source $work/arrival_${mode}_$tag.tcl
  source $work/ports_${mode}_$tag.tcl
  if {![info exists complete] || ![info exists unheld]} { fail "$work/ports_${mode}_$tag.tcl is incomplete" }
  set results($tag) $result
  set unheld_at($tag) $unheld
  foreach name [array names mean] { set arrival($name,$tag) $mean($name) }
}
if {$unheld_at(SS) ne $unheld_at(FF)} { fail "the ports without a budget differ between SS and FF" }

proc cell {value} { format %.1f $value }

proc row {cells} {
  set lines "   * - [lindex $cells 0]"
  foreach value [lrange $cells 1 end] { append lines "\n     - $value" }
  return [join [lmap line [split $lines \n] { string trimright $line }] \n]
}

set run [lindex [sdc_values $::env(VIEW_DIR)/MANIFEST.txt {^run (\S+)$}] 0]
set mode_name [dict get $mode_names $mode]
set heading "Port timing of the models, $mode_name mode"
set text "$heading\n[string repeat - [string length $heading]]\n\n"
append text "Written by ``scripts/port_timing.tcl`` (``make port-timing``) from the views of run ``$run``. Each\
  model of the $mode_name mode is the only cell of a top, timed at its own corner under the clocks and case analysis\
  of ``$mode_sdc``. Every budget is read from the input and output delays of that file and the files that it\
  sources, and counts from the mean arrival of its clock at the block's registers, read from the final layout with\
  its SPEF and without derates.\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n[row {Clock {SS (ps)} {FF (ps)}}]\n"
foreach name [lsort [lmap key [array names arrival *,SS] { lindex [split $key ,] 0 }]] {
  append text "[row [list ``$name`` [cell $arrival($name,SS)] [cell $arrival($name,FF)]]]\n"
}
if {[dict size $unheld_at(SS)]} {
  set parts [lmap {name reason} $unheld_at(SS) { format "``%s`` (%s)" $name $reason }]
  append text "\nIn this mode these ports have no budget and are not timed here: [join $parts {, }].\n"
}

set failures {}
foreach side {inputs outputs} {
  if {$side eq "inputs"} {
    set heading {Group {Budget (ps)} Clock Corner {Setup (ps)} {Hold (ps)} {Setup margin (ps)} {Hold margin (ps)}}
  } else {
    set heading {Group {Budget (ps)} Clock Corner {Clock-to-output max (ps)} {Clock-to-output min (ps)}
                 {Setup margin (ps)} {Hold margin (ps)}}
  }
  append text "\n[string totitle $side]:\n\n.. list-table::\n   :header-rows: 1\n\n[row $heading]\n"
  foreach {group label modes patterns} $groups {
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
        set first [list "[dict get $entry label] (``[dict get $entry ports]``)" [dict get $entry budget] \
                     ``[dict get $entry clock]``]
      } else {
        set first {{} {} {}}
      }
      append text "[row [list {*}$first $tag [cell [dict get $entry max figure]] [cell [dict get $entry min figure]] \
                           [cell [dict get $entry max margin]] [cell [dict get $entry min margin]]]]\n"
    }
  }
}

set stream [open $work/port_timing_$mode.rst w]
puts -nonewline $stream $text
close $stream
puts -nonewline $text
foreach failure $failures { puts "FAIL port timing: $failure" }
if {[llength $failures]} { exit 1 }
puts "port timing of the $mode_name mode of run $run: PASS"
