# ============================================================================
# flow.mk : ORFS targets of every level
# ============================================================================

FLOW_MK    := $(lastword $(MAKEFILE_LIST))
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD  = build/flow
NUM_CORES  ?= 4

PARTITIONS = ilm_slice ilm_expansion
LEVELS     = $(PARTITIONS) pilica_ilm

# The slice floorplan, two leaf nets of the expansion tree and the top's
# upper layers leave global route overflow, a listed miss of the first pass
OPEN_ROUTE_LEVELS = ilm_slice ilm_expansion pilica_ilm
STAGES     = floorplan place cts grt route finish

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list must come from the command line.
ILM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/$(1)/config.mk \
         WORK_HOME=$(FLOW_BUILD)/$(1) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(ILM_DONT_USE)"

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

# ----------------------------------------------------------------------------
# Stages of each level. ORFS runs serially (-j1) even under make -j, since
# its floorplan SDC copy has no rule of its own and fails when run ahead of
# the floorplan step
# ----------------------------------------------------------------------------

# Corners and modes in which the threshold swaps are checked for hold (the
# capture mode at the corners where sign-off times it)
SWAP_CHECKS = FF:func FF:shift FF:capture TT:func TT:shift SS:func SS:shift SS:capture
SWAP_HOLD_CHECKS = SS:func SS:shift SS:capture TT:func TT:shift TT:capture FF:func FF:shift FF:capture

define level_rules
.PHONY: $(addsuffix -$(1),synth $(STAGES) gpl replace timing picture picture-routed eco-route eco-route-again eco-route-repair eco-clock-regroup eco-adopt eco-swap eco-swap-hold final-eco finish-routed relink clean grt-open routed post-route post-route-repair post-route-regroup post-route-hold post-route-adopt)
synth-$(1):
	$$(call orfs,$(1)) $(call results,$(1))/1_2_yosys.v

$(foreach stage,$(filter-out finish,$(STAGES)),$(stage)-$(1)): %-$(1):
	$$(call orfs,$(1)) $$*

# Levels whose global route keeps an overflow take the project's own global
# route step in place of the stock one
finish-$(1):
	$$(call orfs,$(1)) cts
	if [ -n "$(filter $(1),$(OPEN_ROUTE_LEVELS))" ] && \
	   [ ! $(call results,$(1))/5_1_grt.odb -nt $(call results,$(1))/4_cts.odb ]; then \
	  $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/global_route_open.tcl RUN_LOG_NAME_STEM=5_1_grt_open || exit 1; \
	fi
	$$(call orfs,$(1)) $(call results,$(1))/5_2_route.odb
	if [ ! $(call results,$(1))/5_2_eco.done -nt $(call results,$(1))/5_1_grt.odb ]; then \
	  rm -f $(call results,$(1))/5_2_route_pre_eco.odb; \
	  $$(MAKE) --no-print-directory -f $(FLOW_MK) eco-route-$(1) && \
	  touch $(call results,$(1))/5_2_eco.done || exit 1; \
	fi
	if [ ! $(call results,$(1))/5_2_post_route.done -nt $(call results,$(1))/5_2_eco.done ]; then \
	  $$(MAKE) --no-print-directory -f $(FLOW_MK) post-route-$(1) && \
	  touch $(call results,$(1))/5_2_post_route.done || exit 1; \
	fi
	$$(call orfs,$(1)) finish
	if [ ! $(call results,$(1))/6_0_final_eco.done -nt $(call results,$(1))/6_1_fill.odb ]; then \
	  $$(MAKE) --no-print-directory -f $(FLOW_MK) final-eco-$(1) && \
	  touch $(call results,$(1))/6_0_final_eco.done || exit 1; \
	fi

