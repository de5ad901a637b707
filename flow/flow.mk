include tools/tools.mk

# The layout that a call builds: the block (LAYOUT=block, the default), or
# the derivative in the 2:1 outline (LAYOUT=2x1), whose settings stand in
# flow/layout_2x1.mk and its flow configuration in flow/config_2x1.mk. Each
# layout has its own build, sign-off output and view folders.
LAYOUT ?= block
ifeq ($(LAYOUT),2x1)
include flow/layout_2x1.mk
else ifneq ($(LAYOUT),block)
$(error LAYOUT is $(LAYOUT), neither block nor 2x1)
endif

BUILD_DIR ?= build/ltm
LAYOUT_CONFIG ?= flow/config.mk
# The core period in ps that the layout is constrained at: the speed grade's.
# It is the constraints' one parameter; the block's grade (889) is judged on
# the same layout by its own sign-off configuration and clock table.
export CORE_PERIOD_PS ?= 800
ZONE_COLS ?= 32
NUM_CORES ?= 8

# Synthesis is the block's at the speed grade's period, whichever layout
# takes its netlist.
SYNTH_PERIOD_PS = 800
SYNTH_DIR ?= $(BUILD_DIR)/synth
EQUIV_DIR = $(BUILD_DIR)/equiv
RESULTS = $(abspath $(BUILD_DIR))/results
REPORTS = $(abspath $(BUILD_DIR))/reports
LOGS = $(abspath $(BUILD_DIR))/logs
OBJECTS = $(abspath $(BUILD_DIR))/objects

# The platform sets its own list of barred cells, so this one goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# The synthesized netlist is copied in as the flow's own, and -o keeps the
# flow from making it again on every call.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	WORK_HOME=$(abspath $(BUILD_DIR)) \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) LOG_DIR=$(LOGS) OBJECTS_DIR=$(OBJECTS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR))/ltm.v \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

RTL_FILES = $(shell cat rtl/files.f 2>/dev/null)

.PHONY: synth floorplan place cts grt route final flow-ci floorplan-check picture picture-routed equiv clean-layout

# synthesis
$(SYNTH_DIR)/ltm.v: $(RTL_FILES) rtl/files.f constraints/func.sdc tools/synth.tcl flow/flow.mk
	mkdir -p $(SYNTH_DIR)
	CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH_CMD) $(SYNTH_DIR) $(ZONE_COLS) rtl/files.f constraints/func.sdc > $(SYNTH_DIR).log 2>&1 || (tail -20 $(SYNTH_DIR).log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR).log

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/ltm.v
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

synth: $(RESULTS)/1_2_yosys.v
	$(ORFS) synth

