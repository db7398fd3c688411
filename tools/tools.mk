# runs repeat only with pinned thread counts; 8 is the share of the machine given to one flow run
THREADS ?= 8

# synthesis; top-level parameters follow the script as NAME=VALUE
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(SYNTH_PARAMETERS)
SYNTH_VERSION = $(SYNTH_EXE) --version

# place and route: the stock flow's OpenROAD steps, its hooks and the project's own layout scripts
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_CMD = $(LAYOUT_EXE) -no_init -exit -threads $(THREADS)
LAYOUT_VERSION = $(LAYOUT_EXE) -version
# the router's own layer range for each clock net above the leaves, which flow/clock_routing.tcl sources
CLOCK_NET_LAYERS_HOOK := tools/clock_net_layers.tcl

# layout pictures need OpenROAD's own viewer, which the router lacks
VIEWER_EXE := openroad
VIEWER_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -exit -gui
VIEWER_VERSION = $(VIEWER_EXE) -version

# equivalence of a layout's netlist with the RTL, and simulation
EQUIV_EXE := eqcheck
EQUIV_CMD = python3 tools/equivalence.py
SIM_EXE := poppy
# netlist simulation for the scan shift and reset checks; the scripts fill in the braces
SIM_NETLIST = $(SIM_EXE) sim -nospecify --threads 1 --build-threads 2 -f {files} --top {top} {plusargs}

# hand-off parasitics: the extractor that the sign-off runs, since the router's own extraction of the same layout
# read setup 5 ps apart from the sign-off's
EXTRACT_EXE := openroad
EXTRACT_CMD = $(EXTRACT_EXE) -no_init -no_splash -exit -threads $(THREADS)

# timing of the hand-off constraints against the sign-off: the open timer that the sign-off runs, since the router's
# own timer read one internal path of the release 1.1 layout 0.79 ps apart from the sign-off's, over the 0.5 ps bar
HANDOFF_TIMER_EXE := sta
HANDOFF_TIMER_CMD = $(HANDOFF_TIMER_EXE) -no_init -no_splash -exit

# gate-level bench run with a SAIF dump of the design's activity, for the stage power estimate; the script fills in
# the braces, and the built bench lands in {build}
SIM_ACTIVITY = $(SIM_EXE) verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal \
  -Wno-lint -Wno-style --x-initial unique --x-assign unique --Mdir {build} -o bench -j {threads} --top-module {top} \
  -f {files}
SIM_ACTIVITY_RUN = {build}/bench {plusargs}
