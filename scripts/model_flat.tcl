set step $::env(MODEL_FLAT_STEP)
set work $::env(MODEL_FLAT_DIR)
set top $::env(DESIGN_NAME)
# the view files carry the level's name (VIEW_NAME), the cell keeps the design's
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
set view_dir $::env(VIEW_DIR)
set common_sdc constraints/mxc_common.sdc
set func_sdc constraints/mxc_func.sdc

# group, label, and port patterns with the clock that the functional constraints time them by; a port takes the
# first pattern that it matches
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

# one input transition at every input, clocks included, on a grid point of the models' tables
set input_transition 20

# the bars, in ps, on model minus flat counted positive where the model is pessimistic
set optimistic_bar 1.0
set pessimistic_bar 10.0

proc fail {message} {
  puts "FAIL model against flat: $message"
  exit 1
}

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

# clocks and case analysis of the functional constraints, the same transition and load on both sides, and no
# uncertainty, driving cell or reference pin
proc boundary {} {
  foreach line [split [read_text $::func_sdc] \n] {
    if {[regexp {^(source constraints/mxc_period\.sdc$|create_clock |set_case_analysis )} $line]} { eval $line }
  }
  set_propagated_clock [all_clocks]
  set_input_transition $::input_transition [all_inputs]
  set_load {*}[sdc_values $::common_sdc {^set_load (\S+) \[all_outputs\]$}] [all_outputs]

  # each signal port in its group, with an input delay of 0 on its clock
  set constant {}
  foreach line [split [read_text $::func_sdc] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports (\w+)\]} $line -> name]} { lappend constant $name }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set members {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $constant} continue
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
    set direction [get_property $port direction]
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

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

# what the timer gives for a pin without a path
proc is_none {value} { expr {[string is double -strict $value] && abs($value) >= 1e20} }

# setup and hold requirements of each input and the clock-to-output of each output, rise and fall, from the clock
# edge at the clock port
proc measure {members side tag} {
  set stream [open $::work/${side}_$tag.tcl w]
  set count 0
  foreach {group entries} $members {
    foreach {direction name} $entries {
      set port [get_ports $name]

      # a port that the netlist leaves unconnected has no timing, and its model pin must have none either
      if {$side eq "flat" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        puts $stream [list set unconnected($name) 1]
        continue
      }
      foreach rf {rise fall} {
        if {$direction eq "input"} {
          set period [get_property [get_clocks $::port_clock($name)] period]
          set setup [get_property $port slack_max_$rf]
          set hold [get_property $port slack_min_$rf]
          if {![finite $setup] || ![finite $hold]} {
            if {$side eq "model" && [is_none $setup] && [is_none $hold]} {
              puts $stream [list set unchecked($name,$rf) 1]
              continue
            }
            fail "$side $tag: no setup or hold check from $name ($rf), slack $setup and $hold"
          }
          puts $stream [list set figure($name,setup,$rf) [expr {$period - $setup}]]
          puts $stream [list set figure($name,hold,$rf) [expr {-$hold}]]
        } else {
          set max [get_property $port arrival_max_$rf]
          set min [get_property $port arrival_min_$rf]
          if {![finite $max] || ![finite $min]} {
            if {$side eq "model" && [is_none $max] && [is_none $min]} {
              puts $stream [list set unchecked($name,$rf) 1]
              continue
            }
            fail "$side $tag: no clocked arrival at $name ($rf), max $max and min $min"
          }
          puts $stream [list set figure($name,max,$rf) $max]
          puts $stream [list set figure($name,min,$rf) $min]
        }
      }
      incr count
    }
  }
  puts $stream [list set members $members]
  close $stream
  puts "$side $tag: $count ports"
}

# flat timing of the hand-off netlist and SPEF with the constraints' derates
if {$step eq "flat"} {
  set tag $::env(CORNER)
  read_corner $tag
  read_verilog $view_dir/$view_name.v
  link_design $top
  read_spef $view_dir/$view_name.spef
  set members [boundary]
  set derates 0
  foreach line [split [read_text $common_sdc] \n] {
    if {[regexp {^(set_timing_derate |set sram_cells )} $line -> command]} {
      eval $line
      if {$command eq "set_timing_derate "} { incr derates }
    }
  }
  if {!$derates} { fail "no set_timing_derate in $common_sdc" }
  measure $members flat $tag
  exit 0
}

# the model as the only cell of a top, without derates, which its arcs must hold
if {$step eq "model"} {
  set tag $::env(CORNER)
  set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$view_dir/${view_name}_$tag.lib"}]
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
  set stream [open $work/wrapper_$tag.v w]
  puts $stream "module wrapper ([join $names {, }]);"
  puts $stream [join $lines \n]
  puts $stream "  $top block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $stream endmodule
  close $stream
  if {[catch {read_verilog $work/wrapper_$tag.v; link_design wrapper} message]} {
    fail "the netlist's ports do not fit $model: $message"
  }
  measure [boundary] model $tag
  exit 0
}

if {$step ne "table"} { fail "unknown step $step" }

