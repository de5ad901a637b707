# open share of each memory clock gate, included by the Makefile

SHARE_DIR = build/gate_shares
SHARE_DOC ?= doc/gate_shares.rst
SHARE_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the workload run of the sign-off: the same bench files, plusargs and cases
SHARE_BENCH = tb/apb_requester.sv tb/light_source_monitor.sv tb/ltm_tb.sv

# the block's grade and the speed grade, by core period in ps, with clk_core
# in MHz for the 4K120 bench and in ns for the workload
SHARE_GRADES = 889 800
share_mhz = $(if $(filter 800,$(1)),1250,1125)
share_period_ns = $(if $(filter 800,$(1)),0.800,0.889)

.PHONY: gate-shares gate-shares-workload gate-shares-4k

gate-shares: gate-shares-workload gate-shares-4k
	$(PYTHON) flow/gate_shares.py \
		$(foreach grade,$(SHARE_GRADES),--grade $(grade) $(call share_mhz,$(grade)) \
			$(SHARE_DIR)/workload_$(grade).log $(SHARE_DIR)/4k120_$(grade).log) \
		--liberty-dir $(SHARE_LIBERTY) --output $(SHARE_DOC)

gate-shares-workload: $(foreach grade,$(SHARE_GRADES),gate-shares-workload-$(grade))

gate-shares-4k: $(foreach grade,$(SHARE_GRADES),gate-shares-4k-$(grade))

define share_runs
.PHONY: gate-shares-workload-$(1) gate-shares-4k-$(1)

gate-shares-workload-$(1):
	mkdir -p $$(SHARE_DIR)
	$$(SIM_RUN) $$(SIM_MODELS) -f rtl/files.f $$(SHARE_BENCH) tests/gate_share_monitor.sv \
		--top ltm_tb --top gate_share_monitor +test=workload +period_ns=$(call share_period_ns,$(1)) \
		> $$(SHARE_DIR)/workload_$(1).log 2>&1 || { tail -20 $$(SHARE_DIR)/workload_$(1).log; exit 1; }

gate-shares-4k-$(1):
	mkdir -p $$(SHARE_DIR)
	$$(SIM_RUN) $$(SIM_MODELS) -f rtl/files.f tb/apb_requester.sv tests/gate_share_4k_tb.sv tests/gate_share_monitor.sv \
		+define+GATE_SHARE_DUT=gate_share_4k_tb.dut +define+GATE_SHARE_WINDOW=gate_share_4k_tb.measuring \
		--top gate_share_4k_tb --top gate_share_monitor +core_mhz=$(call share_mhz,$(1)) \
		> $$(SHARE_DIR)/4k120_$(1).log 2>&1 || { tail -20 $$(SHARE_DIR)/4k120_$(1).log; exit 1; }
endef
$(foreach grade,$(SHARE_GRADES),$(eval $(call share_runs,$(grade))))
