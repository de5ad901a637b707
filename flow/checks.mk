PYTHON ?= python3

CHECKS_DIR ?= $(abspath $(BUILD_DIR))/checks
CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_ODB ?= $(RESULTS)/6_final.odb

# limits of the specification
SLVT_LIMIT_PCT ?= 25
CLOCK_CORE_LIMIT_PS ?= 350
CLOCK_DIVIDED_LIMIT_PS ?= 420
CLOCK_SKEW_LIMIT_PS ?= 80
# the tree builder's slew aim at the slow corner, reported for the trunks only
CLOCK_TRUNK_SLEW_AIM_PS ?= 70

# The clock table reads the parasitics that the sign-off extracted, one file
# a corner, so it runs after the sign-off. Left empty, they are estimated
# from placement.
SIGNOFF_OUT ?= $(dir $(abspath $(BUILD_DIR)))signoff/final
# the speed grade's sign-off of the same layout
SIGNOFF_OUT_1250 ?= $(dir $(abspath $(BUILD_DIR)))signoff/final_1250
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
# the grades signed off on the layout, in ps of clk_core, and the parasitics
# that each grade's sign-off extracted: the block both, the derivative 889
SIGNOFF_GRADES ?= 800 889
grade_spef = $(if $(filter 800,$(1)),$(SIGNOFF_OUT_1250),$(SIGNOFF_OUT))/parasitics
CLOCK_SDC_DIR ?= constraints
CLOCK_IDEAL ?= 0
CLOCK_CORNERS = SS FF
CLOCK_MODES = func shift
CLOCK_WORK = $(CHECKS_DIR)/clock_table
CLOCK_REPORT ?= $(REPORTS)/clock_table.rst
CLOCK_RESULTS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_WORK)/$(mode)_$(corner).tsv))
CLOCK_JUDGE = $(PYTHON) flow/clock_table.py --core-limit $(CLOCK_CORE_LIMIT_PS) --divided-limit $(CLOCK_DIVIDED_LIMIT_PS) \
	--skew-limit $(CLOCK_SKEW_LIMIT_PS) --trunk-slew-aim $(CLOCK_TRUNK_SLEW_AIM_PS)

# The committed clock table names the run whose layout and parasitics it
# measured, for example CLOCK_RUN=release_2.
CLOCK_RUN ?=
CLOCK_GRADE ?=
CLOCK_DOC ?= doc/clock_table.rst
ifneq ($(filter clock-table-doc clock-tables-doc,$(MAKECMDGOALS)),)
ifeq ($(CLOCK_RUN),)
$(error clock-table-doc needs CLOCK_RUN, the run whose clock table it writes)
endif
endif

# pin table of the final layout
PIN_DEF ?= $(RESULTS)/6_final.def
PIN_RUN ?= $(CLOCK_RUN)
PIN_DOC ?= doc/pins.rst

# The group table reads the timing reports of a finished sign-off and names
# its run, for example TIMING_RUN=release_2.
TIMING_RUN ?=
TIMING_DOC ?= doc/timing_groups.rst
TIMING_GRADE ?=
TIMING_MODES = func shift
TIMING_CORNERS = SS TT FF
ifneq ($(filter timing-groups,$(MAKECMDGOALS)),)
ifeq ($(TIMING_RUN),)
$(error timing-groups needs TIMING_RUN, the run whose sign-off reports it reads)
endif
endif


# scan flop pins that a mode's SDC cuts, by the global variable that holds them
SCAN_ENABLE_MODE ?= shift
SCAN_ENABLE_SET ?= shift_unselected_data_pins
SCAN_ENABLE_PIN ?= D
SCAN_ENABLE_CHECK = SCAN_ENABLE_SDC=constraints/$(SCAN_ENABLE_MODE).sdc SCAN_ENABLE_SET=$(SCAN_ENABLE_SET) \
	SCAN_ENABLE_PIN=$(SCAN_ENABLE_PIN) $(LAYOUT_CMD) flow/check_scan_enable.tcl
