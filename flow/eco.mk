# functional ECO on the signed-off layout
ECO_BUILD ?= build/eco
START_DB ?= $(FINAL_DB)
START_DIR = $(dir $(START_DB))
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_TREE := $(ECO_BUILD)/tree
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FLOW_BUILD := $(abspath $(ECO_BUILD))/flow
ECO_NETLIST := $(ECO_FLOW_BUILD)/synth/$(TOP).v
ECO_WORK := $(ECO_BUILD)/work
ECO_RESULTS := $(ECO_FLOW_BUILD)/results/asap7/$(TOP)/base
ECO_REPORTS := $(ECO_FLOW_BUILD)/reports/asap7/$(TOP)/base
ECO_LOGS := $(ECO_FLOW_BUILD)/logs/asap7/$(TOP)/base
ECO_THREADS ?= $(THREADS)
ECO_SYNTH_THREADS ?= 4

# the tree that the patches apply to; the layout's own build folders and records stay out of it
ECO_TREE_DIRS := constraints design.json doc flow Makefile model rtl scripts signoff sim tb tests tools
ECO_TREE_FILES = $(shell find $(ECO_TREE_DIRS) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

.PHONY: eco-tree eco-synth eco eco-report eco-equivalence eco-timing

$(ECO_STAMPS)/tree.sha256: FORCE
	$(call stamp,$(ECO_TREE_FILES) $(ECO_PATCHES),$(ECO_TREE_DIRS),patch --version | head -1)

$(ECO_TREE)/design.json: $(ECO_STAMPS)/tree.sha256
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	tar -cf $(ECO_TREE).tar --exclude='__pycache__' $(ECO_TREE_DIRS)
	tar -xf $(ECO_TREE).tar -C $(ECO_TREE)
	rm $(ECO_TREE).tar
	set -e; for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -p1 -s -d $(ECO_TREE) < $$patch; done
	touch $@

# the copy's design description with paths from the project's root, which the change's sign-off reads
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
$(ECO_DESIGN_JSON): $(ECO_TREE)/design.json scripts/eco_design_json.py
	python3 scripts/eco_design_json.py --tree $(ECO_TREE) --output $@

eco-tree: $(ECO_DESIGN_JSON)

# synthesis of the copy by its own make rule, with the main flow's script, parameters and constraints
eco-synth: $(ECO_TREE)/design.json
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth FLOW_BUILD=$(ECO_FLOW_BUILD) THREADS=$(ECO_SYNTH_THREADS)

# settings of the main flow that the stages reuse
flow_setting = $(strip $(shell sed -n 's/^export $(1) = //p' flow/config.mk))
ECO_ENV = $(LAYOUT_ENV) SCAN_CHAINS=$(call flow_setting,SCAN_CHAINS) \
  SCAN_EXCLUDED='$(call flow_setting,SCAN_EXCLUDED)' \
  SETUP_SLACK_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_START_CELLS=$(ECO_WORK)/start_cells.txt \
  ECO_START_NETS=$(ECO_WORK)/start_nets.txt ECO_NEW_CELLS=$(ECO_WORK)/new_cells.txt \
  ECO_START_TIMING=$(ECO_WORK)/start_setup.txt ECO_REPORTS=$(ECO_REPORTS)
ECO_LAYOUT = $(LAYOUT_EXE) -no_init -exit -threads $(ECO_THREADS)
ECO_SETTINGS = $(ECO_THREADS) $(DONT_USE_CELLS) $(FLOW_HOME) $(abspath $(START_DB)) \
  $(foreach name,SCAN_CHAINS SCAN_EXCLUDED SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
  $(name)=$(call flow_setting,$(name)))
ECO_TIME = /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(ECO_REPORTS)/$(1).time
ECO_STAGES := eco_1_netlist eco_2_place eco_3_repair eco_4_route eco_finish

# each stage runs its script in one router session, logs it, and times it
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call ECO_TIME,$(1)) env $(ECO_ENV) $(2) $(ECO_LAYOUT) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
	@! grep -n "^Error\|^\[ERROR" $(ECO_LOGS)/$(1).log
	grep "^eco \|: corner " $(ECO_LOGS)/$(1).log | grep -v "^eco place: .* to SDFH\|clocked from\|stitched into" | tail -20
endef