# The stages after detailed routing, from the routed database as it stands
# (fill, final report, GDS, then the final fixes), by ORFS's do- targets,
# which rebuild no earlier stage. finish-LEVEL follows ORFS's file dates,
# and in a checkout laid anew every source is newer than the results: the
# expansion partition and the slice were synthesized, placed and routed
# again from the start before that run was stopped (round 12).
finish-routed-$(1):
	$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call orfs,$(1)) do-finish
	$$(MAKE) --no-print-directory -f $(FLOW_MK) final-eco-$(1)
	touch $(call results,$(1))/6_0_final_eco.done

gpl-$(1):
	$$(call orfs,$(1)) 3_3_place_gp

# The project's global route step alone, and the detailed route alone, for
# a level whose stages run at thread counts of their own (the top)
grt-open-$(1):
	if [ ! $(call results,$(1))/5_1_grt.odb -nt $(call results,$(1))/4_cts.odb ]; then \
	  $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/global_route_open.tcl RUN_LOG_NAME_STEM=5_1_grt_open || exit 1; \
	fi

routed-$(1):
	$$(call orfs,$(1)) $(call results,$(1))/5_2_route.odb

# The post-route stages of the level after its first ECO, in the order
# that POST_ROUTE_LEVEL names them (see below)
post-route-$(1):
	for stage in $$(POST_ROUTE_$(1)); do \
	  $$(MAKE) --no-print-directory -f $(FLOW_MK) post-route-$$$$stage-$(1) || exit 1; \
	done

# Further detailed routing of the ECO's database with the tracks of its
# violations at a macro's edge held clear, when its report names any
post-route-repair-$(1):
	if grep -q '^violation type:' $(call reports,$(1))/5_2_route_eco_drc.rpt 2>/dev/null; then \
	  ILM_REPAIR_AGAIN=1 ILM_REPAIR_NETS=1 ILM_REPAIR_KEEPOUT=1 \
	    $$(MAKE) --no-print-directory -f $(FLOW_MK) NUM_CORES=$$(POST_ROUTE_CORES_$(1)) eco-route-repair-$(1) || exit 1; \
	fi

# Far registers moved to a nearer clock leaf
post-route-regroup-$(1):
	$$(MAKE) --no-print-directory -f $(FLOW_MK) NUM_CORES=$$(POST_ROUTE_CORES_$(1)) eco-clock-regroup-$(1)

# A round of delay cells alone on the database as it stands, judged against
# that database's own router report. A set-aside file left by an earlier
# round is removed first, so that the adopt stage takes only this round's.
post-route-hold-$(1):
	rm -f $(call results,$(1))/5_2_route_eco_set_aside.odb
	report=; \
	for name in 5_2_route_eco_repair_drc.rpt 5_2_route_eco_drc.rpt 5_route_drc.rpt; do \
	  if [ -f $(call reports,$(1))/$$$$name ]; then report=$$$$name; break; fi; \
	done; \
	$$(MAKE) --no-print-directory -f $(FLOW_MK) NUM_CORES=$$(POST_ROUTE_CORES_$(1)) ILM_ECO_STEPS=4 \
	  ILM_ECO_HOLD_MARGIN=$$(POST_ROUTE_HOLD_$(1)) ILM_ECO_ROUTER_REPORT=$$$$report eco-route-again-$(1)

