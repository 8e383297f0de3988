include flow/stamp.mk

TILE_BUILD := build/tile
TILE_RESULTS := $(TILE_BUILD)/results
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS writes only under the build folder. DONT_USE_CELLS must be given here
# because the platform sets it with = after the design configuration.
# The ORFS sub-make runs with -j1: a call that names several of its stages
# (3_1, 3_2, 3_3) must run them in that order, and under the outer make's
# -jN their recipes, which share no prerequisites there, would run together.
TILE_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/$(TILE_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) \
	REPORTS_DIR=$(CURDIR)/$(TILE_REPORTS) \
	LOG_DIR=$(CURDIR)/$(TILE_BUILD)/logs \
	OBJECTS_DIR=$(CURDIR)/$(TILE_BUILD)/objects \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_OPENROAD = openroad -exit -no_init -threads 4

# From the clock tree on, the stages run on 8 threads. Synthesis and
# placement stay on 4 so that their results repeat.
TILE_ORFS_ROUTE = $(subst NUM_CORES=4,NUM_CORES=8,$(TILE_ORFS))

# STAGE INPUTS
# A configuration section counts for the stage of its name and all later ones.
TILE_SYNTH_INPUTS := $(sort $(wildcard rtl/tile/*.v)) $(wildcard constraints/tile/*.sdc) \
	flow/tile/synth.tcl
TILE_FLOORPLAN_INPUTS := flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/scan_insert.tcl \
	flow/tile/pdn.tcl flow/tile/wire_rc.tcl
TILE_PLACE_INPUTS := flow/tile/global_place_post.tcl flow/tile/scan_stitch.tcl \
	flow/tile/placed_checks.tcl flow/tile/detail_place_post.tcl
TILE_CTS_INPUTS := flow/tile/post_cts.tcl flow/tile/scan_order.tcl
TILE_ROUTE_INPUTS :=
TILE_FINISH_INPUTS := flow/tile/final_report_post.tcl

# $(1) stamp, $(2) config sections, $(3) files. The stamp is rewritten only
# when the hash changes, so its time tells make whether the stage is stale.
# It is hashed into a file of its own writer, since two makes may look at it together.
define tile_stamp
	@mkdir -p $(TILE_STAMPS)
	@new=$(1).new.$$$$; { awk '/^# [A-Z ]+$$/ { section = $$0 } section ~ /^# ($(2))$$/' flow/tile/config.mk; \
	   cat /dev/null $(3); } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(1) changed"; fi
endef

.PHONY: tile-force
tile-force:

$(TILE_STAMPS)/synth.sha: tile-force
	$(call tile_stamp,$@,DESIGN|LIBRARIES AND CORNERS|SYNTHESIS,$(TILE_SYNTH_INPUTS))

$(TILE_STAMPS)/floorplan.sha: tile-force
	$(call tile_stamp,$@,FLOORPLAN,$(TILE_FLOORPLAN_INPUTS))

$(TILE_STAMPS)/place.sha: tile-force
	$(call tile_stamp,$@,PLACEMENT,$(TILE_PLACE_INPUTS))

# STAGES
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sha
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_STAMPS)/cts.sha: tile-force
	$(call tile_stamp,$@,CLOCK TREE,$(TILE_CTS_INPUTS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha
	$(TILE_ORFS_ROUTE) do-cts

$(TILE_STAMPS)/route.sha: tile-force
	$(call tile_stamp,$@,GLOBAL ROUTE|DETAILED ROUTE,$(TILE_ROUTE_INPUTS))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/route.sha
	$(TILE_ORFS_ROUTE) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_STAMPS)/finish.sha: tile-force
	$(call tile_stamp,$@,FINISH,$(TILE_FINISH_INPUTS))

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb $(TILE_STAMPS)/finish.sha
	$(TILE_ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS_ROUTE) do-gds

STAMP_FILES_tile_report_timing := flow/tile/report_timing.tcl
$(TILE_REPORTS)/place_timing.rpt: $(TILE_RESULTS)/3_place.odb $(STAMP_DIR)/tile_report_timing.sha
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=place_timing
	cp $(TILE_BUILD)/logs/place_timing.log $@

# The GUI stays open on a script error, hence the time limit.
STAMP_FILES_tile_image := flow/tile/image.tcl
$(TILE_BUILD)/mle_tile_placed.png: $(TILE_RESULTS)/3_place.odb $(STAMP_DIR)/tile_image.sha
	DATABASE=$< IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -no_init -gui flow/tile/image.tcl > $(TILE_BUILD)/logs/image.log 2>&1
	test -s $@

# The GUI stays open on a script error, hence the time limit.
TILE_IMAGE = QT_QPA_PLATFORM=offscreen timeout 600 $(TILE_ORFS_ROUTE) run OR_ARGS=-gui \
	RUN_SCRIPT=$(CURDIR)/flow/tile/route_images.tcl

STAMP_FILES_route_images := flow/tile/route_images.tcl
$(TILE_BUILD)/mle_tile_routed.png: $(TILE_RESULTS)/6_final.odb $(STAMP_DIR)/route_images.sha
	DATABASE=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ $(TILE_IMAGE) RUN_LOG_NAME_STEM=routed_image
	test -s $@

$(TILE_BUILD)/mle_tile_congestion.png: $(TILE_RESULTS)/5_1_grt.odb $(STAMP_DIR)/route_images.sha
	DATABASE=$(CURDIR)/$< CONGESTION=$(CURDIR)/$@ $(TILE_IMAGE) RUN_LOG_NAME_STEM=congestion_image
	test -s $@

# VIEWS
# One session for each corner, see views.tcl
TILE_VIEWS := $(TILE_BUILD)/views
TILE_CORNER_slow := WC
TILE_CORNER_typ := TC
TILE_CORNER_fast := BC
# The clock slew that the top delivers at the tile's clock pin, in ps, with
# room over the placement estimate of the top's clock trunk (12.6 ps at SS)
TILE_CLOCK_SLEW_slow := 20
TILE_CLOCK_SLEW_typ := 16
TILE_CLOCK_SLEW_fast := 14

# The slews at a data input at which the views' setup constraints are
# measured, in ps; the last is each data input's max_transition, see
# view_constraints.tcl. Empty leaves the views as write_timing_model writes
# them, as the layout of top_route_5_eco2 was made and signed off with; the
# next layout run sets 0 50 100 200 320 (top_route_6).
TILE_INPUT_SLEWS :=

STAMP_FILES_tile_views := flow/tile/views.tcl flow/tile/view_constraints.tcl $(wildcard constraints/tile/*.sdc)
STAMP_TEXT_tile_views = $(foreach view,slow typ fast,$(view) $(TILE_CORNER_$(view)) $(TILE_CLOCK_SLEW_$(view))) \
	$(TILE_INPUT_SLEWS)
$(TILE_VIEWS)/mle_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(STAMP_DIR)/tile_views.sha
	@mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl RUN_LOG_NAME_STEM=views_$* \
	    CORNERS= CORNER=$(TILE_CORNER_$*) VIEW=$* VIEWS_DIR=$(CURDIR)/$(TILE_VIEWS) \
	    VIEW_CLOCK_SLEW=$(TILE_CLOCK_SLEW_$*)
	$(if $(TILE_INPUT_SLEWS),$(TILE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tile/view_constraints.tcl \
	    RUN_LOG_NAME_STEM=view_constraints_$* \
	    CORNERS= CORNER=$(TILE_CORNER_$*) VIEW=$* VIEWS_DIR=$(CURDIR)/$(TILE_VIEWS) \
	    VIEW_CLOCK_SLEW=$(TILE_CLOCK_SLEW_$*) VIEW_INPUT_SLEWS="$(TILE_INPUT_SLEWS)")

$(TILE_VIEWS)/mle_tile.lef: $(TILE_VIEWS)/mle_tile_slow.lib

# SIGN-OFF
# The clock tree's slew is measured at every pin, in each mode at each
# corner, because sign-off reads only the clock pins at typical.
define tile_clock_slew
	$(TILE_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/tile/clock_slew.tcl \
	    RUN_LOG_NAME_STEM=clock_slew_$(1)_$(2) CORNERS= CORNER=$(TILE_CORNER_$(2)) \
	    MODE=$(1) MODE_SDC=$(CURDIR)/constraints/tile/$(1).sdc VIEW=$(2) > /dev/null

endef

.PHONY: tile-clock-slew
tile-clock-slew: $(TILE_RESULTS)/6_final.odb
	$(foreach mode,func shift capture,$(foreach view,slow typ fast,$(call tile_clock_slew,$(mode),$(view))))
	grep -h "^clock slew" $(TILE_BUILD)/logs/clock_slew_*.log | tee $(TILE_REPORTS)/clock_slew.txt

tile-signoff: $(TILE_RESULTS)/6_final.gds tile-clock-slew
	signoff run signoff/mle_tile.toml --out build/signoff/mle_tile -j 8

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-timing tile-image
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-timing: $(TILE_REPORTS)/place_timing.rpt
tile-image: $(TILE_BUILD)/mle_tile_placed.png

.PHONY: tile-route tile-final tile-gds tile-views tile-signoff
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb
tile-gds: $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/mle_tile_routed.png $(TILE_BUILD)/mle_tile_congestion.png
tile-views: $(TILE_VIEWS)/mle_tile.lef $(TILE_VIEWS)/mle_tile_slow.lib $(TILE_VIEWS)/mle_tile_typ.lib \
	$(TILE_VIEWS)/mle_tile_fast.lib

# CI CHECKS
TILE_CHECK = TARGETS=flow/tile/targets.tcl $(TILE_OPENROAD)

.PHONY: tile-checks tile-early tile-cases tile-ci
tile-checks: $(TILE_RESULTS)/3_place.odb
	DATABASE=$< $(TILE_CHECK) scripts/check_floorplan.tcl
	DATABASE=$< $(TILE_CHECK) scripts/check_slvt.tcl

tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/mle_tile.toml --early $<

tile-ci: tile-place tile-checks tile-early tile-cases

# BAD INPUTS
# Each case must make its check fail with the message given.
TILE_CASES := $(TILE_BUILD)/cases

# $(1) case name, $(2) expected message, $(3) command
define tile_case
	@mkdir -p $(TILE_CASES)
	@if $(3) > $(TILE_CASES)/$(1).log 2>&1; then \
	    echo "case $(1) passed its check but must fail"; exit 1; fi
	@grep -q "$(2)" $(TILE_CASES)/$(1).log || { \
	    echo "case $(1) failed without '$(2)', see $(TILE_CASES)/$(1).log"; exit 1; }
	@echo "case $(1) failed as it must"
endef

tile-cases: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/3_place.odb
	$(call tile_case,unconstrained,unconstrained endpoints,\
	    $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/check_case.tcl RUN_LOG_NAME_STEM=case \
	    CASE=$(CURDIR)/tests/cases/tile_unconstrained.sdc)
	$(call tile_case,unmatched,constraint matches nothing,\
	    $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/check_case.tcl RUN_LOG_NAME_STEM=case \
	    CASE=$(CURDIR)/tests/cases/tile_unmatched.sdc)
	$(call tile_case,macro_outside,lies outside the core,\
	    $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/check_case.tcl RUN_LOG_NAME_STEM=case \
	    CASE=$(CURDIR)/tests/cases/tile_macro_outside.tcl)
	$(call tile_case,supply_open,is not on a POWER net,\
	    $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/check_case.tcl RUN_LOG_NAME_STEM=case \
	    CASE=$(CURDIR)/tests/cases/tile_supply_open.tcl)
	DATABASE=$(TILE_RESULTS)/3_place.odb DAMAGED=$(TILE_CASES)/pin_north.odb \
	    $(TILE_OPENROAD) tests/cases/tile_pin_north.tcl > $(TILE_CASES)/pin_north_build.log 2>&1
	$(call tile_case,pin_north,is not on the west edge,\
	    DATABASE=$(TILE_CASES)/pin_north.odb $(TILE_CHECK) scripts/check_floorplan.tcl)
	$(call tile_case,slvt_heavy,SLVT FAIL,\
	    DATABASE=tests/cases/slvt_heavy.v $(TILE_CHECK) scripts/check_slvt.tcl)
