NUM_CORES ?= 8

# synthesis: output folder, ZONE_COLS, file list, constraints
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl
SYNTH_SUMMARY = grep -h "^Note: \[FLOW-040\]"

# place and route, also for the flow's steps
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_CMD = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)
export OPENROAD_EXE = $(LAYOUT_EXE)
# laypnr's tree builder: buffers only, a slew aim of 70 ps at the slow corner
# and 60 ps of skew, which it would otherwise spend on timing
export CTS_TOOL_ARGS = -no_inverters -max_slew 70 -max_skew 60
# laypnr's hold repair also pads ends that already meet the hold margin,
# which took 1,960 buffers for 160 failing ends in the ECO's func FF round of
# release 1.0: buffer only the ends that miss it
export ECO_HOLD_OPTIONS = -hold_missed_only

# the router's check of a whole routed layout, for the metal-only stage
ROUTE_CHECK_HOOK = tools/route_check.tcl

# pictures and other open steps
OPEN_LAYOUT_EXE ?= openroad
OPEN_LAYOUT_CMD = $(OPEN_LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# equivalence
EQUIV_EXE ?= eqcheck
EQUIV_CMD = $(EQUIV_EXE) --config
EQUIV_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
	$(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The checker refuses paths through links and inputs beside its job, so the
# job runs in the real folder with its inputs one folder below. The chains
# drive scan_out, which the RTL ties low, so the port comes off the reference
# and off a copy of the netlist.
equiv:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/out/lib
	$(SYNTH_EXE) ref --top ltm -G ZONE_COLS=$(ZONE_COLS) $(foreach library,$(EQUIV_LIBS),--lib $(library)) \
		--remove-port scan_out -o $(EQUIV_DIR)/out/ref.v --findings $(EQUIV_DIR)/out/ref.findings -f rtl/files.f
	LAYOUT_DESIGN=$(RESULTS)/3_place.odb LAYOUT_NETLIST=$(EQUIV_DIR)/placed.v $(LAYOUT_CMD) flow/write_netlist.tcl
	perl -0777 -pe 's/,\s*scan_out(?=\s*[,)])//; s/^\s*output \[15:0\] scan_out;/ wire [15:0] scan_out;/m' \
		$(EQUIV_DIR)/placed.v > $(EQUIV_DIR)/out/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/out/stages
	for library in $(EQUIV_LIBS); do zcat -f $$library > $(EQUIV_DIR)/out/lib/$$(basename $$library .gz); done
	sed 's/^threads: .*/threads: $(NUM_CORES)/' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_CMD) job.yaml
