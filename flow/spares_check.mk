# spare-cell groups of the final layout, included by the Makefile

SPARES_DEF ?= $(RESULTS)/6_final.def
SPARES_PLACED ?= $(abspath $(BUILD_DIR))/placed.def
SPARES_MAPPING ?= $(abspath $(BUILD_DIR))/spares/mapping.tsv
SPARES_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SPARES_LEFS = $(addprefix $(SPARES_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_64x256.lef fakeram_256x64.lef fakeregfile_128x64.lef)

# spares that a metal-only change has taken, as a comma list
SPARES_IN_USE ?=

SPARES_CHECK = $(PYTHON) flow/check_spares.py --placed $(SPARES_PLACED) --lef $(SPARES_LEFS) --mapping $(SPARES_MAPPING) \
	$(if $(SPARES_IN_USE),--in-use $(SPARES_IN_USE))

# The faulty copies are made by line edits of the final DEF. They hold
# because the DEF writer puts each component on one line and never splits a
# pin of a net across lines.
SPARES_FAULT_DIR ?= $(abspath $(BUILD_DIR))/spares_fault
SPARES_FAULT_GROUP ?= g01
SPARES_FAULT_CELL = spare_$(SPARES_FAULT_GROUP)_nand1

# one spare and its pins gone
SPARES_FAULT_REMOVED = awk -v cell=$(SPARES_FAULT_CELL) '\
	$$1 == "COMPONENTS" { section = "components"; $$2 = $$2 - 1 } \
	$$1 == "NETS" { section = "nets" } \
	section == "components" && $$1 == "-" && $$2 == cell { next } \
	section == "nets" { gsub(" \\( " cell " [^ )]+ \\)", "") } \
	{ print }'

# one NAND2x1 spare swapped to the x2 cell
SPARES_FAULT_RESIZED = awk -v cell=$(SPARES_FAULT_CELL) '\
	$$1 == "-" && $$2 == cell { sub(" NAND2x1_ASAP7_75t_L ", " NAND2x2_ASAP7_75t_L ") } \
	{ print }'

# The whole group is shifted 60 um in x, towards the middle of the die, so
# it stays inside.
SPARES_FAULT_MOVED = awk -v prefix=spare_$(SPARES_FAULT_GROUP)_ '\
	$$1 == "UNITS" { units = $$4 } \
	$$1 == "DIEAREA" { middle = $$7 / 2 } \
	$$1 == "COMPONENTS" { section = "components" } \
	$$1 == "END" && $$2 == "COMPONENTS" { section = "" } \
	section == "components" && $$1 == "-" && index($$2, prefix) == 1 { \
		for (field = 1; field < NF; field++) if ($$field == "(") { \
			$$(field + 1) += ($$(field + 1) < middle ? 60 : -60) * units; break } } \
	{ print }'

# input A of one spare taken off its tie net and put on the first signal net
# that holds no spare
SPARES_FAULT_UNTIED = awk -v cell=$(SPARES_FAULT_CELL) '\
	$$1 == "NETS" { section = "nets" } \
	section == "nets" { gsub(" \\( " cell " A \\)", "") } \
	section == "nets" && !moved && $$1 == "-" && $$0 !~ /spare_/ && $$0 ~ /USE SIGNAL/ { \
		sub(/^ *- [^ ]+ /, "& ( " cell " A ) "); moved = 1 } \
	{ print }'

# one spare that a change has taken left without its load
SPARES_FAULT_USED = $(firstword $(subst $(comma), ,$(SPARES_IN_USE)))
comma = ,
SPARES_FAULT_IDLE = awk -v cell=$(SPARES_FAULT_USED) '\
	$$1 == "NETS" { section = "nets" } \
	section == "nets" { gsub(" \\( " cell " Y \\)", "") } \
	{ print }'

.PHONY: spares-check spares-check-fault

spares-check: spare-map
	mkdir -p $(REPORTS)
	$(SPARES_CHECK) --def $(SPARES_DEF) --groups $(REPORTS)/spares.tsv --report $(REPORTS)/spares.rpt

# The check must fail each faulty copy, and on the finding that was put in.
spares-check-fault: spare-map
	rm -rf $(SPARES_FAULT_DIR) && mkdir -p $(SPARES_FAULT_DIR)
	$(SPARES_FAULT_REMOVED) $(SPARES_DEF) > $(SPARES_FAULT_DIR)/removed.def
	$(SPARES_FAULT_RESIZED) $(SPARES_DEF) > $(SPARES_FAULT_DIR)/resized.def
	$(SPARES_FAULT_MOVED) $(SPARES_DEF) > $(SPARES_FAULT_DIR)/moved.def
	$(SPARES_FAULT_UNTIED) $(SPARES_DEF) > $(SPARES_FAULT_DIR)/untied.def
	$(if $(SPARES_FAULT_USED),$(SPARES_FAULT_IDLE) $(SPARES_DEF) > $(SPARES_FAULT_DIR)/idle.def)
	status=0; \
	for fault in "removed:removed: $(SPARES_FAULT_CELL) " "resized:resized: $(SPARES_FAULT_CELL) " \
			"moved:moved: spare_$(SPARES_FAULT_GROUP)_" "untied:tie: $(SPARES_FAULT_CELL) A " \
			$(if $(SPARES_FAULT_USED),"idle:in use: $(SPARES_FAULT_USED) Y drives nothing"); do \
		name=$${fault%%:*}; finding=$${fault#*:}; copy=$(SPARES_FAULT_DIR)/$$name; \
		if cmp -s $(SPARES_DEF) $$copy.def; then echo "FAIL spares fault: the $$name copy is the layout unchanged"; status=1; continue; fi; \
		$(SPARES_CHECK) --def $$copy.def --groups $$copy.tsv --report $$copy.rpt > $$copy.log 2>&1; \
		if [ $$? -eq 0 ]; then echo "FAIL spares fault: the check passed the $$name copy"; status=1; \
		elif ! grep -q "^FAIL $$finding" $$copy.log; then \
			echo "FAIL spares fault: the check failed the $$name copy, but not on $$finding"; grep "^FAIL" $$copy.log | head -3; status=1; \
		else echo "spares fault: the check fails the $$name copy ($$(grep -c '^FAIL' $$copy.log) findings)"; \
			grep "^FAIL $$finding" $$copy.log | head -1; fi; \
	done; \
	exit $$status
