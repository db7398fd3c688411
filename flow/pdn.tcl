add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: followpin rails, M5 to M7 straps and an M8/M9 mesh whose M9 straps are the pins. The drop from the
# rails to M5 and across the mesh binds, so M5 and the mesh are dense, and M6, the most crowded signal layer, is not.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 13.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 13.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays above M6 break the cut spacing rules, so every connection from M6 up sets the cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The scale bank draws about four times the grid's design density. Its own grid halves the M6 pitch over it and puts
# two M7 straps of each net over it in place of one. The core M6 is cut at its halo, so these M7 straps alone feed
# its M6, and both layers stop 2.2 um short of its pin edge.
define_pdn_grid -name scale_bank -voltage_domains CORE -macro -instances u_stash.u_scale_bank.u_macro -halo 0.5
add_pdn_stripe -grid scale_bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid scale_bank -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.64
add_pdn_connect -grid scale_bank -layers {M4 M5}
add_pdn_connect -grid scale_bank -layers {M5 M6}
add_pdn_connect -grid scale_bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid scale_bank -layers {M7 M8} -cut_pitch 0.078

# The derivative's stash banks stand upright, so their M4 stripes run east-west as the tile buffer's do. Their own grid
# (the level mxc_tall alone) halves the M5 pitch over them, which doubles the M4 to M5 vias that feed each stripe, and
# takes the straps up to the core's M6. M6, the one horizontal layer that crosses the stash, keeps the core pitch.
if {$::env(LEVEL) eq "mxc_tall"} {
  define_pdn_grid -name stash_banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo 0.5
  add_pdn_stripe -grid stash_banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_connect -grid stash_banks -layers {M4 M5}
  add_pdn_connect -grid stash_banks -layers {M5 M6}
}

# upright macros: their M4 stripes run east-west and meet the M5 straps
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo 0.5 -default
add_pdn_connect -grid upright_macros -layers {M4 M5}

# stash banks turned R90: their M4 stripes run north-south beside the M5 straps, so dense M6 straps over each
# bank take them up through stacked vias
define_pdn_grid -name turned_macros -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} -halo 0.5 -default
add_pdn_stripe -grid turned_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid turned_macros -layers {M4 M6}
add_pdn_connect -grid turned_macros -layers {M6 M7} -cut_pitch 0.078
