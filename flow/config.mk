# Nakara-CIR flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = nakara_cir
export DESIGN_NICKNAME = nakara_cir
export PLATFORM = ihp-sg13g2

# Sources
# Read the file list from design.json, or every file in rtl/ while that list is empty.
DESIGN_JSON = $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
  RTL_INCLUDES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN_JSON))
endif
ifneq ($(strip $(RTL_FILES)),)
  export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
  export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_DIR)/,$(RTL_INCLUDES))
else
  export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
  export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
endif
export SYNTH_HDL_FRONTEND = slang
ifneq ($(LAG_ROWS),)
  export VERILOG_TOP_PARAMS = LAG_ROWS $(LAG_ROWS)
endif

# Constraints
# Read the SDC in its flow mode, with scan_en and scan_mode free, so that scan_en gets a
# buffer tree and the scan paths get hold repair. Sign-off holds them in each of its modes.
export SDC_FILE = $(PROJECT_DIR)/constraints/nakara_cir.sdc
export CIR_SDC_FILE := $(SDC_FILE)
export SIGNOFF_MODE = flow

# SRAM banks
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CIR_SRAM = $(SRAM_NAME)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners
# Synthesis maps at the slow corner, where the clock is met.
LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Parasitics
# Estimates and extractions take the technology LEF's cut resistance (20 ohm on Via1 to
# Via4, where the platform sets 2) and sign-off's corner factors for resistance and
# capacitance: its slow corner takes the nominal extraction's capacitance times 1.12 and
# its fast corner times 0.88.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export CIR_RC_SCALE = slow {1 1.12} fast {1 0.88}

# Synthesis
# Use ABC's area script, which also maps for delay and gives faster logic on this kit
# than the speed script. Its buffers are removed at the floorplan and left out of every
# count.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7011
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan
export CIR_UTILIZATION = 0.46
# Keep the outline that the RTL freeze fixed. The 512 AND gates of the read-data isolation
# would otherwise grow the die by 2.9 x 3.8 um past the specification's die_area_um2.
export CIR_DIE_UM = 2101.92 1682.10
export CIR_ASPECT_RATIO = 1.25
export CIR_KEEPOUT = 0.22 0.28
export CIR_CORE_MARGIN = 9.6 11.34
export CIR_MACRO_HALO = 20
export CIR_CENTER_GAP = 200
# Space between the bar's lower and upper rows (um), rounded up to whole rows. The banks'
# upper edges face each other there, and their own N-well and Metal2 need it.
export CIR_BANK_SPACE = 1

# Share tie cells in floorplan.tcl instead of giving every load its own
export CIR_TIE_FANOUT = 8
export SKIP_REPAIR_TIE_FANOUT = 1

export CIR_PIN_ORDER = $(FLOW_DIR)/pin_order.cfg
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1

# Leave out the placer's routability passes. Its own estimate read 16% of the tiles
# overflowed where global routing then found none, and its reruns doubled the placement
# time and raised TNS from -4.7 to -33.5 ns.
export GPL_ROUTABILITY_DRIVEN = 0

# Stitch the scan chains once the cells have places. The pins are placed at the
# floorplan, so the flow skips its placement without pins and the hook after it would
# see no locations.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl
# Buffer every chain hop longer than this (um) at the flop that drives it
export CIR_SCAN_HOP = 60

# Clock tree
# The banks leave the tree before it is built and join an early branch after it. Their
# clock pins then switch CIR_SRAM_CLOCK_LEAD ahead of the mean register, which covers
# the banks' 1.03 ns input hold less a fold register's 0.32 ns clock-to-output with
# margin, and gives the read path the same time.
#
# The tree is built from buf_8 with buf_4 leaves, each leaf taking up to 16 sinks within
# 80 um, and without dummy loads. In release 1.0 every buffer was buf_16, and the tree took
# 19 mW of the workload's 74.2 mW.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_size 16 -sink_clustering_max_diameter 80 \
  -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CIR_SRAM_CLOCK_LEAD = 1.2
# Bring port registers that the tree clocks early or late to within this much of the mean
# (ns), against sign-off's 0.5 ns after routing
export CIR_PORT_EARLY = 0.25
export CIR_PORT_LATE = 0.25

# Repair
# Keep the hold margin at 0.05 ns. At 0.1 ns the hold repair after global routing stalled
# for ten minutes without progress.
export HOLD_SLACK_MARGIN = 0.05
# Repair slew and capacitance to 80% of their limits. Run 04, repaired to the limits on
# estimated wires, had 190 slew and 136 capacitance violations on its routed wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Global route
# Set the layer adjustments again, because the router reads them only in its own session
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Repair on the routed database (flow/eco_repair.tcl), with the routed wires extracted,
# then route the changed nets again
# Keep 0.05 ns of hold at the fast corner. In run 14 the repair read +0.014 ns there, and the
# own routed path-group report -0.002 ns on scan_in[5] to u_correlator.reread[0].
export CIR_ECO_HOLD_MARGIN = 0.05
# Route again only the nets whose pins changed or moved ('changed'), or every net on a bank
# pin or a port as well ('edges')
export CIR_ECO_REROUTE = changed

# Fill without decap cells, which break Metal1 spacing here
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Reports
export SKIP_REPORT_METRICS = 1
