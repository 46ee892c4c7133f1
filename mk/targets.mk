# ============================================================================
# targets.mk : clock, hold-buffer and IR targets of the block
# ============================================================================

TARGETS_LEVELS     := ilm_slice ilm_expansion pilica_ilm
TARGETS_STAGE      ?= 6_final
TARGETS_VIEWS      ?=
TARGETS_VIEW_STAGE ?= 4_cts
TARGETS_VIEW_DIR   ?= build/targets/views
TARGETS_FLOW_HOME  ?= $(or $(FLOW_HOME),/opt/orfs/flow)
TARGETS_TAP_REPORT ?=
TARGETS_SIGNOFF    ?=

TARGETS_OPENROAD = FLOW_HOME=$(TARGETS_FLOW_HOME) openroad -exit -no_init -threads 1
TARGETS_STA      = FLOW_HOME=$(TARGETS_FLOW_HOME) sta -no_init -no_splash -threads 2 -exit

TARGETS_HOLD   := $(addprefix check-hold-buffers-,$(TARGETS_LEVELS))
TARGETS_VT     := $(addprefix check-vt-share-,$(TARGETS_LEVELS))
TARGETS_FLAT   := flat-timing-slow flat-timing-fast flat-timing-shift-slow flat-timing-shift-fast
TARGETS_CHECKS := $(TARGETS_HOLD) $(TARGETS_VT) $(TARGETS_FLAT) check-taps check-ir-share check-top-ir

.PHONY: targets check-hold-buffers check-vt-share flat-timing flat-views check-taps check-ir-share check-top-ir \
        $(TARGETS_HOLD) $(TARGETS_VT) $(TARGETS_FLAT) $(addprefix flat-views-,$(TARGETS_LEVELS))

# ----------------------------------------------------------------------------
# Every check
# ----------------------------------------------------------------------------

# Each check runs even when an earlier one fails, and the target fails at the end
targets:
	@failed=; \
	for check in $(TARGETS_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL targets:$$failed"; exit 1; fi; \
	echo "PASS targets"

# ----------------------------------------------------------------------------
# Hold buffers at each level
# ----------------------------------------------------------------------------

check-hold-buffers: $(TARGETS_HOLD)

$(TARGETS_HOLD): check-hold-buffers-%:
	ILM_LEVEL=$* ILM_STAGE=$(TARGETS_STAGE) $(TARGETS_OPENROAD) scripts/hold_buffers.tcl

# ----------------------------------------------------------------------------
# Threshold flavours at each level
# ----------------------------------------------------------------------------

check-vt-share: $(TARGETS_VT)

$(TARGETS_VT): check-vt-share-%:
	ILM_LEVEL=$* ILM_STAGE=$(TARGETS_STAGE) $(TARGETS_OPENROAD) scripts/vt_share.tcl

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------

flat-timing: $(TARGETS_FLAT)

# Functional mode as flat-timing-CORNER, scan shift as flat-timing-shift-CORNER
flat-timing-slow flat-timing-fast: flat-timing-%:
	ILM_MODE=func ILM_CORNER=$* ILM_STAGE=$(TARGETS_STAGE) ILM_VIEW_DIR=$(TARGETS_VIEWS) $(TARGETS_STA) scripts/flat_timing.tcl

flat-timing-shift-slow flat-timing-shift-fast: flat-timing-shift-%:
	ILM_MODE=shift ILM_CORNER=$* ILM_STAGE=$(TARGETS_STAGE) ILM_VIEW_DIR=$(TARGETS_VIEWS) $(TARGETS_STA) scripts/flat_timing.tcl

# Netlists and estimated parasitics of unrouted levels, for flat timing before
# the final views exist (TARGETS_VIEWS=$(TARGETS_VIEW_DIR))
flat-views: $(addprefix flat-views-,$(TARGETS_LEVELS))

$(addprefix flat-views-,$(TARGETS_LEVELS)): flat-views-%:
	ILM_LEVEL=$* ILM_STAGE=$(TARGETS_VIEW_STAGE) ILM_VIEW_DIR=$(TARGETS_VIEW_DIR) \
	  $(TARGETS_OPENROAD) scripts/estimated_views.tcl

# ----------------------------------------------------------------------------
# Top tree taps and IR drop
# ----------------------------------------------------------------------------

# The routed top's tap report (make tap-report) unless another is named
check-taps:
	$(if $(TARGETS_TAP_REPORT),,$(MAKE) --no-print-directory tap-report &&) \
	$(if $(TARGETS_TAP_REPORT),ILM_TAP_REPORT=$(TARGETS_TAP_REPORT)) $(PYTHON) scripts/tap_spread.py

check-ir-share:
	$(if $(TARGETS_SIGNOFF),ILM_SIGNOFF_DIR=$(TARGETS_SIGNOFF)) $(PYTHON) scripts/ir_share.py

# The top's drop with each partition's current spread over its M5 pins, in
# place of the sign-off's item, which draws it at the partition's middle row
check-top-ir:
	$(if $(TARGETS_SIGNOFF),ILM_SIGNOFF_DIR=$(TARGETS_SIGNOFF)) FLOW_HOME=$(TARGETS_FLOW_HOME) $(PYTHON) scripts/top_ir.py