# model against flat at both corners
set corners {SS FF}
set measures {
  input setup 1
  input hold 1
  output max 1
  output min -1
}
set failures {}
foreach tag $corners {
  foreach side {flat model} {
    if {![file exists $work/${side}_$tag.tcl]} { fail "$work/${side}_$tag.tcl is missing, so the $side $tag session did not finish" }
    array unset figure
    array unset unconnected
    array unset unchecked
    unset -nocomplain members
    source $work/${side}_$tag.tcl
    if {![info exists members]} { fail "$work/${side}_$tag.tcl holds no port list" }
    array set figures_$side [array get figure]
    array set unconnected_$side [array get unconnected]
    array set unchecked_$side [array get unchecked]
    set members_of($side,$tag) $members
  }
  if {[dict keys $members_of(flat,$tag)] ne [dict keys $members_of(model,$tag)]} {
    fail "the groups differ at $tag between flat timing and the model"
  }
  foreach {group entries} $members_of(flat,$tag) {
    if {[lsort -stride 2 -index 1 $entries] ne [lsort -stride 2 -index 1 [dict get $members_of(model,$tag) $group]]} {
      fail "group $group has other ports at $tag in flat timing than in the model"
    }
    foreach {direction name} $entries {
      incr count($group,$direction,$tag)
      if {[info exists unconnected_flat($name)]} {
        if {[llength [array names figures_model $name,*]]} { fail "$name is unconnected in the netlist but timed in the $tag model" }
        if {![info exists unchecked_model($name,rise)] || ![info exists unchecked_model($name,fall)]} {
          fail "no model figures of $name at $tag"
        }
        dict set unconnected_ports $name 1
        continue
      }
      foreach {kind measure sign} $measures {
        if {$kind ne $direction} continue
        foreach rf {rise fall} {
          set key $name,$measure,$rf
          foreach side {flat model} {
            if {![info exists figures_${side}($key)]} { fail "no $measure $rf figure of $name at $tag from $side timing" }
          }
          set difference [expr {$sign * ([set figures_model($key)] - [set figures_flat($key)])}]
          set slot $group,$direction,$measure,$tag
          if {![info exists low($slot)] || $difference < [lindex $low($slot) 0]} { set low($slot) [list $difference $name $rf] }
          if {![info exists high($slot)] || $difference > [lindex $high($slot) 0]} { set high($slot) [list $difference $name $rf] }
          if {$difference < -$optimistic_bar} {
            lappend failures "$name $measure $rf at $tag: model [format %.1f [set figures_model($key)]] ps,\
              flat [format %.1f [set figures_flat($key)]] ps, optimistic by [format %.1f [expr {-$difference}]] ps"
          } elseif {$difference > $pessimistic_bar} {
            lappend failures "$name $measure $rf at $tag: model [format %.1f [set figures_model($key)]] ps,\
              flat [format %.1f [set figures_flat($key)]] ps, pessimistic by [format %.1f $difference] ps"
          }
        }
      }
    }
  }
  array unset figures_flat
  array unset figures_model
  array unset unconnected_flat
  array unset unchecked_model
}

proc cell {value} {
  set text [format %.1f $value]
  return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

proc row {cells} {
  set lines "   * - [lindex $cells 0]"
  foreach value [lrange $cells 1 end] { append lines "\n     - $value" }
  return [join [lmap line [split $lines \n] { string trimright $line }] \n]
}

set run [lindex [sdc_values $view_dir/MANIFEST.txt {^run (\S+)$}] 0]
set text "Models against flat timing\n--------------------------\n\n"
append text "Written by ``scripts/model_flat.tcl`` (``make model-flat``) from the views of run ``$run``. Each model is\
  the only cell of a top and is compared with flat timing of the hand-off netlist and SPEF at its corner, with the\
  constraints' derates, under the same clocks at the clock ports, an input transition of $input_transition ps, the\
  constraints' output load and no uncertainty. A difference is the model's figure less the flat one, counted\
  positive where the model is pessimistic, and each cell gives the lowest and the highest over the group's ports,\
  rise and fall. The bars are [cell -$optimistic_bar] and +[cell $pessimistic_bar] ps."
if {[info exists unconnected_ports]} {
  append text " The netlist leaves [join [lmap name [dict keys $unconnected_ports] { format ``%s`` $name }] {, }]\
    unconnected, so these have no timing in either view and are counted but not compared."
}
append text "\n"
foreach direction {input output} {
  if {$direction eq "input"} {
    set heading {Group Ports Corner {Setup low (ps)} {Setup high (ps)} {Hold low (ps)} {Hold high (ps)}}
    set pair {setup hold}
  } else {
    set heading {Group Ports Corner {Maximum low (ps)} {Maximum high (ps)} {Minimum low (ps)} {Minimum high (ps)}}
    set pair {max min}
  }
  append text "\n[string totitle $direction]s:\n\n.. list-table::\n   :header-rows: 1\n\n[row $heading]\n"
  foreach {group label patterns} $groups {
    foreach tag $corners {
      if {![info exists count($group,$direction,$tag)]} continue
      if {![info exists low($group,$direction,setup,$tag)] && ![info exists low($group,$direction,max,$tag)]} {
        fail "group $group has no ${direction}s that are compared at $tag"
      }
      set cells [expr {$tag eq [lindex $corners 0] ? [list $label $count($group,$direction,$tag)] : {{} {}}}]
      lappend cells $tag
      foreach measure $pair {
        lappend cells [cell [lindex $low($group,$direction,$measure,$tag) 0]] \
          [cell [lindex $high($group,$direction,$measure,$tag) 0]]
        foreach end {low high} {
          lassign [set ${end}($group,$direction,$measure,$tag)] difference name rf
          puts "$tag $group ${direction}s $measure $end [cell $difference] ps at $name ($rf)"
        }
      }
      append text "[row $cells]\n"
    }
  }
}
set stream [open $work/model_flat.rst w]
puts -nonewline $stream $text
close $stream
puts -nonewline $text
foreach failure $failures { puts "FAIL model against flat: $failure" }
if {[llength $failures]} { exit 1 }
puts "models of run $run against flat timing: PASS"
