PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

include tools/sim.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include formal/formal.mk
include flow/shares.mk
include flow/spares.mk
include flow/spares_check.mk

.DEFAULT_GOAL := all

SIM_MODELS = sim/kit_cells.v sim/fakeram7_64x256.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v

.PHONY: all model model-check bench divider-phase known-outputs presetn-enables zone-cols-24 ci signoff signoff-early clean

# every result from the committed files: layout, views, sign-off and own checks
all: signoff

# reference model and generated cases
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# testbench and mutants under the sign-off command, at both grades
bench: grade-design-check
	$(SIGNOFF) run signoff/ltm_1250.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench_1250
	$(SIGNOFF) run signoff/ltm.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# the speed grade's design file is the block's with clk_core at 0.800 ns
GRADE_DESIGN = designs/ltm_1250.json
.PHONY: grade-design grade-design-check
grade-design:
	$(PYTHON) flow/grade_design.py design.json 0.800 $(GRADE_DESIGN)
grade-design-check:
	$(PYTHON) flow/grade_design.py design.json 0.800 $(GRADE_DESIGN) --check

# the derivative's design file is the block's with its flow configuration
DERIVATIVE_DESIGN = designs/ltm_2x1.json
.PHONY: derivative-design derivative-design-check
derivative-design:
	$(PYTHON) flow/grade_design.py design.json 0.889 $(DERIVATIVE_DESIGN) --flow-config flow/config_2x1.mk
derivative-design-check:
	$(PYTHON) flow/grade_design.py design.json 0.889 $(DERIVATIVE_DESIGN) --flow-config flow/config_2x1.mk --check

# constraints and taps of the placed design, at the speed grade it is laid out for
signoff-early:
	$(SIGNOFF) run signoff/ltm_1250.toml --early build/ltm/placed.def -j $(SIGNOFF_CORES) --out build/signoff/early

# every landing: the speed grade's and the derivative's design files, bench
# at both grades with mutants and coverage at the speed grade, the flow to
# placement with its checks (the placed DEF against release 1.9's and its
# fault run, the floorplan check and its fault run), equivalence and scan
# shift of the placed netlist, the early sign-off, the own simulations and
# proofs, the spare mapping and
# spare check on the placed layout, and the derivative placed with its
# checks (the placed DEF against release 1.9's and its fault run, the
# floorplan check, the path classes and their fault runs, the netlist
# comparison) and early sign-off
ci:
	$(MAKE) grade-design-check
	$(MAKE) derivative-design-check
	$(SIGNOFF) run signoff/ltm_1250.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_1250
	$(SIGNOFF) run signoff/ltm.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) place
	$(MAKE) block-placed-check
	$(MAKE) placed-check-fault
	$(MAKE) floorplan-check
	$(MAKE) floorplan-check-fault
	$(MAKE) path-classes
	$(MAKE) path-classes-fault
	$(MAKE) equiv
	$(MAKE) scan-shift
	$(MAKE) signoff-early
	$(MAKE) divider-phase
	$(MAKE) known-outputs
	$(MAKE) presetn-enables
	$(MAKE) zone-cols-24
	$(MAKE) gate-enable-proof
	$(MAKE) gate-enable-proof-fault
	$(MAKE) curve-kept-proof
	$(MAKE) curve-kept-proof-fault
	$(MAKE) spare-map-sim
	$(MAKE) spares-check SPARES_DEF=$(BUILD_DIR)/placed.def
	$(MAKE) spares-check-fault SPARES_DEF=$(BUILD_DIR)/placed.def
	$(MAKE) place-2x1
	$(MAKE) placed-check-2x1
	$(MAKE) placed-check-fault-2x1
	$(MAKE) netlist-check
	$(MAKE) floorplan-check-2x1
	$(MAKE) floorplan-check-fault-2x1
	$(LAYOUT_2X1) path-classes
	$(LAYOUT_2X1) path-classes-fault
	$(MAKE) signoff-early-2x1

