source flow/zones.tcl
set die [$block getDieArea]
set die_llx [ord::dbu_to_microns [$die xMin]]
set die_lly [ord::dbu_to_microns [$die yMin]]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]

# ports whose names match, buses in bit order
proc ports_like {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# pins in list order, evenly along one edge from one coordinate to the other, the layers taken in turn
proc spread_pins {names layers edge from to} {
  upvar die_llx die_llx die_lly die_lly die_urx die_urx die_ury die_ury
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_ury] }
      south { set location [list $along $die_lly] }
      west { set location [list $die_llx $along] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

# north: the vector unit link over zones 4 and 5 only, never over the stash, elements in order so that each tracker
# sits under its pins
spread_pins [ports_like vu_valid vu_ready vu_first vu_slot* vu_data*] {M5} north $zone4_west [expr {$zone5_east - 1.0}]

# south: the backward read port under the stash, the forward codes under the row quantizer
spread_pins [ports_like bwd_req_valid bwd_req_ready bwd_req_slot* bwd_req_col* bwd_rsp_valid bwd_rsp_scale* \
  bwd_rsp_codes*] {M5} south $zone2_west $bwd_field_east
spread_pins [ports_like fwd_valid fwd_ready fwd_last fwd_scale* fwd_codes*] {M5} south $zone5_west \
  [expr {$zone5_east - 1.0}]

# west: clocks and resets at mid-height, fill and APB above, spill and scan below, on M4 and M6 in turn
set middle [expr {($core_lly + $core_ury) / 2}]
spread_pins [ports_like presetn pclk core_clk core_rst_n scan_en scan_mode] {M4 M6} west \
  [expr {$middle - 1.5}] [expr {$middle + 1.5}]
spread_pins [ports_like dma_fill_valid dma_fill_ready dma_fill_first dma_fill_last dma_fill_slot* dma_fill_data* \
  apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*] {M4 M6} west \
  [expr {$middle + 1.5}] [expr {$core_ury - 0.5}]
spread_pins [ports_like dma_spill_req_valid dma_spill_req_ready dma_spill_req_slot* dma_spill_valid dma_spill_ready \
  dma_spill_last dma_spill_data* scan_in* scan_out*] {M4 M6} west [expr {$core_lly + 0.5}] [expr {$middle - 1.5}]
