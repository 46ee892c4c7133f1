# ============================================================================
# Makefile : Pilica-ILM build, tests and sign-off
# ============================================================================

SHELL   := /bin/bash
LEVELS  := ilm_slice ilm_expansion pilica_ilm
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all test cases cases-check bench signoff-function early ci signoff signoff-levels checks handoff top-gds top-routed $(addprefix partition-,ilm_slice ilm_expansion) $(addprefix signoff-run-,$(LEVELS)) $(addprefix swap-,ilm_slice ilm_expansion) $(addprefix swap-hold-,ilm_slice ilm_expansion pilica_ilm)

all: test

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/pilica_ilm.toml --only lock,design,bench

signoff-function:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; done

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level to GDS, then the sign-off command on each level and the
# project's own checks. The levels are built by separate make invocations.
# The partitions are built to their trees; the top is then placed, built
# and routed on the trees' views (make abstract-cts-LEVEL) while the
# partitions are routed, take their post-route stages (flow/flow.mk,
# POST_ROUTE_LEVEL), their threshold swaps and their final views; the
# top's post-route ECO and finish then read the final views and GDS. Thread
# counts are pinned, since the router's result depends on them: 7 for each
# partition (its post-route stages at their own counts), and for the top 4
# to its tree, 6 for its global route and 8 for its detailed route and
# ECO. A failed sign-off run does not stop the later runs and checks, and
# the target fails at the end.
PARTITION_CORES ?= 7
TOP_TREE_CORES  ?= 4
TOP_GRT_CORES   ?= 6
TOP_CORES       ?= 8
SIGNOFF_CORES   ?= 4
# --record renews runs/signoff.csv from the runs, --release applies the
# release bars
SIGNOFF_FLAGS   ?=

signoff:
	$(MAKE) -j2 NUM_CORES=$(PARTITION_CORES) cts-ilm_slice cts-ilm_expansion
	$(MAKE) NUM_CORES=2 abstract-cts-ilm_slice abstract-cts-ilm_expansion
	$(MAKE) -j3 partition-ilm_slice partition-ilm_expansion top-routed
	status=0; \
	$(MAKE) -k -j3 SIGNOFF_CORES=2 signoff-run-ilm_slice signoff-run-ilm_expansion top-gds || status=1; \
	$(MAKE) signoff-run-pilica_ilm || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# A partition from its tree to its final views
$(addprefix partition-,ilm_slice ilm_expansion): partition-%:
	$(MAKE) NUM_CORES=$(PARTITION_CORES) finish-$*
	$(MAKE) NUM_CORES=$(PARTITION_CORES) swap-$*
	$(MAKE) NUM_CORES=$(PARTITION_CORES) swap-hold-$*
	$(MAKE) NUM_CORES=$(PARTITION_CORES) views-$*

# The top to its router's database on the partitions' tree views
top-routed:
	$(MAKE) NUM_CORES=$(TOP_TREE_CORES) ILM_ABSTRACT_ROOT=build/abstract_cts cts-pilica_ilm
	$(MAKE) NUM_CORES=$(TOP_GRT_CORES) ILM_ABSTRACT_ROOT=build/abstract_cts grt-open-pilica_ilm
	$(MAKE) NUM_CORES=$(TOP_CORES) ILM_ABSTRACT_ROOT=build/abstract_cts routed-pilica_ilm

# Threshold swaps on a partition's routed database, timed on the sign-off
# command's own extraction of it (flow/scripts/eco_swap.tcl)
$(addprefix swap-,ilm_slice ilm_expansion): swap-%:
	$(SIGNOFF) run signoff/$*.toml --only parasitics --out build/signoff/$*_parasitics
	$(MAKE) eco-swap-$* SWAP_PARASITICS=build/signoff/$*_parasitics/parasitics

# The same for the last hold misses, by swaps to slower flavours
$(addprefix swap-hold-,ilm_slice ilm_expansion pilica_ilm): swap-hold-%:
	$(SIGNOFF) run signoff/$*.toml --only parasitics --out build/signoff/$*_parasitics
	$(MAKE) eco-swap-hold-$* SWAP_PARASITICS=build/signoff/$*_parasitics/parasitics

