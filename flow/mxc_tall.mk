# the level mxc_tall: the derivative in a 3:1 outline (flow/config.mk includes this file for LEVEL=mxc_tall)

# The stash banks stand upright and read the kit's abstract as it is: a pin is reached along its M4 track from the
# channel, and no via to M5 needs to stand on it.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# floorplan: 325.728 x 108.540 um, the core 1.08 um inside on every side: 394 rows (197 row pairs) of 0.27 um and 749
# steps of eight 0.054 um sites, 35,354.5 um2 within the frozen strip's 35,420.8 um2, aspect 3.001 and 52.9% starting
# utilization. It is set here, never derived from a netlist.
export DIE_AREA = 0 0 325.728 108.540
export CORE_AREA = 1.080 1.080 324.648 107.460

# The tile buffer's arrangement (flow/zones.tcl): facing pairs side by side flush with the south edge, with the
# transpose and column quantizer in the band above them, or stacked pairs. On a trial placement and global route of
# each (runs tall-trial-facing and tall-trial-stacked, scripts/zone_paths.tcl), facing pairs had the better worst
# path from the input registers to the trackers (+75.0 ps), in the tile buffer's reread (+87.2 ps) and from the
# transpose to the stash banks (+65.8 ps), and 169 gcell edges over their adjusted capacity against 244; stacked pairs
# left the middle of the wide zone 3 nearly empty and ran the tile buffer's traffic over the north pair. The classes
# on the stash side, placed alike in both, differed by placement spread alone. The stacked arrangement stays selectable for the record.
export TILE_ARRANGEMENT ?= facing

# Without a halo here, the macro placement step keeps the placer 10 um off every macro (the flow's MACRO_PLACE_HALO)
# when it expects crowded wiring, as it does in this outline: that closes the stash channels and the west zone's rows
# beside the banks. Cells keep off the macros by the rows' own halo (MACRO_ROWS_HALO_X and _Y) instead.
export MACRO_PLACE_HALO = 0 0

# The SRAM clock pins of the four upright banks and the scale bank all lie along the band under the banks, where the
# SRAM buffers first chose one upper tree net for four of them: with nine loads over 108 um, its slew reached 73.7 ps
# at SS against the limit of 70 (flow/post_cts.tcl). At most two SRAM buffers share a net here.
export SRAM_BUFFERS_PER_NET = 2

# Two tree nets reached 61.6 and 58.5 ps of clock slew at TT on the routed layout of release 2.4 against the plan's
# 60 ps: an upper net whose two SRAM buffers stood 99 and 113 um from its driver, and a clock gate's branch net of nine
# leaf buffers spread over 83 um. On the placement estimate at SS they read 79.1 and 60.3 ps and every other net at
# most 50.3 ps, so a net over 55 ps there is split in two (flow/clock_net_split.tcl).
export CLOCK_SPLIT_SLEW = 55

# The root nets of the transpose gates' branches, each a BUFx16f driving five or six leaf buffers, read 31 to 68 ps of
# clock slew at TT on two routed layouts of the same places, where the estimate at SS gave 39 to 48 ps: one routed
# 164.5 um against 120.5 um. Every such net that reached 48 ps on either layout had its farthest leaf buffer beyond
# 60 um (three of five did), and the three within 60 um read at most 45.3 ps, so a gate's branch root net beyond 60 um
# is split too (flow/clock_net_split.tcl).
export CLOCK_SPLIT_SPAN = 60

# A port's own stage farther than this from its pin, in um, moves to the pin after global placement
# (flow/port_buffers.tcl). Without the bound the fill inputs' buffers stood up to 184 um from their pins, and the
# ports' range ended at 73 ps at the data inputs and 11.6 fF at the outputs. In the 5:1 strip the data inputs' first
# stages stand within 48.2 um and the range reaches 144 ps, so mxc sets no bound.
export PORT_STAGE_REACH = 10
