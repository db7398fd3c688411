include tools/tools.mk

TOP := mxc
DESIGN_JSON ?= design.json
comma := ,
empty :=
space := $(empty) $(empty)

# The level: mxc, the block in its 5:1 strip, or mxc_tall, the derivative in a 3:1 outline. Both lay out the same
# synthesized netlist, whose module and abstract keep the name mxc; each level has its own build folder, sign-off
# configuration and view file names. flow/config.mk reads the level's outline and abstracts from flow/LEVEL.mk.
LEVEL ?= mxc
ifeq ($(LEVEL),mxc)
FLOW_BUILD ?= build/flow
LEVEL_SIGNOFF_OUT := build/signoff/full
else ifeq ($(LEVEL),mxc_tall)
FLOW_BUILD ?= build/flow-tall
LEVEL_SIGNOFF_OUT := build/signoff/tall
else
$(error LEVEL must be mxc or mxc_tall, not $(LEVEL))
endif
LEVELS := mxc mxc_tall
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
VIEW_NAME := $(LEVEL)
SYNTH_BUILD ?= build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_128x64

SYNTH_DIR := $(SYNTH_BUILD)/synth
STAMPS := $(FLOW_BUILD)/stamps
RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/base
REPORTS := $(FLOW_BUILD)/reports/asap7/$(TOP)/base
IMAGES := $(FLOW_BUILD)/images
NETLIST := $(SYNTH_DIR)/$(TOP).v

RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
RTL_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# stage stamps
# A stage's stamp holds one sha256 over the contents of its inputs, its settings and the tools' versions, and is
# written only when that sum changes. A stage therefore runs again when what it reads changes, and not when the
# checkout is laid anew with new file times. Results within the build folder follow each other by time as usual.
# The work files carry the build folder's name, since both levels' builds check the shared synthesis stamp.
STAMP_WORK = $@.$(notdir $(FLOW_BUILD))
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $(STAMP_WORK).inputs
@{ $(3); } > $(STAMP_WORK).tools
@{ cat $(STAMP_WORK).inputs $(STAMP_WORK).tools; echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $(STAMP_WORK).new
@rm $(STAMP_WORK).inputs $(STAMP_WORK).tools
@if cmp -s $(STAMP_WORK).new $@; then rm $(STAMP_WORK).new; else mv $(STAMP_WORK).new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
export SYNTH_TOP := $(TOP)
export SYNTH_INCLUDE_DIRS := $(RTL_INCLUDES)
export SYNTH_SDC := constraints/mxc_func.sdc
export SYNTH_MACROS := $(MACROS)
export SYNTH_THREADS = $(FLOW_THREADS)
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*)) $(CONSTRAINTS) \
  $(SYNTH_SCRIPT)

# the plan's lane count, and a count of cells at 16 lanes for the record, which the layout does not use
SYNTH16_DIR := $(SYNTH_BUILD)/synth16
NETLIST16 := $(SYNTH16_DIR)/$(TOP).v

.PHONY: synth synth16
synth: $(NETLIST)
synth16: $(NETLIST16)

$(SYNTH_BUILD)/stamps/synth.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_CMD) $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_MACROS) $(FLOW_THREADS),$(SYNTH_VERSION))

$(SYNTH_BUILD)/stamps/synth16.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_CMD) LANES=16 $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_MACROS) $(FLOW_THREADS),$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_BUILD)/stamps/synth.sha256
	$(MAKE) --no-print-directory run-synthesis SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_PARAMETERS=

$(NETLIST16): $(SYNTH_BUILD)/stamps/synth16.sha256
	$(MAKE) --no-print-directory run-synthesis SYNTH_OUT_DIR=$(SYNTH16_DIR) SYNTH_PARAMETERS=LANES=16

.PHONY: run-synthesis
run-synthesis:
	rm -rf $(SYNTH_OUT_DIR)
	mkdir -p $(SYNTH_OUT_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_OUT_DIR)/files.f
	SYNTH_OUT_DIR=$(SYNTH_OUT_DIR) SYNTH_FILE_LIST=$(SYNTH_OUT_DIR)/files.f $(SYNTH_CMD) > $(SYNTH_OUT_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_OUT_DIR)/synth.log; exit 1; }
	grep "^cells\|^registers\|^area\|^worst slack" $(SYNTH_OUT_DIR)/results.txt

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACROS='$(MACROS)' DESIGN_NAME=$(TOP) VIEW_NAME=$(VIEW_NAME)