# The hold round's set-aside result taken as the routed database, when its
# route left no more violations than the database it started from
post-route-adopt-$(1):
	log=$(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/5_2_eco_route.log; \
	if [ -f $(call results,$(1))/5_2_route_eco_set_aside.odb ]; then \
	  counts=$$$$(grep -o 'Router violations: [0-9]* before the ECO, [0-9]* after' $$$$log | tail -1 | tr -cs '0-9' ' '); \
	  set -- $$$$counts; \
	  if [ -z "$$$$2" ]; then echo "No router violation count in $$$$log" >&2; exit 1; fi; \
	  if [ $$$$2 -le $$$$1 ]; then \
	    $$(MAKE) --no-print-directory -f $(FLOW_MK) eco-adopt-$(1) || exit 1; \
	  else \
	    echo "The hold round's route left $$$$2 violations against $$$$1: not adopted"; \
	  fi; \
	fi

# Placement again on the same floorplan, after a change to a placement hook
replace-$(1):
	$$(call orfs,$(1)) clean_place
	$$(call orfs,$(1)) place

timing-$(1): place-$(1)
	ILM_STAGE=3_place ILM_REPORT=$(call reports,$(1))/3_place_timing.rpt \
	  $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/timing_report.tcl RUN_LOG_NAME_STEM=3_place_timing

picture-$(1): place-$(1)
	ILM_DATABASE=$(call results,$(1))/3_place.odb ILM_PICTURE=$(FLOW_BUILD)/pictures/$(1)_placed \
	  QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/picture.tcl RUN_LOG_NAME_STEM=3_place_picture

picture-routed-$(1):
	ILM_DATABASE=$(call results,$(1))/6_final.odb ILM_PICTURE=$(FLOW_BUILD)/pictures/$(1)_routed \
	  QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/picture.tcl RUN_LOG_NAME_STEM=6_final_picture

# The last setup, hold and design-rule fixes on the routed database, with
# only the changed cells' nets routed again (flow/scripts/eco_route.tcl). A
# first round set aside only for slew pins on its rerouted wires is followed
# by a second round of design-rule repair on its result.
# Run again by hand, it starts from the database that the router wrote.
eco-route-$(1):
	[ -f $(call results,$(1))/5_2_route_pre_eco.odb ] || \
	  cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_pre_eco.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route
	if [ -f $(call results,$(1))/5_2_eco_round2.todo ]; then \
	  rm -f $(call results,$(1))/5_2_eco_round2.todo; \
	  ILM_ECO_ROUND=2 $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract_round2 && \
	  ILM_ECO_ROUND=2 $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_round2 || exit 1; \
	fi

# A further round of the post-route ECO on the result of the last one, for
# hold endpoints left beyond its cell limit (expansion partition, EC25:
# 200 delay cells took hold from -45.8 to -26.2 ps, and sign-off S43 read
# 111 endpoints under 0 at FF). It replaces the router's database that the
# ECO starts from by the ECO's own result.
eco-route-again-$(1):
	cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_pre_eco.odb
	$$(MAKE) --no-print-directory -f $(FLOW_MK) eco-route-$(1)

# Further detailed routing of an ECO result that was set aside only for
# its router violations (flow/scripts/eco_route_repair.tcl). It replaces the
# router's database when it leaves no more violations than that had.
eco-route-repair-$(1):
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_route_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_route_repair

# A round's set-aside result taken as the routed database, for a hold round
# whose small setup loss the threshold swaps on the finished database win
# back (make swap-LEVEL, then make swap-hold-LEVEL): the expansion
# partition's hold round on EC40 lost 3.7 ps of setup to its delay cells
# and was set aside by its own check (EC44, EC46). The database it
# replaces is kept as 5_2_route_pre_adopt.odb.
eco-adopt-$(1):
	cp $(call results,$(1))/5_2_route.odb $(call results,$(1))/5_2_route_pre_adopt.odb
	cp $(call results,$(1))/5_2_route_eco_set_aside.odb $(call results,$(1))/5_2_route.odb

# Registers far from their clock leaf moved to a nearer leaf of the same
# root on the routed database, with only the changed leaf nets routed again
# (flow/scripts/eco_clock_regroup.tcl; ILM_ECO_CLOCK_REGROUP_UM in um)
eco-clock-regroup-$(1):
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_clock_regroup.tcl RUN_LOG_NAME_STEM=5_2_clock_regroup

# The routed database read again on the partitions' current LEF, for a top
# whose partitions were laid out again with pins that changed only inside
# their outlines (flow/scripts/relink_views.tcl; ILM_RELINK_DB names the
# database, 5_2_route.odb by default)
relink-$(1):
	ILM_RELINK_STEP=export $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/relink_views.tcl RUN_LOG_NAME_STEM=relink_export
	ILM_RELINK_STEP=import $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/relink_views.tcl RUN_LOG_NAME_STEM=relink_import

# Fixes to the filled database of a routed level (nets named like an
# instance, supply pins off the grid), then the final report and GDS again
final-eco-$(1):
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/unique_net_names.tcl RUN_LOG_NAME_STEM=6_0_unique_names
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/connect_supplies.tcl RUN_LOG_NAME_STEM=6_0_connect_supplies
	$$(call orfs,$(1)) do-6_report do-gds

# Threshold swaps for the last setup misses on the filled database, timed
# on a sign-off run's parasitics one corner and mode a session, as sign-off
# times them (flow/scripts/eco_swap.tcl); then the final report and GDS
# again. Swaps that a hold check drops are barred, and a second round
# looks for others.

eco-swap-$(1):
	ILM_SWAP_STEP=clear $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap_clear
	for round in 1 2; do \
	  ILM_SWAP_STEP=propose ILM_SWAP_PARASITICS=$$(or $$(SWAP_PARASITICS),build/signoff/$(1)/parasitics) \
	    $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap_propose_$$$$round || exit 1; \
	  for check in $(SWAP_CHECKS); do \
	    ILM_SWAP_STEP=check ILM_SWAP_CORNER=$$$${check%:*} ILM_SWAP_MODE=$$$${check#*:} ILM_SWAP_PARASITICS=$$(or $$(SWAP_PARASITICS),build/signoff/$(1)/parasitics) \
	      $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl \
	      RUN_LOG_NAME_STEM=6_0_swap_check_$$$${round}_$$$${check%:*}_$$$${check#*:} || exit 1; \
	  done; \
	done
	ILM_SWAP_STEP=apply ILM_SWAP_PARASITICS=$$(or $$(SWAP_PARASITICS),build/signoff/$(1)/parasitics) \
	  $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap_apply
	$$(call orfs,$(1)) do-6_report do-gds

# The same for the last hold misses, by swaps to slower flavours, checked
# for setup at SS and TT (ILM_SWAP_DIRECTION = hold, flow/scripts/eco_swap.tcl)
eco-swap-hold-$(1):
	ILM_SWAP_STEP=clear $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap_hold_clear
	for round in 1 2; do \
	  ILM_SWAP_DIRECTION=hold ILM_SWAP_STEP=propose ILM_SWAP_PARASITICS=$$(or $$(SWAP_PARASITICS),build/signoff/$(1)/parasitics) \
	    $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap_hold_propose_$$$$round || exit 1; \
	  for check in $(SWAP_HOLD_CHECKS); do \
	    ILM_SWAP_DIRECTION=hold ILM_SWAP_STEP=check ILM_SWAP_CORNER=$$$${check%:*} ILM_SWAP_MODE=$$$${check#*:} ILM_SWAP_PARASITICS=$$(or $$(SWAP_PARASITICS),build/signoff/$(1)/parasitics) \
	      $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl \
	      RUN_LOG_NAME_STEM=6_0_swap_hold_check_$$$${round}_$$$${check%:*}_$$$${check#*:} || exit 1; \
	  done; \
	done
	ILM_SWAP_DIRECTION=hold ILM_SWAP_STEP=apply ILM_SWAP_PARASITICS=$$(or $$(SWAP_PARASITICS),build/signoff/$(1)/parasitics) \
	  $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap_hold_apply
	$$(call orfs,$(1)) do-6_report do-gds

clean-$(1):
	rm -rf $(FLOW_BUILD)/$(1)
endef

# ----------------------------------------------------------------------------
# Post-route stages after the first ECO, which finish-LEVEL runs ahead of
# the fill, in order. Each keeps its result only by its own check, and runs
# at a thread count of its own, since the router's result depends on it.
# ----------------------------------------------------------------------------

# The slice: its first ECO leaves one M4 spacing at u_node_b1's pin edge,
# which a further route with the violation's track held clear takes to none
# (RR6; at seven threads, where four stopped at 5 violations in RR7's first
# try); three corridor registers hang on a leaf 48.5 to 50.2 um away (124.3
# ps of clock slew at TT against 60, S56), moved to a nearer leaf by the
# regrouping (CR1, CR2); the new leaf wires cost hold, which a round of
# delay cells at 1 ps margin mends (EC45, EC49: -20.3 to +3.9 ps).
POST_ROUTE_ilm_slice           = repair regroup hold
POST_ROUTE_CORES_ilm_slice     = 7
POST_ROUTE_HOLD_ilm_slice      = 1
# The expansion partition: a round of delay cells at 2 ps margin on its
# ECO's result (EC46, EC51: hold -3.9 to -2.3 ps on the ECO's extraction),
# taken as the routed database though its own check sets it aside for its
# setup (+2.1 to -1.6 ps), since the threshold swaps on the finished
# database win setup back
POST_ROUTE_ilm_expansion       = hold adopt
POST_ROUTE_CORES_ilm_expansion = 4
POST_ROUTE_HOLD_ilm_expansion  = 2
# The top: the clock regrouping (one register of the north strip, 92.0 um
# from its leaf in RT21; S65 read 86.9 ps of clock slew at TT)
POST_ROUTE_pilica_ilm          = regroup
POST_ROUTE_CORES_pilica_ilm    = 8

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------

abstract = $(FLOW_BUILD)/$(1)/abstract

define abstract_rules
.PHONY: abstract-$(1) views-$(1)
abstract-$(1): finish-$(1)
	$$(MAKE) --no-print-directory -f $(FLOW_MK) $(call abstract,$(1))/$(1).lef

# The views of a level already routed, without revisiting its stages
views-$(1):
	$$(MAKE) --no-print-directory -f $(FLOW_MK) $(call abstract,$(1))/$(1).lef

# One corner a session, from the routed database and its extracted parasitics
$(call abstract,$(1))/$(1).lef: $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.gds flow/scripts/abstract.tcl
	for corner in slow fast typical; do \
	  ILM_CORNER=$$$$corner ILM_ABSTRACT=$(call abstract,$(1)) \
	    $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner || exit 1; \
	done
	cp $(call results,$(1))/6_final.gds $(call abstract,$(1))/$(1).gds
endef

$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# Views of a partition's built tree (4_cts: tree latency, wires estimated
# from placement), so that the top can be placed and routed while the
# partition is in detailed routing. Written one corner a session, to
# $(ABSTRACT_CTS_ROOT)/LEVEL/abstract; the top reads them with
# ILM_ABSTRACT_ROOT=$(ABSTRACT_CTS_ROOT). The routed views replace them at
# sign-off.
ABSTRACT_CTS_ROOT = build/abstract_cts

define abstract_cts_rules
.PHONY: abstract-cts-$(1)
abstract-cts-$(1):
	for corner in slow fast typical; do \
	  ILM_CORNER=$$$$corner ILM_ABSTRACT_STAGE=4_cts ILM_ABSTRACT=$(ABSTRACT_CTS_ROOT)/$(1)/abstract \
	    $$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_cts_$$$$corner || exit 1; \
	done
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_cts_rules,$(level))))

floorplan-pilica_ilm place-pilica_ilm gpl-pilica_ilm: $(addprefix abstract-,$(PARTITIONS))

# The H-tree tap report of the routed top, at both corners on its extracted
# parasitics (reports/.../htree_taps_routed.rpt and .csv)
.PHONY: tap-report
tap-report:
	$(call orfs,pilica_ilm) run RUN_SCRIPT=flow/scripts/tap_report.tcl RUN_LOG_NAME_STEM=tap_report

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci-expansion-gpl
ci-expansion-gpl:
	$(call orfs,ilm_expansion) 3_3_place_gp