SCAN_ENABLE_FAULT_CELL = scan_enable_fault
SCAN_ENABLE_FAULT_ODB = $(CHECKS_DIR)/scan_enable_fault.odb

.PHONY: own-checks own-checks-placed clock-measure clock-power clock-table clock-table-doc pin-table pin-places timing-groups power-split slvt-share outline-check \
	hold-buffers hold-causes scan-enable-check scan-enable-check-fault

# The proofs are of the RTL, which both layouts share, so the block's run
# serves the derivative.
OWN_CHECKS ?= outline-check slvt-share clock-tables scan-enable-check gate-enable-proof curve-kept-proof
own-checks: $(OWN_CHECKS)

# The clock table at both grades, each on the parasitics of its own sign-off
# and with its own period: 800 ps (the speed grade) and 889 ps (the block's).
.PHONY: clock-tables clock-tables-doc
CLOCK_DOC_800 ?= doc/clock_table.rst
CLOCK_DOC_889 ?= doc/clock_table_889.rst
clock_grade_name = $(if $(filter 800,$(1)),the speed grade$(comma) clk_core at 800 ps,the block's grade$(comma) clk_core at 889 ps)
comma := ,
clock-tables:
	status=0; \
	$(foreach grade,$(SIGNOFF_GRADES),$(MAKE) --no-print-directory clock-table CORE_PERIOD_PS=$(grade) \
		CLOCK_SPEF_DIR=$(call grade_spef,$(grade)) CLOCK_WORK=$(CHECKS_DIR)/clock_table_$(grade) \
		CLOCK_REPORT=$(REPORTS)/clock_table_$(grade).rst || status=1;) \
	exit $$status
clock-tables-doc:
	$(foreach grade,$(SIGNOFF_GRADES),$(MAKE) --no-print-directory clock-table-doc CORE_PERIOD_PS=$(grade) \
		CLOCK_SPEF_DIR=$(call grade_spef,$(grade)) CLOCK_WORK=$(CHECKS_DIR)/clock_table_$(grade) \
		CLOCK_DOC=$(CLOCK_DOC_$(grade)) CLOCK_RUN=$(CLOCK_RUN) CLOCK_GRADE="$(call clock_grade_name,$(grade))" || exit 1;)

# The ECO's hold figures against the sign-off's at the worst FF hold ends of
# each mode: the ECO's session (the router's timer on the flow's extraction)
# on the database of the ECO's last round and on the final database, and a
# session of OpenROAD's timer on the sign-off's own FF parasitics, which
# gives the sign-off's figures.
ECO_COMPARE_DIR = $(CHECKS_DIR)/eco_compare
ECO_COMPARE_ENDS ?= 30
ECO_COMPARE_SPEF ?= $(call grade_spef,$(firstword $(SIGNOFF_GRADES)))/FF.spef
.PHONY: eco-compare
eco-compare:
	rm -rf $(ECO_COMPARE_DIR) && mkdir -p $(ECO_COMPARE_DIR)
	@test -f $(ECO_COMPARE_SPEF) || { echo "FAIL eco compare: no $(ECO_COMPARE_SPEF), the sign-off must run first"; exit 1; }
	last=$$(ls $(ECO_WORK)/round_*.odb | sort -t_ -k2 -n | tail -1); \
	for mode in func shift; do \
		run() { label=$$1; tool=$$2; design=$$3; spef=$$4; \
			CMP_DESIGN=$$design CMP_SDC=constraints/$$mode.sdc CMP_MODE=$$mode CMP_SPEF=$$spef CMP_SOURCE=$$label \
			CMP_ENDS=200 CMP_OUT=$(ECO_COMPARE_DIR)/$${label}_$$mode.tsv CMP_REPORT=$(ECO_COMPARE_DIR)/$${label}_$$mode.rpt \
			CMP_WORK=$(ECO_COMPARE_DIR)/work_$${label}_$$mode EXTRACT_CMD="$(ECO_EXTRACT_CMD)" \
				$$tool flow/eco_compare.tcl > $(ECO_COMPARE_DIR)/$${label}_$$mode.log 2>&1 \
				&& grep -q "^eco compare:" $(ECO_COMPARE_DIR)/$${label}_$$mode.log \
				|| { tail -5 $(ECO_COMPARE_DIR)/$${label}_$$mode.log; echo "FAIL eco compare: $$label $$mode"; return 1; }; }; \
		run signoff "$(OPEN_LAYOUT_CMD)" $(RESULTS)/6_final.def $(abspath $(ECO_COMPARE_SPEF)) || exit 1; \
		run last_round "$(LAYOUT_CMD)" $$last "" || exit 1; \
		run final "$(LAYOUT_CMD)" $(RESULTS)/6_final.odb "" || exit 1; \
		$(PYTHON) flow/eco_compare.py --signoff $(ECO_COMPARE_DIR)/signoff_$$mode.tsv \
			--estimate last_round=$(ECO_COMPARE_DIR)/last_round_$$mode.tsv --estimate final=$(ECO_COMPARE_DIR)/final_$$mode.tsv \
			--ends $(ECO_COMPARE_ENDS) --output $(REPORTS)/eco_compare_$$mode.rpt || exit 1; \
	done

# the clock table of the routed layout before any sign-off, on the
# sign-off's extraction run by the flow (one rule set, so one file serves SS,
# TT and FF)
.PHONY: clock-table-routed
ROUTED_SPEF_DIR = $(CHECKS_DIR)/routed_spef
clock-table-routed:
	rm -rf $(ROUTED_SPEF_DIR) && mkdir -p $(ROUTED_SPEF_DIR)
	LAYOUT_DESIGN=$(CHECK_DEF) EXTRACT_SPEF=$(ROUTED_SPEF_DIR)/SS.spef \
		$(OPEN_LAYOUT_CMD) flow/extract.tcl > $(ROUTED_SPEF_DIR)/extract.log 2>&1 \
		|| { tail -5 $(ROUTED_SPEF_DIR)/extract.log; echo "FAIL clock table: extraction"; exit 1; }
	cp $(ROUTED_SPEF_DIR)/SS.spef $(ROUTED_SPEF_DIR)/TT.spef
	cp $(ROUTED_SPEF_DIR)/SS.spef $(ROUTED_SPEF_DIR)/FF.spef
	$(MAKE) --no-print-directory clock-table CLOCK_SPEF_DIR=$(ROUTED_SPEF_DIR) \
		CLOCK_WORK=$(CHECKS_DIR)/clock_table_routed CLOCK_REPORT=$(REPORTS)/clock_table_routed.rst

# Clock-tree power of the routed layout at TT, in func with propagated
# clocks, on the same extraction as clock-table-routed. The Clock group of
# the timer's report takes the tree buffers, the clock gates and the clock
# nets they drive.
CLOCK_POWER_DIR ?= $(CHECKS_DIR)/clock_power
CLOCK_POWER_REPORT ?= $(REPORTS)/clock_power.rpt
clock-power:
	rm -rf $(CLOCK_POWER_DIR) && mkdir -p $(CLOCK_POWER_DIR) $(dir $(CLOCK_POWER_REPORT))
	LAYOUT_DESIGN=$(CHECK_DEF) EXTRACT_SPEF=$(CLOCK_POWER_DIR)/routed.spef \
		$(OPEN_LAYOUT_CMD) flow/extract.tcl > $(CLOCK_POWER_DIR)/extract.log 2>&1 \
		|| { tail -5 $(CLOCK_POWER_DIR)/extract.log; echo "FAIL clock power: extraction"; exit 1; }
	LAYOUT_DESIGN=$(CHECK_DEF) LAYOUT_SDC=constraints/func.sdc POWER_SPEF=$(CLOCK_POWER_DIR)/routed.spef \
		POWER_WORK=$(CLOCK_POWER_DIR) POWER_REPORT=$(abspath $(CLOCK_POWER_REPORT)) \
		$(OPEN_LAYOUT_CMD) flow/clock_power.tcl > $(CLOCK_POWER_DIR)/clock_power.log 2>&1; status=$$?; \
		grep -E "^(clock power|FAIL)|Error" $(CLOCK_POWER_DIR)/clock_power.log; \
		[ $$status -eq 0 ] && grep -q "^clock power:" $(CLOCK_POWER_DIR)/clock_power.log

# before routing: the placed design with ideal clocks
own-checks-placed: CHECK_DEF = $(BUILD_DIR)/placed.def
own-checks-placed: CLOCK_SPEF_DIR =
own-checks-placed: CLOCK_IDEAL = 1
own-checks-placed: CLOCK_REPORT = $(REPORTS)/clock_table_placed.rst
own-checks-placed: outline-check slvt-share clock-table

# insertion delay, skew and clock slew, each mode at each corner
clock-measure:
	rm -rf $(CLOCK_WORK) && mkdir -p $(CLOCK_WORK) $(dir $(CLOCK_REPORT))
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
		spef=$(if $(CLOCK_SPEF_DIR),$(abspath $(CLOCK_SPEF_DIR))/$$corner.spef); \
		if [ -n "$$spef" ] && [ ! -f "$$spef" ]; then echo "FAIL clock table: no $$spef, the sign-off must run first"; exit 1; fi; \
		LAYOUT_DESIGN=$(CHECK_DEF) LAYOUT_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
		CLOCK_SPEF=$$spef CLOCK_IDEAL=$(CLOCK_IDEAL) CLOCK_WORK=$(CLOCK_WORK) CLOCK_RESULT=$(CLOCK_WORK)/$${mode}_$$corner.tsv \
			$(OPEN_LAYOUT_CMD) flow/clock_table.tcl > $(CLOCK_WORK)/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(CLOCK_WORK)/$${mode}_$$corner.log; echo "FAIL clock table: $$mode $$corner did not finish"; exit 1; }; \
	done; done