# The flow does not follow its hooks, so a change of a hook or setting
# starts the layout again from the floorplan.
$(RESULTS)/settings.stamp: $(wildcard flow/*.tcl) flow/config.mk $(LAYOUT_CONFIG) $(wildcard flow/layout_*.mk) flow/flow.mk constraints/func.sdc
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/2_1_floorplan.odb
	touch $@

# floorplan, macros, taps and power grid
floorplan: synth $(RESULTS)/settings.stamp
	$(ORFS) floorplan

# placement to detailed placement, with the DEF for the early sign-off
place: floorplan
	$(ORFS) place
	LAYOUT_DESIGN=$(RESULTS)/3_place.odb LAYOUT_SDC=constraints/func.sdc LAYOUT_DEF=$(BUILD_DIR)/placed.def \
		LAYOUT_REPORT=$(REPORTS)/place_timing.rpt $(LAYOUT_CMD) flow/report_place.tcl

# clock trees with timing repair
cts: place
	$(ORFS) cts

# global route alone, where a trial layout is judged before detailed routing
grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

# global route with repair, detailed route and fill cells, then the ECO stage
route: cts
	$(ORFS) route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

# ECO stage on the routed database
# Each round sees one mode at one corner, as the sign-off does, with the
# sign-off's extraction of the routed wires: hold at FF in both modes, hold
# at SS where port budgets can still miss, then setup at SS. Only ends that
# miss the hold margin get buffers. Check rounds at FF in both modes follow:
# the later rounds add cells and reroute neighbours of ends that the FF
# rounds repaired, and nothing timed func FF again (run grade_2: +5.1 ps
# after its round, +0.4 ps in the sign-off). A check round that finds an end
# under the margin repairs it, and the checks run again, up to
# ECO_CHECK_PASSES times; a last pass that still repairs fails the stage.
# The last round's database becomes the flow's routed result, and
# reports/eco.rpt lists what each round found and changed.
ECO_ROUNDS = func:FF:hold shift:FF:hold func:SS:hold shift:SS:hold func:SS:setup shift:SS:setup
ECO_CHECKS = func:FF:check shift:FF:check
ECO_CHECK_PASSES ?= 3
ECO_WORK = $(abspath $(BUILD_DIR))/eco
# margins of the ECO's own repair: hold in ps, slew and capacitance in
# percent of their limits. Hold is the aim at FF (+3 ps) and, per class, the
# difference between the ECO's figure and the sign-off's at the worst FF ends
# of either mode, rounded up to 0.1 ps (run eco_signoff_1 and the release's
# run record): 0.1 ps for most ends, 0.7 ps at crossings among the
# synchronous clocks, 1.0 ps at macro inputs, 1.2 ps behind the pixel inputs
# and 1.7 ps behind the scan inputs in shift. The last four go on as hold
# uncertainty above the constraints' 8 ps; setup keeps the constraints' 27 ps.
ECO_HOLD_MARGIN ?= 3.1
ECO_DESIGN_MARGIN ?= 10
ECO_MACRO_SETUP_UNCERTAINTY ?= 27
ECO_MACRO_HOLD_UNCERTAINTY ?= 8.9
ECO_CROSSING_HOLD_UNCERTAINTY ?= 8.6
ECO_PORT_HOLD_UNCERTAINTY ?= 9.1
ECO_SCAN_PORT_HOLD_UNCERTAINTY ?= 9.6
# the extraction runs in OpenROAD, as the sign-off's does
ECO_EXTRACT_CMD = $(OPEN_LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

ECO_ENV = ECO_REPORT=$(REPORTS)/eco.rpt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_DESIGN_MARGIN=$(ECO_DESIGN_MARGIN) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	ECO_MACRO_SETUP_UNCERTAINTY=$(ECO_MACRO_SETUP_UNCERTAINTY) ECO_MACRO_HOLD_UNCERTAINTY=$(ECO_MACRO_HOLD_UNCERTAINTY) \
	ECO_CROSSING_HOLD_UNCERTAINTY=$(ECO_CROSSING_HOLD_UNCERTAINTY) ECO_PORT_HOLD_UNCERTAINTY=$(ECO_PORT_HOLD_UNCERTAINTY) \
	ECO_SCAN_PORT_HOLD_UNCERTAINTY=$(ECO_SCAN_PORT_HOLD_UNCERTAINTY) EXTRACT_CMD="$(ECO_EXTRACT_CMD)"

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb flow/flow.mk flow/eco.tcl flow/eco_extract.tcl flow/extract.tcl \
		flow/liberty.tcl flow/setrc.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/eco.rpt
	input=$(RESULTS)/5_3_fillcell.odb; round=1; \
	run_round() { \
		mode=$${1%%:*}; rest=$${1#*:}; corner=$${rest%%:*}; repair=$${rest#*:}; \
		$(ECO_ENV) ECO_INPUT=$$input ECO_OUTPUT=$(ECO_WORK)/round_$$round.odb ECO_MODE=$$mode ECO_CORNER=$$corner \
		ECO_REPAIR=$$repair ECO_SDC=constraints/$$mode.sdc ECO_WORK=$(ECO_WORK)/round_$$round \
			$(LAYOUT_CMD) flow/eco.tcl > $(LOGS)/5_4_eco_$$round.log 2>&1 \
			|| { tail -20 $(LOGS)/5_4_eco_$$round.log; echo "ECO round $$round ($$1) failed"; return 1; }; \
		grep "^eco:" $(LOGS)/5_4_eco_$$round.log; \
		last_log=$(LOGS)/5_4_eco_$$round.log; \
		input=$(ECO_WORK)/round_$$round.odb; round=$$((round + 1)); \
	}; \
	for entry in $(ECO_ROUNDS); do run_round $$entry || exit 1; done; \
	pass=1; while :; do \
		repaired=0; \
		for entry in $(ECO_CHECKS); do \
			run_round $$entry || exit 1; \
			grep -q "^eco: check clean" $$last_log || repaired=1; \
		done; \
		[ $$repaired = 0 ] && break; \
		[ $$pass -ge $(ECO_CHECK_PASSES) ] && { echo "ECO checks still repairing after $$pass passes"; exit 1; }; \
		pass=$$((pass + 1)); \
	done; \
	echo "eco: checks clean after $$pass passes"; \
	cp $$input $@
	cp $@ $(RESULTS)/5_route.odb

# final database and DEF, extraction and the merged GDS
final: route
	$(ORFS) finish

# Each layout is held to its released DEFs: the placed DEF on every
# landing, the final DEF in the sign-off run. Both layouts' are release
# 1.9's (run layout_19; the derivative's in flow/layout_2x1.mk).
LAYOUT_TITLE ?= block
LAYOUT_RELEASE ?= release 1.9
PLACED_SHA256 ?= 69f82e5be22de4b4f3e541b51c848a7946d336c01c9aa6566af802b8fc75d9c9
FINAL_SHA256 ?= daf3d5010729e7738894ee891872c26c9f8379211c57cb65a870c789d3d66cd1
PLACED_CHECK_DEF ?= $(BUILD_DIR)/placed.def
FINAL_CHECK_DEF ?= $(BUILD_DIR)/results/6_final.def
.PHONY: placed-check final-check placed-check-fault
placed-check:
	@echo "$(PLACED_SHA256)  $(PLACED_CHECK_DEF)" | sha256sum --check --quiet - \
		&& echo "$(LAYOUT_TITLE) placed check: the placed DEF is $(LAYOUT_RELEASE)'s ($(PLACED_SHA256))" \
		|| { echo "FAIL $(LAYOUT_TITLE) placed check: $(PLACED_CHECK_DEF) is not $(LAYOUT_RELEASE)'s placed DEF"; exit 1; }
final-check:
	@echo "$(FINAL_SHA256)  $(FINAL_CHECK_DEF)" | sha256sum --check --quiet - \
		&& echo "$(LAYOUT_TITLE) final check: the final DEF is $(LAYOUT_RELEASE)'s ($(FINAL_SHA256))" \
		|| { echo "FAIL $(LAYOUT_TITLE) final check: $(FINAL_CHECK_DEF) is not $(LAYOUT_RELEASE)'s final DEF"; exit 1; }

# the placed check on a copy with one cell moved by one site, which it must fail
PLACED_FAULT_DIR = $(abspath $(BUILD_DIR))/checks/placed_fault
placed-check-fault:
	mkdir -p $(PLACED_FAULT_DIR)
	awk 'BEGIN { moved = 0 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !moved && match($$0, /\+ PLACED \( [0-9]+ /) { \
			split(substr($$0, RSTART, RLENGTH), word, " "); x = word[4]; \
			sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( " (x + 54) " "); moved = 1; print "moved: " $$0 > "/dev/stderr" } \
		{ print } END { if (!moved) exit 1 }' $(BUILD_DIR)/placed.def > $(PLACED_FAULT_DIR)/moved.def \
		|| { echo "FAIL $(LAYOUT_TITLE) placed check fault: no placed cell to move"; exit 1; }
	if $(MAKE) --no-print-directory placed-check PLACED_CHECK_DEF=$(PLACED_FAULT_DIR)/moved.def; then \
		echo "FAIL $(LAYOUT_TITLE) placed check fault: the check passed a DEF with a moved cell"; exit 1; fi
	echo "$(LAYOUT_TITLE) placed check fault: the check fails on a DEF with one cell moved by one site"

# metal-only change on the routed database of the base
# The patch (METAL_PATCH) names the spare pins and nets to join. The change's
# layout gets a folder of its own, build/eco/NAME/layout, where the flow's last
# step writes the final database, DEF, netlist, parasitics and GDS; the stage
# clears only that folder, so the change's source copy beside it stays. With
# METAL_BASE_SHA256 the base's final DEF must match the released one first.
# Whether a cell was added, removed, resized or moved is judged by the
# sign-off's frozen check.
METAL_NAME ?=
METAL_PATCH ?=
# The metal-only changes made so far (doc/spares.rst) took release 1.7's
# final DEF (run hold_17) as their base, and they run at commit 976781a,
# the last that builds that layout.
METAL_BASE_SHA256 ?= d2ccb24ba5583ac9b3fc6decff72542883ccd849a5e3a8d2f9e4092174ab03cc
METAL_BUILD = build/eco/$(METAL_NAME)/layout

.PHONY: eco-metal eco-metal-finish
eco-metal:
	@test -n "$(METAL_NAME)" -a -f "$(METAL_PATCH)" || { echo "eco-metal needs METAL_NAME and a METAL_PATCH file"; exit 1; }
	@if [ -n "$(METAL_BASE_SHA256)" ]; then echo "$(METAL_BASE_SHA256)  $(RESULTS)/6_final.def" | sha256sum --check --quiet - \
		|| { echo "FAIL the base's final DEF is not the released one"; exit 1; }; fi
	rm -rf $(METAL_BUILD) && mkdir -p $(METAL_BUILD)/results $(METAL_BUILD)/logs $(METAL_BUILD)/reports $(METAL_BUILD)/work
	cp $(METAL_PATCH) $(METAL_BUILD)/patch.txt
	ECO_BASE=$(RESULTS)/6_final.odb ECO_PATCH=$(abspath $(METAL_BUILD))/patch.txt ECO_WORK=$(abspath $(METAL_BUILD))/work \
		ECO_OUTPUT=$(abspath $(METAL_BUILD))/results/6_1_fill.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		ROUTE_CHECK_HOOK=$(abspath $(ROUTE_CHECK_HOOK)) \
		$(LAYOUT_CMD) flow/eco_metal.tcl > $(METAL_BUILD)/logs/6_0_eco_metal.log 2>&1 \
		|| { tail -20 $(METAL_BUILD)/logs/6_0_eco_metal.log; echo "metal-only change failed"; exit 1; }
	grep "^eco metal:" $(METAL_BUILD)/logs/6_0_eco_metal.log
	cp $(RESULTS)/6_final.sdc $(METAL_BUILD)/results/6_1_fill.sdc
	$(MAKE) --no-print-directory BUILD_DIR=$(METAL_BUILD) eco-metal-finish

eco-metal-finish:
	$(ORFS) do-6_report do-gds

# continuous integration: synthesis, floorplan and global placement
flow-ci: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	LAYOUT_DESIGN=$(RESULTS)/3_3_place_gp.odb LAYOUT_SDC=constraints/func.sdc LAYOUT_LOGS=$(LOGS) \
		$(LAYOUT_CMD) flow/ci_check.tcl

# floorplan and scan targets on the placed design
floorplan-check:
	LAYOUT_DESIGN=$(RESULTS)/3_place.odb LAYOUT_CONFIG=$(LAYOUT_CONFIG) $(LAYOUT_CMD) flow/check_floorplan.tcl
	LAYOUT_DESIGN=$(RESULTS)/3_place.odb $(LAYOUT_CMD) flow/check_scan.tcl

# The floorplan check on a copy with one curve macro turned half round,
# which it must fail on that macro's orientation.
FLOORPLAN_FAULT_MACRO ?= u_curve/u_bank0_0/u_macro
FLOORPLAN_FAULT_DIR = $(abspath $(BUILD_DIR))/checks/floorplan_fault
.PHONY: floorplan-check-fault
floorplan-check-fault:
	rm -rf $(FLOORPLAN_FAULT_DIR) && mkdir -p $(FLOORPLAN_FAULT_DIR)
	LAYOUT_DESIGN=$(RESULTS)/3_place.odb FAULT_MACRO=$(FLOORPLAN_FAULT_MACRO) FAULT_DESIGN=$(FLOORPLAN_FAULT_DIR)/turned.odb \
		$(LAYOUT_CMD) flow/floorplan_fault.tcl > $(FLOORPLAN_FAULT_DIR)/fault.log 2>&1 \
		|| { tail -5 $(FLOORPLAN_FAULT_DIR)/fault.log; echo "FAIL floorplan fault: no turned copy"; exit 1; }
	grep "^floorplan fault:" $(FLOORPLAN_FAULT_DIR)/fault.log
	LAYOUT_DESIGN=$(FLOORPLAN_FAULT_DIR)/turned.odb LAYOUT_CONFIG=$(LAYOUT_CONFIG) $(LAYOUT_CMD) flow/check_floorplan.tcl \
		> $(FLOORPLAN_FAULT_DIR)/check.log 2>&1; status=$$?; \
		grep -E "^(FAIL|floorplan check)" $(FLOORPLAN_FAULT_DIR)/check.log; \
		if [ $$status -eq 0 ]; then echo "FAIL floorplan fault: the check passed the turned macro"; exit 1; fi; \
		grep -q "^FAIL $(FLOORPLAN_FAULT_MACRO) is [A-Z0-9]*, not " $(FLOORPLAN_FAULT_DIR)/check.log \
			|| { echo "FAIL floorplan fault: the check failed, but not on the orientation of $(FLOORPLAN_FAULT_MACRO)"; exit 1; }; \
		echo "floorplan fault: the check fails on the turned $(FLOORPLAN_FAULT_MACRO)"

# the layout pictures' folder: the block's doc/, the derivative's doc/ltm_2x1
PICTURE_DIR ?= doc
picture:
	LAYOUT_DESIGN=$(BUILD_DIR)/placed.def LAYOUT_IMAGE=$(PICTURE_DIR)/layout_placed.png QT_QPA_PLATFORM=offscreen \
		$(OPEN_LAYOUT_CMD) flow/picture.tcl

picture-routed:
	LAYOUT_DESIGN=$(RESULTS)/6_final.def LAYOUT_IMAGE=$(PICTURE_DIR)/layout_routed.png QT_QPA_PLATFORM=offscreen \
		$(OPEN_LAYOUT_CMD) flow/picture_routed.tcl

clean-layout:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(OBJECTS)

include flow/scan.mk

# the including makefile chooses the default goal
.DEFAULT_GOAL :=
