# a change of function on the released base, included by the Makefile
#
# The frozen RTL, testbench and cases stay as they are. The change's RTL and
# test patches are applied to a copy in build/eco/NAME/source, whose own file
# list is synthesized and whose own cases are made from its patched model.
# The metal-only stage then writes the layout to build/eco/NAME/layout.

PYTHON ?= python3
ECO_NAME ?= slew_rise
ECO_PATCH_DIR = eco/$(ECO_NAME)
ECO_DIR = build/eco/$(ECO_NAME)
ECO_SOURCE = $(ECO_DIR)/source
ECO_SYNTH = $(ECO_DIR)/synth
ECO_COPIED = design.json rtl tb tests model sim

.PHONY: eco-source eco-synth

eco-source:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/doc
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	cp doc/spec.rst doc/interface.rst $(ECO_SOURCE)/doc/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$(ECO_PATCH_DIR)/rtl.patch
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$(ECO_PATCH_DIR)/test.patch
	cd $(ECO_SOURCE) && $(PYTHON) model/test_model.py
	rm -rf $(ECO_SOURCE)/tests/cases && cd $(ECO_SOURCE) && $(PYTHON) model/make_cases.py
	$(PYTHON) flow/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/files.f > $(ECO_SOURCE)/files.f
	@echo "eco source: cases that differ from the base's"; \
		diff -rq tests/cases $(ECO_SOURCE)/tests/cases | sed 's|^|  |' || true

# the copy's own file list, with the base's synthesis script and constraints
eco-synth:
	test -f $(ECO_SOURCE)/files.f || { echo "eco-synth needs the copy: make eco-source"; exit 1; }
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(SYNTH_CMD) $(ECO_SYNTH) $(ZONE_COLS) $(ECO_SOURCE)/files.f constraints/func.sdc > $(ECO_SYNTH).log 2>&1 \
		|| (tail -20 $(ECO_SYNTH).log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_SYNTH).log

# The change's new bench run on release 1.4's RTL, with the copy's testbench
# and cases: it must fail there, on the codes of a rising step.
ECO_CASE ?= slew_rise
ECO_CASE_FAILURE ?= strobe of record 1 carries codes 2000 1500 1198, expected 2001 1501 1198
ECO_CASE_LOG = $(ECO_DIR)/case_on_base.log
ECO_CASE_RTL ?= rtl/files.f

.PHONY: eco-case-on-base
eco-case-on-base:
	test -f $(ECO_SOURCE)/files.f || { echo "eco-case-on-base needs the copy: make eco-source"; exit 1; }
	status=0; $(SIM_RUN) $(SIM_MODELS) -f $(ECO_CASE_RTL) $(addprefix $(ECO_SOURCE)/,$(shell grep '^tb/' $(ECO_SOURCE)/tb/files.f)) \
		--top ltm_tb +test=$(ECO_CASE) +cases=$(ECO_SOURCE)/tests/cases > $(ECO_CASE_LOG) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || grep -aq "^BENCH PASS" $(ECO_CASE_LOG); then \
		echo "FAIL eco case: run $(ECO_CASE) passed on the base's RTL"; exit 1; fi; \
	grep -aq "$(ECO_CASE_FAILURE)" $(ECO_CASE_LOG) \
		|| { echo "FAIL eco case: run $(ECO_CASE) failed on the base's RTL, but not on the rising step"; grep -a "ERROR" $(ECO_CASE_LOG) | head -3; exit 1; }; \
	echo "eco case: run $(ECO_CASE) fails on the base's RTL, as it must:"; grep -a "ERROR\|^BENCH" $(ECO_CASE_LOG) | head -1; grep -a "^BENCH" $(ECO_CASE_LOG)

# Join nets: the nets of the rebuilt base that carry the parts of the slew step
# that the change needs, found by simulation of the level registers' cone and
# proved by the equivalence checker. The fault copy gives one candidate the
# function of its neighbour bit, which the proof must refuse.
include tools/joins.mk

ECO_BASE_NETLIST ?= $(RESULTS)/6_final.v
ECO_JOINS = $(ECO_DIR)/joins
ECO_JOIN_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)

.PHONY: eco-joins eco-joins-fault eco-patch level-slack

# Setup slack at SS into the level registers, the quarter-rate path through
# the slew step, on a layout with the parasitics that its sign-off extracted.
LEVEL_DEF ?= $(RESULTS)/6_final.def
LEVEL_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
LEVEL_RESULT ?= $(REPORTS)/level_slack.tsv
level-slack:
	test -f $(LEVEL_SPEF) || { echo "FAIL level slack: no $(LEVEL_SPEF), the sign-off must run first"; exit 1; }
	LAYOUT_DESIGN=$(abspath $(LEVEL_DEF)) LAYOUT_SDC=constraints/func.sdc LEVEL_CORNER=SS LEVEL_SPEF=$(abspath $(LEVEL_SPEF)) \
		LEVEL_WORK=$(abspath $(dir $(LEVEL_RESULT)))/level_slack LEVEL_RESULT=$(abspath $(LEVEL_RESULT)) \
		$(LAYOUT_CMD) flow/level_slack.tcl > $(LEVEL_RESULT:.tsv=.log) 2>&1 \
		|| { tail -5 $(LEVEL_RESULT:.tsv=.log); exit 1; }
	grep "^level slack:" $(LEVEL_RESULT:.tsv=.log)

