# gates of a metal-only change on the spare-cell kinds, included by the Makefile

include tools/spares.mk

PYTHON ?= python3
SPARE_DIR = build/ltm/spares
SPARE_SOURCE = flow/spare_trial.v
SPARE_TOP = slew_rise_step
SPARE_COPIES = 3
SPARE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)

.PHONY: spare-map spare-map-sim

# one copy a colour (level_r, level_g, level_b)
spare-map:
	rm -rf $(SPARE_DIR)/synth $(SPARE_DIR)/mapping.tsv && mkdir -p $(SPARE_DIR)/synth
	$(SPARE_MAP_CMD) $(SPARE_DIR)/synth $(SPARE_SOURCE) $(SPARE_TOP) > $(SPARE_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SPARE_DIR)/synth.log; exit 1; }
	$(PYTHON) flow/spare_map.py --netlist $(SPARE_DIR)/synth/$(SPARE_TOP).v --usage $(SPARE_DIR)/synth/cell_usage.txt \
		--copies $(SPARE_COPIES) --output $(SPARE_DIR)/mapping.tsv
	cat $(SPARE_DIR)/mapping.tsv

# every difference and shift on the mapped netlist, with models from the Liberty files
spare-map-sim: spare-map
	mkdir -p $(SPARE_DIR)/sim
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(SPARE_LIBS); write_verilog -noattr $(SPARE_DIR)/sim/cells.v"
	$(SIM_RUN) $(SPARE_DIR)/sim/cells.v $(SPARE_DIR)/synth/$(SPARE_TOP).v tests/slew_rise_step_tb.sv \
		--top slew_rise_step_tb > $(SPARE_DIR)/sim.log 2>&1 || { tail -20 $(SPARE_DIR)/sim.log; exit 1; }
	grep -h "cases\|BENCH" $(SPARE_DIR)/sim.log
