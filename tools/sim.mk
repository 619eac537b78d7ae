# top-level testbench: Verilator as the sign-off bench check runs it, and Poppy in four states
# SIM_CPUS pins the runs (default 0-3), SIM_TESTS picks runs by their +test name

SIM_TESTS ?=

.PHONY: bench bench-poppy

bench:
	tools/sim_bench.sh $(SIM_TESTS)

bench-poppy:
	tools/sim_poppy.sh $(SIM_TESTS)

# rate switching on the RTL or a netlist copy, the switch's pulse widths and the CRC loop on a copy of
# the routed layout, and the equivalence of a netlist copy, all kept in SWITCH_DIR
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SWITCH_DIR ?= /var/cache/kilrush-prc/switch
SWITCH_CPUS ?= 0-5
SWITCH_TESTS ?=
NETLIST ?= rtl
LAYOUT ?= $(lastword $(sort $(wildcard $(SWITCH_DIR)/layout-*)))
switch_label = $(if $(filter rtl,$(1)),rtl,$(notdir $(patsubst %/,%,$(dir $(abspath $(1))))))

.PHONY: switch-copy switch-sim switch-sim-fails switch-sta switch-sta-fails switch-equivalence

# The layout runs rewrite build/flow at any time, so the final files are copied with their times,
# and the copy must carry the netlist and DEF that the final stage's log names.
switch-copy:
	@layout=$(SWITCH_DIR)/layout-$$(date -u -r build/flow/final.v +%Y%m%dT%H%M%S); \
	synth=$(SWITCH_DIR)/synth-$$(date -u -r build/synth/kilrush_prc.v +%Y%m%dT%H%M%S); \
	mkdir -p $$layout $$synth; \
	cp -p build/flow/final.v build/flow/final.def build/flow/final.spef build/flow/final_*.sdc \
	  build/flow/final.sum build/flow/final.log $$layout/; \
	cp -p build/synth/kilrush_prc.v build/synth/kilrush_prc.sdc build/synth/inputs.sha256 $$synth/; \
	for file in final.v final.def; do \
	  sum=$$(sha256sum < $$layout/$$file | cut -d' ' -f1); \
	  grep -q "^wrote .*/$$file sha256=$$sum " $$layout/final.log \
	    || { echo "switch-copy: $$file does not match the final stage's log, copy again"; exit 1; }; \
	done; \
	(cd $$layout && sha256sum final.v final.def final.spef > sha256.txt); \
	echo "layout copied to $$layout"; echo "synthesized netlist copied to $$synth"

switch-sim:
	SWITCH_CPUS=$(SWITCH_CPUS) tools/sim_switch.sh $(NETLIST) $(SWITCH_DIR)/sim/$(call switch_label,$(NETLIST)) $(SWITCH_TESTS)

# each hazard's check must fail on a netlist copy with that hazard's fix taken out
switch-sim-fails:
	@test "$(NETLIST)" != rtl || { echo "switch-sim-fails: NETLIST must name a netlist"; exit 1; }
	@out=$(SWITCH_DIR)/sim-fails/$(call switch_label,$(NETLIST)); status=0; \
	while read -r fault run expect; do \
	  case $$fault in ''|'#'*) continue ;; esac; \
	  mkdir -p $$out/$$fault; \
	  python3 tests/switch/netlist_fault.py $(NETLIST) $$fault $$out/$$fault/kilrush_prc.v || exit 1; \
	  SWITCH_CPUS=$(SWITCH_CPUS) tools/sim_switch.sh $$out/$$fault/kilrush_prc.v $$out/$$fault $$run \
	    > $$out/$$fault/sim.log 2>&1; code=$$?; \
	  grep -h 'BENCH FAIL' $$out/$$fault/*.log | head -1; \
	  if [ $$code -ne 0 ] && grep -q "BENCH FAIL $$expect" $$out/$$fault/test=$$run,*.log; then \
	    echo "switch-sim-fails: $$run failed on the $$fault fault, as it must"; \
	  else \
	    echo "switch-sim-fails: $$run did not fail with \"$$expect\" on the $$fault fault"; status=1; \
	  fi; \
	done < tests/switch/faults.txt; exit $$status

switch-sta:
	@test -n "$(LAYOUT)" || { echo "switch-sta: no layout copy, run switch-copy first"; exit 1; }
	SWITCH_CPUS=$(SWITCH_CPUS) tests/switch/sta.sh $(LAYOUT) $(SWITCH_DIR)/sta/$(notdir $(LAYOUT))

# The timing checks must fail on a layout whose parasitics are missing, on one whose extraction
# loads a net of the CRC loop with 1 pF, and on one that loads a clk_core leaf with 20 pF.
switch-sta-fails:
	@test -n "$(LAYOUT)" || { echo "switch-sta-fails: no layout copy, run switch-copy first"; exit 1; }
	@out=$(SWITCH_DIR)/sta-fails; rm -rf $$out; status=0; \
	for case in "no_spef - - cannot be read" "crc_load D 1.0 ^FAIL.*CRC.loop.path" \
	    "clock_load CLK 20.0 ^FAIL.*pulse.width.at.every.register,.high_rate.slow"; do \
	  set -- $$case; name=$$1; pin=$$2; load=$$3; shift 3; expect="$$*"; \
	  mkdir -p $$out/$$name; ln -s $(LAYOUT)/final.def $$out/$$name/final.def; \
	  if [ $$pin != - ]; then \
	    python3 tests/switch/spef_fault.py $(LAYOUT)/final.spef $(LAYOUT)/final.v $$pin $$load \
	      $$out/$$name/final.spef || exit 1; \
	  fi; \
	  SWITCH_CPUS=$(SWITCH_CPUS) tests/switch/sta.sh $$out/$$name $$out/$$name/sta > $$out/$$name.log 2>&1; \
	  code=$$?; grep '^FAIL' $$out/$$name.log | head -3; \
	  if [ $$code -ne 0 ] && grep -q "$$expect" $$out/$$name.log; then \
	    echo "switch-sta-fails: $$name failed, as it must"; \
	  else \
	    echo "switch-sta-fails: $$name did not fail with \"$$expect\""; status=1; \
	  fi; \
	  rm -f $$out/$$name/final.spef; \
	done; exit $$status

# equivalence of a netlist copy with the RTL, with the synthesis files copied beside it so that
# the proof writes nothing into the build tree
SWITCH_EQUIV_DIR = $(SWITCH_DIR)/equivalence/$(call switch_label,$(NETLIST))

switch-equivalence:
	@test "$(NETLIST)" != rtl || { echo "switch-equivalence: NETLIST must name a netlist"; exit 1; }
	@mkdir -p $(SWITCH_EQUIV_DIR)/synth
	cp -rp build/synth/inputs.sha256 build/synth/kilrush_prc.v build/synth/kilrush_prc.sdc build/synth/stages \
	  $(SWITCH_EQUIV_DIR)/synth/
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(abspath $(NETLIST)) SYNTH_DIR=$(SWITCH_EQUIV_DIR)/synth \
	  SYNTH_CPUS=$(SWITCH_CPUS) EQCHECK_CPUS=$(SWITCH_CPUS) EQCHECK_THREADS=$(shell taskset -c $(SWITCH_CPUS) nproc)