# the platform's fill cells in the flow's three flavours, in the order that its fill step lists them
ECO_FILL_CELLS := $(foreach vt,L SL R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

ECO_DB_1 := $(ECO_RESULTS)/eco_1_netlist.odb
ECO_DB_2 := $(ECO_RESULTS)/eco_2_place.odb
ECO_DB_3 := $(ECO_RESULTS)/eco_3_repair.odb
ECO_DB_4 := $(ECO_RESULTS)/eco_4_route.odb
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
ECO_CHAIN_REPORT := $(ECO_REPORTS)/eco_chains.log

# stage 1: the start's scan carried into the patched netlist, which the database then takes on
$(ECO_STAMPS)/netlist.sha256: eco-synth $(START_DB) FORCE
	$(call stamp,$(ECO_NETLIST) $(START_DB) flow/eco_scan_dump.tcl scripts/eco_target.py flow/eco_1_netlist.tcl \
	  flow/eco_changes.tcl flow/read_corners.tcl $(ECO_NETLIST_HOOK) $(CONSTRAINTS),$(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_DB_1): $(ECO_STAMPS)/netlist.sha256
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS)
	START_DB=$(START_DB) SCAN_DUMP=$(ECO_WORK)/scan.txt $(ECO_LAYOUT) flow/eco_scan_dump.tcl \
	  > $(ECO_WORK)/scan_dump.log 2>&1 || { tail -5 $(ECO_WORK)/scan_dump.log; exit 1; }
	grep "^scan dump" $(ECO_WORK)/scan_dump.log
	python3 scripts/eco_target.py --netlist $(ECO_NETLIST) --scan $(ECO_WORK)/scan.txt --output $(ECO_WORK)/target.v \
	  > $(ECO_WORK)/target.log
	grep "^eco target" $(ECO_WORK)/target.log
	$(call eco_stage,eco_1_netlist,START_DB=$(START_DB) ECO_TARGET=$(ECO_WORK)/target.v \
	  ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) ECO_DB=$@ SDC_FILE=$(SYNTH_SDC))

