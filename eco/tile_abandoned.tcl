# Release 2.1 on the release 2.0 layout: ERROR bit 2 TILE_ABANDONED and ID version 0x03, from spare cells. The
# connections are written by hand from the patched RTL; the equivalence proofs of the changed netlist decide them.

# signals of the release 2.0 netlist
set framing_error_n [register_net u_in_stage.row_framing_error QN]
set running_n [register_net u_in_stage.running QN]
set write_data2_n [register_net u_apb_regs.hold_wdata[2] QN]
set framing_clock [register_net u_in_stage.row_framing_error CLK]
set error_clock [register_net u_apb_regs.error[0] CLK]

# the reset as row_framing_seen takes it: NOR2 of row_framing_error's QN and the reset
set core_reset [cone_net u_apb_regs.row_framing_seen D {B NOR2*}]

# error[0] takes (row_framing_seen | error[0]) & (row_framing_seen | ~hold_wdata[0] | no_write) & ~reset, where
# no_write is an OR4 of ~fire, two index terms whose OR is index != ERROR, and ~hold_write
set error_write_n [cone_net u_apb_regs.error[0] D {B3 OA331*}]
set fire_n [cone_net u_apb_regs.error[0] D {B3 OA331* A OR4*}]
set index_error_n0 [cone_net u_apb_regs.error[0] D {B3 OA331* B OR4*}]
set index_error_n1 [cone_net u_apb_regs.error[0] D {B3 OA331* C OR4*}]

# apb_prdata[0] takes data & load | apb_prdata[0] & ~load, and apb_prdata[1]'s ID term is A2 of its AO332
set prdata_load [cone_net u_apb_regs.apb_prdata[0] D {A2 AO22*}]
set id_read [cone_net u_apb_regs.apb_prdata[1] D {A2 AO332*}]
set prdata0_next [register_net u_apb_regs.apb_prdata[0] D]
set rdata2_next [register_net u_apb_regs.core_rdata[2] D]

# tile_abandoned beside row_framing_error, with running brought over by three buffers
spare abandoned flop near u_in_stage.row_framing_error
register abandoned u_in_stage.tile_abandoned
spare abandoned_and ao22 near abandoned
spare abandoned_nor nor2 near abandoned
spare abandoned_buffer buf near abandoned
spare running_buffer0 buf between u_in_stage.running abandoned 0.0
spare running_buffer1 buf between u_in_stage.running abandoned 0.35
spare running_buffer2 buf between u_in_stage.running abandoned 0.7

pins running_buffer0 A $running_n
pins running_buffer1 A [output running_buffer0]
pins running_buffer2 A [output running_buffer1]
pins abandoned_nor A $framing_error_n B [output running_buffer2]
# AO22 with B1 and B2 left tied low is an AND2
pins abandoned_and A1 [output abandoned_nor] A2 [tree_net_near $core_reset 1 abandoned_and]
pins abandoned D [output abandoned_and] CLK $framing_clock
scan_insert abandoned
# the flop's QN alone reached 201 ps of slew at SS over the 55 um to ERROR, against the 160 ps limit
pins abandoned_buffer A [output abandoned]

# ERROR bit 2 beside error[0]: ~reset & (tile_abandoned | error[2] & ~(write & hold_wdata[2]))
spare error2 flop near u_apb_regs.error[0]
register error2 u_apb_regs.error[2]
spare error2_set aoi22 near error2
spare error2_keep oai22 near error2
spare error2_state inv near error2

pins error2_state A [output error2]
pins error2_keep A1 [output error2_state] A2 [output error2_state] B1 $write_data2_n B2 $error_write_n
pins error2_set A1 [tree_net_near $core_reset 0 error2_set] A2 [tree_net_near $core_reset 0 error2_set] \
  B1 [output abandoned_buffer] B2 [output error2_keep]
pins error2 D [output error2_set] CLK $error_clock
scan_insert error2

# ID version 0x03: bit 0 of the local read data is the ID term that bit 1 already has
spare version ao22 near u_apb_regs.apb_prdata[0]
pins version A1 $prdata0_next A2 $prdata0_next B1 $prdata_load B2 $id_read
pins u_apb_regs.apb_prdata[0] D [output version]

# read-back: core_rdata[2] takes error[2] when a read of ERROR fires
spare error_read ao22 near u_apb_regs.core_rdata[2]
spare error_select nor2 near error_read
spare error_fire aoi22 near error_read

pins error_select A $index_error_n0 B $index_error_n1
pins error_fire A1 $fire_n A2 $fire_n B1 [output error2] B2 [output error2]
pins error_read A1 $rdata2_next A2 $rdata2_next B1 [output error_select] B2 [output error_fire]
pins u_apb_regs.core_rdata[2] D [output error_read]
