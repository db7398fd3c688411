# the level mxc: the block in its 5:1 strip (flow/config.mk includes this file for LEVEL=mxc)

# The stash bank's abstract covers its pins with its M4 obstruction, and its M4 supply stripes start 48 nm behind the
# pin edge. Turned R90, a pin is reached only by a via to M5 on the pin, whose M4 cover must reach past the 24 nm pin,
# so the layout reads a copy in which the obstruction and the stripes stand 120 nm back from the pin edge (make's
# BANK_LEF). Read with the kit's abstract, the same layout has 3,046 router violations on M4 at the bank pins, and a
# via cut back to the pin finds no access point (run bank-abstract). The memory's own layout must keep that strip clear.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(FLOW_BUILD)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# floorplan: the outline frozen at RTL freeze (aefb550), where the synthesized cells with scan flops and the macros
# took 53% of the core. It is set here, never derived from a netlist, so that no later netlist can move it.
export DIE_AREA = 0 0 415.152 85.320
export CORE_AREA = 1.080 1.080 414.072 84.240
