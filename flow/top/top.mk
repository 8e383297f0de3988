include flow/stamp.mk

TOP_BUILD := build/top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The tile's views, from the tile flow
TOP_TILE_LEF ?= build/tile/views/mle_tile.lef
TOP_TILE_SLOW_LIB ?= build/tile/views/mle_tile_slow.lib
TOP_TILE_FAST_LIB ?= build/tile/views/mle_tile_fast.lib
TOP_TILE_GDS ?= build/tile/results/6_final.gds

# ORFS writes only under the build folder. DONT_USE_CELLS must be given here
# because the platform sets it with = after the design configuration.
# The ORFS sub-make runs with -j1: a call that names several of its stages
# (3_1, 3_2, 3_3) must run them in that order, and under the outer make's
# -jN their recipes, which share no prerequisites there, would run together.
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(TOP_RESULTS) \
	REPORTS_DIR=$(CURDIR)/$(TOP_REPORTS) \
	LOG_DIR=$(CURDIR)/$(TOP_BUILD)/logs \
	OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/objects \
	NUM_CORES=4 \
	TILE_LEF=$(abspath $(TOP_TILE_LEF)) \
	TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
	TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) \
	TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# From the clock tree on, the stages run on 8 threads. Synthesis and
# placement stay on 4 so that their results repeat.
TOP_ORFS_ROUTE = $(subst NUM_CORES=4,NUM_CORES=8,$(TOP_ORFS))

