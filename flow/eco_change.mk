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