clock-table: clock-measure
	$(CLOCK_JUDGE) --output $(CLOCK_REPORT) --layout $(CHECK_DEF) \
		--parasitics "$(if $(CLOCK_SPEF_DIR),from $(CLOCK_SPEF_DIR),estimated from placement)" $(CLOCK_RESULTS)

clock-table-doc: clock-measure
	$(CLOCK_JUDGE) --output $(CLOCK_DOC) --run $(CLOCK_RUN) $(if $(CLOCK_GRADE),--grade "$(CLOCK_GRADE)") \
		--parasitics "$(if $(CLOCK_SPEF_DIR),that the sign-off extracted at each corner,estimated from placement)" $(CLOCK_RESULTS)

# pins by edge
pin-table:
	$(PYTHON) flow/pin_table.py --def $(PIN_DEF) --output $(PIN_DOC) $(if $(PIN_RUN),--run $(PIN_RUN))

# Slack at each signal pin in func, setup at SS and hold at FF, at both
# grades, each on the parasitics of its own sign-off, so it runs after the
# sign-off. The table names its run, for example PIN_SLACK_RUN=release_2.
PIN_SLACK_RUN ?=
PIN_SLACK_DOC ?= doc/pin_slacks.rst
PIN_SLACK_WORK = $(CHECKS_DIR)/pin_slacks
PIN_SLACK_SPEF_800 ?= $(SIGNOFF_OUT_1250)/parasitics
PIN_SLACK_SPEF_889 ?= $(SIGNOFF_OUT)/parasitics
PIN_SLACK_PARASITICS ?= that each grade's sign-off extracted
PIN_SLACK_RESULTS = $(foreach period,$(SIGNOFF_GRADES),$(foreach corner,SS FF,$(PIN_SLACK_WORK)/func_$(corner)_$(period).tsv))
ifneq ($(filter pin-slacks,$(MAKECMDGOALS)),)
ifeq ($(PIN_SLACK_RUN),)
$(error pin-slacks needs PIN_SLACK_RUN, the run whose pin slacks it writes)
endif
endif
.PHONY: pin-slacks
pin-slacks:
	rm -rf $(PIN_SLACK_WORK) && mkdir -p $(PIN_SLACK_WORK)
	for grade in $(foreach grade,$(SIGNOFF_GRADES),$(grade):$(abspath $(PIN_SLACK_SPEF_$(grade)))); do for corner in SS FF; do \
		period=$${grade%%:*}; spef=$${grade#*:}/$$corner.spef; \
		test -f $$spef || { echo "FAIL pin slacks: no $$spef, the sign-off must run first"; exit 1; }; \
		name=func_$${corner}_$$period; \
		CORE_PERIOD_PS=$$period SLACK_DESIGN=$(CHECK_DEF) SLACK_SPEF=$$spef SLACK_SDC=constraints/func.sdc SLACK_MODE=func \
		SLACK_CORNER=$$corner SLACK_WORK=$(PIN_SLACK_WORK)/work SLACK_RESULT=$(PIN_SLACK_WORK)/$$name.tsv \
			$(OPEN_LAYOUT_CMD) flow/pin_slacks.tcl > $(PIN_SLACK_WORK)/$$name.log 2>&1 \
			&& grep "^pin slacks:" $(PIN_SLACK_WORK)/$$name.log \
			|| { tail -5 $(PIN_SLACK_WORK)/$$name.log; echo "FAIL pin slacks: $$name did not finish"; exit 1; }; \
	done; done
	$(PYTHON) flow/pin_slacks.py --grades $(SIGNOFF_GRADES) --run $(PIN_SLACK_RUN) --parasitics "$(PIN_SLACK_PARASITICS)" \
		--output $(PIN_SLACK_DOC) $(PIN_SLACK_RESULTS)

# the derivative's fixed pin places, from the placement on which the pin
# placer found them within the interface spans (PIN_PLACES_FROM, a placed DEF)
PIN_PLACES_FROM ?=
PIN_PLACES_RUN ?=
.PHONY: pin-places-2x1
pin-places-2x1:
	@test -f "$(PIN_PLACES_FROM)" -a -n "$(PIN_PLACES_RUN)" || { echo "pin-places-2x1 needs PIN_PLACES_FROM, a placed DEF, and PIN_PLACES_RUN"; exit 1; }
	$(PYTHON) flow/pin_places.py --def $(PIN_PLACES_FROM) --output flow/pin_places_2x1.tcl \
		--source "the placement of run $(PIN_PLACES_RUN), where the pin placer found them within the interface spans"

# fixed signal pin places, from the abstract of the release whose pins are kept
PIN_PLACES_COMMIT ?= 68a373e
pin-places:
	mkdir -p $(CHECKS_DIR)
	git show $(PIN_PLACES_COMMIT):views/ltm.lef > $(CHECKS_DIR)/pin_places.lef
	$(PYTHON) flow/pin_places.py --lef $(CHECKS_DIR)/pin_places.lef --output flow/pin_places.tcl \
		--source "the abstract of release 1.1 (commit $(PIN_PLACES_COMMIT), views/ltm.lef)"

# worst slack of each path group
timing-groups:
	$(PYTHON) flow/timing_groups.py --signoff-out $(SIGNOFF_OUT) --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) \
		--run $(TIMING_RUN) $(if $(TIMING_GRADE),--grade "$(TIMING_GRADE)") --output $(TIMING_DOC)

