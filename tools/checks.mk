# scan shift through the layout's chains and four-state reset, both in Poppy
CHECK_CPUS ?= 0-3
CHECK_THREADS ?= 4
FLOW_OUT ?= build/flow

CHECK_SIM = taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) --seed 1 +define+FUNCTIONAL -nospecify
CHECK_OPENROAD = taskset -c $(CHECK_CPUS) openroad -threads $(CHECK_THREADS) -no_splash -exit
CHECK_MODELS := \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
    core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 256x32_c2_bm_bist.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: scan-sim scan-sim-fails reset-sim reset-sim-netlist reset-sim-fails reset-sim-broken unit-sim unit-sim-fails

# scan shift
SCAN_DIR := build/scan_sim
SCAN_RUN_DIR ?= $(SCAN_DIR)
SCAN_DEF ?= $(FLOW_OUT)/7_place_detail.def
SCAN_CHAIN_LIST ?= $(FLOW_OUT)/scan_chains.txt

# The routed netlist is taken only when it is newer than the chain list, because a
# netlist of an earlier stitch fails on chain lengths alone.
SCAN_NETLIST ?= $(shell [ $(FLOW_OUT)/final.v -nt $(SCAN_CHAIN_LIST) ] \
  && echo $(FLOW_OUT)/final.v || echo $(SCAN_DIR)/kilrush_prc.v)

$(SCAN_DIR)/kilrush_prc.v: $(SCAN_DEF) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	SCAN_DEF=$< SCAN_NETLIST=$@ $(CHECK_OPENROAD) tests/scan/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; rm -f $@; exit 1; }

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	@mkdir -p $(SCAN_RUN_DIR)
	@echo "scan-sim: $(SCAN_NETLIST) with $(SCAN_CHAIN_LIST)"
	python3 tests/scan/chains.py $(SCAN_CHAIN_LIST) $(SCAN_NETLIST) $(SCAN_RUN_DIR)/scan_chains.svh
	@printf '%s\n' $(CHECK_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_RUN_DIR)/files.f
	@start=$$(date +%s); \
	$(CHECK_SIM) -f $(SCAN_RUN_DIR)/files.f +incdir+$(SCAN_RUN_DIR) --top scan_shift_tb \
	  > $(SCAN_RUN_DIR)/scan.log 2>&1; status=$$?; \
	grep -E '^chain|SCAN (PASS|FAIL)' $(SCAN_RUN_DIR)/scan.log; \
	echo "scan-sim: exit $$status after $$(( $$(date +%s) - start )) s, log $(SCAN_RUN_DIR)/scan.log"; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_RUN_DIR)/scan.log)" = "SCAN PASS" ] \
	  || { grep -q 'SCAN FAIL' $(SCAN_RUN_DIR)/scan.log || tail -20 $(SCAN_RUN_DIR)/scan.log; exit 1; }

# the simulation must fail on a copy with one flop of chain 7 left out of the shift path
scan-sim-fails: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/bypass_flop.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) 7 400 $(SCAN_DIR)/broken/kilrush_prc.v
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-sim \
	  SCAN_NETLIST=$(SCAN_DIR)/broken/kilrush_prc.v SCAN_RUN_DIR=$(SCAN_DIR)/broken \
	  > $(SCAN_DIR)/broken/make.log 2>&1; status=$$?; \
	grep -E '^chain +7 |SCAN (PASS|FAIL)' $(SCAN_DIR)/broken/make.log; \
	if [ $$status -eq 0 ] || ! grep -qE '^chain +7 .*FAIL, output fits a length of 759$$' $(SCAN_DIR)/broken/make.log; then \
	  echo "scan-sim did not find chain 7 one flop short"; exit 1; \
	fi; echo "scan-sim failed on the shortened chain, as it must"

