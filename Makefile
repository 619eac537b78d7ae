DESIGN := kilrush_prc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# kit and platform folders of this machine, where the environment does not give them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

FLOW_OUT ?= build/flow
FLOW_NETLIST ?= build/synth/$(DESIGN).v
FLOW_SDC ?= build/synth/$(DESIGN).sdc
FLOW_MODE_SDC_DIR ?= constraints
export FLOW_OUT FLOW_NETLIST FLOW_SDC FLOW_MODE_SDC_DIR

MODES := high_rate low_rate scan_shift
MODE_SDCS := $(foreach mode,$(MODES),$(FLOW_MODE_SDC_DIR)/$(mode).sdc)
CONSTRAINTS := $(sort $(wildcard $(FLOW_MODE_SDC_DIR)/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/load.tcl
PYTHON_EXE ?= /opt/eda/bin/python3

include tools/synth.mk
include tools/pnr.mk
include tools/equivalence.mk
include tools/checks.mk

.PHONY: all floorplan place timing power-sources picture doc-picture check-floorplan density \
  check-floorplan-fails early cts route route-check gds views views-update corners fill-timing handoff clock-report clock-judge clock-report-fails clock-tree-report signoff ci \
  clean-flow FORCE
.DELETE_ON_ERROR:

all: place timing power-sources picture check-floorplan early

# a stamp holds the checksums of a stage's inputs and is rewritten only when they differ,
# so a stage runs again only when the content of an input changes
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@echo "$(1): running $(2)"
	@start=$$(date +%s); \
	if $(3) $(2) > $(FLOW_OUT)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_OUT)/$(1).time; \
	else \
	  tail -30 $(FLOW_OUT)/$(1).log; echo "$(1): failed, see $(FLOW_OUT)/$(1).log"; exit 1; \
	fi
endef

# stage name, script, inputs beside the common ones
define stage
$(FLOW_OUT)/$(1).sum: $(3) $(FLOW_COMMON) flow/$(2).tcl FORCE
	$$(call stamp,$(PNR_VERSION),$(3) $(FLOW_COMMON) flow/$(2).tcl)

$(FLOW_OUT)/$(1).def: $(FLOW_OUT)/$(1).sum
	$$(call run,$(1),flow/$(2).tcl,$(PNR))
endef

$(eval $(call stage,1_floorplan,floorplan,$(FLOW_NETLIST) $(FLOW_SDC)))
$(eval $(call stage,2_pins,pins,$(FLOW_OUT)/1_floorplan.def flow/pin_order.csv))
$(eval $(call stage,3_scan_swap,scan_swap,$(FLOW_OUT)/2_pins.def))
$(eval $(call stage,4_pdn,pdn,$(FLOW_OUT)/3_scan_swap.def))
$(eval $(call stage,5_place_global,place_global,$(FLOW_OUT)/4_pdn.def $(FLOW_SDC)))
$(eval $(call stage,6_scan_stitch,scan_stitch,$(FLOW_OUT)/5_place_global.def $(FLOW_SDC)))
$(eval $(call stage,7_place_detail,place_detail,$(FLOW_OUT)/6_scan_stitch.def $(FLOW_SDC) flow/spares.tcl))

$(eval $(call stage,8_cts,cts,$(FLOW_OUT)/7_place_detail.def $(FLOW_SDC)))
$(eval $(call stage,9_cts_repair,cts_repair,$(FLOW_OUT)/8_cts.def $(CONSTRAINTS)))
$(eval $(call stage,10_route_global,route_global,$(FLOW_OUT)/9_cts_repair.def $(CONSTRAINTS)))
$(eval $(call stage,11_route_detail,route_detail,$(FLOW_OUT)/10_route_global.def $(CONSTRAINTS)))
$(eval $(call stage,12_clock_balance,clock_balance,$(FLOW_OUT)/11_route_detail.def $(CONSTRAINTS)))
$(eval $(call stage,13_fill,fill,$(FLOW_OUT)/12_clock_balance.def))
$(eval $(call stage,14_eco,eco,$(FLOW_OUT)/13_fill.def $(CONSTRAINTS)))

floorplan: $(FLOW_OUT)/4_pdn.def
place: $(FLOW_OUT)/7_place_detail.def
cts: $(FLOW_OUT)/9_cts_repair.def

# final DEF, netlist, SDC of each mode and extracted timing for sign-off and hand-off
$(FLOW_OUT)/final.sum: $(FLOW_OUT)/14_eco.def $(CONSTRAINTS) $(FLOW_COMMON) flow/final.tcl FORCE
	$(call stamp,$(PNR_VERSION),$(FLOW_OUT)/14_eco.def $(CONSTRAINTS) $(FLOW_COMMON) flow/final.tcl)

$(FLOW_OUT)/final.def: $(FLOW_OUT)/final.sum
	$(call run,final,flow/final.tcl,$(PNR))
	@cat $(FLOW_OUT)/final_timing.txt

route: $(FLOW_OUT)/final.def

# router violations, unrouted nets and negative slack, each unless signoff/pending lists it
route-check: $(FLOW_OUT)/final.def
	python3 flow/route_check.py $(FLOW_OUT) signoff/pending

# the kit's cell and SRAM layouts merged under the routed DEF, then metal fill in the
# top cell on Metal1 to TopMetal1
$(FLOW_OUT)/merged.gds: $(FLOW_OUT)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FLOW_OUT)/final.def $@ > $(FLOW_OUT)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	@cat $(FLOW_OUT)/gds.log

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/merged.gds flow/metal_fill.py
	FILL_THREADS=$(PNR_THREADS) taskset -c $(PNR_CPUS) $(PYTHON_EXE) flow/metal_fill.py $< $(DESIGN) $@ \
	  > $(FLOW_OUT)/metal_fill.log 2>&1 || { tail -20 $(FLOW_OUT)/metal_fill.log; exit 1; }
	@cat $(FLOW_OUT)/metal_fill.log

