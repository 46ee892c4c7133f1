# ============================================================================
# common.mk : ORFS settings shared by every level
# ============================================================================

export PLATFORM      = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts

# Each partition reads only its own RTL, so that other levels' edits leave its
# runs alone. The top reads all of it.
ilm_rtl = $(PROJECT_ROOT)/rtl/pilica_pkg.sv \
          $(filter-out %/pilica_pkg.sv,$(sort $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/,$(1)))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC sources its fragments relative to the project root, which is also
# the working directory of every flow step.
export SDC_FILE               = constraints/$(DESIGN_NAME).flow.sdc
export ILM_FLOW_SDC           = constraints/$(DESIGN_NAME).flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# Synthesis expands the SDC into the flow's own copy, so a change to any
# fragment reruns the flow from there
ILM_SDC_PARTS = constraints/clock.sdc constraints/$(DESIGN_NAME).*sdc \
                $(if $(filter pilica_ilm,$(DESIGN_NAME)),,constraints/partition.sdc constraints/budgets.sdc)
$(or $(WORK_HOME),.)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/clock_period.txt: $(wildcard $(ILM_SDC_PARTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view is written for the partition abstracts only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outlines in um. The slice width is an odd multiple of half the M5 pitch, so
# its tracks map onto themselves when the slice is mirrored.
export ILM_SLICE_SIZE     = 62.232 113.4
export ILM_EXPANSION_SIZE = 73.152 236.808
export ILM_DIE_SIZE       = 218.322 260.82

# The core stays one row and four sites inside the die, so that the outer
# rails keep their vias and no rail reaches the edge as a pin.
ilm_outline = 0 0 $(word 1,$(1)) $(word 2,$(1))
ilm_core    = 0.216 0.27 $(shell awk 'BEGIN { print $(word 1,$(1)) - 0.216, $(word 2,$(1)) - 0.27 }')

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/resize_post.tcl
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the tree, so the stock repair after the tree is skipped
# and the POST_CTS hook repairs once the SDC has been read again. The SDC's
# path reaches the hook under a name of its own.
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/set_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
# Hold is repaired at both corners with a small margin for the difference
# between a partition alone and flat timing; ps
export HOLD_SLACK_MARGIN      = 4
export SETUP_SLACK_MARGIN     = 0
# Design-rule repair before routing aims 20% inside the slew and load
# limits: on estimated parasitics with no margin, the routed slice left 77
# pins up to 0.391 ns against the 0.32 ns limit (sign-off run S12)
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
