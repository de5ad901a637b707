PYTHON ?= python3

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS FF
HANDOFF_MODES = func shift
# the core periods in ps of the two grades, each with its own constraints:
# 800 for the speed grade (1.25 GHz), 889 for the block's grade (1.125 GHz).
# The timing models are written at the speed grade, which the layout is
# closed at; their arcs do not follow the period. The derivative sets one
# grade, 889, for both (flow/layout_2x1.mk).
HANDOFF_GRADES ?= 800 889
HANDOFF_MODEL_PERIOD ?= 800
grade_name = $(if $(filter 800,$(1)),speed grade with clk_core at 1.25 GHz,block's grade with clk_core at 1.125 GHz)
HANDOFF_CLOCK_PORTS = clk_core pclk scan_clk
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64,$(HANDOFF_PLATFORM)/lef/$(macro).lef)

HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ltm_$(mode)_$(corner).lib))
HANDOFF_FILES = $(HANDOFF_DIR)/ltm.gds $(HANDOFF_DIR)/ltm.v $(HANDOFF_DIR)/ltm_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ltm_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/ltm_$(mode)_$(grade).sdc)) \
	$(HANDOFF_DIR)/ltm.lef $(HANDOFF_LIBS)

.PHONY: handoff views liberty-check

handoff: $(HANDOFF_FILES)

# GDS and netlists
$(HANDOFF_DIR)/ltm.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ltm.v: $(RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ltm_physical.v $(HANDOFF_WORK)/abstract.lef &: $(RESULTS)/6_final.odb flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	LAYOUT_DESIGN=$< HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR))/ltm_physical.v \
		HANDOFF_ABSTRACT=$(abspath $(HANDOFF_WORK))/abstract.lef \
		$(LAYOUT_CMD) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/layout.log; rm -f $(HANDOFF_DIR)/ltm_physical.v $(HANDOFF_WORK)/abstract.lef; exit 1; }

# Parasitics by the platform's extraction rules, as the sign-off extracts them.
# The router's own extraction gave 7% more capacitance, so openroad runs it.
# ASAP7 has one rule set, so both corners get the same file.
$(HANDOFF_WORK)/ltm.spef: $(RESULTS)/6_final.def flow/extract.tcl flow/setrc.tcl
	mkdir -p $(@D)
	LAYOUT_DESIGN=$< EXTRACT_SPEF=$(abspath $@).raw \
		$(OPEN_LAYOUT_CMD) flow/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/extract.log; exit 1; }
	sed '1,10s/^\*DATE .*/*DATE ""/' $@.raw > $@ && rm $@.raw

$(HANDOFF_DIR)/ltm_%.spef: $(HANDOFF_WORK)/ltm.spef
	cp $< $@

# constraints with every value resolved on the final layout
$(HANDOFF_WORK)/references_%.tsv $(HANDOFF_WORK)/inputs_%.txt: constraints/%.sdc $(RESULTS)/6_final.odb \
		$(HANDOFF_WORK)/ltm.spef flow/handoff_load.tcl flow/liberty.tcl flow/handoff_resolve.tcl
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_WORK=$(abspath $(HANDOFF_WORK))/$* \
		LAYOUT_DESIGN=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(abspath $(HANDOFF_WORK))/ltm.spef \
		HANDOFF_SDC=constraints/$*.sdc HANDOFF_RESULT=$(abspath $(HANDOFF_WORK))/references_$*.tsv \
		HANDOFF_INPUTS=$(abspath $(HANDOFF_WORK))/inputs_$*.txt \
		$(LAYOUT_CMD) flow/handoff_resolve.tcl > $(HANDOFF_WORK)/references_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/references_$*.log; rm -f $(HANDOFF_WORK)/references_$*.tsv; exit 1; }

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/references_$(mode).tsv $(HANDOFF_WORK)/inputs_$(mode).txt)

define handoff_sdc_rule
$$(HANDOFF_DIR)/ltm_%_$(1).sdc: constraints/%.sdc $$(HANDOFF_WORK)/references_%.tsv flow/handoff_sdc.py
	$$(PYTHON) flow/handoff_sdc.py --source $$< --references $$(HANDOFF_WORK)/references_$$*.tsv \
		--period-ps $(1) --grade "$(call grade_name,$(1))" --target handoff --output $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc_rule,$(grade))))