# power of a sign-off run by group of cells
POWER_IN_USE ?=
power-split:
	$(PYTHON) flow/power_split.py --signoff-out $(SIGNOFF_OUT) $(if $(POWER_IN_USE),--in-use $(POWER_IN_USE))

# share of SLVT cells
slvt-share:
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DESIGN=$(CHECK_DEF) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPEN_LAYOUT_CMD) flow/slvt_share.tcl \
		> $(CHECKS_DIR)/slvt_share.log 2>&1; status=$$?; \
		grep -E "^(slvt share|FAIL)|Error" $(CHECKS_DIR)/slvt_share.log; exit $$status

# utilization, outline and the other floorplan targets
# The floorplan check reads pin shapes by a call that openroad lacks, so it
# runs in the router's session, as floorplan-check does.
outline-check:
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DESIGN=$(CHECK_DEF) LAYOUT_CONFIG=$(LAYOUT_CONFIG) $(LAYOUT_CMD) flow/check_floorplan.tcl \
		> $(CHECKS_DIR)/outline.log 2>&1; status=$$?; \
		grep -E "^(outline|FAIL|floorplan check)|Error" $(CHECKS_DIR)/outline.log; exit $$status

# hold buffers of the ECO stage by what they serve, on the final layout
HOLD_DESIGN ?= $(RESULTS)/6_final.odb
HOLD_ECO_REPORT ?= $(REPORTS)/eco.rpt
HOLD_REPORT ?= $(REPORTS)/hold_buffers.rpt
HOLD_ENDS ?= $(REPORTS)/hold_ends.tsv
hold-buffers:
	mkdir -p $(CHECKS_DIR) $(dir $(HOLD_REPORT))
	LAYOUT_DESIGN=$(HOLD_DESIGN) LAYOUT_SDC=constraints/func.sdc HOLD_ECO_REPORT=$(HOLD_ECO_REPORT) \
		HOLD_REPORT=$(abspath $(HOLD_REPORT)) HOLD_ENDS=$(abspath $(HOLD_ENDS)) HOLD_WORK=$(CHECKS_DIR)/hold_buffers \
		$(LAYOUT_CMD) flow/hold_buffers.tcl > $(CHECKS_DIR)/hold_buffers.log 2>&1; status=$$?; \
		grep -E "^(hold buffers|FAIL)|Error" $(CHECKS_DIR)/hold_buffers.log; exit $$status

