# The project's own checks: clock report, reset X check, scan shift and their self-test

ifeq ($(origin simulate),undefined)
include tools/flow.mk
endif

# Included anywhere, this file leaves the including makefile's default goal alone.
checks_goal := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks
LAYOUT_RESULTS ?= $(or $(RESULTS),build/flow/orfs/results/asap7/sncp/base)

# Inputs
CLOCK_LAYOUT ?= $(LAYOUT_RESULTS)/6_final.def
CLOCK_SPEF_SS ?= build/signoff/sncp/parasitics/SS.spef
CLOCK_SPEF_FF ?= build/signoff/sncp/parasitics/FF.spef
CLOCK_SDC ?= constraints/sncp_func.sdc
CLOCK_LIMITS ?=
CLOCK_GATES ?=
# The chains are stitched after global placement, so the placed netlist serves until the
# routed one exists.
SCAN_NETLIST ?= $(firstword $(wildcard $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/3_5_place_dp.v) $(LAYOUT_RESULTS)/3_3_place_gp.v)
XCHECK_RTL ?= $(or $(RTL),rtl/sncp_pkg.sv $(filter-out rtl/sncp_pkg.sv,$(sort $(wildcard rtl/*.sv))))
XCHECK_NETLIST ?=
XCHECK_SEED ?= 1

# Views from the flow's own settings, read when a target needs them
flow_setting = $(shell env -u MAKEFLAGS -u MAKELEVEL make -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) print-$(1) | sed -n 's/^$(1): //p')
CLOCK_LEFS ?= $(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)
CLOCK_LIBS_SS ?= $(call flow_setting,SLOW_LIB_FILES)
CLOCK_LIBS_FF ?= $(call flow_setting,FAST_LIB_FILES)

# Simulation models
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELLS = $(sort $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v)) $(KIT_VERILOG)/stdcell/empty.v
MACRO_MODELS = $(KIT_VERILOG)/fakeram7_256x256.v macros/ram_1r1w_128x64/ram_1r1w_128x64.v
ICG_MODELS = $(sort $(wildcard tb/models/ICG*.sv))
CELL_MODELS = $(KIT_CELLS) $(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v $(MACRO_MODELS)
SIMULATOR = $(call simulate,{files},{top},{seed})

# The kit models only its RVT cells. The LVT and SLVT cells share their function, so the
# RVT models are renamed for them, without the primitives that the RVT files define.
$(CHECKS_DIR)/cells/cells_%.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_CELLS) > $@

# Clock report
# $(call clock_corner,CORNER,ROLE,SPEF,LIBS,STRUCTURE,LIMITS,GATES,LOG)
clock_corner = CLOCK_REPORT_CORNER=$(1) CLOCK_REPORT_ROLE=$(2) CLOCK_REPORT_SPEF='$(3)' \
  CLOCK_REPORT_LIBS='$(4)' CLOCK_REPORT_STRUCTURE=$(5) CLOCK_REPORT_LIMITS='$(6)' CLOCK_REPORT_GATES='$(7)' \
  CLOCK_REPORT_LAYOUT='$(CLOCK_LAYOUT)' CLOCK_REPORT_LEFS='$(CLOCK_LEFS)' CLOCK_REPORT_SDC='$(CLOCK_SDC)' \
  $(call pnr_script,scripts/clock_report.tcl,$(8)); code=$$?; \
  grep -E '^(FIGURE|CLOCK REPORT|clk_core|parasitics|tree)' $(8); \
  [ $$code -eq 0 ] && grep -q '^CLOCK REPORT PASS' $(8)

.PHONY: clock-report xcheck scan-shift checks-selftest

clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	{ $(call clock_corner,ss,slow,$(CLOCK_SPEF_SS),$(CLOCK_LIBS_SS),1,$(CLOCK_LIMITS),$(CLOCK_GATES),$(CHECKS_DIR)/clock/ss.log); } || status=1; \
	{ $(call clock_corner,ff,fast,$(CLOCK_SPEF_FF),$(CLOCK_LIBS_FF),0,$(CLOCK_LIMITS),$(CLOCK_GATES),$(CHECKS_DIR)/clock/ff.log); } || status=1; \
	exit $$status

# Reset X check, on the RTL and, with XCHECK_NETLIST, on a netlist
xcheck: $(if $(XCHECK_NETLIST),$(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v)
	@status=0; \
	scripts/xcheck --rtl $(XCHECK_RTL) $(ICG_MODELS) $(MACRO_MODELS) --simulator '$(SIMULATOR)' \
	  --seed $(XCHECK_SEED) --work $(CHECKS_DIR)/xcheck/rtl || status=1; \
	$(if $(XCHECK_NETLIST),scripts/xcheck --netlist $(XCHECK_NETLIST) --models $(CELL_MODELS) \
	  --simulator '$(SIMULATOR)' --seed $(XCHECK_SEED) --work $(CHECKS_DIR)/xcheck/netlist || status=1;) \
	exit $$status

# Scan shift through every chain of the scan-inserted netlist
scan-shift: $(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v
	scripts/scan_shift $(SCAN_NETLIST) --models $(CELL_MODELS) --simulator '$(SIMULATOR)' \
	  --work $(CHECKS_DIR)/scan_shift

# Self-test
# Each check must pass on a good input and fail, for the stated reason, on a bad one.
# $(call expect,NAME,pass|fail,LINE,COMMAND): LINE is a pattern the output must hold
SELFTEST_DIR = $(CHECKS_DIR)/selftest
expect = if ( $(4) ) > $(SELFTEST_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
  if [ $$result = $(2) ] && grep -Eq '$(3)' $(SELFTEST_DIR)/$(1).log; then \
    echo "selftest $(1): $(2) as expected"; \
  else \
    echo "selftest $(1): $$result, expected $(2) with '$(3)' (see $(SELFTEST_DIR)/$(1).log)"; status=1; \
  fi

scan_case = scripts/scan_shift tests/cases/$(1).v --top scan_case --models $(CELL_MODELS) \
  --simulator '$(SIMULATOR)' --work $(SELFTEST_DIR)/$(1)
clock_case = $(call clock_corner,ss,slow,$(1),$(CLOCK_LIBS_SS),0,$(2),$(3),$(SELFTEST_DIR)/clock_$(4).run)

checks-selftest: $(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v
	@mkdir -p $(SELFTEST_DIR)
	@status=0; \
	$(call expect,scan_good,pass,^SCAN SHIFT PASS,$(call scan_case,scan_chains_good)); \
	$(call expect,scan_stuck,fail,^CHAIN 6 shift FAIL,$(call scan_case,scan_chains_stuck)); \
	$(call expect,scan_broken,fail,^FIGURE scan_chains 15 ==16 FAIL,$(call scan_case,scan_chains_broken)); \
	$(call expect,xcheck_rtl,pass,^XCHECK PASS,scripts/xcheck --rtl $(XCHECK_RTL) $(ICG_MODELS) $(MACRO_MODELS) \
	  --simulator '$(SIMULATOR)' --work $(SELFTEST_DIR)/xcheck_rtl); \
	$(call expect,xcheck_unknown,fail,eg_rsp_valid is x,scripts/xcheck --rtl tests/cases/xcheck_unknown_sncp.sv \
	  --simulator '$(SIMULATOR)' --work $(SELFTEST_DIR)/xcheck_unknown); \
	$(call expect,clock_open,pass,^CLOCK REPORT PASS,$(call clock_case,$(CLOCK_SPEF_SS),tests/cases/clock_limits_open.tcl,,open)); \
	$(call expect,clock_window,fail,^FIGURE gate_window_ss_ps .* <=0 FAIL,$(call clock_case,$(CLOCK_SPEF_SS),tests/cases/clock_limits_window.tcl,,window)); \
	$(call expect,clock_gate,fail,^FIGURE gate_arrival_bank8_ss_ps - - FAIL,$(call clock_case,$(CLOCK_SPEF_SS),,bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 bank8 ing_w ing_p cmp sel,gate)); \
	$(call expect,clock_spef,fail,^CLOCK REPORT FAIL: no parasitics,$(call clock_case,$(SELFTEST_DIR)/missing.spef,,,spef)); \
	exit $$status

.DEFAULT_GOAL := $(checks_goal)
