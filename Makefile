# Build of sncp: synthesis, layout, checks, sign-off and the hand-off views.
# A stage runs again when the content of its inputs changes, whatever their dates.
include tools/flow.mk

BUILD := build/flow
comma := ,
SYNTH_DIR := $(BUILD)/synth
WORK := $(BUILD)/orfs
RESULTS := $(WORK)/results/asap7/sncp/base
REPORTS := $(WORK)/reports/asap7/sncp/base
LOGS := $(WORK)/logs/asap7/sncp/base
ECO := $(WORK)/results/asap7/sncp/eco
FINAL_DIR := $(ECO)
STAMPS := $(BUILD)/stamps

# Sources and views
RTL := $(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ifeq ($(RTL),)
RTL := rtl/sncp_pkg.sv $(filter-out rtl/sncp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
CONTEXT_VIEWS := $(sort $(wildcard macros/ram_1r1w_128x64/*.lef macros/ram_1r1w_128x64/*.lib))
MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(filter %.lib,$(CONTEXT_VIEWS))
LAYOUT_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl

include flow/dont_use.mk


.PHONY: all test synth floorplan place cts grt route eco final cts-clock-report congestion picture routed-picture floorplan-picture model bench gates bench-fails check gate-spread check-fails early eqcheck unit-links ci signoff handoff handoff-check handoff-check-fails clean FORCE

all: synth place picture check early eqcheck

# Content stamps
# $(call content,NAME,FILES): the stamp's date moves only when the files' content or their
# names change. Files that another stage makes are brought up to date first.
define content
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(subst ','',$(2))'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/sncp.v
$(eval $(call content,synth,$(RTL) tools/synth.tcl tools/flow.mk $(CONSTRAINTS) $(MACRO_LIBS)))
$(SYNTH_DIR)/sncp.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/sncp_func.sdc,$(MACRO_LIBS),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Floorplan, scan flops, pins and power grid
# Constraints that match nothing stop the flow here, where the netlist first meets the SDC.
floorplan: $(RESULTS)/2_floorplan.odb
$(eval $(call content,floorplan,$(SYNTH_DIR)/sncp.v flow/dont_use.mk $(LAYOUT_SCRIPTS) $(CONSTRAINTS) $(CONTEXT_VIEWS)))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call layout,$(WORK),$(SYNTH_DIR),do-yosys do-1_synth do-floorplan)
	@if grep -H 'STA-03[45][0-9].*not found' $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log; then \
	  echo "constraints name objects that the netlist lacks"; exit 1; fi

# Placement: global placement with the scan chains, repair and detailed placement, then the
# placed views, the flow's stops and the slow-corner timing by unit. PLACE_STOP = global ends
# after global placement, with no repair.
PLACE_STOP ?= detailed
PLACED_STEP := $(if $(filter global,$(PLACE_STOP)),3_3_place_gp,3_5_place_dp)
PLACED := $(RESULTS)/$(PLACED_STEP)
PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
  $(if $(filter global,$(PLACE_STOP)),,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
place: $(PLACED).def
$(eval $(call content,place,$(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/pin_registers.tcl flow/place_pin_registers.tcl \
  flow/place_pre_global.tcl flow/unit_areas.tcl \
  flow/place_resize_pre.tcl flow/place_repair.tcl flow/port_buffers.tcl flow/report_place.tcl flow/paths_by_unit.tcl))
$(PLACED).def: $(STAMPS)/place
	$(call layout,$(WORK),$(SYNTH_DIR),$(PLACE_STEPS))
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=3_report PLACED=$(PLACED_STEP))

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(PLACED).def flow/picture.tcl
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  OPENROAD_EXE='env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) $(VIEW_EXE) -gui')
	convert $@ -resize 36% $@

# Picture of the final layout with its signal wires
routed-picture: $(BUILD)/routed.png
$(BUILD)/routed.png: $(FINAL_DIR)/6_final.gds flow/picture.tcl
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=6_picture \
	  OPENROAD_EXE='env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FINAL_DIR)/6_final.def) \
	  PICTURE_ROUTING=1 PICTURE=$(abspath $@) $(VIEW_EXE) -gui')
	convert $@ -resize 36% $@

# Floorplan picture of the final layout: macros, each unit's cells in its colour, the trunk
floorplan-picture: $(BUILD)/floorplan.png
$(BUILD)/floorplan.png: $(FINAL_DIR)/6_final.gds flow/floorplan_picture.tcl
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/floorplan_picture.tcl RUN_LOG_NAME_STEM=6_floorplan_picture \
	  OPENROAD_EXE='env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FINAL_DIR)/6_final.def) \
	  PICTURE=$(abspath $@) $(VIEW_EXE) -gui')
	convert $@ -resize 36% $@

# Global-route congestion map of the placed design and its figures for the bank pin channels
congestion: $(BUILD)/congestion.png
$(BUILD)/congestion.png: $(PLACED).def flow/congestion_map.tcl
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/congestion_map.tcl RUN_LOG_NAME_STEM=3_congestion \
	  PLACED=$(PLACED_STEP) OPENROAD_EXE='env QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) $(VIEW_EXE) -gui')

# Clock tree: the trunk, the trees below the gates and taps and repair on the built tree, then
# the timing by unit. Until the layout is routed, the clock report takes the placement's own
# estimate of the parasitics, since the estimated SPEF leaves out the nets that repair made.
cts: $(RESULTS)/4_cts.odb
$(eval $(call content,cts,$(RESULTS)/3_5_place_dp.def $(RESULTS)/3_place.odb flow/config.mk flow/cts_trunk.tcl flow/cts_leaf.tcl flow/cts_post.tcl flow/pin_registers.tcl \
  flow/clock_rc.tcl flow/report_cts.tcl flow/paths_by_unit.tcl $(CONSTRAINTS)))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(call layout,$(WORK),$(SYNTH_DIR),do-4_1_cts do-4_cts)
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/report_cts.tcl RUN_LOG_NAME_STEM=4_report)

cts-clock-report: $(RESULTS)/4_cts.odb
	$(MAKE) -f scripts/checks.mk clock-report CHECKS_DIR=$(BUILD)/checks CLOCK_LAYOUT=$(RESULTS)/4_cts.odb \
	  CLOCK_SPEF_SS=estimate:flow/clock_rc.tcl CLOCK_SPEF_FF=estimate:flow/clock_rc.tcl

# Global routing with repair on its parasitics and antenna repair
grt: $(RESULTS)/5_1_grt.odb
$(eval $(call content,grt,$(RESULTS)/4_cts.odb flow/config.mk))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(call layout,$(WORK),$(SYNTH_DIR),do-5_1_grt)

# Detailed routing, antenna repair and fill cells
route: $(RESULTS)/5_route.odb
$(eval $(call content,route,$(RESULTS)/5_1_grt.odb flow/config.mk))
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(call layout,$(WORK),$(SYNTH_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# ECO on the routed database: repair on extracted parasitics in the functional mode, then
# hold in the shift mode, each followed by incremental routing. The result is the flow
# variant eco, from which the final stage goes on.
eco: $(ECO)/5_route.odb
$(eval $(call content,eco,$(RESULTS)/5_route.odb flow/eco.tcl flow/port_buffers.tcl flow/config.mk $(CONSTRAINTS)))
$(ECO)/5_route.odb: $(STAMPS)/eco
	mkdir -p $(ECO)
	cp $(RESULTS)/5_route.sdc $(ECO)/5_route.sdc
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func FLOW_VARIANT=eco \
	  ECO_MODE=func ECO_SDC=constraints/sncp_func.sdc ECO_INPUT=$(abspath $(RESULTS)/5_route.odb) \
	  ECO_OUTPUT=$(abspath $(ECO)/5_4_eco_func.odb) ECO_TIGHT=$(abspath $(ECO)/5_4_eco_func_tight.txt))
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_shift FLOW_VARIANT=eco \
	  ECO_MODE=shift ECO_SDC=constraints/sncp_shift.sdc ECO_INPUT=$(abspath $(ECO)/5_4_eco_func.odb) \
	  ECO_TIGHT=$(abspath $(ECO)/5_4_eco_func_tight.txt) ECO_OUTPUT=$(abspath $@))

# Metal fill, the final database, netlist and reports, and the GDS, from the ECO's database
final: $(FINAL_DIR)/6_final.gds
$(eval $(call content,final,$(ECO)/5_route.odb flow/config.mk flow/report_final.tcl flow/paths_by_unit.tcl))
$(FINAL_DIR)/6_final.gds: $(STAMPS)/final
	$(call layout,$(WORK),$(SYNTH_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds FLOW_VARIANT=eco)
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=flow/report_final.tcl RUN_LOG_NAME_STEM=6_timing FLOW_VARIANT=eco)

# Floorplan and scan targets of the placed design, and the check's own failure on a bad input
check: $(PLACED).def
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check \
	  CHECK_DEF=$(abspath $(PLACED).def))

# Each clock gate's sinks on the placed design: their box and the farthest from the gate
gate-spread: $(PLACED).def
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=scripts/gate_spread.tcl RUN_LOG_NAME_STEM=3_gate_spread \
	  GATE_SPREAD_LAYOUT=$(abspath $(PLACED).def))

check-fails:
	@if $(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_bad \
	  CHECK_DEF=$(abspath tests/cases/floorplan_bad.def)) > $(BUILD)/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; \
	else grep '^FAIL' $(BUILD)/check_bad.log && echo "the floorplan check fails the bad floorplan, as it must"; fi

# Sign-off's early checks on the placed layout
early: $(PLACED).def
	signoff run signoff/sncp.toml --early $(PLACED).def

# Equivalence of the placed netlist with the RTL as read by synthesis, scan held off and its
# outputs left out on both sides
EQUIV_DIR := $(BUILD)/eqcheck
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQUIV_LIBS := $(CELL_LIBS) $(abspath $(MACRO_LIBS))
eqcheck: $(PLACED).def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	python3 scripts/drop_ports.py scan_out $(SYNTH_DIR)/words.v > $(EQUIV_DIR)/in/words.v
	python3 scripts/drop_ports.py scan_out $(PLACED).v > $(EQUIV_DIR)/in/placed.v
	sed 's|LIBERTY_FILES|$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))|' tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	($(call prove,$(EQUIV_DIR))) || { tail -30 $(EQUIV_DIR)/eqcheck.log; exit 1; }
	tail -1 $(EQUIV_DIR)/eqcheck.log

# Source bits that reach another unit through combinational cells alone, counted on the
# synthesized netlist and held to scripts/unit_links.limits. UNIT_LINKS_ARGS=--group-banks
# counts the bank controllers as one unit.
UNIT_LINKS_NETLIST ?= $(SYNTH_DIR)/sncp.v
unit-links:
	@mkdir -p build
	@python3 scripts/unit_links.py --netlist $(UNIT_LINKS_NETLIST) --limits scripts/unit_links.limits \
	  --liberty $(call handoff_setting,WC_NLDM_LIB_FILES) $(abspath $(MACRO_LIBS)) $(UNIT_LINKS_ARGS) \
	  > build/unit_links.rst; status=$$?; cat build/unit_links.rst; exit $$status

# Models, testbench and sign-off
model:
	$(MAKE) -C model

bench:
	tests/run_bench.sh

# Clock-gate enables against their regions' work, then the same check on a comparator
# that requests its clock in every cycle, on a protect ingress gate that is always open
# and on a protect ingress that asks for its gate for stale state of a disabled ODU,
# where it must fail
gates:
	tests/run_gates.sh
	@mkdir -p build/tb
	@for fault in gates_cmp_always_open gates_ing_p_always_open gates_ing_stale_always; do \
	  if GATES_OUT=build/tb/$$fault GATES_PATCH=tests/cases/$$fault.patch \
	    tests/run_gates.sh > build/tb/$$fault.log 2>&1; then \
	    echo "the gate check passed tests/cases/$$fault.patch"; exit 1; \
	  else grep -m1 'ERROR.*gate' build/tb/$$fault.log && echo "the gate check fails $$fault, as it must"; fi; \
	done

# The bench's edge cases on a copy guard that lets a reader serve a word one word early,
# where reader_catch must fail, and on a switch boundary without its extra frame, where
# switch_edge must fail
bench-fails:
	@mkdir -p build/tb
	@if BENCH_OUT=build/tb/bench_bad_guard BENCH_PATCH=tests/cases/selector_guard_one_early.patch \
	  BENCH_RUNS=+test=reader_catch tests/run_bench.sh > build/tb/bench_bad_guard.log 2>&1; then \
	  echo "the bench passed a copy guard that serves a word early"; exit 1; \
	else grep -m1 '^test=reader_catch *FAIL' build/tb/bench_bad_guard.log && echo "reader_catch fails it, as it must"; fi
	@if BENCH_OUT=build/tb/bench_bad_boundary BENCH_PATCH=tests/cases/arbiter_boundary_one_frame.patch \
	  BENCH_RUNS=+test=switch_edge tests/run_bench.sh > build/tb/bench_bad_boundary.log 2>&1; then \
	  echo "the bench passed a switch boundary one frame ahead"; exit 1; \
	else grep -m1 '^test=switch_edge *FAIL' build/tb/bench_bad_boundary.log && echo "switch_edge fails it, as it must"; fi

ci:
	.ci/run

test:
	scripts/test.sh

# Sign-off: the whole run on the final layout, then the project's own checks on the routed
# database and netlist, with the parasitics that sign-off extracted. Every step runs, and
# the target fails if any of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
FINAL := $(FINAL_DIR)/6_final
signoff: final
	@status=0; \
	signoff run signoff/sncp.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -f scripts/checks.mk clock-report CHECKS_DIR=$(BUILD)/checks CLOCK_LAYOUT=$(FINAL).def || status=1; \
	$(MAKE) -f scripts/checks.mk xcheck CHECKS_DIR=$(BUILD)/checks XCHECK_NETLIST=$(FINAL).v || status=1; \
	$(MAKE) -f scripts/checks.mk scan-shift CHECKS_DIR=$(BUILD)/checks SCAN_NETLIST=$(FINAL).v || status=1; \
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=6_check \
	  CHECK_DEF=$(abspath $(FINAL).def) CHECK_STAGE=final) || status=1; \
	$(call layout,$(WORK),$(SYNTH_DIR),run RUN_SCRIPT=scripts/gate_spread.tcl RUN_LOG_NAME_STEM=6_gate_spread \
	  GATE_SPREAD_LAYOUT=$(abspath $(FINAL).def)) || status=1; \
	$(MAKE) --no-print-directory unit-links || status=1; \
	exit $$status

# Hand-off views of the final layout
# HANDOFF_FINAL names another final layout, and HANDOFF_SPEF_DIR its sign-off parasitics.
# Where sign-off has not extracted a corner, the flow's own extraction stands in for it and
# the view says so. Each corner's timing is written in a session with that corner alone.
HANDOFF := build/handoff
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_SPEF_DIR ?= build/signoff/sncp/parasitics
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/sncp.gds $(HANDOFF)/sncp.lef $(HANDOFF)/sncp.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sncp_$(corner).lib $(HANDOFF)/sncp_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sncp_$(mode)_$(corner).sdc))
handoff_setting = $(shell env -u MAKEFLAGS -u MAKELEVEL make -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) print-$(1) | sed -n 's/^$(1): //p')
handoff_libs = $(call handoff_setting,$(if $(filter ss,$(1)),WC,$(if $(filter tt,$(1)),TC,BC))_NLDM_LIB_FILES) \
  $(abspath $(MACRO_LIBS))
handoff_signoff_spef = $(wildcard $(HANDOFF_SPEF_DIR)/$(shell echo $(1) | tr a-z A-Z).spef)
handoff_spef = $(or $(call handoff_signoff_spef,$(1)),$(HANDOFF_FINAL).spef)
handoff_origin = $(if $(call handoff_signoff_spef,$(1)),sign-off's extraction of this corner,the flow's extraction in place of sign-off's)

# A view that rests on parasitics is made again when sign-off extracts them anew.
.SECONDEXPANSION:

# The views' sessions take four threads each, one session at a time.
$(HANDOFF_VIEWS) handoff: private THREADS := 4
.NOTPARALLEL: handoff

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check

# The GDS holds the SRAMs as empty cells, placed and named, since neither has a layout of
# its own. The chip's merge puts theirs in.
$(HANDOFF)/sncp.gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sncp.v: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL).v $@

$(HANDOFF)/sncp.lef: $(HANDOFF_FINAL).gds flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff: $@"
	@HANDOFF_LAYOUT=$(HANDOFF_FINAL).odb HANDOFF_OUTPUT=$@ \
	  $(call pnr_script,flow/handoff_abstract.tcl,$(HANDOFF)/logs/abstract.log) || { tail -5 $(HANDOFF)/logs/abstract.log; exit 1; }

# The final stage writes the flow's own parasitics along with the GDS.
$(HANDOFF_FINAL).spef: $(HANDOFF_FINAL).gds ;

$(HANDOFF)/sncp_%.spef: $(HANDOFF_FINAL).gds $$(call handoff_spef,$$*)
	@mkdir -p $(@D)
	cp $(call handoff_spef,$*) $@
	@echo "sncp_$*.spef: $(call handoff_origin,$*)"

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sncp_$(mode)_%.sdc): $(HANDOFF_FINAL).gds $$(call handoff_spef,$$*) \
  flow/handoff_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sncp_$(mode)_$*.sdc)"
	@$(foreach mode,$(HANDOFF_MODES),HANDOFF_MODE=$(mode) HANDOFF_CORNER=$* HANDOFF_LIBS='$(call handoff_libs,$*)' \
	  HANDOFF_LAYOUT=$(HANDOFF_FINAL).odb HANDOFF_SPEF=$(call handoff_spef,$*) HANDOFF_OUTPUT=$(HANDOFF)/sncp_$(mode)_$*.sdc \
	  $(call pnr_script,flow/handoff_sdc.tcl,$(HANDOFF)/logs/sdc_$(mode)_$*.log) || { tail -5 $(HANDOFF)/logs/sdc_$(mode)_$*.log; exit 1; };)

$(HANDOFF)/sncp_%.lib: $(HANDOFF)/sncp_func_%.sdc $$(call handoff_spef,$$*) flow/handoff_liberty.tcl
	@echo "handoff: $@"
	@HANDOFF_CORNER=$* HANDOFF_LIBS='$(call handoff_libs,$*)' HANDOFF_LAYOUT=$(HANDOFF_FINAL).odb \
	  HANDOFF_SPEF=$(call handoff_spef,$*) HANDOFF_SPEF_ORIGIN="$(call handoff_origin,$*)" \
	  HANDOFF_SDC=$(HANDOFF)/sncp_func_$*.sdc HANDOFF_OUTPUT=$@ \
	  $(call pnr_script,flow/handoff_liberty.tcl,$(HANDOFF)/logs/liberty_$*.log) || { tail -5 $(HANDOFF)/logs/liberty_$*.log; exit 1; }

# Read-back of the views: ports, directions and widths against the netlist, and each
# model's clock pins and port arcs against the functional SDC of its corner. The shift
# SDCs are read for their ports and commands. The check must fail on an abstract with a
# wrong direction and a short bus, and on a model without a clock pin and with arcs missing.
HANDOFF_CHECK = python3 scripts/handoff_check.py --netlist $(HANDOFF)/sncp.v --lef $(1) \
  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF)/sncp_$(corner).lib --sdc $(HANDOFF)/sncp_func_$(corner).sdc \
  --other-sdc $(HANDOFF)/sncp_shift_$(corner).sdc)

handoff-check:
	@$(call HANDOFF_CHECK,$(HANDOFF)/sncp.lef) > $(HANDOFF)/check.log 2>&1; status=$$?; cat $(HANDOFF)/check.log; exit $$status

# $(call handoff_fails,CASE,COMMAND,PATTERN): the check must fail, with at least three
# lines that match PATTERN among its failures.
handoff_fails = if $(2) > $(HANDOFF)/check_$(1).log 2>&1; then \
    cat $(HANDOFF)/check_$(1).log; echo "the read-back check passed the $(subst _, ,$(1))"; exit 1; \
  elif [ "$$(grep -c '$(3)' $(HANDOFF)/check_$(1).log)" -ge 3 ]; then \
    grep '$(3)' $(HANDOFF)/check_$(1).log; echo "the read-back check fails the $(subst _, ,$(1)), as it must"; \
  else cat $(HANDOFF)/check_$(1).log; echo "the read-back check failed the $(subst _, ,$(1)) for another reason"; exit 1; fi

handoff-check-fails:
	@$(call handoff_fails,bad_abstract,$(call HANDOFF_CHECK,tests/cases/handoff_bad.lef),^FAIL lef: \(clk_core\|w_slot\))
	@$(call handoff_fails,bad_model,python3 scripts/handoff_check.py --netlist $(HANDOFF)/sncp.v --lef $(HANDOFF)/sncp.lef \
	  --liberty tests/cases/handoff_bad.lib --sdc $(HANDOFF)/sncp_func_ss.sdc,^FAIL handoff_bad.lib: \(clk_core\|w_valid\|eg_rsp_valid\) )

clean:
	rm -rf $(BUILD) $(HANDOFF) build/signoff/sncp build/signoff/sncp.early