# STAGE INPUTS
# A configuration section counts for the stage of its name and all later ones.
# The macros' LEFs are read into the database with the netlist.
TOP_SYNTH_INPUTS = $(sort $(wildcard rtl/top/*.v)) $(wildcard constraints/top/*.sdc) \
	flow/top/synth.tcl $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
TOP_FLOORPLAN_INPUTS = flow/top/macro_place.tcl flow/top/pins.tcl flow/top/scan_insert.tcl flow/top/clock_root.tcl \
	flow/top/tapcell.tcl \
	flow/top/pdn.tcl flow/top/wire_rc.tcl
TOP_PLACE_INPUTS = flow/top/global_place_post.tcl flow/top/east_place.tcl flow/top/scan_stitch.tcl flow/top/scan_plan.tcl flow/top/placed_checks.tcl \
	flow/top/legal_checks.tcl
TOP_CTS_INPUTS = flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/clock_ports.tcl flow/top/clock_check.tcl flow/top/hold_fix.tcl flow/top/clock_split.tcl
TOP_ROUTE_INPUTS = flow/top/grt_hold.tcl flow/top/hold_fix.tcl flow/top/clock_check.tcl flow/top/clock_split.tcl
TOP_ECO_INPUTS = flow/top/eco.tcl flow/top/eco_slew.tcl flow/top/eco_apply.tcl flow/top/clock_rules.tcl
TOP_CLOCK_ECO_INPUTS = flow/top/clock_eco_select.tcl flow/top/clock_eco.tcl flow/top/clock_rules.tcl
TOP_ECO_SWAP_INPUTS = flow/top/eco.tcl flow/top/eco_slew.tcl flow/top/eco_swap.tcl flow/top/eco_swap_apply.tcl
TOP_ECO_SIZE_INPUTS = flow/top/eco_slew.tcl flow/top/eco_size.tcl flow/top/eco_size_apply.tcl flow/top/clock_rules.tcl
TOP_CLOCK_SKEW_INPUTS = flow/top/clock_skew_eco.tcl flow/top/clock_skew.txt flow/top/clock_rules.tcl
TOP_FINISH_INPUTS = flow/top/final_report_pre.tcl flow/top/final_report_post.tcl

# $(1) stamp, $(2) config sections, $(3) files. The stamp is rewritten only
# when the hash changes, so its time tells make whether the stage is stale.
# It is hashed into a file of its own writer, since two makes may look at it together.
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@new=$(1).new.$$$$; { awk '/^# [A-Z ]+$$/ { section = $$0 } section ~ /^# ($(2))$$/' flow/top/config.mk; \
	   cat $(3); } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(1) changed"; fi
endef

.PHONY: top-force
top-force:

$(TOP_STAMPS)/synth.sha: top-force
	$(call top_stamp,$@,DESIGN|MACROS|LIBRARIES AND CORNERS|SYNTHESIS,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.sha: top-force
	$(call top_stamp,$@,FLOORPLAN,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.sha: top-force
	$(call top_stamp,$@,PLACEMENT,$(TOP_PLACE_INPUTS))

# STAGES
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

STAMP_FILES_top_report_timing := flow/top/report_timing.tcl
$(TOP_REPORTS)/place_timing.rpt: $(TOP_RESULTS)/3_place.odb $(STAMP_DIR)/top_report_timing.sha
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report_timing.tcl RUN_LOG_NAME_STEM=place_timing
	cp $(TOP_BUILD)/logs/place_timing.log $@

$(TOP_STAMPS)/cts.sha: top-force
	$(call top_stamp,$@,CLOCK TREE,$(TOP_CTS_INPUTS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS_ROUTE) do-cts

$(TOP_STAMPS)/route.sha: top-force
	$(call top_stamp,$@,GLOBAL ROUTE|DETAILED ROUTE,$(TOP_ROUTE_INPUTS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sha
	$(TOP_ORFS_ROUTE) do-5_1_grt

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS_ROUTE) do-5_2_route

# The ECO stage reads the routed database and writes the filled one in place
# of the flow's fill stage: eco.tcl chooses the swaps, eco_apply.tcl makes
# them on the database as the router wrote it.
$(TOP_STAMPS)/eco.sha: top-force
	$(call top_stamp,$@,ECO,$(TOP_ECO_INPUTS))

# eco_apply.tcl runs up to three times: an attempt that the router stops on
# a pin without access point lists that pin for the next, see the script.
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_STAMPS)/eco.sha
	rm -f $(TOP_RESULTS)/5_2_eco_access.txt
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	for attempt in 1 2 3; do \
	    listed=$$(cat $(TOP_RESULTS)/5_2_eco_access.txt 2>/dev/null | wc -l); \
	    $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_apply.tcl RUN_LOG_NAME_STEM=5_3_eco_apply_$$attempt && exit 0; \
	    test $$(cat $(TOP_RESULTS)/5_2_eco_access.txt 2>/dev/null | wc -l) -gt $$listed || exit 1; \
	done; exit 1

# The clock ECO reads the ECO stage's database and writes 5_4_clock.odb:
# clock nets over the clock-path slew limit at SS, see clock_eco_select.tcl.
# clock_eco.tcl runs up to three times, as eco_apply.tcl does.
$(TOP_STAMPS)/clock_eco.sha: top-force
	$(call top_stamp,$@,CLOCK ECO,$(TOP_CLOCK_ECO_INPUTS))

$(TOP_RESULTS)/5_4_clock.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/clock_eco.sha
	rm -f $(TOP_RESULTS)/5_4_clock_access.txt
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_eco_select.tcl RUN_LOG_NAME_STEM=5_4_clock_select
	for attempt in 1 2 3; do \
	    listed=$$(cat $(TOP_RESULTS)/5_4_clock_access.txt 2>/dev/null | wc -l); \
	    $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco_$$attempt && exit 0; \
	    test $$(cat $(TOP_RESULTS)/5_4_clock_access.txt 2>/dev/null | wc -l) -gt $$listed || exit 1; \
	done; exit 1

# The ECO's choice again on the clock ECO's database, with flavour swaps
# only, see eco_swap.tcl
$(TOP_STAMPS)/eco_swap.sha: top-force
	$(call top_stamp,$@,ECO,$(TOP_ECO_SWAP_INPUTS))

$(TOP_RESULTS)/5_5_swap.odb: $(TOP_RESULTS)/5_4_clock.odb $(TOP_STAMPS)/eco_swap.sha
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_eco_swap
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_swap_apply

# Stronger cells on the tile input paths that the swaps left short, see
# eco_size.tcl. eco_size_apply.tcl runs up to three times, as eco_apply.tcl
# does.
$(TOP_STAMPS)/eco_size.sha: top-force
	$(call top_stamp,$@,ECO,$(TOP_ECO_SIZE_INPUTS))

$(TOP_RESULTS)/5_6_size.odb: $(TOP_RESULTS)/5_5_swap.odb $(TOP_STAMPS)/eco_size.sha
	rm -f $(TOP_RESULTS)/5_6_size_access.txt
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_size.tcl RUN_LOG_NAME_STEM=5_6_eco_size
	for attempt in 1 2 3; do \
	    listed=$$(cat $(TOP_RESULTS)/5_6_size_access.txt 2>/dev/null | wc -l); \
	    $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_size_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_size_apply_$$attempt && exit 0; \
	    test $$(cat $(TOP_RESULTS)/5_6_size_access.txt 2>/dev/null | wc -l) -gt $$listed || exit 1; \
	done; exit 1

# Clock pins moved higher in their branch of the register tree, new clock
# buffers for them and dummy loads moved beside their drivers, as
# clock_skew.txt lists, see
# clock_skew_eco.tcl. It runs up to three times, as eco_apply.tcl does.
$(TOP_STAMPS)/clock_skew.sha: top-force
	$(call top_stamp,$@,CLOCK ECO,$(TOP_CLOCK_SKEW_INPUTS))

$(TOP_RESULTS)/5_7_skew.odb: $(TOP_RESULTS)/5_6_size.odb $(TOP_STAMPS)/clock_skew.sha
	rm -f $(TOP_RESULTS)/5_7_skew_access.txt
	for attempt in 1 2 3; do \
	    listed=$$(cat $(TOP_RESULTS)/5_7_skew_access.txt 2>/dev/null | wc -l); \
	    $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_skew_eco.tcl RUN_LOG_NAME_STEM=5_7_clock_skew_$$attempt && exit 0; \
	    test $$(cat $(TOP_RESULTS)/5_7_skew_access.txt 2>/dev/null | wc -l) -gt $$listed || exit 1; \
	done; exit 1

# The flow's route stage copies 5_3_fillcell.odb; here the database of the
# last ECO takes its place.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_7_skew.odb
	cp $< $@
	$(TOP_ORFS_ROUTE) do-5_route.sdc

$(TOP_STAMPS)/finish.sha: top-force
	$(call top_stamp,$@,FINISH,$(TOP_FINISH_INPUTS))

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/finish.sha
	$(TOP_ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_TILE_GDS)
	$(TOP_ORFS_ROUTE) do-gds

.PHONY: top-cts top-route top-final top-gds
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

.PHONY: top-synth top-floorplan top-global-place top-place top-timing
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-timing: $(TOP_REPORTS)/place_timing.rpt

# VIEWS AND PICTURE
# The SRAMs' power views for sign-off, without the kit's internal power
STAMP_FILES_sram_power_view := flow/top/sram_power_view.tcl
$(TOP_BUILD)/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(STAMP_DIR)/sram_power_view.sha
	@mkdir -p $(@D)
	tclsh flow/top/sram_power_view.tcl $< $@

STAMP_FILES_top_picture := flow/top/picture.tcl
$(TOP_BUILD)/mle_top_placed.png: $(TOP_RESULTS)/3_place.odb $(STAMP_DIR)/top_picture.sha
	PICTURE_DB=$< PICTURE_FILE=$(CURDIR)/$@ PICTURE_RESOLUTION=0.4 PICTURE_SUPPLY=0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	test -s $@

# The GUI stays open on a script error, hence the time limit.
TOP_IMAGE = QT_QPA_PLATFORM=offscreen timeout 900 $(TOP_ORFS_ROUTE) run OR_ARGS=-gui \
	RUN_SCRIPT=$(CURDIR)/flow/tile/route_images.tcl IMAGE_WIDTH=1200

STAMP_FILES_route_images := flow/tile/route_images.tcl
$(TOP_BUILD)/mle_top_routed.png: $(TOP_RESULTS)/6_final.odb $(STAMP_DIR)/route_images.sha
	DATABASE=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ $(TOP_IMAGE) RUN_LOG_NAME_STEM=routed_image
	test -s $@

$(TOP_BUILD)/mle_top_congestion.png: $(TOP_RESULTS)/5_1_grt.odb $(STAMP_DIR)/route_images.sha
	DATABASE=$(CURDIR)/$< CONGESTION=$(CURDIR)/$@ $(TOP_IMAGE) RUN_LOG_NAME_STEM=congestion_image
	test -s $@

.PHONY: top-images
top-images: $(TOP_BUILD)/mle_top_routed.png $(TOP_BUILD)/mle_top_congestion.png

.PHONY: top-sram-views top-image
top-sram-views: $(TOP_BUILD)/views/fakeregfile_128x64.lib $(TOP_BUILD)/views/fakeram_256x64.lib
top-image: $(TOP_BUILD)/mle_top_placed.png

# CI CHECKS
TOP_CHECK = TARGETS=flow/top/targets.tcl openroad -exit -no_init -threads 4

.PHONY: top-checks top-early top-cases top-ci
top-checks: $(TOP_RESULTS)/3_place.odb
	DATABASE=$< $(TOP_CHECK) scripts/check_floorplan.tcl
	DATABASE=$< $(TOP_CHECK) scripts/check_slvt.tcl
	DATABASE=$< BUMP_SIZE=$(shell awk '$$2 == "BUMP_SIZE" { print $$4 }' flow/top/config.mk) openroad -exit -no_init flow/top/bump_sources.tcl > $(TOP_BUILD)/logs/bump_sources.log 2>&1
	sed -n '/^sources/,$$p' $(TOP_BUILD)/logs/bump_sources.log > $(TOP_BUILD)/bump_sources.toml
	@# sign-off's feed points must be the bumps of this layout
	awk '/^sources.VDD = \[/,0' signoff/mle_top.toml | diff - $(TOP_BUILD)/bump_sources.toml

top-early: $(TOP_RESULTS)/3_place.odb top-sram-views
	signoff run signoff/mle_top.toml --early $<

top-ci: top-place top-checks top-early top-cases

# BAD INPUTS
# Each case must make its check fail with the message given.
TOP_CASES := $(TOP_BUILD)/cases

# $(1) case name, $(2) expected message, $(3) command
define top_case
	@mkdir -p $(TOP_CASES)
	@if $(3) > $(TOP_CASES)/$(1).log 2>&1; then \
	    echo "case $(1) passed its check but must fail"; exit 1; fi
	@grep -q "$(2)" $(TOP_CASES)/$(1).log || { \
	    echo "case $(1) failed without '$(2)', see $(TOP_CASES)/$(1).log"; exit 1; }
	@echo "case $(1) failed as it must"
endef

TOP_CASE_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/check_case.tcl RUN_LOG_NAME_STEM=case

top-cases: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_place.odb
	$(call top_case,unconstrained,check_setup:,$(TOP_CASE_RUN) CASE=$(CURDIR)/tests/cases/top_unconstrained.sdc)
	$(call top_case,unmatched,constraint matches nothing,$(TOP_CASE_RUN) CASE=$(CURDIR)/tests/cases/top_unmatched.sdc)
	$(call top_case,macro_outside,lies outside the die,$(TOP_CASE_RUN) CASE=$(CURDIR)/tests/cases/top_macro_outside.tcl)
	$(call top_case,supply_open,has no bump pins,$(TOP_CASE_RUN) CASE=$(CURDIR)/tests/cases/top_supply_open.tcl)
	DATABASE=$(TOP_RESULTS)/3_place.odb DAMAGED=$(TOP_CASES)/sram_turned.odb \
	    openroad -exit -no_init tests/cases/top_sram_turned.tcl > $(TOP_CASES)/sram_turned_build.log 2>&1
	$(call top_case,sram_turned,is turned R0,DATABASE=$(TOP_CASES)/sram_turned.odb $(TOP_CHECK) scripts/check_floorplan.tcl)
	DATABASE=$(TOP_RESULTS)/3_place.odb DAMAGED=$(TOP_CASES)/channel_wide.odb \
	    openroad -exit -no_init tests/cases/top_channel_wide.tcl > $(TOP_CASES)/channel_wide_build.log 2>&1
	$(call top_case,channel_wide,channel of 13,DATABASE=$(TOP_CASES)/channel_wide.odb $(TOP_CHECK) scripts/check_floorplan.tcl)
