# ============================================================================
# config.mk : ORFS settings of the top level
# ============================================================================

export DESIGN_NAME     = pilica_ilm
export DESIGN_NICKNAME = pilica_ilm

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call ilm_rtl,*.sv)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions are black boxes here. Their RTL still names the fakerams,
# so synthesis reads those views to elaborate it.
export SYNTH_BLACKBOXES = ilm_slice ilm_expansion
export ADDITIONAL_LIBS  = $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

ILM_ABSTRACT_ROOT     ?= build/flow
ILM_ABSTRACTS          = $(ILM_ABSTRACT_ROOT)/$(1)/abstract/$(1)
export ADDITIONAL_LEFS = $(foreach partition,ilm_slice ilm_expansion,$(call ILM_ABSTRACTS,$(partition)).lef)
export ADDITIONAL_GDS  = $(foreach partition,ilm_slice ilm_expansion,$(PROJECT_ROOT)/$(call ILM_ABSTRACTS,$(partition)).gds)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(foreach partition,ilm_slice ilm_expansion,$(call ILM_ABSTRACTS,$(partition))_slow.lib)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(foreach partition,ilm_slice ilm_expansion,$(call ILM_ABSTRACTS,$(partition))_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                         $(foreach partition,ilm_slice ilm_expansion,$(call ILM_ABSTRACTS,$(partition))_typical.lib)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA          = $(call ilm_outline,$(ILM_DIE_SIZE))
# The core is a whole number of sites wide and holds the mirrored slices'
# east edge, which lies on the half pitch
export CORE_AREA         = 0.27 0.27 218.052 260.55
# Placement density 0.60: at 0.70 the repairs after placement packed the
# north strip to 82% of its area at x = 34 um (RT10), where every router
# violation of RT10 lay; at 0.60 its bins over slice 0 stand at up to 71%
# after the global route's repairs, the north-west overflow is gone (33
# overflow units in all against 45) and the detailed route had 98
# violations after its ninth pass against RT10's 652 (trial RT11d)
export PLACE_DENSITY     = 0.60
export MAX_ROUTING_LAYER = M7
export ILM_SCAN_CHAINS   = 6
export ILM_SCAN_ENDS     = west
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn_top.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's clock is a scripted H-tree to one tap for each partition and each
# local tree. The PRE hook builds it and sets CTS_ARGS, so that the tree
# builder sees only the local nets and leaves the H-tree alone.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_top_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_top_post.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Over the partitions only M6 and M7 are free, for about 3,900 crossing
# bits, the results carried to the south strip, the headers of the southern
# slices and the tree. Detailed routing goes on with what the global route
# leaves overflowed, so that its figures are measured.
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/grt_pre_top.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# Design rules, setup and hold are repaired on the global route's
# parasitics: the local trees' scan paths missed hold by up to 108 ps there
# after the tree stage's repair (trial TP5), more than the post-route ECO's
# cell limit can mend. The detailed router takes as many passes as the
# partitions' (the first pass stopped after three).
export ILM_GRT_REPAIR               = 1
# The tap report on the global route's wires, before repair (htree_taps_grt.rpt)
export ILM_GRT_TAP_REPORT           = 1
# and the taps balanced again on those wires, before the repair
export ILM_GRT_CLOCK_BALANCE        = 1
# and once more on the routed wires, by threshold swaps ahead of the
# post-route ECO's repairs, to this spread in ps (after detailed routing
# the taps of RT8 spread over 26.2 ps at SS, those of RT9 over 23.1 ps).
# The target is the specification's 20 ps: each swap moves a whole
# partition's clock, and EC29's twenty, down to 7.5 ps at SS, cost 5.1 ps
# of setup before any repair
export ILM_ECO_TAPS                 = 20
# The post-route ECO puts buffers at input ports whose paths miss setup far
# from their first cell, then keeps the threshold swaps for setup, the setup
# step with at most 0.05% of the cells as buffers, and the delay cells for
# hold (flow/scripts/eco_route.tcl, steps 6, 2, 3 and 4). Threshold swaps
# alone left the slices' scan inputs short of setup at the top, -29.9 ps
# (EC35, stopped), since the slice's own delay cells there take 113 ps of
# setup time at SS and the port's first cell lay 121 um from it. Hold takes
# a margin of 1 ps, from a port as from a register, and no delay cell on a
# net longer than 40 um: at 3 ps (4 ps from a port) 138 delay cells went
# in, most on endpoints that met hold already, and the reroute of their
# 302 nets, some of them 127 um long down the west channel, left 59
# violations after twenty passes (EC34). What is left goes to the hold
# swaps on the finished database (make swap-hold-pilica_ilm).
export ILM_ECO_STEPS                = 6 2 3 4
export ILM_ECO_BUFFER_PERCENT       = 0.05
export ILM_ECO_HOLD_MARGIN          = 1
export ILM_ECO_HOLD_MAX_NET         = 40
# The top's extraction agrees with sign-off's on port paths (RT11d:
# -7.7 ps on desc_in_data[46] against sign-off's -7.5 ps, S36; RT18: -18.9
# ps at FF in both, EC34 and S51), so ports take no extra hold margin; the
# partitions take 13 ps more, from the slice, whose port paths the flow
# read 12.5 ps better than sign-off at FF (R19 against S17)
export ILM_ECO_PORT_HOLD_MARGIN     = 1
# The post-route ECO's cell limit, past which a miss goes back to its stage,
# was set at 400 for partitions of about 25,000 cells. The top's 112,000
# take 800: RT17's round (EC22) changed 431 cells, 183 of them buffers for
# 265 slew pins on the result ports' long routes, and was refused at 400.
export ILM_ECO_MAX_CELLS            = 800

# Registers more than 48 um from their clock leaf move to a nearer leaf of
# the same root after routing (POST_ROUTE_pilica_ilm in flow/flow.mk): RT21's
# tree hung u_north.u_desc_stage1.out_data[273], in the north strip, on a
# leaf in the west channel 92.0 um away, 86.9 ps of clock slew at TT against
# 60 (S65); a leaf of the same gate stands 4.4 um from it
export ILM_ECO_CLOCK_REGROUP_UM     = 48
# The H-tree is routed alone first and its tracks are held for it, since
# the router took its branches up to 3.7 times their length round the
# channels (flow/scripts/htree_route.tcl)
export ILM_HTREE_FIRST              = 1
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_INCREMENTAL_REPAIR      = 1
