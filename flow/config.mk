# Layout settings of sncp for OpenROAD-flow-scripts on asap7

export DESIGN_NAME = sncp
export DESIGN_NICKNAME = sncp
export PLATFORM = asap7
export NUM_CORES = 8

# Views
CONTEXT_VIEWS ?= macros/ram_1r1w_128x64
BANK_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
CONTEXT_LEF = $(firstword $(wildcard $(CONTEXT_VIEWS)/*.lef))
CONTEXT_LIB = $(firstword $(wildcard $(CONTEXT_VIEWS)/*.lib))
export ADDITIONAL_LEFS = $(BANK_LEF) $(CONTEXT_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB) $(CONTEXT_LIB)

# Neither SRAM has a layout of its own.
export GDS_ALLOW_EMPTY = (fakeram.*|ram_1r1w_128x64)

# Synthesis
# The netlist comes from the project's own synthesis at the slow corner.
SYNTH_DIR ?= build/flow/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/sncp.v
export SDC_FILE = constraints/sncp_func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is frozen: the core held the synthesized cells and the macros at 53% when the
# RTL was frozen, 1.40 times as tall as it is wide, inside a margin of 2.16 um.
export DIE_AREA = 0 0 231.984 324.000
export CORE_AREA = 2.160 2.160 229.824 321.840
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl

# Placement
# Pin registers and the clk_core root mux are held beside their pins while the rest is
# placed, and the chains are stitched by location once the cells have a first place. The
# flow sources one script before global placement, so place_pre_global.tcl runs the listed
# ones in turn. flow/unit_areas.tcl, which holds each unit to an area, is left out: with
# the areas of the specification's "Unit areas" the placed design missed setup by 147 ps
# and would not route (run record "Unit areas on the narrowed RTL").
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = flow/place_pre_global.tcl
export SNCP_PRE_GLOBAL_PLACE = flow/place_pin_registers.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Placement repair
# repair_design buffers the long and wide nets, scan_en among them, and setup repair
# follows on the same placement, so that detailed placement legalizes both at once.
export PRE_RESIZE_TCL = flow/place_resize_pre.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# cts_trunk.tcl builds and places the clk_core trunk and hands the tree builder the nets below
# the gates and taps. Timing repair waits for cts_post.tcl, which reads the SDC again on the
# built tree. A skew limit of 0 asks the tree builder for no skew on purpose. Hold margin
# is in ps.
export PRE_CTS_TCL = flow/cts_trunk.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SNCP_SDC = constraints/sncp_func.sdc
# A leaf buffer drives at most 24 flops within 40 um, which keeps the edge at the registers
# near the libraries' 33 ps. Leaves of 40 within 60 um shortened the latest trees by 7 ps
# and a slew aim of 60 ps by none (cts-50f), since the levels come from the spread of the
# sinks, not from the leaves. Clock wires are estimated on M5 (flow/clock_rc.tcl).
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 0
# Least number of a unit's flops in one region of the core that gets a copy of the unit's
# gate (0: no copies). Copies at 300 flops took 33 ps off insertion at the tree stage
# (cts-50f), and at 200 another 16 ps (cts-51g); the early gates are padded into the window.
export SNCP_GATE_COPY_FLOPS = 200
# A region with at least SNCP_GATE_COPY_FAR of a unit's or a bank's flops more than 100 um from
# every other copy gets a copy too (0: none). Far copies of bank gates for the read registers at
# the selector took skew from 69.0 to 62.1 ps at SS (cts-51h), and one comparator flop in the
# north band, on a copy of its own, 8.7 ps off insertion (cts-51n).
export SNCP_GATE_COPY_FAR = 1

# Trees below the regional gates, by the tree builder (0) or by flow/cts_leaf.tcl (1), which
# splits each gate's sinks into leaves of SNCP_LEAF_SINKS within SNCP_LEAF_SPAN um and groups
# them under branch buffers. Its trees were half as slow as the builder's on a compact bank,
# but slower on the spread units, and insertion rose by 2 to 111 ps (cts-51b to cts-51d).
# The register file's ODU row gates take the script's trees in either case.
export SNCP_OWN_TREES = 0
export SNCP_LEAF_SINKS = 24
export SNCP_LEAF_SPAN = 40
export SNCP_BRANCH_FANOUT = 8
export SNCP_BRANCH_SPAN = 120

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export SKIP_REPORT_METRICS = 1
