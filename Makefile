SHELL := /bin/bash
BUILD := build
NUM_CORES ?= 4
export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.PHONY: all ci signoff model function FORCE

all: tile-place top-place

# CONTINUOUS INTEGRATION
ci: function tile-ci top-ci-synth xprop xprop-selftest

function:
	signoff run signoff/mle_tile.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_tile_function -j 4
	signoff run signoff/mle_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top_function -j 8

# SIGN-OFF
# Every level from a clean checkout, then the sign-off command and the
# project's own checks. The top's routing stages are not written yet, so its
# sign-off run reports what is missing.
signoff: tile-signoff tile-views top-place top-timing xprop
	signoff run signoff/mle_top.toml --out $(BUILD)/signoff/mle_top -j 8

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi model

# LEVELS
-include flow/tile/tile.mk
-include flow/top/top.mk
-include tests/xprop/xprop.mk
-include tests/scan/scan.mk
-include tests/netlist/netlist.mk
-include scripts/measure.mk
-include flow/top/grid_ir.mk

# PLACED TILE VIEWS
# CI stops the tile at placement, so the top's synthesis and early checks
# read views of the placed tile. One corner is loaded in each session.
TILE_PLACED_VIEWS := $(BUILD)/tile/views_placed
PLACED_CORNER_slow := WC
PLACED_CORNER_typ := TC
PLACED_CORNER_fast := BC

$(TILE_PLACED_VIEWS)/mle_tile_%.lib: $(BUILD)/tile/results/3_place.odb flow/tile/views_placed.tcl $(wildcard constraints/tile/*.sdc)
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/views_placed.tcl RUN_LOG_NAME_STEM=views_placed_$* \
	    CORNERS= CORNER=$(PLACED_CORNER_$*) VIEW=$* VIEWS_DIR=$(CURDIR)/$(TILE_PLACED_VIEWS)
	test -s $@

$(TILE_PLACED_VIEWS)/mle_tile.lef: $(TILE_PLACED_VIEWS)/mle_tile_slow.lib

.PHONY: tile-views-placed top-ci-synth
tile-views-placed: $(TILE_PLACED_VIEWS)/mle_tile.lef $(TILE_PLACED_VIEWS)/mle_tile_slow.lib \
	$(TILE_PLACED_VIEWS)/mle_tile_typ.lib $(TILE_PLACED_VIEWS)/mle_tile_fast.lib

# The top in CI: synthesis against the placed tile's views, then the early
# checks on the synthesized netlist.
top-ci-synth: tile-views-placed
	$(MAKE) top-synth top-sram-views TOP_TILE_LEF=$(TILE_PLACED_VIEWS)/mle_tile.lef \
	    TOP_TILE_SLOW_LIB=$(TILE_PLACED_VIEWS)/mle_tile_slow.lib TOP_TILE_FAST_LIB=$(TILE_PLACED_VIEWS)/mle_tile_fast.lib
	signoff run signoff/mle_top.toml --early $(BUILD)/top/results/1_2_yosys.v --out $(BUILD)/signoff/ci_top_early \
	    -D tile_views=$(TILE_PLACED_VIEWS)

FORCE:
