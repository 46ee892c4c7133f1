# ============================================================================
# verification.mk : four-state and scan shift simulations
# ============================================================================

VERIF_BUILD ?= build/verif
PYTHON      ?= python3

.PHONY: four-state scan-shift $(addprefix scan-shift-,ilm_slice ilm_expansion pilica_ilm)

# ----------------------------------------------------------------------------
# Four-state reset simulation of the top RTL
# ----------------------------------------------------------------------------

# ILM_FOUR_STATE_RTL names another folder of RTL files, such as a damaged copy
ILM_FOUR_STATE_RTL ?=

four-state:
	$(PYTHON) scripts/four_state.py --out $(VERIF_BUILD)/four_state \
	  $(if $(ILM_FOUR_STATE_RTL),--rtl $(ILM_FOUR_STATE_RTL))

# ----------------------------------------------------------------------------
# Scan shift through every chain of a level
# ----------------------------------------------------------------------------

ILM_SCAN_STAGE ?= 6_final
ILM_SCAN_SEED  ?= 1
scan_database   = build/flow/$(1)/results/asap7/$(1)/base/$(ILM_SCAN_STAGE).odb

# The top also needs the netlists of its partitions, from their own databases
ILM_SCAN_SLICE_DB     ?= $(call scan_database,ilm_slice)
ILM_SCAN_EXPANSION_DB ?= $(call scan_database,ilm_expansion)

define scan_shift_rule
scan-shift-$(1): ILM_SCAN_DB ?= $(call scan_database,$(1))
scan-shift-$(1):
	$(PYTHON) scripts/scan_shift.py $(1) --db $$(ILM_SCAN_DB) --seed $(ILM_SCAN_SEED) \
	  --out $(VERIF_BUILD)/scan_$(1) \
	  $(if $(filter pilica_ilm,$(1)),--slice-db $(ILM_SCAN_SLICE_DB) --expansion-db $(ILM_SCAN_EXPANSION_DB))
endef

$(foreach level,ilm_slice ilm_expansion pilica_ilm,$(eval $(call scan_shift_rule,$(level))))

scan-shift: scan-shift-ilm_slice scan-shift-ilm_expansion scan-shift-pilica_ilm
