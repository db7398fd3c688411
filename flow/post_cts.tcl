# Each SRAM clock pin gets a buffer of its own beside it, first driven by the net that feeds the nearest leaf buffer
# which clocks registers alone and which the clock port reaches through buffers alone. Leaves of clock gates come
# earlier. The pin loads as much as 40 registers, so hung on a leaf net it would slow every register there.
proc register_leaf {net clock_net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      return 0
    }
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set leaf_count 4
set sram_buffers {}
set sram_branches {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name clock_net
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaves {}
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_leaf* [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    lappend leaves [list $buffer [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set branches {}
  foreach leaf [lsort -real -index 1 $leaves] {
    set buffer [lindex $leaf 0]
    if {[register_leaf [[$buffer findITerm Y] getNet] $clock_net]} {
      lappend branches [[$buffer findITerm A] getNet]
      if {[llength $branches] == $leaf_count} {
        break
      }
    }
  }
  if {[llength $branches] == 0} {
    error "post cts: no leaf of $clock_net for $inst_name"
  }
  $pin connect [lindex $branches 0]
  set sram_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $inst_name/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name clkbuf_sram \
    -net_name clknet_sram]
  lappend sram_buffers [list $inst_name [get_name $sram_buffer]]
  lappend sram_branches $branches
}
source flow/clock_buffer_rails.tcl
detailed_placement

# port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Each SRAM buffer then takes its input from the net, on the branches of the four nearest register leaves, whose
# arrival, with the buffer's own delay and wire added, comes nearest the middle of the arrivals at the registers that
# the SRAM exchanges data with, held within 20 ps of the registers' mean, so that the worst skew to either side is
# least. Aimed at the mean from one branch alone, whose steps were up to 48 ps, stash bank 2 was clocked 55 ps before
# the mean at SS and 78 ps before the transpose registers that write it. The wire changes with the choice, so the
# choice is made twice.
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

proc partner_arrivals {inst_name} {
  set arrivals {}
  foreach pin [get_pins $inst_name/*] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set clock_pins [get_fanin -to $pin -startpoints_only]
    } else {
      set clock_pins {}
      foreach end [get_fanout -from $pin -endpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
        if {[llength $clock_pin] == 1} {
          lappend clock_pins $clock_pin
        }
      }
    }
    foreach clock_pin $clock_pins {
      if {[string match */CLK [get_full_name $clock_pin]]} {
        lappend arrivals [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

# SRAM buffers that already take their input from a net, the one being placed left out
proc sram_buffers_on {net sram_buffers skip} {
  set count 0
  foreach entry $sram_buffers {
    set name [lindex $entry 1]
    if {$name ne $skip && [[[[ord::get_db_block] findInst $name] findITerm A] getNet] eq $net} {
      incr count
    }
  }
  return $count
}

# A level may bound the SRAM buffers that one net feeds (SRAM_BUFFERS_PER_NET, flow/LEVEL.mk); unset, any number may
# share a net.
set sram_cap [expr {[info exists ::env(SRAM_BUFFERS_PER_NET)] ? $::env(SRAM_BUFFERS_PER_NET) : 0}]

set mean [mean_clock_arrival core_clk slow]
set targets {}
foreach entry $sram_buffers {
  set arrivals [partner_arrivals [lindex $entry 0]]
  if {[llength $arrivals] == 0} {
    lappend targets $mean
  } else {
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    lappend targets [expr {min(max($middle, $mean - 20), $mean + 20)}]
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach entry $sram_buffers branches $sram_branches target $targets {
    lassign $entry inst_name buffer_name
    set input [[$block findInst $buffer_name] findITerm A]
    set delay [expr {[get_property [get_pins $inst_name/clk] arrival_max_rise] - [driver_arrival [$input getNet]]}]
    set best [$input getNet]
    set best_error 1e9
    foreach net $branches {
      while {$net ne "NULL"} {
        set error [expr {abs([driver_arrival $net] + $delay - $target)}]
        if {$error < $best_error && ($sram_cap == 0 || [sram_buffers_on $net $sram_buffers $buffer_name] < $sram_cap)} {
          set best $net
          set best_error $error
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    $input disconnect
    $input connect $best
  }
  estimate_parasitics -placement
}
source flow/clock_net_split.tcl
foreach entry $sram_buffers target $targets {
  lassign $entry inst_name buffer_name
  set_dont_touch [get_cells $buffer_name]
  puts [format "post cts: %s clocked by %s from %s at %.1f ps, its registers' middle at %.1f ps, the mean at %.1f ps" \
    $inst_name $buffer_name [[[[$block findInst $buffer_name] findITerm A] getNet] getName] \
    [get_property [get_pins $inst_name/clk] arrival_max_rise] $target $mean]
}

# The chains were stitched by place before the tree existed, so neighbours hang on different leaves and hold repair
# padded their scan inputs with buffers. They are stitched again along the tree before timing repair, and the
# buffers that the restitch places are legalized.
source flow/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement

report_clock_latency -clock core_clk -digits 1
report_clock_skew -setup -clock core_clk -digits 1
repair_timing_helper -setup

# Flip-flops make half of the power outside the macros, most of it at the clock pin, where the RVT flavour of SDFH
# draws about 7% less at TT. A flip-flop whose data input and output both keep setup slack beyond the repair margin
# and what the RVT flavour costs (about 15 ps more clock-to-output and setup at SS, on a placement estimate) takes it.
# Repair cannot undo this, since the scan flip-flops are barred from it, so the threshold stays wide.
set flop_vt_threshold [expr {$::env(SETUP_SLACK_MARGIN) + 40}]
set flop_vt_count 0
foreach flop [get_cells -filter "ref_name =~ SDFHx*_ASAP7_75t_L"] {
  set name [get_full_name $flop]
  # spares keep their flavour, and synchronizer stages keep LVT for its shorter clock-to-output and setup, which
  # leave the first stage more time to settle
  if {[string match spare_* $name] || [string match *sync_stage* $name]} {
    continue
  }
  set slack [expr {min([get_property [get_pins $name/D] slack_max], [get_property [get_pins $name/QN] slack_max])}]
  if {$slack > $flop_vt_threshold} {
    replace_cell $flop [regsub {_L$} [get_property $flop ref_name] _R]
    incr flop_vt_count
  }
}
puts "post cts: $flop_vt_count flip-flops to RVT, each with more than $flop_vt_threshold ps of setup slack at D and QN"
estimate_parasitics -placement
repair_timing_helper -setup

# RVT buffers and the kit's delay cells serve hold repair alone, so the bar on them is lifted only once setup is
# repaired. The delay cells (HB1xp67 to HB4xp67, 12 to 34 ps at FF) fall under the platform's bar on weak cells, yet
# one of them replaces up to three BUFx2 where an input needs 40 to 60 ps, as the port inputs with their minimum
# input delay of 0 ps and the SRAM data pins with their 50 ps hold time do.
unset_dont_use [get_lib_cells {BUFx*_ASAP7_75t_R HB*_ASAP7_75t_R}]

# Where the level keeps each port's stage at its pin (PORT_STAGE_REACH), hold repair must not make an output's buffer
# a delay cell, which a 12 fF load takes far over the data-path limit (an HB1xp67 on fwd_codes[87] read 280 ps).
# Each output's buffer is kept from repair from here on, and hold repair pads the path in front of it.
if {[info exists ::env(PORT_STAGE_REACH)]} {
  set kept_outputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
      incr kept_outputs
    }
  }
  puts "post cts: the buffers of $kept_outputs outputs kept from repair"
}
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
