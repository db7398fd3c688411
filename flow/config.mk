export DESIGN_NAME = mxc
export DESIGN_NICKNAME = mxc
export PLATFORM = asap7

# synthesis runs ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/mxc.v
export SDC_FILE = constraints/mxc_func.sdc

# libraries: LVT from synthesis, SLVT for repair, RVT for hold buffers and leakage recovery. The make call bars RVT
# (DONT_USE_CELLS), since repair that may choose it swaps every cell with slack to it, and the clock tree step lifts
# the bar for hold buffers.
export ASAP7_USE_VT = LVT SLVT RVT
export MACROS = fakeram7_64x256 fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the level (make's LEVEL) gives the outline, the stash bank's abstract and the tile buffer's arrangement: mxc, the
# block in its 5:1 strip, or mxc_tall, the derivative in a 3:1 outline
export LEVEL
ifeq ($(filter mxc mxc_tall,$(LEVEL)),)
$(error LEVEL must be mxc or mxc_tall)
endif
include flow/$(LEVEL).mk
export PRE_FLOORPLAN_TCL = flow/dont_use.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
# the reset synchronizers stay out of the scan chains, their bypass in scan_mode makes both resets controllable
export SCAN_EXCLUDED = u_core_reset.* u_apb_reset.*
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
# rows stop four rows' height short of each macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl

# placement: the cells take about 30% of the core that the macros leave, so a target of half keeps each unit close
# to its pins and macros and still leaves room for hold buffers, the clock tree and repair
export PLACE_DENSITY = 0.50

# Scan chains are stitched by place once the cells have one, and again along the clock tree once it is built
# (flow/scan_restitch.tcl, from the clock tree hook), so that hold repair finds few scan inputs to pad. The spare
# groups are placed after the first stitch (flow/spare_cells.tcl), outside every chain.
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# clock tree: SRAM clock pins come off the clock net before the tree and join its leaves after it, and timing
# repair waits for the constraints to be read against the built tree
export PRE_CTS_TCL = flow/pre_cts.tcl
# The tree is built of SLVT BUFx12f and BUFx16f alone. Left to choose, the builder padded branches with cells down
# to BUFx2, and a BUFx2 in the trunk cost 48 ps at SS. Tree cells stand at most 90 um apart, three spans for the
# 206 um from the middle of the strip to either end. At 120 um the routed tree's insertion at SS was 16 ps shorter,
# but the slew at a trunk pin reached 59.4 ps at TT against the limit of 60 ps, and at 110 um 62.0 ps. At 100 um, the
# spacing up to release 2.3.1, a clock gate's branch net reached 60.8 ps at TT on the strip and 80.1 ps at SS on the
# derivative, over the constraints' 70 ps, on the layouts of 701305e. At 80 um the derivative's register skew rose
# to 35 to 45 ps, and an aim of 60 ps for the builder's own slew (-max_slew) left 85.1 ps at an SRAM buffer.
export CTS_ARGS = -max_skew 25 -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -distance_between_buffers 90
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
# the clock nets above the leaves take a rule and layers of their own before global routing
export PRE_GLOBAL_ROUTE_TCL = flow/clock_routing.tcl
export FLOW_SDC_FILE = constraints/mxc_func.sdc

# Repair at both corners. Setup repair takes every path within 75 ps of its limit: at 10 ps the transition limits
# and the clock routing rules had left +58.9 ps at sign-off, and at 75 ps it reads +92.4 ps for 0.7% more cell area.
# Hold keeps in hand the largest loss of hold slack from the repair after global routing to the extracted layout,
# over the endpoints within 30 ps of their limit there (make hold-margin). That loss was 7.6 ps at FF on the layout
# of release 1.0, 6.9 ps with the scan chains stitched along the tree, and 11.3 ps once the flip-flops took RVT, the
# first and the last at a stash bank's write data pin, so the margin is 12 ps.
export SETUP_SLACK_MARGIN = 75
export HOLD_SLACK_MARGIN = 12

# routing: signals on M2 to M7, M8 and M9 for the supply only. The stock repair after global routing would bar RVT
# from hold buffers again, so the project's own hook repairs there instead.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
