# Timing-driven placement keeps its own repair, and that repair can take away the buffer that port buffering put
# on an input and leave logic on the pin, which the sign-off's electrical check refuses (fwd_ready on the layout of
# 40e0170). Each input that meets logic gets its buffer back here, and every input net is then kept from later
# repair, so that each input meets only its buffer or a pin register up to the final layout. An inverter that setup
# repair put at the pin in place of the buffer is a single stage as well and stays. Clock inputs and the inputs held
# by case analysis are left as port buffering leaves them.
set block [ord::get_db_block]

proc port_load_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[string match BUF* $name]} {
    return buffer
  }
  if {[string match INV* $name]} {
    return inverter
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    return register
  }
  return logic
}

set left_alone {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend left_alone [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
    lappend left_alone [get_full_name $port]
  }
}

# the buffer that port buffering chose for the other inputs
set masters {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[port_load_kind $iterm] eq "buffer"} {
      dict incr masters [[[$iterm getInst] getMaster] getName]
    }
  }
}
if {[dict size $masters] == 0} {
  error "port buffers: no input port has a buffer"
}
set port_buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]

set restored 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $left_alone} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set logic {}
  foreach iterm $loads {
    if {[port_load_kind $iterm] eq "logic"} {
      lappend logic [[$iterm getInst] getName]
    }
  }
  if {[llength $logic] > 0} {
    set net_name [$net getName]
    insert_buffer -buffer_cell $port_buffer -net $net_name -buffer_name port_buffer -net_name port_buffer_net
    puts "port buffers: $name met [join $logic {, }], now behind a $port_buffer"
    incr restored
    set net [$bterm getNet]
  }
  set_dont_touch [get_nets [$net getName]]
  incr kept
}
puts "port buffers: $restored inputs given their buffer again, $kept input nets kept from repair"

# Placement leaves a port's buffer wherever the wire to its register is shortest, on the derivative up to 184 um from
# the pin at the fill inputs, and the wire in front of a stage slows the edge that the top drives into it.
# Where PORT_STAGE_REACH is set, each stage farther than that from its pin moves to the pin, where detailed placement
# legalizes it: an input's single buffer or inverter and an output's buffer. An input that meets a pin register there,
# and an output driven by anything but a buffer, get the port buffer at the pin, since an INVx1 that timing-driven
# placement puts on an output can go over the data-path limit at a 12 fF load (8 of 52 did on the derivative). The
# output nets are then kept from repair as the input nets are, and the nets behind the stages stay open to it.
if {[info exists ::env(PORT_STAGE_REACH)]} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(PORT_STAGE_REACH) * $units)}]

  # lower left corner of a cell of this width at the pin, inside the core on the pin's side
  proc stage_place {bterm width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $row_height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    return [list $x $y]
  }

  proc pin_distance {bterm inst} {
    set box [$bterm getBBox]
    set cell [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)
          + abs(([$box yMin] + [$box yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}
  }

  set buffer_width [[[ord::get_db] findMaster $port_buffer] getWidth]
  set moved 0
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $left_alone} {
      continue
    }
    set direction [$bterm getIoType]
    if {$direction eq "INPUT"} {
      set stages [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    } elseif {$direction eq "OUTPUT"} {
      set stages [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    } else {
      continue
    }
    if {[llength $stages] != 1} {
      continue
    }
    set stage [lindex $stages 0]
    set inst [$stage getInst]
    set kind [port_load_kind $stage]
    if {$kind eq "buffer" || ($kind eq "inverter" && $direction eq "INPUT")} {
      if {[pin_distance $bterm $inst] > $reach} {
        lassign [stage_place $bterm [[$inst getMaster] getWidth]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
      }
    } elseif {$kind ne "macro" && ($direction eq "OUTPUT" || [pin_distance $bterm $inst] > $reach)} {
      lassign [stage_place $bterm $buffer_width] x y
      unset_dont_touch [get_nets [$net getName]]
      insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [expr {double($x) / $units}] \
        [expr {double($y) / $units}]] -buffer_name port_buffer -net_name port_buffer_net
      puts "port buffers: $name met [$inst getName] ([[$inst getMaster] getName]), now behind a $port_buffer at the pin"
      incr buffered
    }
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
  puts "port buffers: $moved stages moved to their pins, $buffered ports given a buffer at the pin"
}
