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

# proof that every read of the curve store returns the word that its macro
# held in the cycle of the request, whether the bank reads it or keeps it,
# and that a pending write goes to its own macro, at its address, only in a
# cycle in which that macro is not read
CURVE_KEPT_DIR = $(abspath $(BUILD_DIR))/formal/curve_kept
CURVE_KEPT_FILES = formal/curve_kept.sby formal/curve_kept_top.v formal/ltm_mem_curve_kept.v rtl/ltm_icg.v \
	sim/kit_cells.v rtl/ltm_curve_mem.v

.PHONY: curve-kept-proof curve-kept-proof-fault

define curve_kept_run
	rm -rf $(1) && mkdir -p $(1)
	cp $(CURVE_KEPT_FILES) $(1)/
endef

curve-kept-proof:
	$(call curve_kept_run,$(CURVE_KEPT_DIR))
	cd $(CURVE_KEPT_DIR) && sby -f curve_kept.sby > sby.log 2>&1; status=$$?; \
		grep -E "summary: (engine|successful|Elapsed clock)|DONE" $(CURVE_KEPT_DIR)/sby.log; \
		if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(CURVE_KEPT_DIR)/sby.log; then \
			echo "FAIL curve kept proof"; exit 1; fi; \
		echo "curve kept proof: passed"

# the same proof on a design copy whose curve writes leave the bank's valid
# bit set, so a reread of a written word returns the stale one
curve-kept-proof-fault:
	$(call curve_kept_run,$(CURVE_KEPT_DIR)_fault)
	sed -i "s/kept_valid <= (kept_valid | bank_read) & ~bank_written;/kept_valid <= kept_valid | bank_read;/" \
		$(CURVE_KEPT_DIR)_fault/ltm_curve_mem.v
	grep -q "kept_valid <= kept_valid | bank_read;" $(CURVE_KEPT_DIR)_fault/ltm_curve_mem.v \
		|| { echo "FAIL curve kept proof fault: no faulty copy"; exit 1; }
	cd $(CURVE_KEPT_DIR)_fault && sby -f curve_kept.sby > sby.log 2>&1; \
		grep -E "returned FAIL for basecase|failed assertion.* step [0-9]+$$|DONE" $(CURVE_KEPT_DIR)_fault/sby.log; \
		if ! grep -q "DONE (FAIL" $(CURVE_KEPT_DIR)_fault/sby.log; then \
			echo "FAIL curve kept proof fault: the proof found no counterexample on the faulty copy"; exit 1; fi; \
		grep -q "failed assertion.*capture_kept.* step [0-9]" $(CURVE_KEPT_DIR)_fault/sby.log \
			|| { echo "FAIL curve kept proof fault: no failed assertion on the kept capture word"; exit 1; }; \
		echo "curve kept proof fault: the proof fails on the faulty copy"