# causes of the half-to-quarter, scan-link and light-source classes, read at
# FF on the routed layout before the ECO stage, with the ends that the
# hold-buffer table lists and the arrivals that the chain order step used
CAUSES_REPORT ?= $(REPORTS)/hold_causes.rpt
CAUSES_DESIGN ?= $(RESULTS)/5_3_fillcell.odb
CAUSES_ORDER ?= $(REPORTS)/scan_order_arrivals.tsv
hold-causes: hold-buffers
	mkdir -p $(CHECKS_DIR)/hold_causes
	LAYOUT_DESIGN=$(CAUSES_DESIGN) LAYOUT_SDC=constraints/func.sdc CAUSES_MARGIN=$(ECO_HOLD_MARGIN) CAUSES_ENDS=$(abspath $(HOLD_ENDS)) \
		CAUSES_ORDER=$(CAUSES_ORDER) CAUSES_REPORT=$(abspath $(CAUSES_REPORT)) \
		CAUSES_WORK=$(CHECKS_DIR)/hold_causes EXTRACT_CMD="$(ECO_EXTRACT_CMD)" \
		$(LAYOUT_CMD) flow/hold_causes.tcl > $(CHECKS_DIR)/hold_causes.log 2>&1; status=$$?; \
		grep -E "^(hold causes|FAIL)|Error" $(CHECKS_DIR)/hold_causes.log; exit $$status