eco-joins:
	rm -rf $(ECO_JOINS) && mkdir -p $(ECO_JOINS)
	$(PYTHON) flow/join_search.py $(ECO_BASE_NETLIST) $(ECO_JOINS) $(ECO_JOIN_LIBS)
	$(call join_proof,$(ECO_JOINS)/proof)
	$(PYTHON) flow/spare_patch.py pick --candidates $(ECO_JOINS)/candidates.tsv --registers $(ECO_JOINS)/registers.tsv \
		--output $(ECO_JOINS)/joins.tsv

eco-joins-fault:
	test -f $(ECO_JOINS)/proof/out/reference.v || { echo "eco-joins-fault needs make eco-joins"; exit 1; }
	rm -rf $(ECO_JOINS)/fault && mkdir -p $(ECO_JOINS)/fault/out
	cp $(ECO_JOINS)/proof/out/cone.v $(ECO_JOINS)/fault/out/
	sed '0,/= step_r\[0\];/s//= step_r[1];/' $(ECO_JOINS)/proof/out/reference.v > $(ECO_JOINS)/fault/out/reference.v
	! cmp -s $(ECO_JOINS)/proof/out/reference.v $(ECO_JOINS)/fault/out/reference.v
	status=0; $(MAKE) --no-print-directory eco-join-proof-run JOIN_PROOF_DIR=$(ECO_JOINS)/fault || status=$$?; \
		if [ $$status -eq 0 ]; then echo "FAIL join proof fault: the proof passed a wrong function"; exit 1; fi; \
		grep -q "NOT-EQUIVALENT" $(ECO_JOINS)/fault/proof.log \
			|| { echo "FAIL join proof fault: the proof failed, but not as not equivalent"; exit 1; }; \
		echo "join proof fault: the proof refuses step_r[0] taken for step_r[1]"

eco-join-proof-run:
	$(call join_proof,$(JOIN_PROOF_DIR))

# The step's bit 0 of each colour as a module over its join nets, mapped onto
# the spare kinds, and the gates put on the nearest free spares. The patch is
# committed as eco/NAME/metal.patch, and make compares the two.
ECO_MAP = $(ECO_DIR)/map
# At most half of a solver group's 24 logic spares go to the change. With
# whole groups taken, wires between abutting spares in one group could not
# be routed (run slew_rise_1).
ECO_PATCH_ARGS ?= --group-limit 12

eco-patch: eco-joins
	rm -rf $(ECO_MAP) && mkdir -p $(ECO_MAP)
	for colour in r g b; do \
		$(PYTHON) flow/spare_patch.py module --joins $(ECO_JOINS)/joins.tsv --colour $$colour --output $(ECO_MAP)/join_$$colour.v; \
		mkdir -p $(ECO_MAP)/$$colour; \
		$(SPARE_MAP_CMD) $(ECO_MAP)/$$colour $(ECO_MAP)/join_$$colour.v slew_rise_join_$$colour > $(ECO_MAP)/$$colour.log 2>&1 \
			|| { tail -20 $(ECO_MAP)/$$colour.log; exit 1; }; \
	done
	$(PYTHON) flow/spare_patch.py patch --joins $(ECO_JOINS)/joins.tsv \
		--mapped $(foreach colour,r g b,$(colour)=$(ECO_MAP)/$(colour)/slew_rise_join_$(colour).v) \
		--def $(RESULTS)/6_final.def --name $(ECO_NAME) $(ECO_PATCH_ARGS) \
		--output $(ECO_DIR)/metal.patch --report $(ECO_DIR)/spares_used.tsv
	cmp $(ECO_DIR)/metal.patch $(ECO_PATCH_DIR)/metal.patch \
		|| { echo "FAIL the patch made from the base differs from $(ECO_PATCH_DIR)/metal.patch"; exit 1; }
	cmp $(ECO_DIR)/spares_used.tsv doc/spares_$(ECO_NAME).tsv \
		|| { echo "FAIL the spares that the patch takes differ from doc/spares_$(ECO_NAME).tsv"; exit 1; }

# the change's layout, from the rebuilt base of release 1.4 only
ECO_BASE_SHA256 ?= a6820ec7b2a1baadd3e4f2c0b8c365a635dbb340e6ac1ebb2a40a16c5a2338fe

