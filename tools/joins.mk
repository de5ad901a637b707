# proof of the join nets of a metal-only change, included by flow/eco_change.mk
#
# The candidates' cone of the base netlist is compared with the functions that
# the search gave them, every candidate an output. The checker refuses paths
# through links and inputs beside its job, so the job runs in the real folder
# with its inputs one folder below.

JOIN_PROOF_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)

# $(1): folder with out/cone.v and out/reference.v
define join_proof
	rm -rf $(1)/out/lib && mkdir -p $(1)/out/lib
	for library in $(JOIN_PROOF_LIBS); do zcat -f $$library > $(1)/out/lib/$$(basename $$library .gz); done
	cd "$$(realpath $(1))" && $(SYNTH_EXE) ref --top slew_cone $$(for library in out/lib/*.lib; do echo "--lib $$library"; done) \
		-o out/ref.v --findings out/ref.findings out/reference.v > ref.log 2>&1 || { tail -5 ref.log; exit 1; }
	cd "$$(realpath $(1))" && { \
		echo "input_paths:"; \
		echo "  - ['out/ref.v', 'out/ref.v.boxes']"; \
		echo "  - ['out/cone.v', 'out/ref.v.boxes']"; \
		echo "verilog_design1_top: 'slew_cone'"; \
		echo "verilog_design2_top: 'slew_cone'"; \
		echo "liberty_files: [$$(ls out/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
		echo "mode: strict"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "budget_wall_s: 600"; \
		echo "threads: 4"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'equiv.log'"; \
	} > job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > proof.log 2>&1; status=$$?; \
		grep -h "Verdict" proof.log | sed 's/^.*Verdict: /join proof: /' | cut -c1-120; exit $$status
endef