# The stock flow runs each stage unconditionally (its do- targets), since it would judge the project's hooks by
# their file times; this file decides when a stage runs. The platform's list of cells that are not used is given on
# the command line because the platform overwrites it. RVT is barred there too: repair that may choose it swaps
# every cell with slack to RVT, and only hold repair after the clock tree lifts the bar for RVT buffers.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
FLOW_NETLIST := $(RESULTS)/1_2_yosys.v
FLOW_SDC := $(RESULTS)/1_2_yosys.sdc
# The layout repeats exactly only at one thread count, so its stages take this one whatever THREADS a check is given.
FLOW_THREADS := 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' CLOCK_NET_LAYERS_HOOK=$(CLOCK_NET_LAYERS_HOOK) LEVEL=$(LEVEL)
FLOW_SETTINGS = $(FLOW_THREADS) $(DONT_USE_CELLS) $(FLOW_HOME) $(LEVEL) $(TILE_ARRANGEMENT)
STOCK_FLOW = $(FLOW_HOME)/Makefile $(sort $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.sh)) \
  $(FLOW_HOME)/scripts/variables.yaml $(PLATFORM_DIR)/config.mk $(sort $(wildcard $(PLATFORM_DIR)/*.tcl))
WRITE_DEF = $(LAYOUT_CMD) flow/write_def.tcl

FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB := $(RESULTS)/3_place.odb
GROUTE_DB := $(RESULTS)/5_0_groute.odb
CTS_DB := $(RESULTS)/4_cts.odb
ROUTE_DB := $(RESULTS)/5_route.odb
FINAL_DB := $(RESULTS)/6_final.odb

# the stash bank's abstract: at mxc a copy with its M4 obstruction and supply stripes held back from the pin edge, at
# mxc_tall the kit's own (flow/LEVEL.mk)
ifeq ($(LEVEL),mxc)
BANK_LEF := $(FLOW_BUILD)/lef/fakeram_256x128.lef
$(BANK_LEF): $(PLATFORM_DIR)/lef/fakeram_256x128.lef scripts/macro_lef.py
	mkdir -p $(@D)
	python3 scripts/macro_lef.py $< $@ --layer M4 --clearance 0.12
else
BANK_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
endif

# engineering changes on the final layout
include flow/eco.mk

# the layout that the hand-off views and the own checks read: the main flow's (LAYOUT=base) or the engineering
# change's (LAYOUT=eco), whose folders flow/eco.mk names. A metal-only change keeps the chains of its start and
# stitches spare flops into them, so its chains are those of the start's chain report with the change's hops, and
# its spares are checked against the change's list of those it takes.
LAYOUT ?= base
START_CHAIN_REPORT ?= $(patsubst %/results/asap7/$(TOP)/base/,%/logs/asap7/$(TOP)/base/,$(START_DIR))4_1_cts.log
ifeq ($(LAYOUT),eco)
CHECK_DB = $(ECO_FINAL_DB)
CHECK_RESULTS = $(ECO_RESULTS)
CHECK_BUILD = $(ECO_FLOW_BUILD)
CHECK_WORK = $(ECO_BUILD)
CHAIN_REPORT = $(START_CHAIN_REPORT)
CHAIN_HOPS = $(ECO_CHAIN_REPORT)
SPARES_USED = $(ECO_WORK)/spares_used.txt
SIGNOFF_OUT = build/signoff/eco
else ifeq ($(LAYOUT),base)
CHECK_DB = $(FINAL_DB)
CHECK_RESULTS = $(RESULTS)
CHECK_BUILD = $(FLOW_BUILD)
CHECK_WORK = $(if $(filter mxc,$(LEVEL)),build,$(FLOW_BUILD)/work)
CHAIN_REPORT = $(FLOW_BUILD)/logs/asap7/$(TOP)/base/4_1_cts.log
CHAIN_HOPS =
SPARES_USED =
SIGNOFF_OUT = $(LEVEL_SIGNOFF_OUT)
else
$(error LAYOUT must be base or eco, not $(LAYOUT))
endif

FLOORPLAN_INPUTS = $(NETLIST) $(BANK_LEF) $(CONSTRAINTS) flow/config.mk flow/$(LEVEL).mk flow/dont_use.tcl flow/zones.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/write_def.tcl $(STOCK_FLOW)
PLACE_INPUTS = flow/scan_stitch.tcl flow/port_buffers.tcl flow/spare_cells.tcl flow/read_slow_corner.tcl flow/report_timing.tcl
CTS_INPUTS = flow/pre_cts.tcl flow/post_cts.tcl flow/clock_buffer_rails.tcl flow/scan_restitch.tcl flow/read_corners.tcl flow/report_stage.tcl \
  flow/clock_net_split.tcl $(if $(filter 1,$(CLOCK_TRUNK)),flow/clock_trunk.tcl)
ROUTE_INPUTS = flow/clock_routing.tcl flow/post_global_route.tcl $(CLOCK_NET_LAYERS_HOOK)
FINAL_INPUTS = flow/final_report.tcl flow/final_timing.tcl

.PHONY: floorplan place groute cts route final
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
groute: $(GROUTE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)

$(STAMPS)/floorplan.sha256: $(NETLIST) $(BANK_LEF) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS),$(LAYOUT_VERSION))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	rm -rf $(RESULTS) $(FLOW_BUILD)/logs/asap7/$(TOP)/base $(REPORTS) $(FLOW_BUILD)/objects/asap7/$(TOP)/base
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(FLOW_NETLIST)
	cp $(SYNTH_SDC) $(FLOW_SDC)
	$(FLOW) do-1_synth do-floorplan
	DATABASE=$@ DEF_FILE=$(RESULTS)/2_floorplan.def $(WRITE_DEF)

$(STAMPS)/place.sha256: FORCE
	$(call stamp,$(PLACE_INPUTS),$(FLOW_SETTINGS),$(LAYOUT_VERSION))

$(PLACE_DB): $(FLOORPLAN_DB) $(STAMPS)/place.sha256
	$(FLOW) do-place
	DATABASE=$@ DEF_FILE=$(RESULTS)/3_place.def $(WRITE_DEF)
	DATABASE=$@ SDC_FILE=$(SYNTH_SDC) $(LAYOUT_ENV) $(LAYOUT_CMD) flow/report_timing.tcl > $(REPORTS)/3_place_slow.rpt
	grep -A1 "^worst slack\|^tns" $(REPORTS)/3_place_slow.rpt

# trial global route of the placement, its layout picture and a map of its congestion
ROUTING_ADJUSTMENT := 0.25
GROUTE_INPUTS = flow/global_route.tcl scripts/zone_paths.tcl flow/save_image.tcl scripts/congestion_map.py

$(STAMPS)/groute.sha256: FORCE
	$(call stamp,$(GROUTE_INPUTS),$(ROUTING_ADJUSTMENT) $(FLOW_THREADS),$(LAYOUT_VERSION) && $(VIEWER_VERSION))

$(GROUTE_DB): $(PLACE_DB) $(STAMPS)/groute.sha256
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) $(LAYOUT_ENV) \
	  $(LAYOUT_CMD) flow/global_route.tcl > $(REPORTS)/5_0_groute.log 2>&1 || { tail -20 $(REPORTS)/5_0_groute.log; exit 1; }
	grep "GRT-9010\|GRT-9011\|^worst slack\|^tns\|^zone path" $(REPORTS)/5_0_groute.log
	grep -A12 "^Layer .*Resource .*Demand" $(REPORTS)/5_0_groute.log | tail -12
	mkdir -p $(IMAGES)
	DEF_FILE=$(RESULTS)/5_0_groute.def IMAGE=$(IMAGES)/groute.png $(LAYOUT_ENV) $(VIEWER_CMD) flow/save_image.tcl \
	  > $(REPORTS)/5_0_groute_image.log 2>&1 || { tail -20 $(REPORTS)/5_0_groute_image.log; exit 1; }
	python3 scripts/congestion_map.py --def $(RESULTS)/5_0_groute.def --segments $(RESULTS)/5_0_groute.segments \
	  --lef-dir $(PLATFORM_DIR)/lef --adjustment $(ROUTING_ADJUSTMENT) --output $(IMAGES)/groute_congestion.png

# the layout picture of the documents, from the final layout, in a few colours to keep it small: doc/layout.png of
# the level mxc, doc/layout_tall.png of the derivative
LAYOUT_PICTURE := $(if $(filter mxc,$(LEVEL)),doc/layout.png,doc/layout_tall.png)
.PHONY: layout-picture
layout-picture: $(CHECK_DB)
	mkdir -p $(CHECK_BUILD)/images
	DEF_FILE=$(CHECK_RESULTS)/6_final.def IMAGE=$(CHECK_BUILD)/images/layout.png IMAGE_WIDTH=1600 $(LAYOUT_ENV) \
	  $(VIEWER_CMD) flow/save_image.tcl > $(CHECK_BUILD)/images/layout_picture.log 2>&1 \
	  || { tail -20 $(CHECK_BUILD)/images/layout_picture.log; exit 1; }
	python3 scripts/png_palette.py $(CHECK_BUILD)/images/layout.png $(LAYOUT_PICTURE) --colours 32
	ls -l $(LAYOUT_PICTURE)

$(STAMPS)/cts.sha256: FORCE
	$(call stamp,$(CTS_INPUTS),$(FLOW_SETTINGS),$(LAYOUT_VERSION))

# each stage after placement leaves its database and DEF, and a report of both corners with propagated clocks
REPORT_STAGE = SDC_FILE=$(SYNTH_SDC) $(LAYOUT_ENV) $(LAYOUT_CMD) flow/report_stage.tcl
STAGE_FIGURES = "^corner\|^worst slack\|^Latency\|^core_clk\|^cells\|^vt "

$(CTS_DB): $(PLACE_DB) $(STAMPS)/cts.sha256
	$(FLOW) do-cts
	DATABASE=$@ DEF_FILE=$(RESULTS)/4_cts.def $(WRITE_DEF)
	DATABASE=$@ PARASITICS=placement $(REPORT_STAGE) > $(REPORTS)/4_cts_corners.rpt
	grep $(STAGE_FIGURES) $(REPORTS)/4_cts_corners.rpt

$(STAMPS)/route.sha256: FORCE
	$(call stamp,$(ROUTE_INPUTS),$(FLOW_SETTINGS),$(LAYOUT_VERSION))

$(ROUTE_DB): $(CTS_DB) $(STAMPS)/route.sha256
	$(FLOW) do-route
	DATABASE=$(RESULTS)/5_1_grt.odb DEF_FILE=$(RESULTS)/5_1_grt.def $(WRITE_DEF)
	DATABASE=$(RESULTS)/5_1_grt.odb PARASITICS=global_routing $(REPORT_STAGE) > $(REPORTS)/5_1_grt_corners.rpt
	grep $(STAGE_FIGURES) $(REPORTS)/5_1_grt_corners.rpt
	DATABASE=$@ DEF_FILE=$(RESULTS)/5_route.def $(WRITE_DEF)
	grep -i "violation\|antenna" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/5_2_route.log | tail -5

$(STAMPS)/final.sha256: FORCE
	$(call stamp,$(FINAL_INPUTS),$(FLOW_SETTINGS),$(LAYOUT_VERSION))

$(FINAL_DB): $(ROUTE_DB) $(STAMPS)/final.sha256
	$(FLOW) do-finish do-gds
	DATABASE=$@ PARASITICS=$(RESULTS)/6_final.spef $(REPORT_STAGE) > $(REPORTS)/6_final_corners.rpt
	grep $(STAGE_FIGURES) $(REPORTS)/6_final_corners.rpt

# hand-off views of the final layout. The parasitics are extracted from its DEF with the kit's via resistances, as
# the sign-off extracts them. The constraints of each mode are written for each corner with the budgets' reference
# resolved on this layout. A timing model is written for each mode and corner from that mode's constraints without
# the neighbour's driving cell, which the model would otherwise count into every arc.
VIEWS = $(CHECK_BUILD)/views
VIEW_WORK = $(VIEWS)-work
RUN_NAME ?= $(notdir $(CHECK_BUILD))
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
# the functional models keep release 1.0's file names, the shift models carry the mode
MODEL_FILE = $(VIEW_NAME)_$(if $(filter shift,$(1)),shift_)$(2).lib
VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME).spef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call MODEL_FILE,$(mode),$(corner)))) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(mode)_$(corner).sdc))
VIEW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*.lef)) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BANK_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
VIEW_ENV = DATABASE=$(CHECK_DB) VIEW_DIR=$(VIEWS) $(LAYOUT_ENV)

# each mode's constraints as one file, with the project's sourced files written in place and the one named by leave
# dropped
INLINE_SDC = awk -v leave=$(2) '$$1 == "source" && $$2 ~ /^constraints\// { \
  if ($$2 != leave) { while ((status = (getline line < $$2)) > 0) print line; \
    if (status < 0) { print "cannot read " $$2 > "/dev/stderr"; exit 1 } } next } { print }' $(1) > $(3)

# The views follow a sign-off run of the same layout (make signoff), whose constraints give each port budget's
# reference pin.
.PHONY: views check-views
views: $(CHECK_DB)
	rm -rf $(VIEWS) $(VIEW_WORK)
	mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(CHECK_RESULTS)/6_final.gds $(VIEWS)/$(VIEW_NAME).gds
	cp $(CHECK_RESULTS)/6_final.v $(VIEWS)/$(VIEW_NAME).v
	VIEW_LEFS='$(VIEW_LEFS)' DEF_FILE=$(CHECK_RESULTS)/6_final.def SPEF_OUT=$(VIEWS)/$(VIEW_NAME).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(EXTRACT_CMD) flow/extract_views.tcl > $(VIEW_WORK)/extract.log 2>&1 || { tail -20 $(VIEW_WORK)/extract.log; exit 1; }
	set -e; for mode in $(VIEW_MODES); do \
	  $(call INLINE_SDC,constraints/mxc_$$mode.sdc,none,$(VIEW_WORK)/$(VIEW_NAME)_$$mode.sdc); \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner NETLIST=$(VIEWS)/$(VIEW_NAME).v SPEF_FILE=$(VIEWS)/$(VIEW_NAME).spef \
	      INLINED_SDC=$(VIEW_WORK)/$(VIEW_NAME)_$$mode.sdc SDC_OUT=$(VIEWS)/$(VIEW_NAME)_$${mode}_$$corner.sdc RUN_NAME=$(RUN_NAME) \
	      SIGNOFF_SDC=$(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc \
	      $(LAYOUT_ENV) $(LAYOUT_CMD) flow/write_handoff_sdc.tcl > $(VIEW_WORK)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(VIEW_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    grep "^hand-off sdc" $(VIEW_WORK)/sdc_$${mode}_$$corner.log; \
	  done; \
	done
	set -e; for mode in $(VIEW_MODES); do \
	  $(call INLINE_SDC,constraints/mxc_$$mode.sdc,constraints/mxc_drive.sdc,$(VIEW_WORK)/$(VIEW_NAME)_$${mode}_model.sdc); \
	  for corner in $(VIEW_CORNERS); do \
	    model=$(VIEW_NAME)_$$corner; [ $$mode = func ] || model=$(VIEW_NAME)_$${mode}_$$corner; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_WORK)/$(VIEW_NAME)_$${mode}_model.sdc MODEL_NAME=$$model \
	      $(VIEW_ENV) $(LAYOUT_CMD) flow/write_views.tcl > $(VIEW_WORK)/$$model.log 2>&1 \
	      || { tail -20 $(VIEW_WORK)/$$model.log; exit 1; }; \
	    grep "^derated\|^rebuilt" $(VIEW_WORK)/$$model.log; \
	  done; \
	done
	set -e; commit=$$(git rev-parse HEAD); changes=$$(git status --porcelain); \
	{ echo "run $(RUN_NAME)"; echo "commit $$commit"; \
	  echo "layout $$(sha256sum < $(CHECK_RESULTS)/6_final.def | cut -d' ' -f1)"; \
	  if [ -n "$$changes" ]; then echo "dirty yes"; printf '%s\n' "$$changes" | sed 's/^/changed /'; \
	  else echo "dirty no"; fi; \
	  cd $(VIEWS) && sha256sum $(VIEW_FILES) | awk '{ print "sha256", $$1, $$2 }'; } > $(VIEWS)/MANIFEST.txt
	cat $(VIEWS)/MANIFEST.txt

# every view read back against the netlist, the pin plan and the manifest; the models are loaded in the timer, and
# each mode's constraints are timed with the netlist and parasitics against the sign-off run of the same layout
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
check-views:
	$${PYTHON_EXE:?must name a Python with the klayout module} scripts/check_views.py --views $(VIEWS) --top $(TOP) --name $(VIEW_NAME) \
	  --pins flow/pins.tcl --timer '$(LAYOUT_CMD)' --handoff-timer '$(HANDOFF_TIMER_CMD)' \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --macros $(subst $(space),$(comma),$(MACROS)) \
	  --signoff-report $(SIGNOFF_REPORT)

# the read-back on a copy of the views without the shift FF model, which its manifest leaves out too, and with the
# shift SS model's cell renamed and its sum listed anew; the check must report both models and nothing else
CHECK_VIEWS_CASE = $(CHECK_BUILD)/check-views-case
.PHONY: check-views-case
check-views-case: $(VIEWS)/MANIFEST.txt
	rm -rf $(CHECK_VIEWS_CASE)
	mkdir -p $(CHECK_VIEWS_CASE)/views
	for file in $(VIEWS)/*; do ln -s $$(readlink -f $$file) $(CHECK_VIEWS_CASE)/views/; done
	rm $(addprefix $(CHECK_VIEWS_CASE)/views/,MANIFEST.txt $(VIEW_NAME)_shift_SS.lib $(VIEW_NAME)_shift_FF.lib)
	python3 tests/cases/port_timing/bad_model.py $(VIEWS)/$(VIEW_NAME)_shift_SS.lib \
	  $(CHECK_VIEWS_CASE)/views/$(VIEW_NAME)_shift_SS.lib --cell $(TOP)_renamed
	sum=$$(sha256sum < $(CHECK_VIEWS_CASE)/views/$(VIEW_NAME)_shift_SS.lib | cut -d' ' -f1); \
	awk -v sum=$$sum -v renamed=$(VIEW_NAME)_shift_SS.lib -v dropped=$(VIEW_NAME)_shift_FF.lib \
	  '$$1 == "sha256" && $$3 == dropped { next } $$1 == "sha256" && $$3 == renamed { $$2 = sum } { print }' \
	  $(VIEWS)/MANIFEST.txt > $(CHECK_VIEWS_CASE)/views/MANIFEST.txt
	if $(MAKE) --no-print-directory check-views VIEWS=$(CHECK_VIEWS_CASE)/views \
	  > $(CHECK_VIEWS_CASE)/check.log 2>&1; then \
	  echo "FAIL check-views case: views without one shift model and with another's cell renamed passed"; exit 1; fi
	grep -F "FAIL manifest: $(VIEW_NAME)_shift_FF.lib not listed" $(CHECK_VIEWS_CASE)/check.log
	grep -F "FAIL liberty $(VIEW_NAME)_shift_FF: $(CHECK_VIEWS_CASE)/views/$(VIEW_NAME)_shift_FF.lib missing" \
	  $(CHECK_VIEWS_CASE)/check.log
	grep -F "FAIL liberty $(VIEW_NAME)_shift_SS: cell $(TOP) not loaded" $(CHECK_VIEWS_CASE)/check.log
	grep -F "FAIL liberty $(VIEW_NAME)_shift_SS: cells $(TOP)_renamed in the library, not $(TOP) alone" \
	  $(CHECK_VIEWS_CASE)/check.log
	test "$$(grep -c '^FAIL' $(CHECK_VIEWS_CASE)/check.log)" -eq 4 \
	  || { echo "FAIL check-views case: other checks failed too"; grep '^FAIL' $(CHECK_VIEWS_CASE)/check.log; exit 1; }

# the models' port timing of each mode at each corner against the mode's port budgets, counted from the final layout's
# mean clock arrival; the views must be those of this layout, which the SPEF they hold shows
PORT_TIMING_DIR = $(CHECK_BUILD)/port-timing
PORT_TIMING_MODELS ?= $(VIEWS)
PORT_TIMING_MODES ?= $(VIEW_MODES)
PORT_TIMING_ENV = PORT_TIMING_DIR=$(PORT_TIMING_DIR) VIEW_DIR=$(VIEWS) $(LAYOUT_ENV)

.PHONY: port-timing port-timing-case
port-timing: $(VIEWS)/MANIFEST.txt
	grep -qx "layout $$(sha256sum < $(CHECK_RESULTS)/6_final.def | cut -d' ' -f1)" $(VIEWS)/MANIFEST.txt \
	  || { echo "FAIL port timing: $(VIEWS) was not written from $(CHECK_DB)"; exit 1; }
	rm -rf $(PORT_TIMING_DIR)
	mkdir -p $(PORT_TIMING_DIR)
	set -e; for mode in $(PORT_TIMING_MODES); do \
	  for corner in SS FF; do \
	    model=$(VIEW_NAME)_$$corner; [ $$mode = func ] || model=$(VIEW_NAME)_$${mode}_$$corner; \
	    PORT_TIMING_STEP=arrival MODE=$$mode CORNER=$$corner DATABASE=$(CHECK_DB) $(PORT_TIMING_ENV) \
	      $(LAYOUT_CMD) scripts/port_timing.tcl > $(PORT_TIMING_DIR)/arrival_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(PORT_TIMING_DIR)/arrival_$${mode}_$$corner.log; exit 1; }; \
	    PORT_TIMING_STEP=model MODE=$$mode CORNER=$$corner MODEL=$(PORT_TIMING_MODELS)/$$model.lib $(PORT_TIMING_ENV) \
	      $(LAYOUT_CMD) scripts/port_timing.tcl > $(PORT_TIMING_DIR)/model_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(PORT_TIMING_DIR)/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	status=0; for mode in $(PORT_TIMING_MODES); do \
	  PORT_TIMING_STEP=table MODE=$$mode $(PORT_TIMING_ENV) $(LAYOUT_CMD) scripts/port_timing.tcl \
	    > $(PORT_TIMING_DIR)/table_$$mode.log 2>&1 || status=1; \
	  grep -v "^generated-by\|^\[INFO" $(PORT_TIMING_DIR)/table_$$mode.log; \
	  grep -q "^port timing of the .* mode of run .*: PASS$$" $(PORT_TIMING_DIR)/table_$$mode.log || status=1; \
	done; \
	$(MAKE) --no-print-directory model-flat || status=1; exit $$status

# the check of the shift mode on a copy of its SS model with the late clock-to-output of one core chain's scan output
# 3000 ps long, past what its 2000 ps budget leaves of the period; the check must fail on that group at SS alone, and
# the model comparison of the same copies must fail too
PORT_TIMING_CASE = $(CHECK_BUILD)/port-timing-case
PORT_TIMING_CASE_PIN := scan_out[7]
port-timing-case: $(VIEWS)/MANIFEST.txt
	rm -rf $(PORT_TIMING_CASE)
	mkdir -p $(PORT_TIMING_CASE)/models
	cp $(VIEWS)/$(VIEW_NAME)_shift_FF.lib $(PORT_TIMING_CASE)/models
	python3 tests/cases/port_timing/bad_model.py $(VIEWS)/$(VIEW_NAME)_shift_SS.lib \
	  $(PORT_TIMING_CASE)/models/$(VIEW_NAME)_shift_SS.lib --pin '$(PORT_TIMING_CASE_PIN)' --longer 3000
	if $(MAKE) --no-print-directory port-timing PORT_TIMING_DIR=$(PORT_TIMING_CASE)/check PORT_TIMING_MODES=shift \
	  PORT_TIMING_MODELS=$(PORT_TIMING_CASE)/models MODEL_FLAT_DIR=$(PORT_TIMING_CASE)/model-flat MODEL_FLAT_MODES=shift \
	  MODEL_FLAT_MODELS=$(PORT_TIMING_CASE)/models > $(PORT_TIMING_CASE)/check.log 2>&1; then \
	  echo "FAIL port-timing case: a shift model with a clock-to-output past its budget passed"; exit 1; fi
	grep "^FAIL port timing: group scan outputs at SS: setup margin -" $(PORT_TIMING_CASE)/check.log
	test "$$(grep -c '^FAIL port timing:' $(PORT_TIMING_CASE)/check.log)" -eq 1 \
	  || { echo "FAIL port-timing case: other groups failed too"; grep '^FAIL port timing:' $(PORT_TIMING_CASE)/check.log; \
	       exit 1; }
	grep -m 1 -F "FAIL model against flat: $(PORT_TIMING_CASE_PIN) max" $(PORT_TIMING_CASE)/check.log

# each model against flat timing of the hand-off netlist and SPEF at its corner and mode, port by port over a grid of
# input transition, clock transition and output load
MODEL_FLAT_DIR = $(CHECK_BUILD)/model-flat
MODEL_FLAT_MODELS ?= $(VIEWS)
MODEL_FLAT_MODES ?= $(VIEW_MODES)
# Each level's range of the ports as its column of the targets gives it: the largest data input and clock port
# transitions in ps and the output load in fF within the transition limits, at SS and then at FF. make model-flat
# fails where a layout's range falls below it.
MODEL_RANGE_mxc := 144 60 12 144 59 12
MODEL_RANGE_mxc_tall := 159 63 12 158 62 12
MODEL_RANGE ?= $(MODEL_RANGE_$(LEVEL))
MODEL_FLAT_ENV = MODEL_FLAT_DIR=$(MODEL_FLAT_DIR) VIEW_DIR=$(VIEWS) MODEL_RANGE='$(MODEL_RANGE)' $(LAYOUT_ENV)

.PHONY: model-flat model-flat-case
model-flat: $(VIEWS)/MANIFEST.txt
	rm -rf $(MODEL_FLAT_DIR)
	mkdir -p $(MODEL_FLAT_DIR)
	set -e; for mode in $(MODEL_FLAT_MODES); do \
	  for corner in SS FF; do \
	    model=$(VIEW_NAME)_$$corner; [ $$mode = func ] || model=$(VIEW_NAME)_$${mode}_$$corner; \
	    MODEL_FLAT_STEP=flat MODE=$$mode CORNER=$$corner $(MODEL_FLAT_ENV) $(LAYOUT_CMD) scripts/model_flat.tcl \
	      > $(MODEL_FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 || { tail -5 $(MODEL_FLAT_DIR)/flat_$${mode}_$$corner.log; exit 1; }; \
	    MODEL_FLAT_STEP=model MODE=$$mode CORNER=$$corner MODEL=$(MODEL_FLAT_MODELS)/$$model.lib $(MODEL_FLAT_ENV) \
	      $(LAYOUT_CMD) scripts/model_flat.tcl > $(MODEL_FLAT_DIR)/model_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(MODEL_FLAT_DIR)/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	status=0; for mode in $(MODEL_FLAT_MODES); do \
	  MODEL_FLAT_STEP=table MODE=$$mode $(MODEL_FLAT_ENV) $(LAYOUT_CMD) scripts/model_flat.tcl > $(MODEL_FLAT_DIR)/table_$$mode.log 2>&1 \
	    || status=1; grep -v "^generated-by\|^\[INFO" $(MODEL_FLAT_DIR)/table_$$mode.log; \
	  grep -q "^models of the .* against flat timing: PASS$$" $(MODEL_FLAT_DIR)/table_$$mode.log || status=1; \
	done; exit $$status

# the check of the functional mode on copies of its models with one setup table entry at SS made 2 ps optimistic and
# the early clock-to-output of dma_fill_ready at SS 19 ps too long, and with the level's range at the data inputs at
# SS raised by 1 ps, all three of which it must report
MODEL_FLAT_CASE = $(CHECK_BUILD)/model-flat-case
MODEL_FLAT_CASE_PIN := vu_valid
MODEL_FLAT_CASE_FLOOR = $(shell expr $(firstword $(MODEL_RANGE)) + 1)
MODEL_FLAT_CASE_RANGE = $(MODEL_FLAT_CASE_FLOOR) $(wordlist 2,6,$(MODEL_RANGE))
model-flat-case: $(VIEWS)/MANIFEST.txt
	rm -rf $(MODEL_FLAT_CASE)
	mkdir -p $(MODEL_FLAT_CASE)/models
	cp $(VIEWS)/$(VIEW_NAME)_FF.lib $(MODEL_FLAT_CASE)/models
	python3 tests/cases/model_flat/shift_arc.py $(VIEWS)/$(VIEW_NAME)_SS.lib $(MODEL_FLAT_CASE)/entry.lib \
	  --pin dma_fill_ready --early --shift 19
	python3 tests/cases/model_flat/shift_entry.py $(MODEL_FLAT_CASE)/entry.lib $(MODEL_FLAT_CASE)/models/$(VIEW_NAME)_SS.lib \
	  --pin $(MODEL_FLAT_CASE_PIN) --table rise_constraint --related 20 --constrained 40 --shift -2
	if $(MAKE) --no-print-directory model-flat MODEL_FLAT_DIR=$(MODEL_FLAT_CASE)/check MODEL_FLAT_MODES=func \
	  MODEL_FLAT_MODELS=$(MODEL_FLAT_CASE)/models MODEL_RANGE='$(MODEL_FLAT_CASE_RANGE)' \
	  > $(MODEL_FLAT_CASE)/check.log 2>&1; then \
	  echo "FAIL model-flat case: models with an optimistic table entry and a long early arc, and a raised range, passed"; exit 1; fi
	grep "^FAIL model against flat: dma_fill_ready min rise at SS, data 20 ps, clock 20 ps, load 3 fF" $(MODEL_FLAT_CASE)/check.log
	grep "^FAIL model against flat: $(MODEL_FLAT_CASE_PIN) setup rise at SS, data 40 ps, clock 20 ps, load 3 fF" \
	  $(MODEL_FLAT_CASE)/check.log
	grep "^FAIL model against flat: the range at SS, [0-9]* ps at the data inputs, is below the level's $(MODEL_FLAT_CASE_FLOOR)$$" \
	  $(MODEL_FLAT_CASE)/check.log

# loss of hold slack per endpoint from the clock tree and the repair after global routing to the final layout, and
# the hold repair margin that it gives
HOLD_MARGIN_DIR := $(FLOW_BUILD)/hold-margin
HOLD_MARGIN_ENV = HOLD_MARGIN_DIR=$(HOLD_MARGIN_DIR) SDC_FILE=$(SYNTH_SDC) $(LAYOUT_ENV)
.PHONY: hold-margin
hold-margin: $(FINAL_DB)
	rm -rf $(HOLD_MARGIN_DIR)
	mkdir -p $(HOLD_MARGIN_DIR)
	set -e; for stage in cts:$(CTS_DB):placement grt:$(RESULTS)/5_1_grt.odb:global_routing \
	    routed:$(FINAL_DB):$(RESULTS)/6_final.spef; do \
	  label=$${stage%%:*}; rest=$${stage#*:}; \
	  HOLD_MARGIN_STEP=stage STAGE_LABEL=$$label DATABASE=$${rest%%:*} PARASITICS=$${rest#*:} $(HOLD_MARGIN_ENV) \
	    $(LAYOUT_CMD) scripts/hold_margin.tcl > $(HOLD_MARGIN_DIR)/$$label.log 2>&1 \
	    || { tail -5 $(HOLD_MARGIN_DIR)/$$label.log; exit 1; }; \
	done
	HOLD_MARGIN_STEP=compare ROUTED_LABEL=routed STAGE_LABELS='cts grt' MARGIN_LABELS=grt NEAR_WINDOW=30 \
	  $(HOLD_MARGIN_ENV) $(LAYOUT_CMD) scripts/hold_margin.tcl

# hold buffers and chains in front of the vector unit and fill data input registers, and each register's clock
# against the mean arrival, on the final layout
.PHONY: input-registers
input-registers: $(FINAL_DB)
	DATABASE=$(FINAL_DB) PARASITICS=$(RESULTS)/6_final.spef SDC_FILE=$(SYNTH_SDC) $(LAYOUT_ENV) $(LAYOUT_CMD) \
	  scripts/input_registers.tcl

# continuous integration: the model's tests, the sign-off checks that need no layout, and the flow through placement
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_BUILD := $(FLOW_BUILD)/ci

.PHONY: power-report track-usage ci ci-flow check-floorplan equivalence early-signoff tracker-loop-slack clean-flow
# The checks of the RTL and bench run once, since both levels share them; each level is then placed and checked.
ci:
	python3 -m pytest -q tests
	signoff run signoff/mxc.toml --only $(CI_SIGNOFF_CHECKS)
	mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory check-spares-cases compare-pins-cases hold-buffers-cases
	$(MAKE) --no-print-directory ci-flow LEVEL=mxc
	$(MAKE) --no-print-directory ci-flow LEVEL=mxc_tall

# The flow through global and detailed placement, with the checks that CI holds it to; legality and keep-outs are
# judged on the legal placement. At mxc the placed pins, macros and supply grid must be release 2.2's, and the
# comparison and the abstract check are each seen to fail on a bad copy; at mxc_tall the database must read the kit's
# stash bank abstract.
CI_LEVEL_CHECKS_mxc := compare-base compare-base-case check-bank-abstract check-bank-abstract-case
CI_LEVEL_CHECKS_mxc_tall := check-bank-abstract
ci-flow: $(PLACE_DB)
	DATABASE=$(PLACE_DB) SDC_FILE=$(SYNTH_SDC) $(LAYOUT_ENV) $(LAYOUT_CMD) flow/ci_checks.tcl
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(RESULTS)/3_place.def CHAINS=16
	$(MAKE) --no-print-directory check-floorplan-cases FLOORPLAN_DEF=$(RESULTS)/3_place.def
	$(MAKE) --no-print-directory $(CI_LEVEL_CHECKS_$(LEVEL))
	$(MAKE) --no-print-directory check-spares DEF=$(RESULTS)/3_place.def
	$(MAKE) --no-print-directory equivalence early-signoff

# the level's outline from flow/LEVEL.mk, the halos and routing layers from flow/config.mk. At mxc_tall the tile
# buffer's arrangement is read from the layout unless TILE_ARRANGEMENT is given.
CHAINS ?= 0
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level $(LEVEL) --config flow/$(LEVEL).mk \
  --flow-config flow/config.mk --lef-dir $(PLATFORM_DIR)/lef \
  $(if $(and $(filter mxc_tall,$(LEVEL)),$(TILE_ARRANGEMENT)),--arrangement $(TILE_ARRANGEMENT))
check-floorplan:
	$(FLOORPLAN_CHECK) --def $(FLOORPLAN_DEF) --chains $(CHAINS)

# The check on copies of the level's placed layout, each with one fault, that tests/cases/floorplan/make_cases.py
# writes at run time, so that no full-size layout is committed. Each copy must give its line of expected.txt and the
# exit status that goes with it: 1 for a FAIL line, 2 where the check cannot run, 0 for the plain copy.
FLOORPLAN_CASES = $(CI_BUILD)/floorplan-cases
.PHONY: check-floorplan-cases
check-floorplan-cases:
	@test -f $(FLOORPLAN_DEF) || { echo "check-floorplan-cases: no placed layout $(FLOORPLAN_DEF)"; exit 1; }
	rm -rf $(FLOORPLAN_CASES)
	python3 tests/cases/floorplan/make_cases.py --level $(LEVEL) --def $(FLOORPLAN_DEF) --out $(FLOORPLAN_CASES)
	status=0; count=0; while read -r level name line; do \
	  [ "$$level" = "$(LEVEL)" ] || continue; \
	  count=$$((count + 1)); layout=$(FLOORPLAN_CASES)/$$name.def; log=$(FLOORPLAN_CASES)/$$name.log; \
	  if [ ! -f $$layout ]; then echo "FAIL  $$name: no layout $$layout"; status=1; continue; fi; \
	  $(FLOORPLAN_CHECK) --def $$layout --chains 16 $$(cat $(FLOORPLAN_CASES)/$$name.args 2>/dev/null) > $$log 2>&1; \
	  result=$$?; case "$$line" in FAIL*) wanted=1;; *"cannot run"*) wanted=2;; *) wanted=0;; esac; \
	  if [ $$result -eq $$wanted ] && grep -qF -- "$$line" $$log; then echo "pass  $$name: $$line"; \
	  else echo "FAIL  $$name: exit $$result, no line '$$line'"; grep "^FAIL\|cannot run" $$log | head -n 3; status=1; fi; \
	done < tests/cases/floorplan/expected.txt; \
	made=$$(ls $(FLOORPLAN_CASES)/*.def | wc -l); \
	if [ $$count -ne $$made ]; then echo "FAIL  $$made layouts written, $$count with an expected line"; status=1; fi; \
	exit $$status

# spare groups of a placed or final layout: their count and mix, their share of the placed cells, their ties, and the
# reach from every standard cell to the nearest group. On the change's layout the spares that its list names are
# checked as taken and every other spare as free.
DEF ?= $(CHECK_RESULTS)/6_final.def
SPARE_GROUPS_MIN := 40
.PHONY: check-spares check-spares-cases compare-pins compare-pins-cases
check-spares:
	python3 scripts/check_spares.py --def $(DEF) --lef $(PLATFORM_DIR)/lef --min-groups $(SPARE_GROUPS_MIN) \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# the check on the small layouts of tests/cases/spares, each of which must give its line of expected.txt; a case
# with a list of taken spares is a changed layout
check-spares-cases:
	mkdir -p $(CI_BUILD)/spare-cases
	status=0; while read -r case line; do \
	  used=tests/cases/spares/$$case.used; \
	  python3 scripts/check_spares.py --def tests/cases/spares/$$case.def --lef $(PLATFORM_DIR)/lef \
	    $$([ -f $$used ] && echo --used $$used) > $(CI_BUILD)/spare-cases/$$case.log 2>&1; \
	  if grep -qF -- "$$line" $(CI_BUILD)/spare-cases/$$case.log; then echo "pass  $$case: $$line"; \
	  else echo "FAIL  $$case: no line '$$line'"; tail -n 3 $(CI_BUILD)/spare-cases/$$case.log; status=1; fi; \
	done < tests/cases/spares/expected.txt; exit $$status

# The hand-off abstract's pins against an earlier release's abstract, so that the top's floorplan takes either.
# ORDER=1 compares only the pins' names, direction, use, layers, sides and order along each edge, for a level whose
# outline differs from the reference's.
ORDER ?= 0
compare-pins:
	@test -n "$(REFERENCE_LEF)" || { echo "compare-pins: set REFERENCE_LEF to the abstract to compare with"; exit 1; }
	python3 scripts/compare_lef_pins.py --lef $(VIEWS)/$(VIEW_NAME).lef --reference $(REFERENCE_LEF) \
	  $(if $(filter 1,$(ORDER)),--order)

# the comparison on the small abstracts of tests/cases/lef_pins, each of which must give its line of expected.txt
# against the reference and in the mode that the line names, and exit 0 only where that line is a PASS
compare-pins-cases:
	mkdir -p $(CI_BUILD)/pin-cases
	status=0; while read -r case reference mode line; do \
	  python3 scripts/compare_lef_pins.py --lef tests/cases/lef_pins/$$case.lef \
	    --reference tests/cases/lef_pins/$$reference.lef $$([ "$$mode" = order ] && echo --order) \
	    > $(CI_BUILD)/pin-cases/$$case.log 2>&1; code=$$?; \
	  case "$$line" in PASS*) want=0;; *) want=1;; esac; \
	  if grep -qF -- "$$line" $(CI_BUILD)/pin-cases/$$case.log && [ $$code -eq $$want ]; then \
	    echo "pass  $$case ($$mode): $$line"; \
	  else echo "FAIL  $$case ($$mode): exit $$code, expected '$$line'"; tail -n 3 $(CI_BUILD)/pin-cases/$$case.log; \
	    status=1; fi; \
	done < tests/cases/lef_pins/expected.txt; exit $$status

# The placed layout of the level mxc against that of release 2.2 (tests/cases/base_layout): pins, macros, outline,
# rows, placement blockages and the supply grid. The derivative's flow shares the scripts of the released level, and
# none of its changes may move the released layout.
BASE_REFERENCE := tests/cases/base_layout/reference.txt
BASE_CASE_PIN := dma_fill_ready
BASE_CASE := $(CI_BUILD)/base-case
.PHONY: compare-base compare-base-case
compare-base: $(if $(filter mxc,$(LEVEL)),$(PLACE_DB))
	@test "$(LEVEL)" = mxc || { echo "compare-base: the reference is the level mxc, not $(LEVEL)"; exit 1; }
	python3 scripts/compare_base_layout.py --def $(RESULTS)/3_place.def --reference $(BASE_REFERENCE) --macros $(MACROS)

# the comparison on a copy of the placed DEF with one pin 48 nm further east, which must fail naming that pin
compare-base-case: $(if $(filter mxc,$(LEVEL)),$(PLACE_DB))
	@test "$(LEVEL)" = mxc || { echo "compare-base-case: the reference is the level mxc, not $(LEVEL)"; exit 1; }
	rm -rf $(BASE_CASE)
	mkdir -p $(BASE_CASE)
	python3 tests/cases/base_layout/move_pin.py --def $(RESULTS)/3_place.def --pin $(BASE_CASE_PIN) --dx 48 \
	  --output $(BASE_CASE)/3_place.def
	if python3 scripts/compare_base_layout.py --def $(BASE_CASE)/3_place.def --reference $(BASE_REFERENCE) \
	  --macros $(MACROS) > $(BASE_CASE)/compare.log 2>&1; then \
	  echo "FAIL compare-base case: a copy with pin $(BASE_CASE_PIN) moved passed"; exit 1; fi
	grep "^difference: pin $(BASE_CASE_PIN): \|^FAIL base layout: " $(BASE_CASE)/compare.log
	grep -q "^difference: pin $(BASE_CASE_PIN): " $(BASE_CASE)/compare.log

# the stash bank's master in a level's database against the abstract that the level must read (BANK_LEF)
BANK_MASTER := fakeram_256x128
BANK_CHECK_DB ?= $(PLACE_DB)
BANK_CHECK_LEF ?= $(BANK_LEF)
BANK_CASE_LOG := $(CI_BUILD)/bank-abstract-case.log
.PHONY: check-bank-abstract check-bank-abstract-case
check-bank-abstract: $(BANK_CHECK_DB) $(BANK_CHECK_LEF)
	DATABASE=$(BANK_CHECK_DB) BANK_LEF=$(BANK_CHECK_LEF) BANK_MASTER=$(BANK_MASTER) $(LAYOUT_CMD) \
	  scripts/check_bank_abstract.tcl

# the check on the database of the level mxc against the kit's abstract, which that level does not read, so it must
# fail on the M4 obstruction
check-bank-abstract-case: $(if $(filter mxc,$(LEVEL)),$(PLACE_DB))
	@test "$(LEVEL)" = mxc || { echo "check-bank-abstract-case: the case reads the level mxc, not $(LEVEL)"; exit 1; }
	mkdir -p $(CI_BUILD)
	if DATABASE=$(PLACE_DB) BANK_LEF=$(PLATFORM_DIR)/lef/$(BANK_MASTER).lef BANK_MASTER=$(BANK_MASTER) $(LAYOUT_CMD) \
	  scripts/check_bank_abstract.tcl > $(BANK_CASE_LOG) 2>&1; then \
	  echo "FAIL check-bank-abstract case: the database of mxc passed against the kit's abstract"; exit 1; fi
	grep "^bank abstract: \|^difference: obstruction \|^FAIL bank abstract: " $(BANK_CASE_LOG)
	grep -q "^FAIL bank abstract: [0-9]* differences" $(BANK_CASE_LOG)
	grep -q "^difference: obstruction M4 " $(BANK_CASE_LOG)

# the placed netlist, scan chains stitched, against the RTL with scan held off and the scan outputs left out
equivalence: $(PLACE_DB)
	mkdir -p $(CI_BUILD)
	DATABASE=$(PLACE_DB) NETLIST_OUT=$(CI_BUILD)/3_place.v $(LAYOUT_CMD) flow/write_netlist.tcl
	$(EQUIV_CMD) --design $(DESIGN_JSON) --netlist $(CI_BUILD)/3_place.v --work $(CI_BUILD)/equivalence \
	  --stages $(SYNTH_DIR)/stages --lib-dir $(PLATFORM_DIR)/lib/NLDM --remove-port scan_out \
	  --constant scan_en=0 --constant scan_mode=0 --threads $(THREADS)

# constraints and taps of the placed design in every mode and corner; with layout checks left out its best verdict
# is SIGNOFF PARTIAL, and any other verdict fails here
early-signoff: $(PLACE_DB)
	mkdir -p $(CI_BUILD)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --early $(RESULTS)/3_place.def > $(CI_BUILD)/early.log 2>&1; \
	  status=$$?; tail -30 $(CI_BUILD)/early.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(CI_BUILD)/early.log | grep -q "^SIGNOFF PARTIAL "

# the loop report on the placement, or on a later stage: make tracker-loop-slack STAGE=4_cts CLOCK_TREE_BUILT=1. The
# final layout is timed with its extracted SPEF, and the script refuses any other routed layout, which has none.
STAGE ?= 3_place
CLOCK_TREE_BUILT ?= 0
LOOP_DB = $(if $(filter 6_final,$(STAGE)),$(CHECK_DB),$(RESULTS)/$(STAGE).odb)
LOOP_SPEF = $(if $(filter 6_final,$(STAGE)),SPEF_FILE=$(CHECK_RESULTS)/6_final.spef)
tracker-loop-slack:
	DATABASE=$(LOOP_DB) $(LOOP_SPEF) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) SDC_FILE=$(SYNTH_SDC) \
	  $(LAYOUT_ENV) $(LAYOUT_CMD) scripts/tracker_loop_slack.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(IMAGES) $(STAMPS) \
	  $(CI_BUILD)

# the scale bank enable proof: the stash with its surviving mutant against the RTL, through both readers
SCALE_BANK_PROOF := build/formal/scale_bank
.PHONY: scale-bank-proof
scale-bank-proof:
	mkdir -p $(dir $(SCALE_BANK_PROOF))
	cd tests/formal/scale_bank && sby -f -d $(abspath $(SCALE_BANK_PROOF)) scale_bank.sby proof
	grep -q "^PASS " $(SCALE_BANK_PROOF)/status

# the Murphi models of the stash slot protocol and the backward read pipeline, outside CI
.PHONY: model
model:
	bash model/murphi/run.sh

# the project's own checks on the final layout, for what sign-off does not measure
.PHONY: own-checks equivalence-final clock-report clock-routing-report vt-report hold-buffers power-split scan-shift reset-xcheck signoff
LAYOUT_REPORTS = $(CHECK_BUILD)/layout-reports
CLOCK_REPORT_THREADS := 2

clock-report: $(CHECK_DB)
	mkdir -p $(LAYOUT_REPORTS)
	status=0; for mode in func shift; do for corner in SS TT FF; do \
	  DATABASE=$(CHECK_DB) SPEF_FILE=$(CHECK_RESULTS)/6_final.spef SDC_FILE=constraints/mxc_$$mode.sdc CORNER=$$corner \
	    $(LAYOUT_ENV) $(LAYOUT_EXE) -no_init -exit -threads $(CLOCK_REPORT_THREADS) scripts/clock_report.tcl \
	    > $(LAYOUT_REPORTS)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep "^pass \|^FAIL \|^clock report\|^Error\|^[a-z_]* spare flop sink " $(LAYOUT_REPORTS)/clock_$${mode}_$$corner.log; \
	done; done; exit $$status

# rule and layers of every clock net on the routed layout
clock-routing-report: $(CHECK_DB)
	mkdir -p $(LAYOUT_REPORTS)
	DATABASE=$(CHECK_DB) SDC_FILE=constraints/mxc_func.sdc $(LAYOUT_ENV) $(LAYOUT_EXE) -no_init -exit \
	  -threads $(CLOCK_REPORT_THREADS) scripts/clock_routing_report.tcl > $(LAYOUT_REPORTS)/clock_routing.log 2>&1; \
	  status=$$?; grep -v "^trunk \|^leaf " $(LAYOUT_REPORTS)/clock_routing.log | tail -n 20; exit $$status

vt-report: $(CHECK_DB)
	python3 scripts/vt_report.py --floorplan-def $(RESULTS)/2_floorplan.def --final-def $(CHECK_RESULTS)/6_final.def \
	  --outline flow/$(LEVEL).mk --lef-dir $(PLATFORM_DIR)/lef --macros $(MACROS)

# RVT hold buffers of the final netlist, by the class of pin that each chain serves, against the release's limits
HOLD_BUFFER_LIMITS ?= --max-total 5000 --max-scan 500
hold-buffers: $(CHECK_DB)
	python3 scripts/hold_buffer_report.py --netlist $(CHECK_RESULTS)/6_final.v --lef $(PLATFORM_DIR)/lef \
	  --lef $(BANK_LEF) $(HOLD_BUFFER_LIMITS)

# the report on the small netlists of tests/cases/hold_buffers, each of which must pass or fail as its README says
HOLD_CASES := good:0:--max-total=7:--max-scan=2 good:1:--max-total=7:--max-scan=1 unknown_cell:1 cut_chain:1 \
  reset_inverter_pair:0:--max-total=7:--max-scan=2 reset_inverter_once:1
.PHONY: hold-buffers-cases
hold-buffers-cases:
	status=0; for entry in $(HOLD_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; want=$${rest%%:*}; limits=$$(echo "$${rest#*:}" | tr ':=' '  '); \
	  [ "$$rest" = "$$want" ] && limits=; \
	  python3 scripts/hold_buffer_report.py --netlist tests/cases/hold_buffers/$$name.v --lef $(PLATFORM_DIR)/lef \
	    $$limits > $(CI_BUILD)/hold-case-$$name.log 2>&1; got=$$?; \
	  line=$$(grep "hold buffers" $(CI_BUILD)/hold-case-$$name.log | tail -n 1); \
	  if [ $$got -eq $$want ]; then echo "pass  $$name (exit $$got): $$line"; \
	  else echo "FAIL  $$name: exit $$got, expected $$want: $$line"; status=1; fi; \
	done; exit $$status

# power of the sign-off run by clock network, flip-flops and logic, and by flavour, from its power check's files
POWER_RUN ?= $(SIGNOFF_OUT)
power-split:
	python3 scripts/power_split.py --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json

# Power outside the macros of a layout stage at TT, by class, with the workload's activity from a bench run of the
# synthesized netlist, whose register and port names every stage keeps. Cells that later stages add take the
# activity of their drivers. POWER_ACTIVITY names a SAIF file to use in place of the bench run. Every stage is
# estimated from its placement by default, the kind of parasitics that the factors below were taken at;
# POWER_PARASITICS=global_routing or a SPEF file can be given instead, and is then left uncalibrated.
POWER_STAGE ?= 4_cts
POWER_RESULTS ?= $(RESULTS)
POWER_NETLIST ?= $(NETLIST)
POWER_WORK ?= $(if $(filter mxc,$(LEVEL)),build/power,$(FLOW_BUILD)/power)
POWER_ACTIVITY ?=
POWER_DB = $(POWER_RESULTS)/$(POWER_STAGE).odb
POWER_PARASITICS ?= placement
POWER_CLOCK_TREE = $(if $(filter 3_% 5_0_%,$(POWER_STAGE)),0,1)
POWER_BENCH_INPUTS = $(DESIGN_JSON) $(sort $(wildcard tb/*.sv tests/cases/*.hex sim/*.sv)) scripts/power_activity.py \
  scripts/netlist_sim.py
# each class's estimate over the sign-off's figure on the release 2.1 final layout
POWER_FACTORS_placement := clock 1.031 flop 1.006 logic 1.036 hold 1.022
POWER_MIN_ANNOTATED_SHARE := 0.6
POWER_MAX_UNSOURCED_PINS := 100
POWER_LINES = "^class \|^clock \|^flop \|^logic \|^hold \|^timer groups\|^stage power\|^calibrated\|^without a source"

.PHONY: stage-power
stage-power:
	@mkdir -p $(POWER_WORK)
	@test -f $(POWER_DB) || { echo "FAIL stage power: no database $(POWER_DB)"; exit 1; }
	@set -e; activity='$(POWER_ACTIVITY)'; \
	if [ -z "$$activity" ]; then \
	  test -f $(POWER_NETLIST) || { echo "FAIL stage power: no netlist $(POWER_NETLIST)"; exit 1; }; \
	  cmp -s $(POWER_NETLIST) $(POWER_RESULTS)/1_2_yosys.v || cmp -s $(POWER_NETLIST) $(POWER_RESULTS)/$(POWER_STAGE).v \
	    || { echo "FAIL stage power: $(POWER_NETLIST) is neither the netlist that $(POWER_RESULTS) was laid out from" \
	      "nor that of $(POWER_STAGE)"; exit 1; }; \
	  sum=$$(cat $(POWER_NETLIST) $(POWER_BENCH_INPUTS) | sha256sum | cut -c1-12); \
	  activity=$(POWER_WORK)/activity-$$sum/$(TOP).saif; \
	  if [ ! -s $$activity ]; then \
	    python3 scripts/power_activity.py --netlist $(POWER_NETLIST) --design $(DESIGN_JSON) --build '$(SIM_ACTIVITY)' \
	      --run '$(SIM_ACTIVITY_RUN)' --threads $(THREADS) --work $(POWER_WORK)/activity-$$sum --output $$activity; \
	  else echo "activity: $$activity, from an earlier run of $(POWER_NETLIST)"; fi; \
	fi; \
	log=$(POWER_WORK)/$(POWER_STAGE)_$(notdir $(POWER_PARASITICS)).log; \
	DATABASE=$(POWER_DB) ACTIVITY=$$activity ACTIVITY_SCOPE=power_dump/bench/dut SDC_FILE=$(SYNTH_SDC) \
	  CLOCK_TREE_BUILT=$(POWER_CLOCK_TREE) PARASITICS=$(POWER_PARASITICS) \
	  POWER_FACTORS='$(POWER_FACTORS_$(POWER_PARASITICS))' MIN_ANNOTATED_SHARE=$(POWER_MIN_ANNOTATED_SHARE) \
	  MAX_UNSOURCED_PINS=$(POWER_MAX_UNSOURCED_PINS) $(LAYOUT_ENV) $(LAYOUT_CMD) flow/stage_power.tcl > $$log 2>&1 \
	  || { grep -v "STA-1212" $$log | tail -5; echo "FAIL stage power: the power run failed, log in $$log"; exit 1; }; \
	grep -q "^stage power: clock network" $$log || { echo "FAIL stage power: no power line in $$log"; exit 1; }; \
	echo "$(POWER_STAGE) of $(POWER_RESULTS), parasitics $(POWER_PARASITICS), log in $$log"; \
	grep $(POWER_LINES) $$log

# the same run's power by unit, by class (clock network, flip-flops, logic, hold cells, spares) and by flavour, with
# the register groups of highest power and the clock gates that serve them
power-report:
	mkdir -p $(LAYOUT_REPORTS)
	python3 scripts/power_report.py --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --netlist $(CHECK_RESULTS)/6_final.v --lef $(PLATFORM_DIR)/lef --lef $(BANK_LEF) --clock core_clk --clock pclk \
	  --output $(LAYOUT_REPORTS)/power_report.txt

# signal wire over the scale bank, the pin edge west of it and the crossbar zone (zone 3 of the floorplan), against
# an earlier release's final DEF
REFERENCE_DEF ?=
track-usage:
	@test "$(LEVEL)" = mxc || { echo "track-usage: the boxes are the level mxc's floorplan, not $(LEVEL)'s"; exit 1; }
	@test -n "$(REFERENCE_DEF)" || { echo "track-usage: set REFERENCE_DEF to the final DEF to compare with"; exit 1; }
	python3 scripts/track_usage.py --def reference=$(REFERENCE_DEF) --def this=$(CHECK_RESULTS)/6_final.def \
	  --box "scale bank=166.52,1.08,183.24,22.68" --box "bank pins=164.5,1.08,168.7,22.68" \
	  --box "crossbar=182.2,0,214.2,85.32"

scan-shift: $(CHECK_DB)
	python3 scripts/scan_shift.py --netlist $(CHECK_RESULTS)/6_final.v --platform $(PLATFORM_DIR) \
	  --chain-report $(CHAIN_REPORT) $(if $(CHAIN_HOPS),--scan-hops $(CHAIN_HOPS)) --simulator '$(SIM_NETLIST)' \
	  --work $(CHECK_WORK)/scan

reset-xcheck: $(CHECK_DB)
	python3 scripts/reset_xcheck.py --netlist $(CHECK_RESULTS)/6_final.v --platform $(PLATFORM_DIR) \
	  --simulator '$(SIM_NETLIST)' --work $(CHECK_WORK)/reset

# The final netlist against the RTL by the equivalence checker, with scan held off. It backs the sign-off's rtl check,
# which failed on the layouts of releases 2.0 to 2.3.1 by leaving one register pair unpaired, for a reason not found.
equivalence-final: $(CHECK_DB)
	mkdir -p $(CHECK_WORK)/equivalence-final
	$(EQUIV_CMD) --design $(DESIGN_JSON) --netlist $(CHECK_RESULTS)/6_final.v --work $(CHECK_WORK)/equivalence-final \
	  --stages $(SYNTH_DIR)/stages --lib-dir $(PLATFORM_DIR)/lib/NLDM --remove-port scan_out \
	  --constant scan_en=0 --constant scan_mode=0 --threads $(THREADS)

# each own check runs even when an earlier one fails, and the target fails if any did
own-checks: $(CHECK_DB)
	status=0; \
	$(MAKE) --no-print-directory tracker-loop-slack STAGE=6_final CLOCK_TREE_BUILT=1 || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory clock-routing-report || status=1; \
	$(MAKE) --no-print-directory vt-report || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) -k --no-print-directory $(if $(filter eco,$(LAYOUT)),eco-report eco-report-bad eco-timing \
	  eco-equivalence eco-equivalence-bad,equivalence-final) || status=1; \
	exit $$status

# the whole sign-off from the committed files: the layout, the sign-off command's configuration of it and the
# project's own checks. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which later runs are
# compared with.
SIGNOFF_FLAGS ?=
.PHONY: signoff-level
signoff: $(NETLIST)
	status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; exit $$status

# one level's layout, sign-off and own checks
signoff-level: $(FINAL_DB)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks LAYOUT=base || status=1; \
	exit $$status
