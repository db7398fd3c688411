set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set pclk_chain [expr {$chain_count - 1}]

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops of each clock, with their places
set flops(core_clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', not from core_clk or pclk"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# the scan ports are on the west edge, so each chain takes a band of the strip: out to the east along the upper half
# of its band and back along the lower half
proc walk {entries} {
  set by_y [lsort -integer -index 2 $entries]
  set middle [expr {[llength $by_y] / 2}]
  set outward [lsort -integer -index 1 [lrange $by_y $middle end]]
  set back [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$middle - 1}]]]
  return [lmap entry [concat $outward $back] { lindex $entry 0 }]
}

# core flops in bands of equal count from south to north, the pclk flops in a chain of their own
set by_y [lsort -integer -index 2 $flops(core_clk)]
set core_count [llength $by_y]
set chains {}
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
  set first [expr {$chain * $core_count / $pclk_chain}]
  set last [expr {($chain + 1) * $core_count / $pclk_chain - 1}]
  lappend chains [walk [lrange $by_y $first $last]]
}
lappend chains [walk $flops(pclk)]

# no chain ends on the first stage of a synchronizer, whose output would then feed a port
set ordered {}
foreach chain $chains {
  set turns 0
  while {[string match *sync_stage1* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    if {[incr turns] > [llength $chain]} {
      error "scan stitch: a chain holds only first synchronizer stages"
    }
  }
  lappend ordered $chain
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out, a buffer at each port
set output_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $ordered $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    lappend ties $old
  }
  lassign [[lindex $members end] getLocation] x y
  set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  insert_buffer -buffer_cell [$output_buffer getName] -net [[$scan_in getNet] getName] -buffer_name scan_in_buffer \
    -net_name scan_in_net
  puts "scan stitch: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# the tie cells that held scan_out low now drive nothing
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

source flow/port_buffers.tcl

# the port buffers join the supply nets by the rules of the power grid
global_connect

source flow/spare_cells.tcl