gds: $(FLOW_OUT)/final.gds

# hand-off views beside the GDS, netlist, SPEF and mode SDCs of the final stage: the
# abstract and a timing model for each mode and corner, each in a session of its own
VIEW_CORNERS := slow fast
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/views/$(DESIGN)_$(mode)_$(corner).lib))

$(FLOW_OUT)/views.sum: $(FLOW_OUT)/final.def $(FLOW_OUT)/final_max.spef $(FLOW_OUT)/final_min.spef $(CONSTRAINTS) \
  flow/settings.tcl flow/views.tcl FORCE
	$(call stamp,$(PNR_VERSION),$(FLOW_OUT)/final.def $(FLOW_OUT)/final_max.spef $(FLOW_OUT)/final_min.spef \
	  $(CONSTRAINTS) flow/settings.tcl flow/views.tcl)

$(FLOW_OUT)/views/$(DESIGN).lef: $(FLOW_OUT)/views.sum
	@rm -rf $(FLOW_OUT)/views; mkdir -p $(FLOW_OUT)/views
	@for mode in $(MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner taskset -c $(PNR_CPUS) $(VIEWS_PNR) flow/views.tcl \
	      > $(FLOW_OUT)/views/$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	wait; status=0; \
	for mode in $(MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    grep -q "^views: $$mode at the $$corner corner written" $(FLOW_OUT)/views/$${mode}_$$corner.log \
	      || { echo "views: $$mode at the $$corner corner not written"; status=1; }; \
	  done; \
	done; \
	[ $$status -eq 0 ] || { tail -5 $(FLOW_OUT)/views/*.log; rm -f $@; exit 1; }
	@ls $(FLOW_OUT)/views/*.lef $(FLOW_OUT)/views/*.lib

views: $(FLOW_OUT)/views/$(DESIGN).lef

# the committed views of the release layout, which sign-off holds to the ones just built
COMMITTED_VIEWS := views/$(DESIGN).lef $(addprefix views/,$(notdir $(VIEW_LIBS)))

views-update: views
	@mkdir -p views
	cp $(FLOW_OUT)/views/$(DESIGN).lef $(VIEW_LIBS) views/

# hand-off folder: each entry is the make target that writes the file, the file and its
# name in the folder. The flow extracts the nominal RC corner only.
HANDOFF_DIR ?= build/handoff
HANDOFF_FILES := \
  gds:$(FLOW_OUT)/final.gds:$(DESIGN).gds \
  route:$(FLOW_OUT)/final.v:$(DESIGN).v \
  $(foreach view,$(COMMITTED_VIEWS),committed:$(view):$(notdir $(view))) \
  route:$(FLOW_OUT)/final.spef:$(DESIGN)_nominal.spef \
  corners:$(FLOW_OUT)/final_max.spef:$(DESIGN)_max.spef \
  corners:$(FLOW_OUT)/final_min.spef:$(DESIGN)_min.spef \
  $(foreach mode,$(MODES),route:$(FLOW_OUT)/final_$(mode).sdc:$(DESIGN)_$(mode).sdc) \
  checkout:flow/pin_order.csv:$(DESIGN)_pin_order.csv

# The kit's extraction rules hold one corner. The sign-off timing takes its maximum RC corner
# (slow) and its minimum RC corner (fast) as the nominal extraction with every capacitance
# scaled by 1.12 and 0.88 and the resistance unchanged, and these copies say the same in
# their capacitance unit.
$(FLOW_OUT)/final_max.spef $(FLOW_OUT)/final_min.spef: $(FLOW_OUT)/final.spef
	@grep -qx '\*C_UNIT 1 PF' $< || { echo "$<: no capacitance unit of 1 PF to scale"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(if $(findstring max,$@),1.12,0.88) PF/' $< > $@

corners: $(FLOW_OUT)/final_max.spef $(FLOW_OUT)/final_min.spef

handoff: gds views corners
	@missing=0; \
	for entry in $(HANDOFF_FILES); do \
	  file=$${entry#*:}; file=$${file%:*}; \
	  [ -s "$$file" ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || exit 1
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) || exit 1; \
	manifest=$(HANDOFF_DIR)/manifest.csv; \
	{ echo "# $(DESIGN) hand-off from the flow folder $(FLOW_OUT)"; \
	  echo "# commit $$commit"; \
	  if [ -n "$$changes" ]; then \
	    echo "# uncommitted changes in the work tree: yes"; \
	    echo "$$changes" | sed 's/^/#   /'; \
	  else echo "# uncommitted changes in the work tree: no"; fi; \
	  echo "# parasitics: nominal extraction with the kit's rules and via resistance, and the maximum and minimum RC corners from it"; \
	  echo "file,source,sha256"; } > $$manifest.new || exit 1; \
	for entry in $(HANDOFF_FILES); do \
	  target=$${entry%%:*}; file=$${entry#*:}; file=$${file%:*}; name=$${entry##*:}; \
	  case $$target in \
	    checkout) source="$$file in the checkout" ;; \
	    committed) if cmp -s $$file $(FLOW_OUT)/views/$$name; then same=equals; else same="differs from"; fi; \
	      source="$$file committed; $$same the view that make views built from this layout" ;; \
	    route) source="final stage of make route (flow/final.tcl)" ;; \
	    corners) source="final.spef with capacitance scaled by $$(grep -m1 '^\*C_UNIT' $$file | cut -d' ' -f2)" ;; \
	    *) source="make $$target" ;; \
	  esac; \
	  cp "$$file" $(HANDOFF_DIR)/$$name || exit 1; \
	  echo "$$name,$$source,$$(sha256sum < $(HANDOFF_DIR)/$$name | cut -d' ' -f1)" >> $$manifest.new || exit 1; \
	done; \
	mv $$manifest.new $$manifest
	@cat $(HANDOFF_DIR)/manifest.csv

# clock insertion and skew by mode and corner, one session each with the three corners
# side by side, then the judgement. clock-judge measures the layout that FLOW_OUT holds.
clock-report: $(FLOW_OUT)/final.def
	@$(MAKE) --no-print-directory clock-judge

clock-judge:
	@rm -rf $(FLOW_OUT)/clock
	@for mode in high_rate low_rate; do \
	  for corner in slow typical fast; do \
	    FLOW_MODE=$$mode FLOW_CORNER=$$corner $(CLOCK_REPORT) > $(FLOW_OUT)/clock_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	tclsh flow/clock_report.tcl

# the clk_core tree's cells and area by part, arrivals by tap and stage delays, at the
# slow corner in both rate modes, into $(FLOW_OUT)/clock_tree_MODE.txt
clock-tree-report: $(FLOW_OUT)/final.def
	@status=0; for mode in high_rate low_rate; do \
	  FLOW_MODE=$$mode $(CLOCK_TREE_REPORT) > $(FLOW_OUT)/clock_tree_$$mode.log 2>&1 & \
	done; wait; \
	for mode in high_rate low_rate; do \
	  grep -q "^clock tree report: .* written" $(FLOW_OUT)/clock_tree_$$mode.log \
	    || { tail -5 $(FLOW_OUT)/clock_tree_$$mode.log; status=1; }; \
	done; exit $$status

# the report must fail on the routed layout with the west root of the clk_core trunk made a weak buffer
clock-report-fails: $(FLOW_OUT)/final.def
	@mkdir -p $(FLOW_OUT)/broken
	sed -E 's/^( *- clk_core_trunk_west_buffer )sg13g2_buf_16 /\1sg13g2_buf_1 /' $(FLOW_OUT)/final.def > $(FLOW_OUT)/broken/final.def
	@cmp -s $(FLOW_OUT)/final.def $(FLOW_OUT)/broken/final.def \
	  && { echo "clock-report-fails: no trunk root found to weaken"; exit 1; } || true
	@ln -sf ../final.spef $(FLOW_OUT)/broken/final.spef
	@if $(MAKE) --no-print-directory clock-judge FLOW_OUT=$(FLOW_OUT)/broken > $(FLOW_OUT)/broken/clock.log 2>&1; then \
	  echo "clock-report passed a broken trunk"; exit 1; \
	else grep "FAIL" $(FLOW_OUT)/broken/clock.log | head; echo "clock-report failed on the broken trunk, as it must"; fi

# The fill's effect on timing, once for a layout: the fill of the GDS drawn into a copy of
# the routed database as grounded metal and extracted, each net's added capacitance, the
# worst slack at the slow and fast corners without fill, with fill and at the corners' RC
# extremes, and the clock report on the extraction with fill
FILL_DIR := $(FLOW_OUT)/fill_timing
FILL_CASES := nominal:slow:final.spef nominal:fast:final.spef \
  fill:slow:fill_timing/final_fill.spef fill:fast:fill_timing/final_fill.spef \
  rc:slow:final_max.spef rc:fast:final_min.spef \
  fill_rc:slow:fill_timing/final_fill_max.spef fill_rc:fast:fill_timing/final_fill_min.spef

fill-timing: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final_max.spef $(FLOW_OUT)/final_min.spef
	@rm -rf $(FILL_DIR); mkdir -p $(FILL_DIR)/slack
	$(PYTHON_EXE) flow/fill_rects.py $(FLOW_OUT)/final.gds $(FILL_DIR)/fill_rects.txt
	FILL_DIR=$(FILL_DIR) FILL_STEP=extract $(PNR) flow/fill_timing.tcl > $(FILL_DIR)/extract.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/extract.log; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(FILL_DIR)/final_fill.spef > $(FILL_DIR)/final_fill_max.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(FILL_DIR)/final_fill.spef > $(FILL_DIR)/final_fill_min.spef
	python3 flow/fill_caps.py $(FLOW_OUT)/final.spef $(FILL_DIR)/final_fill.spef | tee $(FILL_DIR)/caps.txt
	@for case in $(FILL_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; \
	  FILL_DIR=$(FILL_DIR)/slack FILL_STEP=time FILL_NAME=$$name FILL_SPEF=$(FLOW_OUT)/$${rest#*:} FLOW_CORNER=$$corner \
	    taskset -c $(PNR_CPUS) $(VIEWS_PNR) flow/fill_timing.tcl > $(FILL_DIR)/slack/$${name}_$$corner.log 2>&1 & \
	done; wait; \
	for case in $(FILL_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; \
	  grep -q "timed$$" $(FILL_DIR)/slack/$${name}_$$corner.log || { tail -5 $(FILL_DIR)/slack/$${name}_$$corner.log; exit 1; }; \
	  cat $(FILL_DIR)/slack/$${name}_$$corner.txt; \
	done | tee $(FILL_DIR)/slack.txt
	@mkdir -p $(FILL_DIR)/clock
	@ln -sfn ../../final.def $(FILL_DIR)/clock/final.def
	@ln -sfn ../final_fill.spef $(FILL_DIR)/clock/final.spef
	@$(MAKE) --no-print-directory clock-judge FLOW_OUT=$(FILL_DIR)/clock

# placed timing by mode at the slow corner, with the failing paths by unit
$(FLOW_OUT)/timing.sum: $(FLOW_OUT)/7_place_detail.def $(MODE_SDCS) $(FLOW_COMMON) flow/timing.tcl FORCE
	$(call stamp,$(PNR_VERSION),$(FLOW_OUT)/7_place_detail.def $(MODE_SDCS) $(FLOW_COMMON) flow/timing.tcl)

$(FLOW_OUT)/timing/summary.txt: $(FLOW_OUT)/timing.sum
	@mkdir -p $(FLOW_OUT)/timing
	@failed=0; for mode in $(MODES); do \
	  rm -f $(FLOW_OUT)/timing/$$mode.wns; \
	  FLOW_MODE=$$mode $(PNR) flow/timing.tcl > $(FLOW_OUT)/timing/$$mode.log 2>&1; status=$$?; \
	  if { [ $$status -ne 0 ] && [ $$status -ne 2 ]; } || [ ! -s $(FLOW_OUT)/timing/$$mode.wns ]; then \
	    tail -20 $(FLOW_OUT)/timing/$$mode.log; exit 1; \
	  fi; \
	  cat $(FLOW_OUT)/timing/$$mode.wns; head -12 $(FLOW_OUT)/timing/$$mode.units; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then grep "misses the placed limit" $(FLOW_OUT)/timing/*.log; exit 1; fi
	@cat $(FLOW_OUT)/timing/*.wns > $@

timing: $(FLOW_OUT)/timing/summary.txt

# feed points of the supply for sign-off's drop analysis, a generated file that is committed
signoff/power_sources.toml: $(FLOW_OUT)/4_pdn.def $(FLOW_COMMON) flow/feed_points.tcl
	FLOW_DEF=$(FLOW_OUT)/4_pdn.def $(OPENROAD) flow/feed_points.tcl > $(FLOW_OUT)/feed_points.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/feed_points.log; exit 1; }
	@tail -3 $(FLOW_OUT)/feed_points.log

power-sources: signoff/power_sources.toml

$(FLOW_OUT)/$(DESIGN).png: $(FLOW_OUT)/7_place_detail.def $(FLOW_COMMON) flow/picture.tcl
	FLOW_DEF=$< FLOW_PICTURE=$@ $(VIEWER) flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }

picture: $(FLOW_OUT)/$(DESIGN).png

# the small picture that the README shows, committed, drawn from the routed layout. The
# seam lane fences are taken from the placed layout, because the clock stage removes them.
# An empty PICTURE_FENCE_DEF leaves them out.
PICTURE_DEF ?= $(FLOW_OUT)/final.def
PICTURE_FENCE_DEF ?= $(FLOW_OUT)/7_place_detail.def
DOC_PICTURE ?= doc/images/layout.png

$(DOC_PICTURE): $(PICTURE_DEF) $(PICTURE_FENCE_DEF) flow/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/layout_picture.py $(PICTURE_DEF) $@ $(if $(PICTURE_FENCE_DEF),--fences $(PICTURE_FENCE_DEF))

doc-picture: $(DOC_PICTURE)

# floorplan and scan targets on the placed DEF, in a tool apart from the one that placed it
check-floorplan: $(FLOW_OUT)/7_place_detail.def $(FLOW_OUT)/3_scan_swap.def
	FLOW_DEF=$(FLOW_OUT)/7_place_detail.def FLOW_START_DEF=$(FLOW_OUT)/3_scan_swap.def \
	  $(OPENROAD) flow/check_floorplan.tcl

# the check must fail on a south stack turned to face away from the centre line, and on
# one pin moved 2 um along its edge
check-floorplan-fails: $(FLOW_OUT)/7_place_detail.def $(FLOW_OUT)/3_scan_swap.def
	@mkdir -p $(FLOW_OUT)/broken
	sed -E '0,/(u_set1_ram[^ ]* RM_IHPSG13_1P_512x64_c2_bm_bist \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) FS /s//\1 N /' \
	  $(FLOW_OUT)/7_place_detail.def > $(FLOW_OUT)/broken/7_place_detail.def
	@cmp -s $(FLOW_OUT)/7_place_detail.def $(FLOW_OUT)/broken/7_place_detail.def \
	  && { echo "check-floorplan-fails: no south-stack macro found to turn"; exit 1; } || true
	@if FLOW_DEF=$(FLOW_OUT)/broken/7_place_detail.def FLOW_START_DEF=$(FLOW_OUT)/3_scan_swap.def \
	  $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_OUT)/broken/check.log 2>&1; then \
	  echo "check-floorplan passed a broken floorplan"; exit 1; \
	else grep "FAIL" $(FLOW_OUT)/broken/check.log; echo "check-floorplan failed on the broken floorplan, as it must"; fi
	awk '/^PINS /{pins=1} /^END PINS/{pins=0} pins && /^ *- px_valid /{pin=1} pin && /FIXED \(/{$$5 += 2000; pin=0} {print}' \
	  $(FLOW_OUT)/7_place_detail.def > $(FLOW_OUT)/broken/7_place_detail_pin.def
	@cmp -s $(FLOW_OUT)/7_place_detail.def $(FLOW_OUT)/broken/7_place_detail_pin.def \
	  && { echo "check-floorplan-fails: no px_valid pin found to move"; exit 1; } || true
	@if FLOW_DEF=$(FLOW_OUT)/broken/7_place_detail_pin.def FLOW_START_DEF=$(FLOW_OUT)/3_scan_swap.def \
	  $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_OUT)/broken/check_pin.log 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; \
	elif grep "FAIL pin_order" $(FLOW_OUT)/broken/check_pin.log; then \
	  echo "check-floorplan failed on the moved pin, as it must"; \
	else tail -5 $(FLOW_OUT)/broken/check_pin.log; echo "check-floorplan failed on the moved pin, but not in pin_order"; exit 1; fi

early: $(FLOW_OUT)/7_place_detail.def
	taskset -c $(PNR_CPUS) signoff run -j $(PNR_THREADS) $(SIGNOFF_CONFIG) --early $< --out build/signoff_early

# every part runs, and the flow as far as it goes, before the verdict
ci:
	@status=0; \
	taskset -c $(PNR_CPUS) signoff run -j $(PNR_THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage || status=1; \
	$(MAKE) -k place early check-floorplan || status=1; \
	$(MAKE) route-check || status=1; \
	$(MAKE) equivalence EQUIV_NETLIST=$(FLOW_OUT)/final.v || status=1; \
	$(MAKE) -k reset-sim scan-sim unit-sim || status=1; \
	exit $$status

# the whole level from a clean flow folder to GDS, the sign-off command on it, then the
# project's own checks on the same layout, the final netlist's equivalence with the RTL
# included, and beside them the kit's density rules on the same GDS. SIGNOFF_ARGS=--record
# writes runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
signoff:
	rm -rf $(FLOW_OUT)
	$(MAKE) gds views power-sources
	@status=0; \
	$(MAKE) --no-print-directory density > $(FLOW_OUT)/density.log 2>&1 & density=$$!; \
	taskset -c $(PNR_CPUS) signoff run -j $(PNR_THREADS) $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k clock-report check-floorplan route-check reset-sim scan-sim unit-sim || status=1; \
	$(MAKE) equivalence EQUIV_NETLIST=$(FLOW_OUT)/final.v || status=1; \
	wait $$density || status=1; \
	cat $(FLOW_OUT)/density.log; \
	exit $$status

# the kit's density rules on the filled GDS, in a configuration of their own, since the
# block's sign-off leaves them to the chip; TopMetal2's global density stays open there
density: $(FLOW_OUT)/final.gds
	taskset -c $(PNR_CPUS) signoff run -j 2 signoff/kilrush_prc_density.toml --only drc -D final=$(FLOW_OUT)/final

clean-flow:
	rm -rf $(FLOW_OUT)

FORCE:
