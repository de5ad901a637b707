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
include flow/eco_change.mk

.DEFAULT_GOAL := all

SIM_MODELS = sim/kit_cells.v sim/fakeram7_64x256.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v

.PHONY: all model model-check bench divider-phase known-outputs ci signoff signoff-early clean

# every result from the committed files: layout, views, sign-off and own checks
all: signoff

# reference model and generated cases
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

# testbench and mutants under the sign-off command
bench:
	$(SIGNOFF) run signoff/ltm.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# constraints and taps of the placed design
signoff-early:
	$(SIGNOFF) run signoff/ltm.toml --early build/ltm/placed.def -j $(SIGNOFF_CORES) --out build/signoff/early

# every landing: bench with mutants and coverage, the flow to placement with
# its checks, equivalence and scan shift of the placed netlist, the early
# sign-off, and the spare mapping and spare check on the placed layout
ci:
	$(SIGNOFF) run signoff/ltm.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci
	$(MAKE) flow-ci
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) equiv
	$(MAKE) scan-shift
	$(MAKE) signoff-early
	$(MAKE) divider-phase
	$(MAKE) known-outputs
	$(MAKE) gate-enable-proof
	$(MAKE) gate-enable-proof-fault
	$(MAKE) curve-kept-proof
	$(MAKE) curve-kept-proof-fault
	$(MAKE) spare-map-sim
	$(MAKE) spares-check SPARES_DEF=$(BUILD_DIR)/placed.def
	$(MAKE) spares-check-fault SPARES_DEF=$(BUILD_DIR)/placed.def

# From a clean checkout to GDS and the hand-off views, then the sign-off
# command and the project's own scripts, first on the base and then on the
# metal-only change of the slew filter's rising step. Every step runs even
# after a failure, and the target fails if any step failed. The clock table
# reads the sign-off's parasitics.
signoff:
	$(MAKE) final
	$(MAKE) handoff
	status=0; \
	$(SIGNOFF) run signoff/ltm.toml -j 8 --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) hold-causes || status=1; \
	$(MAKE) liberty-check || status=1; \
	$(MAKE) scan-shift SCAN_DESIGN=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) known-outputs || status=1; \
	$(MAKE) divider-phase || status=1; \
	$(MAKE) spare-map-sim || status=1; \
	$(MAKE) spares-check || status=1; \
	$(MAKE) spares-check-fault || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# requirement 11: divided clocks in phase after reset and after shift
divider-phase:
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f tests/divider_phase_tb.sv --top divider_phase_tb

# four-state: control outputs known after reset, pixels known before any solve
known-outputs:
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f tests/known_outputs_tb.sv --top known_outputs_tb

clean:
	rm -rf build/*
