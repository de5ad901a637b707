# open share of each memory clock gate, included by the Makefile

SHARE_DIR = build/gate_shares
SHARE_DOC ?= doc/gate_shares.rst
SHARE_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# the workload run of the sign-off: the same bench files, plusargs and cases
SHARE_BENCH = tb/apb_requester.sv tb/light_source_monitor.sv tb/ltm_tb.sv

.PHONY: gate-shares gate-shares-workload gate-shares-4k

gate-shares: gate-shares-workload gate-shares-4k
	$(PYTHON) flow/gate_shares.py --workload $(SHARE_DIR)/workload.log --uhd $(SHARE_DIR)/4k120.log \
		--liberty-dir $(SHARE_LIBERTY) --output $(SHARE_DOC)

gate-shares-workload:
	mkdir -p $(SHARE_DIR)
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f $(SHARE_BENCH) tests/gate_share_monitor.sv \
		--top ltm_tb --top gate_share_monitor +test=workload +period_ns=0.889 \
		> $(SHARE_DIR)/workload.log 2>&1 || { tail -20 $(SHARE_DIR)/workload.log; exit 1; }

gate-shares-4k:
	mkdir -p $(SHARE_DIR)
	$(SIM_RUN) $(SIM_MODELS) -f rtl/files.f tb/apb_requester.sv tests/gate_share_4k_tb.sv tests/gate_share_monitor.sv \
		+define+GATE_SHARE_DUT=gate_share_4k_tb.dut +define+GATE_SHARE_WINDOW=gate_share_4k_tb.measuring \
		--top gate_share_4k_tb --top gate_share_monitor \
		> $(SHARE_DIR)/4k120.log 2>&1 || { tail -20 $(SHARE_DIR)/4k120.log; exit 1; }
