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
