# ============================================================================
# config.mk : ORFS settings of the expansion partition
# ============================================================================

export DESIGN_NAME     = ilm_expansion
export DESIGN_NICKNAME = ilm_expansion

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call ilm_rtl,ilm_expansion*.sv ilm_clock_gate.sv ilm_secded_*.sv ilm_sram_256x128.sv)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA          = $(call ilm_outline,$(ILM_EXPANSION_SIZE))
export CORE_AREA         = $(call ilm_core,$(ILM_EXPANSION_SIZE))
export PLACE_DENSITY     = 0.64
export MAX_ROUTING_LAYER = M5
export ILM_SCAN_CHAINS   = 12
export ILM_SCAN_ENDS     = middle
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn_partition.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Two leaf nets of the tree builder join registers on both sides of a pair
# of macros and have no east-west track across them. The first pass goes on
# to detailed routing with them, so that its figures are measured.
# The clock gates of the four lanes stand on both sides of the binding macro
# pairs; clusters of at most 30 um keep each gate leaf on its own side, where
# the stock 168 um made two leaves cross a pair with no east-west track
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_max_diameter 30
# The tree builder left registers up to 85 um from their leaf buffer
# (run R24: two of lane 1's stage-12 registers, 78.4 ps of clock slew at
# TT against 60): past 40 um they go to the nearest leaf of the same root
export ILM_CLOCK_REGROUP_UM = 40
# Those with no nearer leaf get a leaf buffer of their own, one for each
# group within 25 um (run R25: lane 2's control registers 41 to 69 um from
# their leaves, 76.9 ps of clock slew at TT in S43)
export ILM_CLOCK_NEW_LEAF_UM = 25
# Tree cells keep 3 um off the binding macros' pin edges (run S42: a short at
# lane 2's binding macro's pin edge)
export ILM_CLOCK_PIN_EDGE_UM = 3
# Its global route has no overflow (trial C1), so the project's route step
# repairs design rules, setup and hold on the route's parasitics (trial F2)
export ILM_GRT_REPAIR = 1
# The stock hold repair stopped at -10.3 ps on scan inputs (RSZ-0064) in
# run R24, and sign-off read -24.6 ps at FF: endpoints under 12 ps after it
# take a delay cell on their own pin, as in the post-route ECO
export ILM_GRT_FINAL_HOLD_MARGIN = 12
export ILM_GRT_HOLD_CELLS        = 600
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 20
# The router's incremental passes refuse a route with overflow (GRT-0232),
# so timing is repaired after the tree only
export SKIP_INCREMENTAL_REPAIR      = 1

# The post-route ECO's hold margin for paths from an input port. The
# partitions' default of 17 ps answers the slice's flow figures, 12.5 ps
# better than sign-off's at FF (R19 against S17); here the ECO's own
# extraction of R29 read -4.81 ps where sign-off S47 read -4.8 ps.
export ILM_ECO_PORT_HOLD_MARGIN = 6

# The post-route ECO's hold cells start from a BUFx2 (about 18 ps at the
# slow corner): in EC11 the scan input's hold at u_lane1.s11_handle[25]/SI
# (-4.2 ps, sign-off S21 -3.6 ps at FF) had 30.2 ps of setup slack, too
# little for an HB1xp67 and the 10 ps that the ECO keeps
export ILM_ECO_HOLD_LADDER = BUFx2_ASAP7_75t_R 18 HB1xp67_ASAP7_75t_R 30 HB2xp67_ASAP7_75t_R 55 HB3xp67_ASAP7_75t_R 85 HB4xp67_ASAP7_75t_R 135

# The hold swaps on the finished database may take a capturing register's
# leaf clock buffer to a faster flavour (flow/scripts/eco_swap.tcl): in S50
# scan_in[1] to u_lane1.s11_hop[5]/SI missed hold by 1.6 ps at FF with
# 11.7 ps of setup at SS on the same path, and its last delay cell to the
# regular flavour cost 13 ps of setup; clkbuf_leaf_5_u_lane1.clk_s11 to the
# super-low flavour met it (S52)
export ILM_SWAP_CLOCK = 1
