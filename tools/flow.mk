# Tools of the sncp build and the commands that call them

THREADS ?= 8

SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := $(shell command -v poppy)
EQUIV_EXE := $(shell command -v eqcheck)
VIEW_EXE := $(shell command -v openroad)

# Synthesis: gatesyn with the project's script
# $(call synthesize,OUT_DIR,SDC,MACRO_LIBS,RTL)
synthesize = NUM_CORES=$(THREADS) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) -- $(4)

# Layout: the flow's make on laypnr, from the project's root
# $(call layout,WORK_DIR,SYNTH_DIR,TARGETS)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(1)) SYNTH_DIR=$(2) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(3)

# A script in a layout session: $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Pictures: OpenROAD's viewer, off screen
# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_splash -gui -exit $(1) > $(2) 2>&1

# Equivalence: $(call prove,JOB_DIR) runs the job file job.yaml in that folder, logging to eqcheck.log
prove = cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1

# Simulation of the testbench: $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)