# From a clean checkout to GDS and the hand-off views, then the sign-off
# command at both grades on the one layout, and the project's own scripts.
# Every step runs even after a failure, and the target fails if any step
# failed. The clock table reads the sign-off's parasitics.
signoff:
	$(MAKE) final
	$(MAKE) handoff
	status=0; \
	$(MAKE) block-final-check || status=1; \
	$(SIGNOFF) run signoff/ltm_1250.toml -j 8 --out $(SIGNOFF_OUT_1250) || status=1; \
	$(SIGNOFF) run signoff/ltm.toml -j 8 --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) hold-causes || status=1; \
	$(MAKE) eco-compare || status=1; \
	$(MAKE) path-classes CLASS_DESIGN=$(RESULTS)/6_final.odb CLASS_SPEF=$(SIGNOFF_OUT_1250)/parasitics/SS.spef \
		CLASS_DIR=$(REPORTS)/path_classes_800 || status=1; \
	$(MAKE) path-classes CORE_PERIOD_PS=889 CLASS_DESIGN=$(RESULTS)/6_final.odb CLASS_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
		CLASS_DIR=$(REPORTS)/path_classes_889 || status=1; \
	$(MAKE) path-classes-fault CORE_PERIOD_PS=889 CLASS_DESIGN=$(RESULTS)/6_final.odb CLASS_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
		CLASS_DIR=$(REPORTS)/path_classes_889 || status=1; \
	$(MAKE) pin-slacks PIN_SLACK_RUN=signoff PIN_SLACK_DOC=$(abspath $(BUILD_DIR))/reports/pin_slacks.rst || status=1; \
	$(MAKE) liberty-check || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) known-outputs || status=1; \
	$(MAKE) divider-phase || status=1; \
	$(MAKE) presetn-enables || status=1; \
	$(MAKE) zone-cols-24 || status=1; \
	$(MAKE) spare-map-sim || status=1; \
	$(MAKE) spares-check || status=1; \
	$(MAKE) spares-check-fault || status=1; \
	$(MAKE) signoff-2x1 || status=1; \
	exit $$status

# The derivative from the block's synthesis to GDS and its hand-off views,
# its sign-off at the block's grade, and the project's own scripts on it.
SIGNOFF_OUT_2X1 = $(abspath build/signoff/final_2x1)
.PHONY: final-2x1 handoff-2x1 signoff-2x1
final-2x1: $(SYNTH_DIR)/ltm.v
	$(LAYOUT_2X1) final
handoff-2x1: final-2x1
	$(LAYOUT_2X1) handoff
signoff-2x1: handoff-2x1
	status=0; \
	$(MAKE) netlist-check || status=1; \
	$(LAYOUT_2X1) final-check || status=1; \
	$(SIGNOFF) run signoff/ltm_2x1.toml -j 8 --out $(SIGNOFF_OUT_2X1) || status=1; \
	$(LAYOUT_2X1) own-checks || status=1; \
	$(LAYOUT_2X1) hold-causes || status=1; \
	$(LAYOUT_2X1) eco-compare || status=1; \
	$(LAYOUT_2X1) path-classes CLASS_DESIGN=$(abspath build/ltm_2x1)/results/6_final.odb CLASS_SPEF=$(SIGNOFF_OUT_2X1)/parasitics/SS.spef \
		CLASS_DIR=$(abspath build/ltm_2x1)/reports/path_classes_889 || status=1; \
	$(LAYOUT_2X1) path-classes-fault CLASS_DESIGN=$(abspath build/ltm_2x1)/results/6_final.odb CLASS_SPEF=$(SIGNOFF_OUT_2X1)/parasitics/SS.spef \
		CLASS_DIR=$(abspath build/ltm_2x1)/reports/path_classes_889 || status=1; \
	$(LAYOUT_2X1) pin-slacks PIN_SLACK_RUN=signoff PIN_SLACK_DOC=$(abspath build/ltm_2x1)/reports/pin_slacks.rst || status=1; \
	$(LAYOUT_2X1) liberty-check || status=1; \
	$(LAYOUT_2X1) scan-shift SCAN_DESIGN=$(abspath build/ltm_2x1)/results/6_final.odb || status=1; \
	$(MAKE) spare-map || status=1; \
	$(LAYOUT_2X1) spares-check || status=1; \
	$(LAYOUT_2X1) spares-check-fault || status=1; \
	exit $$status

