read_db $::env(ECO_START_DB)
source flow/eco_spare_procs.tcl
index_registers

set ::eco_labels {}
set ::eco_connections {}
set ::eco_new_nets {}
set ::eco_scan {}
set ::eco_registers_new {}
source $::env(ECO_CONNECTIONS)

# the connection table, and every net whose pins changed, for the routing stage
set stream [open $::env(ECO_WORK)/connections.txt w]
foreach connection $::eco_connections {
  puts $stream [join $connection "\t"]
}
close $stream

set changed [dict create]
foreach name $::eco_new_nets {
  dict set changed $name 1
}
foreach connection $::eco_connections {
  lassign $connection inst pin old new
  if {$old ne "open"} {
    dict set changed $old 1
  }
  dict set changed $new 1
}
set stream [open $::env(ECO_WORK)/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] "\n"]
close $stream

# each spare taken: its group, kind, and the distance to the driver of each input net
set stream [open $::env(ECO_WORK)/spares_used.txt w]
foreach label $::eco_labels {
  set inst [find_cell $label]
  set point [cell_centre $inst]
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set farthest [expr {max($farthest, [manhattan $point [cell_centre [$driver getInst]]])}]
      }
    }
  }
  puts $stream [join [list $label [$inst getName] [spare_group $inst] [[$inst getMaster] getName] \
    [dbu_to_um [lindex $point 0]] [dbu_to_um [lindex $point 1]] [dbu_to_um $farthest]] "\t"]
}
close $stream
set stream [open $::env(ECO_WORK)/registers.txt w]
foreach pair $::eco_registers_new {
  puts $stream [join $pair "\t"]
}
close $stream

set stream [open $::env(ECO_WORK)/scan_hops.txt w]
foreach hop $::eco_scan {
  lassign $hop label source sink leaf
  puts $stream "scan hop: [[find_cell $label] getName] between $source and $sink on $leaf"
}
close $stream
puts "eco spare: [llength $::eco_labels] spares taken, [llength $::eco_connections] pins moved,\
  [llength $::eco_new_nets] nets added, [dict size $changed] nets changed"

write_db $::env(ECO_DB)
