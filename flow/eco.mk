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
ECO_THREADS = $(FLOW_THREADS)

# the tree that the patches apply to; the layout's own build folders and records stay out of it
ECO_TREE_DIRS := constraints design.json doc flow Makefile model rtl scripts signoff sim tb tests tools
ECO_TREE_FILES = $(shell find $(ECO_TREE_DIRS) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

.PHONY: eco-tree eco-synth eco eco-report eco-report-bad eco-equivalence eco-equivalence-bad eco-timing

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
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth FLOW_BUILD=$(ECO_FLOW_BUILD)

# metal-only stages on the start's final database: the spares connected by the change's table, then the changed
# nets routed again, each in one router session with its database saved. No change is open, so a change names its
# table, and the spare input that its failing equivalence copy moves, on make's command line or here.
ECO_CONNECTIONS ?=
ECO_BAD_PIN ?=
eco_open = $(if $(ECO_CONNECTIONS),,$(error no change is open: name its connection table as ECO_CONNECTIONS))
flow_setting = $(strip $(shell sed -n 's/^export $(1) = //p' flow/config.mk))
ECO_LAYOUT = $(LAYOUT_EXE) -no_init -exit -threads $(ECO_THREADS)
ECO_SETTINGS = $(ECO_THREADS) $(abspath $(START_DB)) \
  $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(call flow_setting,$(name)))
ECO_ENV = ECO_WORK=$(ECO_WORK) ECO_REPORTS=$(ECO_REPORTS) MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER)
ECO_TIME = /usr/bin/time -f '%e s elapsed, %M KB peak' -o $(ECO_REPORTS)/$(1).time
ECO_STAGES := eco_1_connect eco_2_route eco_finish

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_WORK) $(ECO_RESULTS)
	$(call ECO_TIME,$(1)) env $(ECO_ENV) $(2) $(ECO_LAYOUT) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
	@! grep -n "^Error\|^\[ERROR" $(ECO_LOGS)/$(1).log
	grep "^eco " $(ECO_LOGS)/$(1).log | tail -24
endef

ECO_DB_1 := $(ECO_RESULTS)/eco_1_connect.odb
ECO_DB_2 := $(ECO_RESULTS)/eco_2_route.odb
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
ECO_CHAIN_REPORT := $(ECO_WORK)/scan_hops.txt