# SE of every scan flop in the exception, back to scan_en through buffers
# The router's database is read in the router's session, as openroad can't.
scan-enable-check:
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DESIGN=$(CHECK_ODB) $(SCAN_ENABLE_CHECK) > $(CHECKS_DIR)/scan_enable.log 2>&1; status=$$?; \
		grep -E "^(scan enable|FAIL)|Error" $(CHECKS_DIR)/scan_enable.log; exit $$status

# the same check on a copy with one SE through an AND gate and on one with
# one SE through a single inverter, which it must fail
scan-enable-check-fault:
	mkdir -p $(CHECKS_DIR)
	for kind in and inverter; do \
		LAYOUT_DESIGN=$(CHECK_ODB) SCAN_ENABLE_FAULT_DESIGN=$(SCAN_ENABLE_FAULT_ODB) SCAN_ENABLE_FAULT_CELL=$(SCAN_ENABLE_FAULT_CELL) \
			SCAN_ENABLE_FAULT_KIND=$$kind $(LAYOUT_CMD) flow/scan_enable_fault.tcl > $(CHECKS_DIR)/scan_enable_fault.log 2>&1 \
			|| { tail -5 $(CHECKS_DIR)/scan_enable_fault.log; echo "FAIL scan enable fault: no faulty copy ($$kind)"; exit 1; }; \
		grep -E "^(scan enable fault|FAIL)" $(CHECKS_DIR)/scan_enable_fault.log; \
		LAYOUT_DESIGN=$(SCAN_ENABLE_FAULT_ODB) $(SCAN_ENABLE_CHECK) > $(CHECKS_DIR)/scan_enable_faulty.log 2>&1; status=$$?; \
		grep -E "^(scan enable|FAIL)|Error" $(CHECKS_DIR)/scan_enable_faulty.log; \
		if [ $$status -eq 0 ]; then echo "FAIL scan enable fault: the check passed the faulty copy ($$kind)"; exit 1; fi; \
		grep -q "^FAIL .* $(SCAN_ENABLE_FAULT_CELL)$$" $(CHECKS_DIR)/scan_enable_faulty.log \
			|| { echo "FAIL scan enable fault: the check failed, but not on $(SCAN_ENABLE_FAULT_CELL) ($$kind)"; exit 1; }; \
		echo "scan enable fault: the check fails on the faulty copy ($$kind)"; \
	done

