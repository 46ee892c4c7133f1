# ============================================================================
# config.mk : ORFS settings of the lookup slice
# ============================================================================

export DESIGN_NAME     = ilm_slice
export DESIGN_NICKNAME = ilm_slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call ilm_rtl,ilm_slice*.sv ilm_clock_gate.sv ilm_secded_*.sv ilm_sram_256x64.sv ilm_sram_256x32.sv)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA          = $(call ilm_outline,$(ILM_SLICE_SIZE))
export CORE_AREA         = $(call ilm_core,$(ILM_SLICE_SIZE))
export PLACE_DENSITY     = 0.62
export MAX_ROUTING_LAYER = M5
export ILM_SCAN_CHAINS   = 4
export ILM_SCAN_ENDS     = north
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Inner clock tree buffers move over their loads after the tree is built
# (flow/scripts/cts_post.tcl)
export ILM_CENTER_TREE_BUFFERS = 1
# and keep 3 um off the macros' pin edges, where R26's tree buffers stood on
# the first sites and the router left its violations (run S44)
export ILM_CLOCK_PIN_EDGE_UM   = 3
# Rows stop 0.5 um short of each macro's sides (the common setting). With
# 1.5 um (R31) the node channel kept 5.8 of its 8.8 um as rows, and the
# global route ended with 60 overflow units at the corridor's mouth (M3 32,
# M5 24), which the router and every further route left as violations
# (S53); with 0.5 um R23 routed to no violation
export MACRO_ROWS_HALO_X       = 0.5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 40 -congestion_report_iter_step 20 -verbose -allow_congestion
# The floorplan of trial SF12 routes globally without overflow, so timing is
# repaired on the global route as in the expansion partition
export ILM_GRT_REPAIR               = 1
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_INCREMENTAL_REPAIR      = 1

# The post-route ECO holds every hold cell of the flow while it repairs
# setup: with those over 30 ps of hold slack free, the threshold swaps broke
# hold on more paths than its hold step mends (EC12), where holding all of
# them met hold (EC10, sign-off S20)
export ILM_ECO_HOLD_KEEP = all

# The post-route ECO's hold margin for paths from an input port. The
# partitions' default of 17 ps answered R19's flow figures, 12.5 ps better
# than sign-off's at FF (R19 against S17); the ECO's own extraction of R31
# read -18.7 ps at FF where sign-off S46 read -18.0 ps on the same database,
# and the 17 ps put delay cells at the scan inputs that take 113 ps of
# setup time at SS on the top's scan routes (S55). The expansion
# partition's 6 ps (EC33, S52) applies here too.
export ILM_ECO_PORT_HOLD_MARGIN = 6

# Registers more than 48 um from their clock leaf move to a nearer leaf of
# the same root after routing (make eco-clock-regroup-ilm_slice): R32's
# tree hung three corridor registers (s7_slot[211], [212], [219]) on a band
# leaf 48.5 to 50.2 um away, 124.3 ps of clock slew at TT against 60 (S56)
export ILM_ECO_CLOCK_REGROUP_UM = 48
