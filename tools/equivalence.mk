EQUIV_NETLIST ?= $(SYNTH_DIR)/kilrush_prc.v
EQCHECK_DIR := $(SYNTH_DIR)/eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_CPUS ?= 0-7
EQCHECK_SECONDS ?= 1800
EQCHECK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# reference without the scan outputs, which the RTL ties low until the chains are stitched
$(EQCHECK_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	gatesyn ref --top kilrush_prc $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	    --findings $(@D)/ref.found -o $@ $(SYNTH_SOURCES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }

.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/in/ref.v $(EQUIV_NETLIST) $(SYNTH_DIR)/kilrush_prc.v
	rm -rf $(EQCHECK_DIR)/in/stages $(EQCHECK_DIR)/report.json
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, end, body = text.partition(");"); \
	    head = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", head, count=1); \
	    body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1); \
	    open(sys.argv[2], "w").write(head + end + body)' $(EQUIV_NETLIST) $(EQCHECK_DIR)/in/net.v
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQCHECK_DIR)/in/ref.found; then \
	    golden_x=dont_care; echo "eqcheck: the reference holds unknown values, so they are taken as don't care"; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'kilrush_prc'"; \
	  echo "verilog_design2_top: 'kilrush_prc'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQCHECK_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_vid', 'clk_osc', 'clk_ring', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQCHECK_THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_SECONDS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQCHECK_DIR)/job.yaml
	cd $$(cd $(EQCHECK_DIR) && pwd -P) && taskset -c $(EQCHECK_CPUS) eqcheck --config job.yaml
