source flow/read_corners.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]

# the start's cells and nets, which the later stages and the change report compare with
set stream [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $stream [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
}
close $stream
source flow/eco_changes.tcl
set stream [open $::env(ECO_START_NETS) w]
foreach net [$block getNets] {
  puts $stream "[$net getName]\t[net_pins $net]"
}
close $stream
read_start_record

# the start's worst setup slack on its global routes, which the local repair keeps if it is above the margin
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set stream [open $::env(ECO_START_TIMING) w]
puts $stream [format "%.1f" [worst_slack -max -corner slow]]
close $stream
report_corners "eco netlist start"

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    dict set registers [$inst getName] [[$inst getMaster] getName]
  }
}

# the target netlist carries the start's scan, so that only the changed cones differ
set target $::env(ECO_TARGET)
source $::env(ECO_NETLIST_HOOK)

# no register or macro of the start may go or change its cell
set added_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![dict exists $registers [$inst getName]]} {
    lappend added_registers [$inst getName]
  }
}
dict for {name master} $registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco netlist: register or macro $name of the start is gone"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco netlist: $name changed from $master to [[$inst getMaster] getName]"
  }
}
puts "eco netlist: every register and macro of the start kept, [llength $added_registers] registers added"

# dead gates: logic whose outputs reach no pin, swept until none is left
set swept 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [$master isBlock]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $outputs] == 0} {
      continue
    }
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set nets [lmap iterm $outputs { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr swept
    set found 1
  }
}
puts "eco netlist: $swept dead gates swept"

set added 0
set stream [open $::env(ECO_NEW_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $::start_cells [$inst getName]]} {
    puts $stream [$inst getName]
    incr added
  }
}
close $stream
set removed 0
dict for {name state} $::start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco netlist: [llength [$block getInsts]] cells, $added added and $removed removed against the start"
write_db $::env(ECO_DB)
