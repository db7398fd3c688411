# the router's own netlist update; flow/eco_1_netlist.tcl sets target. Registers, blocks and ports take the signals
# of the target netlist, and the cells that still serve stay where they are.
puts "eco netlist: [update_netlist $target] nets have other pins"