.PHONY: eco-layout
eco-layout:
	$(MAKE) --no-print-directory eco-metal METAL_NAME=$(ECO_NAME) METAL_PATCH=$(ECO_PATCH_DIR)/metal.patch \
		METAL_BASE_SHA256=$(ECO_BASE_SHA256)

# Own checks on the change's layout: clock table against the base's, the
# floorplan, SLVT share, hold buffers and causes, scan shift of its netlist,
# the four-state and divider-phase simulations on the copy's RTL, the spare
# check with the spares that the patch names, the slack into the level
# registers, the nets that changed and the power split.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_NAME)
ECO_CHECKS = $(abspath $(ECO_LAYOUT))/checks
ECO_IN_USE = $(shell awk '$$1 == "connect" && $$2 ~ /^spare_/ { print $$2 }' $(ECO_PATCH_DIR)/metal.patch | sort -u | paste -sd, -)
ECO_CHECK_VARS = CHECK_DEF=$(abspath $(ECO_LAYOUT))/results/6_final.def CHECK_ODB=$(abspath $(ECO_LAYOUT))/results/6_final.odb \
	CHECKS_DIR=$(ECO_CHECKS) CLOCK_SPEF_DIR=$(abspath $(ECO_SIGNOFF_OUT))/parasitics \
	CLOCK_REPORT=$(abspath $(ECO_LAYOUT))/reports/clock_table.rst \
	HOLD_DESIGN=$(abspath $(ECO_LAYOUT))/results/6_final.odb HOLD_REPORT=$(ECO_LAYOUT)/reports/hold_buffers.rpt \
	HOLD_ENDS=$(ECO_LAYOUT)/reports/hold_ends.tsv CAUSES_REPORT=$(ECO_LAYOUT)/reports/hold_causes.rpt

.PHONY: eco-checks eco-spares-check eco-signoff

eco-spares-check:
	$(MAKE) --no-print-directory spares-check spares-check-fault BUILD_DIR=$(ECO_LAYOUT) \
		SPARES_PLACED=$(abspath $(BUILD_DIR))/placed.def SPARES_MAPPING=$(abspath $(BUILD_DIR))/spares/mapping.tsv \
		SPARES_IN_USE=$(ECO_IN_USE)

eco-checks:
	mkdir -p $(ECO_CHECKS) $(ECO_LAYOUT)/reports
	status=0; \
	$(MAKE) --no-print-directory clock-table $(ECO_CHECK_VARS) || status=1; \
	$(PYTHON) flow/clock_compare.py $(CHECKS_DIR)/clock_table $(ECO_CHECKS)/clock_table $(ECO_LAYOUT)/reports/clock_compare.tsv \
		|| status=1; \
	$(MAKE) --no-print-directory outline-check slvt-share $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory hold-causes $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(abspath $(ECO_LAYOUT))/results/6_final.odb \
		SCAN_SIM_DIR=$(ECO_LAYOUT)/scan_shift || status=1; \
	$(SIM_RUN) $(SIM_MODELS) -f $(ECO_SOURCE)/files.f tests/known_outputs_tb.sv --top known_outputs_tb || status=1; \
	$(SIM_RUN) $(SIM_MODELS) -f $(ECO_SOURCE)/files.f tests/divider_phase_tb.sv --top divider_phase_tb || status=1; \
	$(MAKE) --no-print-directory eco-case-on-base || status=1; \
	$(MAKE) --no-print-directory eco-spares-check || status=1; \
	$(MAKE) --no-print-directory level-slack LEVEL_DEF=$(ECO_LAYOUT)/results/6_final.def \
		LEVEL_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef LEVEL_RESULT=$(ECO_LAYOUT)/reports/level_slack.tsv || status=1; \
	$(PYTHON) flow/changed_nets.py $(RESULTS)/6_final.def $(ECO_LAYOUT)/results/6_final.def \
		$(ECO_LAYOUT)/reports/changed_nets.tsv || status=1; \
	$(MAKE) --no-print-directory power-split SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) POWER_IN_USE=$(ECO_IN_USE) || status=1; \
	exit $$status

# The whole change from the rebuilt base: copy, synthesis, joins, patch,
# layout, hand-off views, its sign-off and the own checks.
eco-signoff:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-joins
	$(MAKE) --no-print-directory eco-joins-fault
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory handoff BUILD_DIR=$(ECO_LAYOUT)
	status=0; \
	$(SIGNOFF) run signoff/ltm_$(ECO_NAME).toml -j 8 --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# the change's layout around the solver, with the spares that it took marked
ECO_PICTURE_AREA ?= 14 44 68 94
eco-picture:
	LAYOUT_DESIGN=$(ECO_LAYOUT)/results/6_final.def LAYOUT_IMAGE=doc/layout_$(ECO_NAME).png \
		LAYOUT_MARKED=$(ECO_IN_USE) LAYOUT_AREA="$(ECO_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
		$(OPEN_LAYOUT_CMD) flow/picture_eco.tcl