# stage 1: each new gate and flip-flop on the nearest free spare of its kind, and the new flip-flops in the chains
$(ECO_STAMPS)/connect.sha256: FORCE
	$(call stamp,$(START_DB) flow/eco_spare_procs.tcl flow/eco_1_connect.tcl $(ECO_CONNECTIONS),\
	  $(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_DB_1): $(START_DB) $(ECO_STAMPS)/connect.sha256
	$(eco_open)
	$(call eco_stage,eco_1_connect,ECO_START_DB=$(START_DB) ECO_CONNECTIONS=$(ECO_CONNECTIONS) ECO_DB=$@)

# stage 2: the changed nets unwired and routed again, incrementally; no cell is placed, moved or added
$(ECO_STAMPS)/route.sha256: FORCE
	$(call stamp,flow/eco_2_route.tcl,$(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_DB_2): $(ECO_DB_1) $(ECO_STAMPS)/route.sha256
	$(call eco_stage,eco_2_route,ECO_INPUT_DB=$(ECO_DB_1) ECO_DB=$@)
	test -f $(ECO_REPORTS)/eco_route_drc.rpt || { echo "FAIL eco route: no violation report"; exit 1; }
	test ! -s $(ECO_REPORTS)/eco_route_drc.rpt \
	  || { echo "FAIL eco route: violations in $(ECO_REPORTS)/eco_route_drc.rpt"; exit 1; }

# the final steps of the stock flow, from the routed change as its fill result and with the start's constraints, in
# the change's own flow build
$(ECO_STAMPS)/final.sha256: FORCE
	$(call stamp,$(FINAL_INPUTS),$(ECO_SETTINGS),$(LAYOUT_VERSION))

$(ECO_FINAL_DB): $(ECO_DB_2) $(ECO_STAMPS)/final.sha256
	cp $(ECO_DB_2) $(ECO_RESULTS)/6_1_fill.odb
	cp $(START_DIR)6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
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

# the changed layout, with the patched copy's design description and synthesized netlist that its sign-off reads,
# and the time of each stage, of its last run
eco: $(ECO_FINAL_DB) $(ECO_DESIGN_JSON) eco-synth
	@for stage in $(ECO_STAGES); do printf '%-14s %s\n' $$stage "$$(tail -n 1 $(ECO_REPORTS)/$$stage.time)"; done \
	  | tee $(ECO_REPORTS)/eco_times.txt

# checks of the ECO layout: changes against the start by name, timing in both modes and equivalence; the scan shift
# and the other own checks run with LAYOUT=eco
START_DEF = $(START_DIR)6_final.def
ECO_CHECKS := $(ECO_BUILD)/checks

eco-report: $(ECO_FINAL_DB)
	python3 scripts/eco_report.py --start $(START_DEF) --final $(ECO_RESULTS)/6_final.def \
	  --output $(ECO_REPORTS)/eco_changes.txt --max-rerouted 0.48 --metal-only
	python3 scripts/hold_buffer_report.py --netlist $(ECO_RESULTS)/6_final.v --lef $(PLATFORM_DIR)/lef \
	  --lef $(ECO_FLOW_BUILD)/lef/fakeram_256x128.lef $(HOLD_BUFFER_LIMITS)

# the same report on a copy of the changed DEF with one free spare moved by one site, which must fail
eco-report-bad: $(ECO_FINAL_DB)
	mkdir -p $(ECO_CHECKS)
	python3 scripts/def_move_cell.py --def $(ECO_RESULTS)/6_final.def --component spare_45_inv1 --dx 54 \
	  --output $(ECO_CHECKS)/6_final_moved.def
	if python3 scripts/eco_report.py --start $(START_DEF) --final $(ECO_CHECKS)/6_final_moved.def \
	    --output $(ECO_CHECKS)/eco_changes_moved.txt --max-rerouted 0.48 --metal-only > $(ECO_CHECKS)/eco_report_bad.log; \
	then echo "FAIL eco report: a moved cell passed"; exit 1; fi
	grep -q "^FAIL eco report: a metal-only change" $(ECO_CHECKS)/eco_report_bad.log \
	  || { echo "FAIL eco report: the moved cell failed for another reason"; cat $(ECO_CHECKS)/eco_report_bad.log; exit 1; }
	echo "eco report: the copy with spare_45_inv1 moved by one site fails, as it must"

# Setup at SS and hold at FF through every input pin that the change connected, in both modes, against the flow's
# hold margin. No cell may be added, so a pin under the margin needs a spare buffer in the change's table.
eco-timing: $(ECO_FINAL_DB)
	mkdir -p $(ECO_CHECKS)
	status=0; for mode in func shift; do \
	  DATABASE=$(ECO_FINAL_DB) PARASITICS=$(ECO_RESULTS)/6_final.spef SDC_FILE=constraints/mxc_$$mode.sdc \
	    ECO_CONNECTIONS_TABLE=$(ECO_WORK)/connections.txt HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
	    $(LAYOUT_ENV) $(LAYOUT_CMD) flow/eco_timing.tcl > $(ECO_CHECKS)/eco_timing_$$mode.log 2>&1 || status=1; \
	  grep "^eco timing" $(ECO_CHECKS)/eco_timing_$$mode.log > $(ECO_CHECKS)/eco_timing_$$mode.txt || status=1; \
	  tail -n 1 $(ECO_CHECKS)/eco_timing_$$mode.txt; \
	  grep -q "^eco timing: 0 pins under the hold margin" $(ECO_CHECKS)/eco_timing_$$mode.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL eco timing: see $(ECO_CHECKS)/eco_timing_*.txt"; fi; exit $$status

# the changed netlist against the patched RTL, run from the patched tree with its own design.json and synthesis
# stages, with scan held off
ECO_EQUIVALENCE = cd $(ECO_TREE) && $(EQUIV_CMD) --design design.json --netlist $(abspath $(1)) \
  --work $(abspath $(2)) --stages $(ECO_FLOW_BUILD)/synth/stages --lib-dir $(PLATFORM_DIR)/lib/NLDM \
  --remove-port scan_out --constant scan_en=0 --constant scan_mode=0 --threads $(THREADS)

# The spare flip-flops take the names of the RTL registers that they stand for in the proof's copy, so that the
# checker pairs them by name, as it pairs every other register. Without the names it found no partner for them and
# gave no answer after 1,200 s.
$(ECO_CHECKS)/6_final.v: $(ECO_FINAL_DB)
	mkdir -p $(ECO_CHECKS)
	DATABASE=$(ECO_FINAL_DB) NETLIST_OUT=$(ECO_CHECKS)/6_final_spares.v $(LAYOUT_CMD) flow/write_netlist.tcl
	python3 scripts/netlist_edit.py --netlist $(ECO_CHECKS)/6_final_spares.v --rename $(ECO_WORK)/registers.txt \
	  --output $@

eco-equivalence: $(ECO_CHECKS)/6_final.v eco-synth
	$(call ECO_EQUIVALENCE,$<,$(ECO_CHECKS)/equivalence)

# the same proof on a copy with one spare input moved onto another net (ECO_BAD_PIN: instance, pin, net), which must
# fail
eco-equivalence-bad: $(ECO_CHECKS)/6_final.v eco-synth
	$(if $(ECO_BAD_PIN),,$(error name the moved spare input as ECO_BAD_PIN))
	python3 scripts/netlist_edit.py --netlist $< --move $(ECO_BAD_PIN) --output $(ECO_CHECKS)/6_final_bad.v
	status=0; ( $(call ECO_EQUIVALENCE,$(ECO_CHECKS)/6_final_bad.v,$(ECO_CHECKS)/equivalence-bad) ) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL eco equivalence: the bad copy ended with $$status, not 1 (not equivalent)"; \
	  exit 1; fi; echo "eco equivalence: the bad copy is not equivalent, as it must be"