# Setup paths at SS in functional mode, sorted by class, with a slack
# histogram per class (flow/path_classes.tcl): each capture register's worst
# curve read, and the worst path of every other end. The script fails when
# the curve read class holds any other path or misses a capture register.
# On the placed layout with the placement estimate; with CLASS_SPEF on an
# extracted layout. The period is the flow's CORE_PERIOD_PS.
CLASS_DESIGN ?= $(RESULTS)/3_place.odb
CLASS_SPEF ?=
CLASS_DIR ?= $(REPORTS)/path_classes
CLASS_RUN = LAYOUT_DESIGN=$(abspath $(CLASS_DESIGN)) LAYOUT_SDC=constraints/func.sdc CLASS_SPEF=$(CLASS_SPEF)
.PHONY: path-classes path-classes-fault
path-classes:
	mkdir -p $(CLASS_DIR)
	$(CLASS_RUN) CLASS_FAULT= CLASS_TABLE=$(abspath $(CLASS_DIR))/paths.tsv CLASS_REPORT=$(abspath $(CLASS_DIR))/classes.rpt \
		$(LAYOUT_CMD) flow/path_classes.tcl > $(CLASS_DIR)/path_classes.log 2>&1 \
		|| { tail -5 $(CLASS_DIR)/path_classes.log; exit 1; }
	cat $(CLASS_DIR)/classes.rpt

# the same with a path from a capture register put into the curve read
# class, which the script must fail
path-classes-fault:
	mkdir -p $(CLASS_DIR)/fault
	if $(CLASS_RUN) CLASS_FAULT=1 CLASS_TABLE=$(abspath $(CLASS_DIR))/fault/paths.tsv CLASS_REPORT=$(abspath $(CLASS_DIR))/fault/classes.rpt \
		$(LAYOUT_CMD) flow/path_classes.tcl > $(CLASS_DIR)/fault/path_classes.log 2>&1; then \
		echo "FAIL path classes fault: the check passed a curve read class with another path in it"; exit 1; fi
	grep "^path classes fault:" $(CLASS_DIR)/fault/path_classes.log \
		|| { tail -5 $(CLASS_DIR)/fault/path_classes.log; echo "FAIL path classes fault: no path was put into the class"; exit 1; }
	grep "^FAIL curve read class: .* is not a curve read$$" $(CLASS_DIR)/fault/classes.rpt \
		|| { echo "FAIL path classes fault: the script failed, but not on the path put into the class"; exit 1; }
	echo "path classes fault: the check fails on a path that is not a curve read"