$(HANDOFF_WORK)/model_%.sdc: constraints/%.sdc $(HANDOFF_WORK)/references_%.tsv $(HANDOFF_WORK)/inputs_%.txt flow/handoff_sdc.py
	$(PYTHON) flow/handoff_sdc.py --source $< --references $(HANDOFF_WORK)/references_$*.tsv \
		--inputs $(HANDOFF_WORK)/inputs_$*.txt --clock-ports $(HANDOFF_CLOCK_PORTS) \
		--period-ps $(HANDOFF_MODEL_PERIOD) --target handoff --output $@

# abstract, with obstructions on the routing layers and the M8 straps
$(HANDOFF_DIR)/ltm.lef: $(HANDOFF_WORK)/abstract.lef $(RESULTS)/6_final.def flow/handoff_lef.py
	$(PYTHON) flow/handoff_lef.py --abstract $< --def $(RESULTS)/6_final.def --lef $(HANDOFF_LEFS) \
		--obstruct M1 M2 M3 M4 M5 M6 M7 M8 --supply-layer M9 --target handoff \
		--output $@ --report $(HANDOFF_DIR)/lef_check.rpt || { rm -f $@; exit 1; }

# Timing models, one corner a session, from constraints without a driving
# cell on the clock ports. The writer's own comments give way to one line
# that names the target.
$(HANDOFF_DIR)/ltm_%.lib: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/model_$(mode).sdc) \
		$(RESULTS)/6_final.odb $(HANDOFF_WORK)/ltm.spef flow/handoff_load.tcl flow/liberty.tcl flow/handoff_model.tcl
	HANDOFF_CORNERS=$(word 2,$(subst _, ,$*)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))/$* \
		LAYOUT_DESIGN=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(abspath $(HANDOFF_WORK))/ltm.spef \
		HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/model_$(word 1,$(subst _, ,$*)).sdc HANDOFF_LIBRARY=ltm_$* \
		HANDOFF_MODEL=$(abspath $(HANDOFF_WORK))/ltm_$*.lib \
		$(LAYOUT_CMD) flow/handoff_model.tcl > $(HANDOFF_WORK)/ltm_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/ltm_$*.log; exit 1; }
	{ echo "/* generated by make handoff */"; grep -v '^ */\*.*\*/ *$$' $(HANDOFF_WORK)/ltm_$*.lib; } > $@

# committed copies of the abstract and the timing models
VIEWS_DIR ?= views
views: $(HANDOFF_DIR)/ltm.lef $(HANDOFF_LIBS)
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# Liberty check: the ports timed through the model in a top and flat, at SS
# and FF in func, with the constraints of each grade. The models are the
# hand-off's, written at the speed grade, since one set serves both grades.
# LIBERTY_CHECK_MODEL=bad times models written from ltm_func_800.sdc, with
# the driving cell left on the clock ports. The router's writer leaves that
# driver out, so the bad models are written by OpenROAD's, which keeps it.
LIBERTY_CHECK_CORNERS = SS FF
LIBERTY_CHECK_GRADES = $(HANDOFF_GRADES)
LIBERTY_CHECK_MODEL ?= good
LIBERTY_CHECK_CMD ?= $(LAYOUT_CMD)
LIBERTY_CHECK_WRITER ?= $(OPEN_LAYOUT_CMD)
LIBERTY_CHECK_WORK = $(HANDOFF_WORK)/liberty_check_$(LIBERTY_CHECK_MODEL)
LIBERTY_CHECK_REPORT = $(HANDOFF_DIR)/liberty_check$(if $(filter bad,$(LIBERTY_CHECK_MODEL)),_bad).rpt

