# proof that each memory clock gate enable equals its macro's enable in every
# cycle after the first reset edge, on the histogram and zone statistics
GATE_ENABLE_DIR = $(abspath $(BUILD_DIR))/formal/gate_enable
GATE_ENABLE_FILES = formal/gate_enable.sby formal/gate_enable_top.v formal/ltm_icg.v formal/ltm_mem_hist.v \
	formal/ltm_mem_grid.v rtl/ltm_hist.v rtl/ltm_zone_stats.v

.PHONY: gate-enable-proof gate-enable-proof-fault

define gate_enable_run
	rm -rf $(1) && mkdir -p $(1)
	cp $(GATE_ENABLE_FILES) $(1)/
	sed -i 's/ZONE_COLS=32/ZONE_COLS=$(ZONE_COLS)/' $(1)/gate_enable.sby
endef

gate-enable-proof:
	$(call gate_enable_run,$(GATE_ENABLE_DIR))
	cd $(GATE_ENABLE_DIR) && sby -f gate_enable.sby > sby.log 2>&1; status=$$?; \
		grep -E "summary: (engine|successful)|DONE" $(GATE_ENABLE_DIR)/sby.log; \
		if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(GATE_ENABLE_DIR)/sby.log; then \
			echo "FAIL gate enable proof"; exit 1; fi; \
		echo "gate enable proof: passed"

# the same proof on a copy whose even histogram write gate resets to 0, which
# keeps word 0 uncleared after a reset; the proof must not pass
gate-enable-proof-fault:
	$(call gate_enable_run,$(GATE_ENABLE_DIR)_fault)
	sed -i "s/even_write_gate <= 1'b1;/even_write_gate <= 1'b0;/" $(GATE_ENABLE_DIR)_fault/ltm_hist.v
	grep -q "even_write_gate <= 1'b0;" $(GATE_ENABLE_DIR)_fault/ltm_hist.v \
		|| { echo "FAIL gate enable proof fault: no faulty copy"; exit 1; }
	cd $(GATE_ENABLE_DIR)_fault && sby -f gate_enable.sby > sby.log 2>&1; \
		grep -E "Assert failed|DONE" $(GATE_ENABLE_DIR)_fault/sby.log | head -3; \
		if grep -q "DONE (PASS" $(GATE_ENABLE_DIR)_fault/sby.log; then \
			echo "FAIL gate enable proof fault: the proof passed the faulty copy"; exit 1; fi; \
		grep -q "Assert failed.*u_mem_even" $(GATE_ENABLE_DIR)_fault/sby.log \
			|| { echo "FAIL gate enable proof fault: no failed assertion at the even histogram macro"; exit 1; }; \
		echo "gate enable proof fault: the proof fails on the faulty copy"
