# ============================================================================
# cluster.mk : cluster synthesis, floorplan, placement and tree targets
# ============================================================================
# Included by the top-level Makefile from the project root. Each stage runs
# when the content of its inputs changes (scripts/stamp.sh), not their dates.

CLUSTER_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLUSTER_ROOT    := $(abspath $(CLUSTER_FLOW)/../..)
CLUSTER_BUILD   ?= $(CLUSTER_ROOT)/build/flow_cluster
CLUSTER_STAMPS  := $(CLUSTER_BUILD)/stamps
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results/asap7/sdm_cluster/base
CLUSTER_REPORTS := $(CLUSTER_BUILD)/reports/asap7/sdm_cluster/base
CLUSTER_STAMP   := $(CLUSTER_ROOT)/scripts/stamp.sh
CLUSTER_THREADS := 4
# The stages from the clock tree on run once the tile is routed, when the
# machine has room for more threads. Each count is fixed, so that a run
# repeats exactly.
CLUSTER_BACK_THREADS := 8

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The tile abstract is written from the tile flow's placed database, one
# session for the LEF and one for each corner's Liberty. For a tile with its
# tree, give TILE_CLOCK_TREE=1, and TILE_SPEF once it is routed.
TILE_VIEWS ?= $(CLUSTER_BUILD)/abstract
TILE_ODB   ?= $(CLUSTER_ROOT)/build/flow_tile/results/asap7/sdm_tile/base/3_6_place_repair_timing.odb
TILE_SDC   ?= $(CLUSTER_ROOT)/flow/tile/sdm_tile.sdc
TILE_CLOCK_TREE ?= 0
TILE_SPEF  ?=
TILE_GDS   ?= $(CLUSTER_ROOT)/build/flow_tile/results/asap7/sdm_tile/base/6_final.gds
TILE_VIEW_FILES := $(TILE_VIEWS)/sdm_tile.lef $(TILE_VIEWS)/sdm_tile_slow.lib $(TILE_VIEWS)/sdm_tile_fast.lib

