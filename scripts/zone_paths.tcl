# Worst setup path of each class that crosses the floorplan's zones, at the slow corner with the parasitics that the
# caller has estimated: the input bus to the trackers and the row quantizer, the tile buffer's reread to the column
# quantizer, the transpose to the stash banks, the stash banks' read data to the backward read and spill logic, and the
# fill port to the banks. Sourced after the timer has a design, constraints and parasitics; fails if a class finds no path.

proc zone_cells {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "zone paths: no cell matches $pattern"
  }
  return $cells
}

proc zone_path {label from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "zone paths: no path for $label"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "zone path %-30s slack %7.1f arrival %6.1f  %s -> %s" $label [get_property $path slack] \
    [get_property $path arrival] $start $end]
}

set tile_macros [zone_cells {u_tile_buf.*u_macro}]
set bank_macros [zone_cells {u_stash.g_bank*u_macro}]
zone_path "vu ports to input registers" [get_ports vu_*] [zone_cells {u_in_stage.*}]
zone_path "input registers to trackers" [zone_cells {u_in_stage.*}] [zone_cells {column*u_tracker*}]
zone_path "input registers to row quant" [zone_cells {u_in_stage.*}] [zone_cells {u_row_quant.*}]
zone_path "input registers to tile buffer" [zone_cells {u_in_stage.*}] $tile_macros
zone_path "tile buffer reread" $tile_macros [zone_cells {u_tile_buf.read_data*}]
zone_path "reread to column quant" [zone_cells {u_tile_buf.*}] [zone_cells {u_col_quant.*}]
zone_path "column quant to transpose" [zone_cells {u_col_quant.*}] [zone_cells {u_transpose.*}]
zone_path "transpose to stash banks" [zone_cells {u_transpose.*}] $bank_macros
zone_path "fill port to stash banks" [zone_cells {u_dma_port.*}] $bank_macros
zone_path "bank read to backward read" $bank_macros [zone_cells {u_bwd_read.*}]
zone_path "bank read to spill port" $bank_macros [zone_cells {u_dma_port.*}]
zone_path "unskew to bwd ports" [zone_cells {u_bwd_read.*}] [get_ports bwd_rsp_*]
