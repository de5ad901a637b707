SCAN_DESIGN ?= $(RESULTS)/3_place.odb
SCAN_SIM_DIR ?= $(BUILD_DIR)/scan_shift
SCAN_CHAINS ?= $(REPORTS)/scan_chains.rpt
SCAN_PLATFORM = $(FLOW_HOME)/platforms/asap7
SCAN_LIBS = $(wildcard $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)
SCAN_MACRO_MODELS = sim/fakeram7_64x256.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v

# Liberty gives no model for the clock gates, so those come from the kit's
# own models and are taken out of the generated ones.
KIT_MODELS = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' sim/kit_cells.v)

.PHONY: scan-shift

# scan shift through every chain of the netlist in SCAN_DESIGN
scan-shift:
	rm -rf $(SCAN_SIM_DIR) && mkdir -p $(SCAN_SIM_DIR)
	LAYOUT_DESIGN=$(SCAN_DESIGN) LAYOUT_NETLIST=$(abspath $(SCAN_SIM_DIR))/ltm.v $(LAYOUT_CMD) flow/write_netlist.tcl \
		> $(SCAN_SIM_DIR)/netlist.log
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBS); delete $(KIT_MODELS); \
		write_verilog -noattr $(SCAN_SIM_DIR)/cells.v"
	sed -n 's/^MACRO \(\(FILLER\|DECAP\|TAPCELL\)[A-Za-z0-9_]*\)/module \1 (); endmodule/p' \
		$(SCAN_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef >> $(SCAN_SIM_DIR)/cells.v
	awk 'NR > 1 { print $$1, $$2, $$3 }' $(SCAN_CHAINS) > $(SCAN_SIM_DIR)/chains.txt
	$(SIM_RUN) $(SCAN_SIM_DIR)/cells.v sim/kit_cells.v $(SCAN_MACRO_MODELS) $(SCAN_SIM_DIR)/ltm.v \
		tests/scan_shift_tb.sv --top scan_shift_tb +chains=$(abspath $(SCAN_SIM_DIR))/chains.txt
