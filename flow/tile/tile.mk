# ============================================================================
# tile.mk : sdm_tile flow stages, included by the top Makefile
# ============================================================================
# Each stage depends on the content of its inputs: a stamp holds the sha256 of
# the stage's scripts and is rewritten only when that changes.

FLOW_HOME      ?= /opt/orfs/flow
TILE_VARIANT   ?= base
REPORT_ODB     ?= 3_place.odb
TILE_WORK      := $(abspath $(or $(BUILD),build)/flow_tile)
TILE_RESULTS    = $(TILE_WORK)/results/asap7/sdm_tile/$(TILE_VARIANT)
TILE_LOGS       = $(TILE_WORK)/logs/asap7/sdm_tile/$(TILE_VARIANT)
TILE_REPORTS    = $(TILE_WORK)/reports/asap7/sdm_tile/$(TILE_VARIANT)
TILE_STAMPS     = $(TILE_WORK)/stamps/$(TILE_VARIANT)
TILE_VERILOG   ?= $(sort $(wildcard $(CURDIR)/rtl/lib/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/tile/*.sv))

# The platform overwrites DONT_USE_CELLS, so it is set here on the command
# line. DFFHQx4 has no scan twin, and SDF and ICG cells are placed by script.
TILE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
                  WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
                  NUM_CORES=8 \
                  TILE_VERILOG="$(TILE_VERILOG)" DONT_USE_CELLS="$(TILE_DONT_USE)" $(TILE_ORFS_ARGS)

TILE_BACK       = $(subst flow/tile/config.mk,flow/tile/back_end.mk,$(TILE_ORFS))

TILE_REPORT     = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl \
                  RUN_LOG_NAME_STEM=3_7_report REPORT_SDC=3_place.sdc

TILE_CHECK      = openroad -python -exit -no_splash scripts/check_floorplan.py --level tile \
                  --config flow/tile/config.mk --floorplan $(TILE_RESULTS)/2_floorplan.odb

.PHONY: tile-synth tile-floorplan tile-place tile-ci-place tile-report tile-check-floorplan FORCE
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final

tile-synth:     $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place:     $(TILE_REPORTS)/3_place_summary.txt
tile-cts:       $(TILE_RESULTS)/4_cts.odb
tile-grt:       $(TILE_RESULTS)/5_1_grt.odb
tile-eco:       $(TILE_RESULTS)/5_4_eco.odb
tile-route:     $(TILE_RESULTS)/5_route.odb
tile-final:     $(TILE_RESULTS)/6_final.gds

# Synthesis through global placement, then the constraint, supply and
# floorplan checks. The verdict line must be in the log, so a crash fails.
tile-ci-place: $(TILE_RESULTS)/3_3_place_gp.odb
	rm -f $(TILE_LOGS)/3_ci_checks.log
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=3_ci_checks REPORT_ODB=3_3_place_gp.odb
	grep -q "^CI CHECKS PASS" $(TILE_LOGS)/3_ci_checks.log
	! grep -E "\[WARNING STA-[0-9]+\] (port|pin|instance|net|clock|cell) '.*' not found|no valid objects" \
	  $(TILE_LOGS)/3_ci_checks.log
	$(TILE_CHECK) --placed $(TILE_RESULTS)/3_3_place_gp.odb --stage global

tile-check-floorplan: $(TILE_RESULTS)/3_place.odb
	$(TILE_CHECK) --placed $(TILE_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(TILE_STAMPS)/synth.sha: FORCE
	@sh scripts/stamp.sh $@ $(TILE_VERILOG) flow/tile/config.mk flow/tile/sdm_tile.sdc

$(TILE_STAMPS)/floorplan.sha: FORCE
	@sh scripts/stamp.sh $@ flow/tile/config.mk flow/tile/floorplan.tcl flow/tile/pins.tcl \
	  flow/tile/pdn.tcl flow/common/scan_swap.tcl

$(TILE_STAMPS)/report.sha: FORCE
	@sh scripts/stamp.sh $@ flow/common/report_stage.tcl

$(TILE_STAMPS)/place.sha: FORCE
	@sh scripts/stamp.sh $@ flow/tile/config.mk flow/common/post_global_place.tcl \
	  flow/common/scan_stitch.tcl flow/common/scan_port_buffer.tcl flow/common/connect_supplies.tcl

$(TILE_STAMPS)/cts.sha: FORCE
	@sh scripts/stamp.sh $@ flow/tile/config.mk flow/tile/back_end.mk flow/tile/sdm_tile.sdc flow/common/pre_cts.tcl \
	  flow/common/post_cts.tcl flow/common/clock_nets.tcl flow/common/clock_report.tcl \
	  flow/common/sram_clocks.tcl flow/common/clock_leaves.tcl flow/common/hold_repair.tcl \
	  flow/common/flow_constraints.tcl

$(TILE_STAMPS)/grt.sha: FORCE
	@sh scripts/stamp.sh $@ flow/tile/config.mk flow/tile/back_end.mk flow/common/pre_global_route.tcl \
	  flow/common/hold_repair.tcl flow/common/flow_constraints.tcl

$(TILE_STAMPS)/route.sha: FORCE
	@sh scripts/stamp.sh $@ flow/tile/config.mk flow/tile/back_end.mk

$(TILE_STAMPS)/eco.sha: FORCE
	@sh scripts/stamp.sh $@ flow/tile/eco.tcl flow/common/eco_rc.tcl flow/common/fast_hold.tcl flow/common/fast_hold_check.tcl flow/tile/sdm_tile.sdc \
	  flow/common/flow_constraints.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sha
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ORFS starts the clock tree from 3_place.odb, which it copies from detailed
# placement, so the repaired database replaces it here.
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $@

$(TILE_REPORTS)/3_place_summary.txt: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/report.sha
	$(TILE_REPORT) REPORT_ODB=3_place.odb REPORT_OUT=$@

# The same report on another stage's database, for example REPORT_ODB=3_3_place_gp.odb
tile-report: FORCE
	$(TILE_REPORT) REPORT_ODB=$(REPORT_ODB) REPORT_OUT=$(TILE_REPORTS)/$(basename $(REPORT_ODB))_summary.txt

# Clock tree with repair, global route with repair, detailed route with fill
# cells, then density fill, the final report (6_final.odb) and the GDS.
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha
	$(TILE_BACK) do-4_1_cts do-4_cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/grt.sha
	$(TILE_BACK) do-5_1_grt

$(TILE_RESULTS)/5_3_fillcell.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_STAMPS)/route.sha
	$(TILE_BACK) do-5_2_route do-5_3_fillcell

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_4_eco.odb
	cp $< $@
	$(TILE_BACK) do-5_route.sdc

# Repair on the routed database (make tile-eco), routed clean on route 5
# (runs/tile_eco_2.rst). The final stages take its database. It is deleted
# first, so a run that stops before writing it fails.
$(TILE_RESULTS)/5_4_eco.odb: $(TILE_RESULTS)/5_3_fillcell.odb $(TILE_STAMPS)/eco.sha
	rm -f $@
	$(TILE_BACK) run RUN_SCRIPT=$(CURDIR)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(TILE_BACK) do-finish do-gds
