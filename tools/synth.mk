export PDK_ROOT ?= /opt/pdk

SYNTH_DIR := build/synth
SYNTH_MODE ?= high_rate
SYNTH_THREADS ?= 8
SYNTH_CPUS ?= 0-7
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(SYNTH_SOURCES) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/synth.mk

.PHONY: synth synth-inputs
synth: $(SYNTH_DIR)/kilrush_prc.v $(SYNTH_DIR)/kilrush_prc.sdc

# The stamp is rewritten only when the content of an input or the tool changes, so that a fresh
# checkout or a touched file does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(SYNTH_DIR)
	@if [ "$(sort $(SYNTH_SOURCES))" != "$(sort $(wildcard rtl/*.sv))" ]; then \
	    echo "synthesis: the files of design.json differ from rtl/*.sv" >&2; exit 1; fi
	@{ gatesyn --version; echo "$(SYNTH_MODE) $(SYNTH_THREADS)"; sha256sum $(SYNTH_INPUTS); } > $(SYNTH_DIR)/inputs.new
	@if cmp -s $(SYNTH_DIR)/inputs.new $(SYNTH_DIR)/inputs.sha256; then rm $(SYNTH_DIR)/inputs.new; \
	    else mv $(SYNTH_DIR)/inputs.new $(SYNTH_DIR)/inputs.sha256; fi
synth-inputs:

$(SYNTH_DIR)/kilrush_prc.v $(SYNTH_DIR)/kilrush_prc.sdc &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) taskset -c $(SYNTH_CPUS) \
	    gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/$(SYNTH_MODE).sdc $(SYNTH_SOURCES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/area.txt
	@test -s $(SYNTH_DIR)/kilrush_prc.v && test -s $(SYNTH_DIR)/kilrush_prc.sdc

.PHONY: tools-check
tools-check:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version
