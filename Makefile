SHELL := /bin/bash
BUILD := build
NUM_CORES ?= 4
export NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.PHONY: all ci signoff model function FORCE

all: tile-place top-place

# CONTINUOUS INTEGRATION
ci: function bench-selftest tile-ci top-ci-placed xprop xprop-selftest

function:
	signoff run signoff/mle_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tile_function -j 4
	signoff run signoff/mle_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_function -j 8

# Each check of the top-level bench fails on its bad input, an RTL patch
.PHONY: bench-selftest
bench-selftest:
	BENCH_SELFTEST_BUILD=$(CURDIR)/$(BUILD)/bench_selftest sh tests/bench/selftest.sh

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each
# and the project's own checks. Each check starts once the level it reads
# is built, so that under -jN the tile's sign-off runs while the top is
# built. A miss does not stop the rest, so that every figure is made, but
# the target fails and lists it (build/signoff/missed). A build failure
# stops the target.
# The chain definitions are written first, since the shift simulations read
# them and, under -j, would otherwise start before they are written.
SIGNOFF_SCAN_CHAINS := scan-chains-tile scan-chains-top
SIGNOFF_OWN_CHECKS := measure-tile measure-top flat-timing measure-cases \
	scan-sim-tile scan-sim-top scan-sim-cases mbist-netlist xprop-final xprop xprop-selftest mutant-proofs

# The grid IR run takes each instance's power from the top's sign-off run.
SIGNOFF_AFTER_TOP := top-grid-ir top-grid-ir-cases

SIGNOFF_MISSED := $(BUILD)/signoff/missed
SIGNOFF_PARTS := signoff-run-tile signoff-own signoff-run-top signoff-after-top

.PHONY: signoff signoff-parts $(SIGNOFF_PARTS) signoff-tile-built signoff-top-built
signoff:
	rm -rf $(SIGNOFF_MISSED)
	mkdir -p $(SIGNOFF_MISSED)
	$(MAKE) signoff-parts
	@if [ -n "$$(ls $(SIGNOFF_MISSED))" ]; then echo "sign-off missed: $$(ls $(SIGNOFF_MISSED) | tr '\n' ' ')"; exit 1; fi
	@echo "sign-off: every run and check passed"

signoff-parts: $(SIGNOFF_PARTS)

# BUILDS, one level after the other
signoff-tile-built:
	$(MAKE) tile-gds tile-views tile-clock-slew

signoff-top-built: signoff-tile-built
	$(MAKE) top-gds top-images top-sram-views

# RUNS AND CHECKS, each after the level that it reads
signoff-run-tile: signoff-tile-built
	signoff run signoff/mle_tile.toml --out $(BUILD)/signoff/mle_tile -j 8 || touch $(SIGNOFF_MISSED)/mle_tile

signoff-own: signoff-top-built
	$(MAKE) -k $(SIGNOFF_SCAN_CHAINS) || touch $(SIGNOFF_MISSED)/own_checks
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) || touch $(SIGNOFF_MISSED)/own_checks

# SIGNOFF_RECORD=--record makes the top's run write its figures to
# runs/signoff.csv, the record that its record check compares with.
SIGNOFF_RECORD ?=
signoff-run-top: signoff-top-built
	signoff run signoff/mle_top.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/mle_top -j 8 || touch $(SIGNOFF_MISSED)/mle_top

signoff-after-top: signoff-run-top
	$(MAKE) -k $(SIGNOFF_AFTER_TOP) || touch $(SIGNOFF_MISSED)/grid_ir

# MUTANT PROOFS
# The surviving mutants proved equivalent on their units, and one that is
# not equivalent, whose proof must end in a counterexample
.PHONY: mutant-proofs
mutant-proofs:
	FORMAL_BUILD=$(CURDIR)/$(BUILD)/formal sh tests/formal/run.sh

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
-include flow/handoff/handoff.mk

# PLACED TILE VIEWS
# CI stops the tile at placement, so the top's synthesis and early checks
# read views of the placed tile. One corner is loaded in each session.
TILE_PLACED_VIEWS := $(BUILD)/tile/views_placed
PLACED_CORNER_slow := WC
PLACED_CORNER_typ := TC
PLACED_CORNER_fast := BC

STAMP_FILES_tile_views_placed := flow/tile/views_placed.tcl $(wildcard constraints/tile/*.sdc)
$(TILE_PLACED_VIEWS)/mle_tile_%.lib: $(BUILD)/tile/results/3_place.odb $(STAMP_DIR)/tile_views_placed.sha
	@mkdir -p $(@D)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/views_placed.tcl RUN_LOG_NAME_STEM=views_placed_$* \
	    CORNERS= CORNER=$(PLACED_CORNER_$*) VIEW=$* VIEWS_DIR=$(CURDIR)/$(TILE_PLACED_VIEWS)
	test -s $@

$(TILE_PLACED_VIEWS)/mle_tile.lef: $(TILE_PLACED_VIEWS)/mle_tile_slow.lib

.PHONY: tile-views-placed
tile-views-placed: $(TILE_PLACED_VIEWS)/mle_tile.lef $(TILE_PLACED_VIEWS)/mle_tile_slow.lib \
	$(TILE_PLACED_VIEWS)/mle_tile_typ.lib $(TILE_PLACED_VIEWS)/mle_tile_fast.lib

# The top in CI: through placement against the placed tile's views, with
# its floorplan, SLVT and feed-point checks, their bad inputs and the early
# sign-off checks.
TOP_PLACED_VIEWS_VARS = TOP_TILE_LEF=$(TILE_PLACED_VIEWS)/mle_tile.lef \
	TOP_TILE_SLOW_LIB=$(TILE_PLACED_VIEWS)/mle_tile_slow.lib TOP_TILE_FAST_LIB=$(TILE_PLACED_VIEWS)/mle_tile_fast.lib

.PHONY: top-ci-placed
top-ci-placed: tile-views-placed
	$(MAKE) top-place top-sram-views top-checks top-cases $(TOP_PLACED_VIEWS_VARS)
	signoff run signoff/mle_top.toml --early $(BUILD)/top/results/3_place.odb --out $(BUILD)/signoff/ci_top_early \
	    -D tile_views=$(TILE_PLACED_VIEWS)

FORCE:
