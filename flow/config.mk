# ============================================================================
# config.mk
# ORFS design settings for allerion_rdc
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM        = asap7
export DESIGN_NAME     = allerion_rdc
export DESIGN_NICKNAME = allerion_rdc

# ----------------------------------------------------------------------------
# Sources and macros
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = TAPS 6
export SDC_FILE            = $(PROJECT_ROOT)/constraints/allerion_rdc_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The first threshold voltage named gives the flops and the clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline, the macro slots and the pin spans come from floorplan.py,
# which runs on the synthesized netlist before this stage.
export FLOORPLAN_DATA_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DATA_DIR)/floorplan.mk

export PIN_ORDER_FILE      = $(PROJECT_ROOT)/flow/pins.txt
export IO_CONSTRAINTS      = $(PROJECT_ROOT)/flow/place_pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/place_macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55

export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/check_grid.tcl

# Port registers, scan chains and scan enable tree
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/place_port_registers.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_ROOT)/flow/global_place.tcl

# Repair keeps a fifth of the slew limit in hand at every corner, since
# routed wires come out longer than placement and global routing estimate.
export SLEW_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree's own repair runs before the port budgets can count from the
# built tree, so repair happens in post_cts.tcl after the SDC is read again.
# SDC_FILE is no longer set by then, so the path goes under a name of its own.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC_FILE    = $(PROJECT_ROOT)/constraints/allerion_rdc_func.sdc

# The tree builder's own settings and the repair margins are in cts.mk,
# which only the tree stage reads through its input sum.
include $(PROJECT_ROOT)/flow/cts.mk

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_ROOT)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# ----------------------------------------------------------------------------
# Detailed routing and finishing
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/post_final.tcl

# The register files have no layout in the kit.
export GDS_ALLOW_EMPTY = fake.*