# The top's post-route ECO, its post-route stages and its finish on the
# partitions' final views and GDS. ORFS's own finish target would lay the
# top out again from its floorplan, whose prerequisites include the
# partitions' LEF. When the ECO is set aside, its router report is moved
# aside too, so that the later stages judge the router's database by the
# router's own report.
TOP_RESULTS = build/flow/pilica_ilm/results/asap7/pilica_ilm/base
TOP_REPORTS = build/flow/pilica_ilm/reports/asap7/pilica_ilm/base
top-gds:
	if [ ! $(TOP_RESULTS)/5_2_eco.done -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  rm -f $(TOP_RESULTS)/5_2_route_pre_eco.odb; \
	  $(MAKE) NUM_CORES=$(TOP_CORES) eco-route-pilica_ilm || exit 1; \
	  if cmp -s $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb && [ -f $(TOP_REPORTS)/5_2_route_eco_drc.rpt ]; then \
	    mv $(TOP_REPORTS)/5_2_route_eco_drc.rpt $(TOP_REPORTS)/5_2_route_eco_set_aside_drc.rpt || exit 1; \
	  fi; \
	  touch $(TOP_RESULTS)/5_2_eco.done || exit 1; \
	fi
	if [ ! $(TOP_RESULTS)/5_2_post_route.done -nt $(TOP_RESULTS)/5_2_eco.done ]; then \
	  $(MAKE) -f flow/flow.mk post-route-pilica_ilm && \
	  touch $(TOP_RESULTS)/5_2_post_route.done || exit 1; \
	fi
	$(MAKE) NUM_CORES=$(TOP_CORES) finish-routed-pilica_ilm

# The top's levels check reads the partitions' own runs, so they go first
signoff-levels:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) signoff-run-$$level || status=1; \
	done; \
	exit $$status

# SIGNOFF OPEN exits 0, so a failing exit is a SIGNOFF FAIL or ERROR
$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$* 2>&1 | tee build/signoff-$*.log; \
	exit $${PIPESTATUS[0]}

# Targets that the sign-off command does not measure. Utilization is
# judged on the placed database of every level against the window less the
# tree's growth, and on the routed partitions against the window itself.
checks:
	status=0; \
	for level in $(LEVELS); do \
	  ILM_LEVEL=$$level openroad -exit -no_init -threads 1 scripts/utilization.tcl || status=1; \
	  ILM_LEVEL=$$level openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl || status=1; \
	done; \
	for level in $(PARTITIONS); do \
	  ILM_LEVEL=$$level ILM_DATABASE=build/flow/$$level/results/asap7/$$level/base/6_final.odb \
	    openroad -exit -no_init -threads 1 scripts/utilization.tcl || status=1; \
	done; \
	$(MAKE) targets || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF = build/handoff
MODES   = func shift capture

# For every level, from the routed database: GDS, abstract LEF, Liberty at
# the slow, typical and fast corners (each written in a session of its own),
# the routed netlist, SPEF named by corner, and the constraints of each mode
# as OpenSTA reads them on the routed netlist. The kit has one set of
# extraction rules, so the three SPEF files hold one extraction; they are
# named by corner so that a reader loads each with read_spef -corner. The
# manifest lists every file with its size and SHA-256.
handoff: views-pilica_ilm
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  results=build/flow/$$level/results/asap7/$$level/base; \
	  cp $$results/6_final.gds  $(HANDOFF)/$$level.gds || exit 1; \
	  cp $$results/6_final.v    $(HANDOFF)/$$level.v || exit 1; \
	  for corner in SS TT FF; do \
	    cp $$results/6_final.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp build/flow/$$level/abstract/$$level.lef $(HANDOFF)/ || exit 1; \
	  for corner in slow typical fast; do \
	    cp build/flow/$$level/abstract/$${level}_$$corner.lib $(HANDOFF)/ || exit 1; \
	  done; \
	  for mode in $(MODES); do \
	    ILM_MODE=$$mode ILM_SDC_DIR=$(CURDIR)/constraints ILM_HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$$level.$$mode.sdc \
	      $(call orfs,$$level) run RUN_SCRIPT=flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	  done; \
	done
	cd $(HANDOFF) && rm -f MANIFEST && for file in $$(ls | grep -vx MANIFEST | sort); do \
	  printf '%s  %12d  %s\n' "$$(sha256sum $$file | cut -d' ' -f1)" "$$(stat -c %s $$file)" "$$file"; \
	done > MANIFEST

# Verification and target scripts
-include mk/*.mk
