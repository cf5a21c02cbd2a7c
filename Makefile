# ============================================================================
# Makefile : Tagus-SDM build, checks and hand-off views
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
SIGNOFF     := signoff
LEVELS      := sdm_tile sdm_cluster

.PHONY: all ci bench early model signoff tile-views images lock clean-signoff

all: ci

# ----------------------------------------------------------------------------
# Flow stages of each level
# ----------------------------------------------------------------------------

-include flow/tile/tile.mk
-include flow/cluster/cluster.mk
-include scripts/own/own_checks.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level from RTL to GDS, the tile's views from its routed database,
# then the command on each level and the own checks. Every step runs even
# when an earlier check fails, and the summary lists what failed.
TILE_FINAL := $(BUILD)/flow_tile/results/asap7/sdm_tile/base

tile-views: tile-final
	$(MAKE) --no-print-directory cluster-abstract TILE_ODB=$(CURDIR)/$(TILE_FINAL)/6_final.odb \
	  TILE_CLOCK_TREE=1 TILE_SPEF=$(CURDIR)/$(TILE_FINAL)/6_final.spef

signoff:
	@failed=""; \
	run() { echo "=== signoff step: $$1"; shift; "$$@" || failed="$$failed $$step"; }; \
	step=tile-final;    run $$step $(MAKE) --no-print-directory tile-final; \
	step=tile-views;    run $$step $(MAKE) --no-print-directory tile-views; \
	step=cluster-final; run $$step $(MAKE) --no-print-directory cluster-final; \
	for level in $(LEVELS); do \
	  step=$$level; run $$step $(SIGNOFF) run signoff/$$level.toml --out $(BUILD)/signoff/$$level; \
	done; \
	step=own-checks;    run $$step $(MAKE) --no-print-directory own-checks; \
	step=own-revision-b; run $$step $(MAKE) --no-print-directory own-revision-b; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF: failed:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF: every level signed off and every own check passed"

# Pictures of the routed layouts in runs/, from each level's GDS. The
# cluster's stops at M6, under its M7 to M9 supply straps.
CLUSTER_FINAL := $(BUILD)/flow_cluster/results/asap7/sdm_cluster/base

images:
	$(PYTHON_EXE) flow/common/gds_image.py $(TILE_FINAL)/6_final.gds runs/sdm_tile_routed.png 360
	$(PYTHON_EXE) flow/common/gds_image.py $(CLUSTER_FINAL)/6_final.gds runs/sdm_cluster_routed.png 1600 60

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: xcheck

xcheck:
	bash scripts/xcheck.sh
