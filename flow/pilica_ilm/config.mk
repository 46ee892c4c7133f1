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

ILM_ABSTRACTS          = build/flow/$(1)/abstract/$(1)
export ADDITIONAL_LEFS = $(foreach partition,ilm_slice ilm_expansion,$(call ILM_ABSTRACTS,$(partition)).lef)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) \
                         $(foreach partition,ilm_slice ilm_expansion,$(call ILM_ABSTRACTS,$(partition))_slow.lib)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(foreach partition,ilm_slice ilm_expansion,$(call ILM_ABSTRACTS,$(partition))_fast.lib)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export DIE_AREA          = $(call ilm_outline,$(ILM_DIE_SIZE))
# The core is a whole number of sites wide and holds the mirrored slices'
# east edge, which lies on the half pitch
export CORE_AREA         = 0.27 0.27 206.496 269.73
export PLACE_DENSITY     = 0.70
export MAX_ROUTING_LAYER = M7
export ILM_SCAN_CHAINS   = 6
export ILM_SCAN_ENDS     = west
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn_top.tcl