CLUSTER_RTL ?= $(sort $(wildcard $(CLUSTER_ROOT)/rtl/lib/*.sv)) \
               $(sort $(wildcard $(CLUSTER_ROOT)/rtl/top/*.sv)) \
               $(CLUSTER_BUILD)/sdm_tile_blackbox.v

CLUSTER_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CLUSTER_FLOW)/config.mk \
  WORK_HOME=$(CLUSTER_BUILD) \
  CLUSTER_BUILD=$(CLUSTER_BUILD) \
  TILE_VIEWS=$(TILE_VIEWS) \
  CLUSTER_RTL='$(CLUSTER_RTL)' \
  TILE_GDS=$(TILE_GDS) \
  NUM_CORES=$(CLUSTER_THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

CLUSTER_BACK = $(subst NUM_CORES=$(CLUSTER_THREADS),NUM_CORES=$(CLUSTER_BACK_THREADS),\
  $(subst $(CLUSTER_FLOW)/config.mk,$(CLUSTER_FLOW)/back_end.mk,$(CLUSTER_ORFS)))
CLUSTER_ECO  = $(subst $(CLUSTER_FLOW)/back_end.mk,$(CLUSTER_FLOW)/eco.mk,$(CLUSTER_BACK))
CLUSTER_PATCH = $(subst $(CLUSTER_FLOW)/back_end.mk,$(CLUSTER_FLOW)/patch.mk,$(CLUSTER_BACK)) FLOW_VARIANT=patch
CLUSTER_PATCH_RESULTS := $(CLUSTER_BUILD)/results/asap7/sdm_cluster/patch

.PHONY: cluster-abstract cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-eco cluster-patch \
  cluster-route cluster-final \
  cluster-report cluster-image cluster-sources cluster-clean FORCE

cluster-abstract: $(TILE_ODB) $(TILE_SDC)
	mkdir -p $(CLUSTER_BUILD) $(TILE_VIEWS)
	for view in lef slow typical fast; do \
	  VIEW=$$view TILE_ODB=$(TILE_ODB) TILE_SDC=$(TILE_SDC) OUTPUT_DIR=$(TILE_VIEWS) \
	    TILE_CLOCK_TREE=$(TILE_CLOCK_TREE) TILE_SPEF=$(TILE_SPEF) \
	    openroad -exit -no_init -threads $(CLUSTER_THREADS) $(CLUSTER_FLOW)/tile_abstract.tcl \
	    > $(CLUSTER_BUILD)/abstract_$$view.log 2>&1 || exit 1; \
	done
	for view in slow fast; do \
	  VIEW=$$view TILE_ODB=$(TILE_ODB) TILE_SDC=$(TILE_SDC) OUTPUT_DIR=$(TILE_VIEWS) TILE_SPEF=$(TILE_SPEF) \
	    openroad -exit -no_init -threads $(CLUSTER_THREADS) $(CLUSTER_FLOW)/tile_latency.tcl \
	    > $(CLUSTER_BUILD)/latency_$$view.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Synthesis and placement follow the tile's LEF, and the stages from the
# clock tree on also follow its timing views and latencies, so a routed
# tile's views rerun the cluster from its tree.
CLUSTER_SYNTH_INPUTS = $(CLUSTER_FLOW)/config.mk $(CLUSTER_FLOW)/sdm_cluster.sdc \
  $(CLUSTER_RTL) $(TILE_VIEWS)/sdm_tile.lef
CLUSTER_VIEWS_INPUTS = $(CLUSTER_FLOW)/tile_blackbox.tcl $(CLUSTER_FLOW)/outline.tcl $(TILE_VIEWS)/sdm_tile.lef
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_FLOW)/outline.tcl $(CLUSTER_FLOW)/floorplan.tcl \
  $(CLUSTER_FLOW)/channels.tcl $(CLUSTER_FLOW)/pins.tcl $(CLUSTER_FLOW)/pdn.tcl $(CLUSTER_ROOT)/flow/common/scan_swap.tcl
CLUSTER_PLACE_INPUTS = $(CLUSTER_FLOW)/scan_stitch.tcl $(CLUSTER_ROOT)/flow/common/scan_port_buffer.tcl \
  $(CLUSTER_FLOW)/pre_global_place.tcl $(CLUSTER_FLOW)/link_regions.tcl
CLUSTER_CTS_INPUTS = $(CLUSTER_FLOW)/back_end.mk $(CLUSTER_FLOW)/pre_cts.tcl $(CLUSTER_FLOW)/post_cts.tcl \
  $(CLUSTER_FLOW)/clock_trunk.tcl $(CLUSTER_FLOW)/clock_balance.tcl $(CLUSTER_ROOT)/flow/common/sram_clocks.tcl \
  $(CLUSTER_ROOT)/flow/common/clock_leaves.tcl \
  $(CLUSTER_ROOT)/flow/common/clock_nets.tcl $(CLUSTER_ROOT)/flow/common/clock_report.tcl \
  $(CLUSTER_ROOT)/flow/common/hold_repair.tcl $(CLUSTER_ROOT)/flow/common/flow_constraints.tcl \
  $(TILE_VIEW_FILES) $(TILE_VIEWS)/sdm_tile_latency_slow.tcl $(TILE_VIEWS)/sdm_tile_latency_fast.tcl
CLUSTER_GRT_INPUTS = $(CLUSTER_FLOW)/back_end.mk $(CLUSTER_FLOW)/pre_global_route.tcl $(CLUSTER_ROOT)/flow/common/pre_global_route.tcl \
  $(CLUSTER_ROOT)/flow/common/hold_repair.tcl $(CLUSTER_ROOT)/flow/common/flow_constraints.tcl
CLUSTER_ROUTE_INPUTS = $(CLUSTER_FLOW)/back_end.mk
CLUSTER_ECO_INPUTS = $(CLUSTER_FLOW)/back_end.mk $(CLUSTER_FLOW)/eco.mk $(CLUSTER_FLOW)/sdm_cluster.sdc \
  $(CLUSTER_ROOT)/flow/common/eco.tcl $(CLUSTER_ROOT)/flow/common/eco_rc.tcl \
  $(CLUSTER_ROOT)/flow/common/fast_hold.tcl $(CLUSTER_ROOT)/flow/common/fast_hold_check.tcl \
  $(CLUSTER_ROOT)/flow/common/eco_offset.tcl $(CLUSTER_ROOT)/flow/common/level_offset.tcl \
  $(CLUSTER_ROOT)/flow/common/clock_report.tcl $(CLUSTER_ROOT)/flow/common/flow_constraints.tcl \
  $(TILE_VIEWS)/sdm_tile_latency_slow.tcl $(TILE_VIEWS)/sdm_tile_latency_fast.tcl
CLUSTER_PATCH_INPUTS = $(CLUSTER_ECO_INPUTS) $(CLUSTER_FLOW)/patch.mk $(CLUSTER_ROOT)/flow/common/vt_swap.tcl

$(CLUSTER_STAMPS)/%.stamp: FORCE
	@$(CLUSTER_STAMP) $@ $(CLUSTER_$(shell echo $* | tr a-z A-Z)_INPUTS)

# The black box and the die outline follow the tile LEF. Each is replaced
# only when its text changes, so the stages after it keep their dates.
$(CLUSTER_BUILD)/sdm_tile_blackbox.v: $(CLUSTER_STAMPS)/views.stamp
	tclsh $(CLUSTER_FLOW)/tile_blackbox.tcl $(TILE_VIEWS)/sdm_tile.lef $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(CLUSTER_BUILD)/outline.mk: $(CLUSTER_STAMPS)/views.stamp
	tclsh $(CLUSTER_FLOW)/outline.tcl $(TILE_VIEWS)/sdm_tile.lef > $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
cluster-synth: $(CLUSTER_STAMPS)/synth.done
$(CLUSTER_STAMPS)/synth.done: $(CLUSTER_BUILD)/sdm_tile_blackbox.v $(CLUSTER_STAMPS)/synth.stamp $(CLUSTER_BUILD)/outline.mk
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

cluster-floorplan: $(CLUSTER_STAMPS)/floorplan.done
$(CLUSTER_STAMPS)/floorplan.done: $(CLUSTER_STAMPS)/synth.done $(CLUSTER_STAMPS)/floorplan.stamp $(CLUSTER_BUILD)/outline.mk
	$(CLUSTER_ORFS) do-floorplan
	touch $@

cluster-place: $(CLUSTER_STAMPS)/place.done
$(CLUSTER_STAMPS)/place.done: $(CLUSTER_STAMPS)/floorplan.done $(CLUSTER_STAMPS)/place.stamp
	$(CLUSTER_ORFS) do-place do-3_6_place_repair_timing
	$(CLUSTER_ORFS) CLUSTER_ODB=$(CLUSTER_RESULTS)/3_6_place_repair_timing.odb run \
	  RUN_LOG_NAME_STEM=cluster_report RUN_SCRIPT=$(CLUSTER_FLOW)/report_place.tcl
	touch $@

# The tree starts from the repaired placement. ORFS would take 3_place.odb,
# which is the copy made before the repair.
cluster-cts: $(CLUSTER_STAMPS)/cts.done
$(CLUSTER_STAMPS)/cts.done: $(CLUSTER_STAMPS)/place.done $(CLUSTER_STAMPS)/cts.stamp
	cp $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb $(CLUSTER_RESULTS)/3_place.odb
	$(CLUSTER_BACK) do-cts
	$(CLUSTER_BACK) CLUSTER_ODB=$(CLUSTER_RESULTS)/4_cts.odb CLUSTER_STAGE=cts run \
	  RUN_LOG_NAME_STEM=cluster_report_cts RUN_SCRIPT=$(CLUSTER_FLOW)/report_place.tcl
	touch $@

cluster-grt: $(CLUSTER_STAMPS)/grt.done
$(CLUSTER_STAMPS)/grt.done: $(CLUSTER_STAMPS)/cts.done $(CLUSTER_STAMPS)/grt.stamp
	$(CLUSTER_BACK) do-grt
	$(CLUSTER_BACK) CLUSTER_ODB=$(CLUSTER_RESULTS)/5_1_grt.odb CLUSTER_STAGE=grt run \
	  RUN_LOG_NAME_STEM=cluster_report_grt RUN_SCRIPT=$(CLUSTER_FLOW)/report_place.tcl
	touch $@

# Detailed route with fill cells, the repair on the routed database
# (5_4_eco.odb, which becomes 5_route.odb), then density fill, the final
# report and the GDS with the routed tile's layout merged in.
cluster-route: $(CLUSTER_STAMPS)/route.done
$(CLUSTER_STAMPS)/route.done: $(CLUSTER_STAMPS)/grt.done $(CLUSTER_STAMPS)/route.stamp
	$(CLUSTER_BACK) do-5_2_route do-5_3_fillcell
	touch $@

# The repair's database is deleted first, so a run that stops before
# writing it fails.
cluster-eco: $(CLUSTER_STAMPS)/eco.done
$(CLUSTER_STAMPS)/eco.done: $(CLUSTER_STAMPS)/route.done $(CLUSTER_STAMPS)/eco.stamp
	rm -f $(CLUSTER_RESULTS)/5_4_eco.odb
	$(CLUSTER_ECO) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(CLUSTER_RESULTS)/5_4_eco.odb
	cp $(CLUSTER_RESULTS)/5_4_eco.odb $(CLUSTER_RESULTS)/5_route.odb
	$(CLUSTER_BACK) do-5_route.sdc
	touch $@

# The second repair (patch.mk) runs in the flow variant "patch" on the
# first one's result and replaces 5_route.odb with its own. It is not yet
# part of the chain to the final stage: on route 9 its router left 316
# markers that neither its passes nor its marker rounds removed
# (runs/cluster_patch_12.rst), so cluster-final takes the first repair's
# result; a run of cluster-patch that routes clean still replaces
# 5_route.odb.
cluster-patch: $(CLUSTER_STAMPS)/patch.done
$(CLUSTER_STAMPS)/patch.done: $(CLUSTER_STAMPS)/eco.done $(CLUSTER_STAMPS)/patch.stamp
	rm -rf $(CLUSTER_PATCH_RESULTS)
	mkdir -p $(CLUSTER_PATCH_RESULTS)
	cp $(CLUSTER_RESULTS)/5_4_eco.odb $(CLUSTER_PATCH_RESULTS)/5_3_fillcell.odb
	cp $(CLUSTER_RESULTS)/4_cts.sdc $(CLUSTER_PATCH_RESULTS)/4_cts.sdc
	$(CLUSTER_PATCH) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(CLUSTER_PATCH_RESULTS)/5_4_eco.odb
	cp $(CLUSTER_PATCH_RESULTS)/5_4_eco.odb $(CLUSTER_RESULTS)/5_route.odb
	$(CLUSTER_BACK) do-5_route.sdc
	touch $@

cluster-final: $(CLUSTER_STAMPS)/final.done
$(CLUSTER_STAMPS)/final.done: $(CLUSTER_STAMPS)/eco.done $(TILE_GDS)
	$(CLUSTER_BACK) do-finish do-gds
	touch $@

CLUSTER_REPORT_ODB ?= $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb
CLUSTER_REPORT_STAGE ?= place
cluster-report:
	$(CLUSTER_ORFS) CLUSTER_ODB=$(CLUSTER_REPORT_ODB) CLUSTER_STAGE=$(CLUSTER_REPORT_STAGE) run \
	  RUN_LOG_NAME_STEM=cluster_report RUN_SCRIPT=$(CLUSTER_FLOW)/report_place.tcl

CLUSTER_IMAGE_ODB ?= $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb
CLUSTER_IMAGE     ?= $(CLUSTER_ROOT)/runs/cluster_place.png
cluster-image:
	CLUSTER_ODB=$(CLUSTER_IMAGE_ODB) CLUSTER_IMAGE=$(CLUSTER_IMAGE) \
	  openroad -exit -no_init -threads 1 $(CLUSTER_FLOW)/image.tcl > $(CLUSTER_BUILD)/image.log 2>&1

# Feed points for the sign-off drop analysis, from the grid of the floorplan,
# written into the committed sign-off file that the configuration includes
cluster-sources: $(CLUSTER_STAMPS)/floorplan.done
	CLUSTER_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb CLUSTER_SOURCES=$(CLUSTER_ROOT)/signoff/sdm_cluster_sources.toml \
	  openroad -exit -no_init -threads 1 $(CLUSTER_FLOW)/power_sources.tcl > $(CLUSTER_BUILD)/power_sources.log 2>&1

# ----------------------------------------------------------------------------
# Trials on the routed database
# ----------------------------------------------------------------------------
# A trial edits a copy of the routed database before repair in a folder of
# its own, routes and extracts the nets it changed, and measures the clock
# offset in a session of each corner. It is not part of the flow:
#   make cluster-trial-root TRIAL_SHIFT=-60      top branch root moved (um)
#   make cluster-trial-trunk TRIAL_LAYER=M6      trunk guides moved up
CLUSTER_TRIALS := $(CLUSTER_ROOT)/build/trials
TRIAL_THREADS  := 4
cluster_trial = dir=$(CLUSTER_TRIALS)/$(1); results=$$dir/results/asap7/sdm_cluster/base; \
  rm -rf $$dir; mkdir -p $$results; \
  cp $(CLUSTER_RESULTS)/5_3_fillcell.odb $(CLUSTER_RESULTS)/4_cts.sdc $$results/; \
  $(subst NUM_CORES=$(CLUSTER_BACK_THREADS),NUM_CORES=$(TRIAL_THREADS),$(subst WORK_HOME=$(CLUSTER_BUILD),WORK_HOME=$$dir,$(CLUSTER_ECO))) \
    $(3) run RUN_SCRIPT=$(CLUSTER_FLOW)/trials/$(2).tcl RUN_LOG_NAME_STEM=trial > $$dir/trial.log 2>&1 || exit 1; \
  for corner in slow fast; do \
    $(subst NUM_CORES=$(CLUSTER_BACK_THREADS),NUM_CORES=1,$(subst WORK_HOME=$(CLUSTER_BUILD),WORK_HOME=$$dir,$(CLUSTER_ECO))) \
      CORNERS=$$corner TRIAL_ODB=trial.odb TRIAL_SPEF=$$results/trial.spef run \
      RUN_SCRIPT=$(CLUSTER_FLOW)/trials/offset_measure.tcl RUN_LOG_NAME_STEM=measure_$$corner \
      > $$dir/measure_$$corner.log 2>&1 || exit 1; \
  done; \
  grep -h "^TRIAL" $$dir/trial.log $$dir/measure_slow.log $$dir/measure_fast.log | grep -v "TRIAL routed"

.PHONY: cluster-trial-root cluster-trial-trunk
cluster-trial-root: $(CLUSTER_STAMPS)/route.done
	@test -n "$(TRIAL_SHIFT)" || { echo "give TRIAL_SHIFT in um"; exit 1; }
	$(call cluster_trial,root_shift_$(TRIAL_SHIFT),root_shift,TRIAL_SHIFT=$(TRIAL_SHIFT))

cluster-trial-trunk: $(CLUSTER_STAMPS)/route.done
	@test -n "$(TRIAL_LAYER)" || { echo "give TRIAL_LAYER"; exit 1; }
	$(call cluster_trial,trunk_$(TRIAL_LAYER),trunk_layer,TRIAL_LAYER=$(TRIAL_LAYER))

cluster-clean:
	rm -rf $(CLUSTER_BUILD)/results $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports \
	  $(CLUSTER_BUILD)/objects $(CLUSTER_STAMPS)
