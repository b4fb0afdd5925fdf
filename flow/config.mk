# DESIGN
export HMB_ROOT         := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR         := $(HMB_ROOT)/flow
export DESIGN_NAME      = hmb_engine
export DESIGN_NICKNAME  = hmb_engine
export PLATFORM         = asap7
export WORK_HOME       ?= $(HMB_ROOT)/build/flow

# Simply expanded, because ORFS parses this file at every stage and make would run
# the python call again at every expansion (about a minute a stage).
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES   := $(addprefix $(HMB_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HMB_ROOT)/design.json'))['files']))"))
endif
export HMB_TOP_RTL     := $(shell grep -l "module hmb_engine\b" $(VERILOG_FILES))
export SDC_FILE         = $(HMB_ROOT)/constraints/func.sdc

MACRO_NAMES             = fakeram_256x128 fakeram7_2048x39 fakeram7_64x21
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# Synthesis maps at the slow corner. The later stages time setup at SS and hold at
# SS and FF; the SRAMs have one typical view, which serves both.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first so that flops and clock buffers are LVT. RVT is loaded because the
# clock gate wrapper names the RVT ICG cell. SLVT is capped at 25% of the cells.
export ASAP7_USE_VT     = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = QUEUE_DEPTH 4
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map gives ripple chains of FAx1 that are too slow at 1 GHz.
export ADDER_MAP_FILE   =
# -nordff keeps index registers out of memory read ports. Without it Yosys folds
# each client port's head register into the read of its slot states and rebuilds
# it as unnamed flops, and the sign-off rtl check cannot pair them.
export SYNTH_ARGS       = -noabc -nordff
export ABC_AREA         = 0
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# A core of 334.8 x 209.25 um holds the scan netlist, taps and macros at 46% and
# 1.6:1. It starts four rows inside the die, which keeps the pins off the rows.
export CORE_AREA        = 1.08 1.08 335.88 210.33
export DIE_AREA         = 0 0 336.96 211.41
export FOOTPRINT_TCL    = $(FLOW_DIR)/pins.tcl
export NORTH_PINS       = $(FLOW_DIR)/north_pins.txt
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# Rows stop 2 um short of a macro on every side, which keeps the macro pins reachable.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL          = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The cells fill only a fifth of the free core, so the density target is raised above
# the utilization to keep related logic together.
export PLACE_DENSITY    = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_RESIZE_TCL   = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair.tcl
export SETUP_SLACK_MARGIN = 0
# Slew rose by up to 40% from the global-route estimate to extraction, so
# repair_design aims 20% under the limit, here and at global route.
export SLEW_MARGIN      = 20
export TNS_END_PERCENT  = 100

# CLOCK TREE
export PRE_CTS_TCL      = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(FLOW_DIR)/post_cts.tcl
# ORFS unsets SDC_FILE after synthesis, so the hook reads the SDC under this name.
export FUNC_SDC         = $(HMB_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 20
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets take M4 to M7. M4 and M5 differ by about 5% in resistance, so the tree
# stage estimates clock wires with M5 alone.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_margin.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl

# REPORTS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