# The derivative in the 2:1 outline: the block's synthesis, then the layout
# with LAYOUT=2x1 in its own folders (flow/layout_2x1.mk)
LAYOUT_2X1 = $(MAKE) --no-print-directory LAYOUT=2x1
.PHONY: place-2x1 placed-check-2x1 placed-check-fault-2x1 floorplan-check-2x1 floorplan-check-fault-2x1 signoff-early-2x1 netlist-check
place-2x1: $(SYNTH_DIR)/ltm.v
	$(LAYOUT_2X1) place
placed-check-2x1:
	$(LAYOUT_2X1) placed-check
placed-check-fault-2x1:
	$(LAYOUT_2X1) placed-check-fault
floorplan-check-2x1:
	$(LAYOUT_2X1) floorplan-check
floorplan-check-fault-2x1:
	$(LAYOUT_2X1) floorplan-check-fault
signoff-early-2x1:
	$(SIGNOFF) run signoff/ltm_2x1.toml --early build/ltm_2x1/placed.def -j $(SIGNOFF_CORES) --out build/signoff/early_2x1

# the block's DEF checks under the names that the run records use
.PHONY: block-placed-check block-final-check
block-placed-check: placed-check
block-final-check: final-check

# the derivative's netlist is the block's synthesized netlist
netlist-check:
	@block=$$(sha256sum < build/ltm/results/1_2_yosys.v | cut -d' ' -f1); \
	derivative=$$(sha256sum < build/ltm_2x1/results/1_2_yosys.v | cut -d' ' -f1); \
	echo "netlist check: block $$block, derivative $$derivative"; \
	[ "$$block" = "$$derivative" ] || { echo "FAIL netlist check: the derivative's netlist is not the block's"; exit 1; }

# The README of release 1.8 (commit b6ae4ec) moved to the releases document:
# every figure, checksum, run name and literal of it must stand in the
# README or there. The fault run cuts the open items from a copy of the
# releases document, which the check must fail.
README_KEPT_FROM = b6ae4ec
README_KEPT_DIR = build/checks
.PHONY: readme-kept-check readme-kept-check-fault
readme-kept-check:
	$(PYTHON) flow/readme_kept.py --from-commit $(README_KEPT_FROM) README.rst doc/releases.rst
readme-kept-check-fault:
	mkdir -p $(README_KEPT_DIR)
	awk '/^Open items$$/ { exit } { print }' doc/releases.rst > $(README_KEPT_DIR)/releases_cut.rst
	if $(PYTHON) flow/readme_kept.py --from-commit $(README_KEPT_FROM) README.rst $(README_KEPT_DIR)/releases_cut.rst \
		> $(README_KEPT_DIR)/readme_kept_fault.log 2>&1; then \
		echo "FAIL readme kept fault: the check passed the releases document without its open items"; exit 1; fi
	grep -c "^FAIL readme kept:" $(README_KEPT_DIR)/readme_kept_fault.log
	head -3 $(README_KEPT_DIR)/readme_kept_fault.log
	echo "readme kept fault: the check fails on the releases document without its open items"

# requirement 11: divided clocks in phase after reset and after shift
divider-phase:
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f tests/divider_phase_tb.sv --top divider_phase_tb

# four-state: control outputs known after reset, pixels known before any solve
known-outputs:
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f tests/known_outputs_tb.sv --top known_outputs_tb

# presetn at random points, near clk_core edges and in capture cycles: the
# configuration and snapshot gate enables change only after clk_core rises,
# and the core domains end up with the whole reset configuration
presetn-enables:
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f tests/presetn_enables_tb.sv --top presetn_enables_tb

# zone sums and bright counts at 24 columns, in zones of 32,810 pixels
zone-cols-24:
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f tb/apb_requester.sv tests/zone_cols_24_tb.sv --top zone_cols_24_tb

clean:
	rm -rf build/*