# four-state reset
RESET_DIR := build/reset_sim
RESET_CASES ?= high_rate low_rate vid_absent
RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# design files, folder, plusargs
define reset_runs
	@mkdir -p $(2)
	@printf '%s\n' $(CHECK_MODELS) $(1) tests/reset/reset_tb.sv > $(2)/files.f
	@failed=0; for run in $(RESET_CASES); do \
	  start=$$(date +%s); \
	  $(CHECK_SIM) -f $(2)/files.f --top reset_tb +case=$$run $(3) > $(2)/$$run.log 2>&1; status=$$?; \
	  sed -n '/^case /,$$p' $(2)/$$run.log | grep -v '^ *Time:'; \
	  echo "reset-sim: $$run exit $$status after $$(( $$(date +%s) - start )) s, log $(2)/$$run.log"; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(2)/$$run.log)" != "RESET PASS" ]; then \
	    grep -q 'RESET FAIL' $(2)/$$run.log || tail -20 $(2)/$$run.log; failed=1; \
	  fi; \
	done; exit $$failed
endef

reset-sim: $(RESET_RTL) tests/reset/reset_tb.sv
	$(call reset_runs,$(RESET_RTL),$(RESET_DIR)/rtl)

reset-sim-netlist: $(SCAN_NETLIST) tests/reset/reset_tb.sv
	@echo "reset-sim-netlist: $(SCAN_NETLIST)"
	$(call reset_runs,$(SCAN_NETLIST),$(RESET_DIR)/netlist,+netlist)

# the simulation must fail on a copy of the RTL whose host_ready flop has lost its reset
reset-sim-fails: $(RESET_RTL) tests/reset/reset_tb.sv
	@rm -rf $(RESET_DIR)/broken && mkdir -p $(RESET_DIR)/broken/rtl
	@cp $(RESET_RTL) $(RESET_DIR)/broken/rtl/
	sed -i "0,/host_ready <= 1'b0;/{//d}" $(RESET_DIR)/broken/rtl/prc_input.sv
	@cmp -s rtl/prc_input.sv $(RESET_DIR)/broken/rtl/prc_input.sv \
	  && { echo "reset-sim-fails: no host_ready reset found to remove"; exit 1; } || true
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-sim-broken \
	  RESET_CASES=high_rate > $(RESET_DIR)/broken/make.log 2>&1; status=$$?; \
	grep -E 'FAIL|PASS' $(RESET_DIR)/broken/make.log; \
	if [ $$status -eq 0 ] || ! grep -qE '^ *host_ready .*FAIL' $(RESET_DIR)/broken/make.log; then \
	  echo "reset-sim did not find host_ready unknown"; exit 1; \
	fi; echo "reset-sim failed on the missing reset, as it must"

reset-sim-broken:
	$(call reset_runs,$(addprefix $(RESET_DIR)/broken/,$(RESET_RTL)),$(RESET_DIR)/broken)

# unit testbench of the tile signature, with the third signature SRAM's write enable tied
# low in a copy of the RTL, which the top-level testbench cannot reach in its time
UNIT_DIR := build/unit

unit-sim:
	SIM_CPUS=$(PNR_CPUS) SIM_DIR=$(UNIT_DIR)/tile_crc tools/sim_unit.sh tests/unit/front/tile_crc.f tb_tile_crc

unit-sim-fails:
	@rm -rf $(UNIT_DIR)/broken; mkdir -p $(UNIT_DIR)/broken; cp -r rtl $(UNIT_DIR)/broken/rtl
	@sed -i 's/\(u_sig_ram2 (.*\.write(\)port_write)/\11'"'"'b0)/' $(UNIT_DIR)/broken/rtl/prc_tile_crc.sv
	@! cmp -s rtl/prc_tile_crc.sv $(UNIT_DIR)/broken/rtl/prc_tile_crc.sv || { echo "unit-sim-fails: the fault was not planted"; exit 1; }
	@if RTL_DIR=$(UNIT_DIR)/broken/rtl SIM_CPUS=$(PNR_CPUS) SIM_DIR=$(UNIT_DIR)/broken/sim \
	    tools/sim_unit.sh tests/unit/front/tile_crc.f tb_tile_crc; then \
	  echo "unit-sim-fails: the tile signature testbench passed with the write enable tied low"; exit 1; \
	else echo "unit-sim-fails: failed, as it must"; fi