# stage 2: new flops to scan flops, new cells legalized, clock leaves and chains
$(ECO_STAMPS)/place.sha256: FORCE
	$(call stamp,flow/eco_2_place.tcl flow/eco_changes.tcl,$(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_DB_2): $(ECO_DB_1) $(ECO_STAMPS)/place.sha256
	$(call eco_stage,eco_2_place,ECO_INPUT_DB=$(ECO_DB_1) ECO_DB=$@)
	grep "^scan stitch: chain" $(ECO_LOGS)/eco_2_place.log > $(ECO_CHAIN_REPORT)
	cat $(ECO_CHAIN_REPORT)

# stage 3: local repair of setup, hold and design rules at both corners
$(ECO_STAMPS)/repair.sha256: FORCE
	$(call stamp,flow/eco_3_repair.tcl flow/eco_changes.tcl $(CONSTRAINTS),$(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_DB_3): $(ECO_DB_2) $(ECO_STAMPS)/repair.sha256
	$(call eco_stage,eco_3_repair,ECO_INPUT_DB=$(ECO_DB_2) ECO_DB=$@ SDC_FILE=$(SYNTH_SDC))

# stage 4: incremental global and detailed routing, antennas and fill
$(ECO_STAMPS)/route.sha256: FORCE
	$(call stamp,flow/eco_4_route.tcl flow/eco_changes.tcl,$(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_DB_4): $(ECO_DB_3) $(ECO_STAMPS)/route.sha256
	$(call eco_stage,eco_4_route,ECO_INPUT_DB=$(ECO_DB_3) ECO_DB=$@ FILL_CELLS='$(ECO_FILL_CELLS)' \
	  SDC_FILE=$(SYNTH_SDC) ECO_SDC=$(ECO_WORK)/eco_4_route.sdc)
	test -f $(ECO_REPORTS)/eco_route_drc.rpt || { echo "FAIL eco route: no violation report"; exit 1; }
	test ! -s $(ECO_REPORTS)/eco_route_drc.rpt \
	  || { echo "FAIL eco route: violations in $(ECO_REPORTS)/eco_route_drc.rpt"; exit 1; }

# the final steps of the stock flow, from the edited database as its fill result, in the ECO's own flow build
$(ECO_STAMPS)/final.sha256: FORCE
	$(call stamp,$(FINAL_INPUTS),$(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_FINAL_DB): $(ECO_DB_4) $(ECO_STAMPS)/final.sha256
	cp $(ECO_DB_4) $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_WORK)/eco_4_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call ECO_TIME,eco_finish) $(MAKE) --no-print-directory eco-stock-finish FLOW_BUILD=$(ECO_FLOW_BUILD) \
	  THREADS=$(ECO_THREADS) > $(ECO_LOGS)/eco_finish.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_finish.log; exit 1; }
	DATABASE=$@ PARASITICS=$(ECO_RESULTS)/6_final.spef $(REPORT_STAGE) > $(ECO_REPORTS)/6_final_corners.rpt
	grep $(STAGE_FIGURES) $(ECO_REPORTS)/6_final_corners.rpt

# Called with FLOW_BUILD set to the ECO's flow build, so that $(FLOW) and the bank abstract serve it. The stock
# do-finish would make 6_1_fill.odb anew from a 5_route.odb, so its report step runs alone, and the constraints are
# copied as its copy steps do.
.PHONY: eco-stock-finish
eco-stock-finish: $(BANK_LEF)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(FLOW) do-6_report elapsed do-gds

# the time of each stage, of its last run
eco: $(ECO_FINAL_DB) $(ECO_DESIGN_JSON)
	@for stage in $(ECO_STAGES); do printf '%-14s %s\n' $$stage "$$(tail -n 1 $(ECO_REPORTS)/$$stage.time)"; done \
	  | tee $(ECO_REPORTS)/eco_times.txt

# checks of the ECO layout: changes against the start by name, timing in both modes and equivalence; the scan shift
# and the other own checks run with LAYOUT=eco
START_DEF = $(START_DIR)6_final.def
ECO_CHECKS := $(ECO_BUILD)/checks

eco-report: $(ECO_FINAL_DB)
	python3 scripts/eco_report.py --start $(START_DEF) --final $(ECO_RESULTS)/6_final.def \
	  --output $(ECO_REPORTS)/eco_changes.txt
	python3 scripts/hold_buffer_report.py --netlist $(ECO_RESULTS)/6_final.v --lef $(PLATFORM_DIR)/lef \
	  --lef $(ECO_FLOW_BUILD)/lef/fakeram_256x128.lef $(HOLD_BUFFER_LIMITS)

# func from the final step's report, shift hold and setup of the start and the ECO layout with each one's SPEF
eco-timing: $(ECO_FINAL_DB)
	mkdir -p $(ECO_CHECKS)
	grep "^corner\|^worst slack" $(ECO_REPORTS)/6_final_corners.rpt
	DATABASE=$(START_DB) PARASITICS=$(START_DIR)6_final.spef SDC_FILE=constraints/mxc_shift.sdc $(LAYOUT_ENV) \
	  $(LAYOUT_CMD) flow/report_stage.tcl > $(ECO_CHECKS)/start_shift.rpt
	DATABASE=$(ECO_FINAL_DB) PARASITICS=$(ECO_RESULTS)/6_final.spef SDC_FILE=constraints/mxc_shift.sdc $(LAYOUT_ENV) \
	  $(LAYOUT_CMD) flow/report_stage.tcl > $(ECO_CHECKS)/eco_shift.rpt
	for rpt in start_shift eco_shift; do echo $$rpt; grep "^corner\|^worst slack" $(ECO_CHECKS)/$$rpt.rpt; done

# the ECO netlist against the patched RTL, run from the patched tree with its own design.json and synthesis stages
eco-equivalence: $(ECO_FINAL_DB)
	mkdir -p $(ECO_CHECKS)
	DATABASE=$(ECO_FINAL_DB) NETLIST_OUT=$(ECO_CHECKS)/6_final.v $(LAYOUT_CMD) flow/write_netlist.tcl
	cd $(ECO_TREE) && $(EQUIV_CMD) --design design.json --netlist $(abspath $(ECO_CHECKS))/6_final.v \
	  --work $(abspath $(ECO_CHECKS))/equivalence --stages $(ECO_FLOW_BUILD)/synth/stages \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM --remove-port scan_out --constant scan_en=0 --constant scan_mode=0 \
	  --threads $(THREADS)