liberty-check: $(HANDOFF_DIR)/ltm.v $(HANDOFF_DIR)/ltm.lef \
		$(foreach grade,$(sort $(LIBERTY_CHECK_GRADES) $(HANDOFF_MODEL_PERIOD)),$(HANDOFF_DIR)/ltm_func_$(grade).sdc) \
		$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(HANDOFF_DIR)/ltm_$(corner).spef $(HANDOFF_DIR)/ltm_func_$(corner).lib)
	rm -rf $(LIBERTY_CHECK_WORK) && mkdir -p $(LIBERTY_CHECK_WORK)
	set -e; for grade in $(LIBERTY_CHECK_GRADES); do \
		mkdir -p $(LIBERTY_CHECK_WORK)/$$grade; \
		$(PYTHON) flow/liberty_check.py flat-sdc --source $(HANDOFF_DIR)/ltm_func_$$grade.sdc \
			--output $(LIBERTY_CHECK_WORK)/$$grade/flat.sdc; \
	done
	set -e; work=$(abspath $(LIBERTY_CHECK_WORK)); for corner in $(LIBERTY_CHECK_CORNERS); do \
		model=$(abspath $(HANDOFF_DIR))/ltm_func_$$corner.lib; \
		if [ "$(LIBERTY_CHECK_MODEL)" = bad ]; then \
			model=$$work/bad_func_$$corner.lib; \
			HANDOFF_CORNERS=$$corner HANDOFF_WORK=$$work/$$corner LAYOUT_DESIGN=$(abspath $(HANDOFF_DIR))/ltm.v \
			HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/ltm_$$corner.spef \
			HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/ltm_func_$(HANDOFF_MODEL_PERIOD).sdc \
			HANDOFF_LIBRARY=ltm_func_$$corner HANDOFF_MODEL=$$model \
				$(LIBERTY_CHECK_WRITER) flow/handoff_model.tcl > $$work/bad_$$corner.log 2>&1 \
				|| { tail -5 $$work/bad_$$corner.log; echo "FAIL liberty check: no model at $$corner"; exit 1; }; \
		fi; \
		$(PYTHON) flow/liberty_check.py top --model $$model --output $$work/top_$$corner.v; \
		for grade in $(LIBERTY_CHECK_GRADES); do \
			HANDOFF_CORNERS=$$corner HANDOFF_WORK=$$work/$$corner LAYOUT_DESIGN=$(abspath $(HANDOFF_DIR))/ltm.v \
			HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/ltm_$$corner.spef CHECK_SIDE=flat CHECK_SDC=$$work/$$grade/flat.sdc \
			CHECK_RESULT=$$work/$$grade/flat_$$corner.tsv \
				$(LIBERTY_CHECK_CMD) flow/liberty_check.tcl > $$work/$$grade/flat_$$corner.log 2>&1 \
				|| { tail -5 $$work/$$grade/flat_$$corner.log; echo "FAIL liberty check: flat timing at $$corner, $$grade ps"; exit 1; }; \
			$(PYTHON) flow/liberty_check.py top-sdc --source $$work/$$grade/flat.sdc --flat $$work/$$grade/flat_$$corner.tsv \
				--output $$work/$$grade/top_$$corner.sdc; \
			HANDOFF_CORNERS=$$corner CHECK_MODEL=$$model CHECK_ABSTRACT=$(abspath $(HANDOFF_DIR))/ltm.lef \
			CHECK_TOP=$$work/top_$$corner.v CHECK_SIDE=model CHECK_SDC=$$work/$$grade/top_$$corner.sdc \
			CHECK_RESULT=$$work/$$grade/model_$$corner.tsv \
				$(LIBERTY_CHECK_CMD) flow/liberty_check.tcl > $$work/$$grade/model_$$corner.log 2>&1 \
				|| { tail -5 $$work/$$grade/model_$$corner.log; echo "FAIL liberty check: model timing at $$corner, $$grade ps"; exit 1; }; \
		done; \
	done
	$(PYTHON) flow/liberty_check.py compare --corners $(LIBERTY_CHECK_CORNERS) --work $(LIBERTY_CHECK_WORK) \
		$(foreach grade,$(LIBERTY_CHECK_GRADES),--grade $(grade) "$(call grade_name,$(grade))") \
		--report $(LIBERTY_CHECK_REPORT)
