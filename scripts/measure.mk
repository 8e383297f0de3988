MEASURE := build/measure
MEASURE_TILE_RESULTS ?= build/tile/results
MEASURE_TOP_RESULTS ?= build/top/results
MEASURE_TILE_VIEWS ?= build/tile/views
MEASURE_OPENROAD = openroad -exit -no_init -threads 1
MEASURE_STA = sta -no_init -exit

MEASURE_TILE_MODES := func shift capture
MEASURE_TOP_MODES := func mbist shift capture
MEASURE_CORNERS := slow fast

# LIBERTY
# The lists that the flow reads for each corner, taken from the platform
MEASURE_PLATFORM_LIST = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk print-$(1) | sed 's/^[A-Z_]*: //')
MEASURE_CELLS_slow = $(call MEASURE_PLATFORM_LIST,WC_NLDM_LIB_FILES)
MEASURE_CELLS_fast = $(call MEASURE_PLATFORM_LIST,BC_NLDM_LIB_FILES)
MEASURE_SRAMS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: measure-force
measure-force:

# $(1) logs, $(2) lines to show, $(3) line that each log must hold, $(4) summary
define measure_verdict
	@missed=0; for log in $(1); do \
	    grep -h "$(2)" $$log; \
	    grep -q "$(3)" $$log || { echo "MISSED: $$log"; grep -h "^Error" $$log || tail -3 $$log; missed=1; }; \
	done > $(4) 2>&1; cat $(4); exit $$missed
endef

# SCAN CHAINS
# 16 chains within 2% of the longest at each level, and at most 4% of the
# routed signal wire on nets that carry scan data only
MEASURE_SCAN = CHAINS=16 CHAIN_SPREAD_PCT=2 SCAN_WIRE_MAX_PCT=4 SYNC_FIRST_STAGE='*u_sync*stage1*'

# The flow's results are read, never made from here, so that a measurement
# can't start a flow stage in a shared build folder.
$(MEASURE)/mle_tile.scandef: measure-force
	@mkdir -p $(@D)
	DATABASE=$(MEASURE_TILE_RESULTS)/6_final.odb SCANDEF=$@ $(MEASURE_SCAN) $(MEASURE_OPENROAD) scripts/scan_chains.tcl \
	    > $(MEASURE)/scan_chains_tile.log 2>&1 || { grep -h "FAIL\|Error" $(MEASURE)/scan_chains_tile.log; exit 1; }

$(MEASURE)/mle_top.scandef: $(MEASURE)/mle_tile.scandef
	@mkdir -p $(@D)
	DATABASE=$(MEASURE_TOP_RESULTS)/6_final.odb BLOCK_SCANDEF=$(MEASURE)/mle_tile.scandef SCANDEF=$@ $(MEASURE_SCAN) \
	    $(MEASURE_OPENROAD) scripts/scan_chains.tcl \
	    > $(MEASURE)/scan_chains_top.log 2>&1 || { grep -h "FAIL\|Error" $(MEASURE)/scan_chains_top.log; exit 1; }

.PHONY: scan-chains-tile scan-chains-top
scan-chains-tile: $(MEASURE)/mle_tile.scandef
	@grep -h "^checked\|PASS" $(MEASURE)/scan_chains_tile.log

scan-chains-top: $(MEASURE)/mle_top.scandef
	@grep -h "^checked\|PASS" $(MEASURE)/scan_chains_top.log

# CLOCK AND UTILIZATION
# One session for each mode and corner. At the top the tile and SRAM clock
# pins get their insertion delay and skew as well.
MEASURE_TOP_CLOCK_PINS := u_tile*/clk u_list_ram*/wclk u_list_ram*/rclk u_buffer_ram*/clk

# $(1) design, $(2) results, $(3) mode, $(4) corner, $(5) extra Liberty, $(6) extra settings
define measure_clock_session
$(MEASURE)/clock/$(1)_$(3)_$(4).log: measure-force
	@mkdir -p $$(@D)
	-DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef MODE=$(3) CORNER=$(4) \
	    MODE_SDC=constraints/$(patsubst mle_%,%,$(1))/$(3).sdc \
	    LIBERTY="$$(MEASURE_CELLS_$(4)) $(5)" $(6) \
	    $$(MEASURE_OPENROAD) scripts/measure_clock.tcl > $$@ 2>&1
endef

$(foreach mode,$(MEASURE_TILE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(eval \
	$(call measure_clock_session,mle_tile,$(MEASURE_TILE_RESULTS),$(mode),$(corner),,))))
$(foreach mode,$(MEASURE_TOP_MODES),$(foreach corner,$(MEASURE_CORNERS),$(eval \
	$(call measure_clock_session,mle_top,$(MEASURE_TOP_RESULTS),$(mode),$(corner),\
	$(MEASURE_TILE_VIEWS)/mle_tile_$(corner).lib $(MEASURE_SRAMS),\
	CLOCK_PINS="$(MEASURE_TOP_CLOCK_PINS)" CLOCK_PIN_COUNT=25))))

$(MEASURE)/utilization_tile.log: measure-force
	@mkdir -p $(@D)
	-DATABASE=$(MEASURE_TILE_RESULTS)/6_final.odb TARGETS=flow/tile/targets.tcl \
	    $(MEASURE_OPENROAD) scripts/measure_utilization.tcl > $@ 2>&1

$(MEASURE)/utilization_top.log: measure-force
	@mkdir -p $(@D)
	-DATABASE=$(MEASURE_TOP_RESULTS)/6_final.odb TARGETS=flow/top/targets.tcl TILES='u_tile*' \
	    $(MEASURE_OPENROAD) scripts/measure_utilization.tcl > $@ 2>&1

MEASURE_TILE_LOGS = $(foreach mode,$(MEASURE_TILE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	$(MEASURE)/clock/mle_tile_$(mode)_$(corner).log))
MEASURE_TOP_LOGS = $(foreach mode,$(MEASURE_TOP_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	$(MEASURE)/clock/mle_top_$(mode)_$(corner).log))

.PHONY: measure-tile measure-top
measure-tile: $(MEASURE_TILE_LOGS) $(MEASURE)/utilization_tile.log
	$(call measure_verdict,$(MEASURE_TILE_LOGS),^clock slew\|FAIL,CLOCK PASS,$(MEASURE)/clock_tile.txt)
	$(call measure_verdict,$(MEASURE)/utilization_tile.log,^utilization\|FAIL,UTILIZATION PASS,\
	    $(MEASURE)/utilization_tile.txt)

measure-top: $(MEASURE_TOP_LOGS) $(MEASURE)/utilization_top.log
	$(call measure_verdict,$(MEASURE_TOP_LOGS),^clock slew\|^clock insertion\|FAIL,CLOCK PASS,\
	    $(MEASURE)/clock_top.txt)
	$(call measure_verdict,$(MEASURE)/utilization_top.log,^utilization\|^checked\|FAIL,UTILIZATION PASS,\
	    $(MEASURE)/utilization_top.txt)

# FLAT TIMING
# Each level alone, then the top with every tile instance flat. The top's
# hold inside a tile is set beside the tile's own in the same mode, and the
# top's mbist mode is the tile's func.
# $(1) design, $(2) mode, $(3) corner, $(4) settings, $(5) report of the tile alone
define measure_flat_session
$(MEASURE)/flat/$(1)_$(2)_$(3).rpt: measure-force $(5)
	@mkdir -p $$(@D)
	@rm -f $$@
	-MODE=$(2) CORNER=$(3) REPORT=$$@ $(4) \
	    $$(MEASURE_STA) scripts/flat_timing.tcl > $$(basename $$@).log 2>&1
endef

$(foreach mode,$(MEASURE_TILE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(eval \
	$(call measure_flat_session,mle_tile,$(mode),$(corner),\
	DESIGN=mle_tile NETLISTS=$(MEASURE_TILE_RESULTS)/6_final.v SPEF=$(MEASURE_TILE_RESULTS)/6_final.spef \
	MODE_SDC=constraints/tile/$(mode).sdc LIBERTY="$$(MEASURE_CELLS_$(corner))",))))

measure_alone = $(MEASURE)/flat/mle_tile_$(if $(filter mbist,$(1)),func,$(1))_$(2).rpt
$(foreach mode,$(MEASURE_TOP_MODES),$(foreach corner,$(MEASURE_CORNERS),$(eval \
	$(call measure_flat_session,mle_top,$(mode),$(corner),\
	DESIGN=mle_top NETLISTS="$(MEASURE_TOP_RESULTS)/6_final.v $(MEASURE_TILE_RESULTS)/6_final.v" \
	SPEF=$(MEASURE_TOP_RESULTS)/6_final.spef BLOCK=mle_tile BLOCK_SPEF=$(MEASURE_TILE_RESULTS)/6_final.spef \
	MODE_SDC=constraints/top/$(mode).sdc LIBERTY="$$(MEASURE_CELLS_$(corner)) $(MEASURE_SRAMS)" \
	ALONE_REPORT=$(call measure_alone,$(mode),$(corner)),$(call measure_alone,$(mode),$(corner))))))

MEASURE_FLAT_TILE = $(foreach mode,$(MEASURE_TILE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	$(MEASURE)/flat/mle_tile_$(mode)_$(corner).rpt))
MEASURE_FLAT_TOP = $(foreach mode,$(MEASURE_TOP_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	$(MEASURE)/flat/mle_top_$(mode)_$(corner).rpt))
MEASURE_FLAT_LINES := ^flat timing\|^parasitics\|^reference\|^untimed\|^setup\|^hold\|^run time\|FAIL

.PHONY: flat-timing
flat-timing: $(MEASURE_FLAT_TILE) $(MEASURE_FLAT_TOP)
	$(call measure_verdict,$(patsubst %.rpt,%.log,$(MEASURE_FLAT_TILE) $(MEASURE_FLAT_TOP)),\
	    $(MEASURE_FLAT_LINES),FLAT PASS,$(MEASURE)/flat_timing.txt)

# BAD INPUTS
# Each case must make its measurement fail with the message given. The
# damaged layouts are copies of the routed tile and the placed top.
MEASURE_CASES := $(MEASURE)/cases
MEASURE_TOP_PLACED ?= build/top/results/3_place.odb

# $(1) case name, $(2) expected message, $(3) command
define measure_case
	@mkdir -p $(MEASURE_CASES)
	@if $(3) > $(MEASURE_CASES)/$(1).log 2>&1; then \
	    echo "case $(1) passed its check but must fail"; exit 1; fi
	@grep -q "$(2)" $(MEASURE_CASES)/$(1).log || { \
	    echo "case $(1) failed without '$(2)', see $(MEASURE_CASES)/$(1).log"; exit 1; }
	@echo "case $(1) failed as it must"
endef

# $(1) case script, $(2) layout to damage
define measure_damage
	@mkdir -p $(MEASURE_CASES)
	DATABASE=$(2) DAMAGED=$(MEASURE_CASES)/$(1).odb \
	    $(MEASURE_OPENROAD) tests/cases/measure_$(1).tcl > $(MEASURE_CASES)/$(1)_build.log 2>&1

endef

MEASURE_CASE_SCAN = SCANDEF=$(MEASURE_CASES)/case.scandef $(MEASURE_SCAN) $(MEASURE_OPENROAD) scripts/scan_chains.tcl
MEASURE_CASE_CLOCK = DATABASE=$(MEASURE_TILE_RESULTS)/6_final.odb SPEF=$(MEASURE_TILE_RESULTS)/6_final.spef \
	MODE=case CORNER=slow LIBERTY="$(MEASURE_CELLS_slow)" $(MEASURE_OPENROAD) scripts/measure_clock.tcl
MEASURE_CASE_FLAT = DESIGN=mle_tile NETLISTS=$(MEASURE_TILE_RESULTS)/6_final.v MODE=case CORNER=slow \
	LIBERTY="$(MEASURE_CELLS_slow)" REPORT=$(MEASURE_CASES)/flat.rpt $(MEASURE_STA) scripts/flat_timing.tcl

.PHONY: measure-cases
measure-cases: $(MEASURE)/mle_tile.scandef
	$(foreach case,chain_lockup chain_sync chain_open chain_wire,\
	    $(call measure_damage,$(case),$(MEASURE_TILE_RESULTS)/6_final.odb))
	$(call measure_damage,channel_cell,$(MEASURE_TOP_PLACED))
	$(call measure_damage,chain_gate,$(MEASURE_TOP_PLACED))
	$(call measure_case,scan_missing,DATABASE must name a readable file,\
	    DATABASE=$(MEASURE_CASES)/missing.odb $(MEASURE_CASE_SCAN))
	$(call measure_case,chain_lockup,not on a lockup latch,\
	    DATABASE=$(MEASURE_CASES)/chain_lockup.odb $(MEASURE_CASE_SCAN))
	$(call measure_case,chain_sync,synchronizer first stage,\
	    DATABASE=$(MEASURE_CASES)/chain_sync.odb $(MEASURE_CASE_SCAN))
	$(call measure_case,chain_open,scan flops are on no chain,\
	    DATABASE=$(MEASURE_CASES)/chain_open.odb $(MEASURE_CASE_SCAN))
	$(call measure_case,chain_wire,scan wire is .* more than 4%,\
	    DATABASE=$(MEASURE_CASES)/chain_wire.odb $(MEASURE_CASE_SCAN))
	$(call measure_case,block_scandef,BLOCK_SCANDEF must name,\
	    DATABASE=$(MEASURE_TOP_PLACED) $(MEASURE_CASE_SCAN))
	$(call measure_case,chain_gate,chain 0 breaks after,\
	    DATABASE=$(MEASURE_CASES)/chain_gate.odb BLOCK_SCANDEF=$(MEASURE)/mle_tile.scandef $(MEASURE_CASE_SCAN))
	$(call measure_case,clock_tight,over the 40 ps limit,\
	    MODE_SDC=tests/cases/measure_clock_tight.sdc $(MEASURE_CASE_CLOCK))
	$(call measure_case,clock_unlimited,set no clock-path slew limit,\
	    MODE_SDC=tests/cases/measure_clock_unlimited.sdc $(MEASURE_CASE_CLOCK))
	$(call measure_case,clock_pins,no pin matches,\
	    MODE_SDC=constraints/tile/func.sdc CLOCK_PINS='u_tile*/clk' $(MEASURE_CASE_CLOCK))
	$(call measure_case,channel_cell,channels between tiles hold 1 cell,\
	    DATABASE=$(MEASURE_CASES)/channel_cell.odb TILES='u_tile*' $(MEASURE_OPENROAD) scripts/measure_utilization.tcl)
	$(call measure_case,utilization_missing,DATABASE must name a readable file,\
	    DATABASE=$(MEASURE_CASES)/missing.odb $(MEASURE_OPENROAD) scripts/measure_utilization.tcl)
	$(call measure_case,flat_fast,FLAT FAIL.*setup slack,\
	    SPEF=$(MEASURE_TILE_RESULTS)/6_final.spef MODE_SDC=tests/cases/measure_flat_fast.sdc $(MEASURE_CASE_FLAT))
	$(call measure_case,flat_spef,which is missing,\
	    SPEF=$(MEASURE_CASES)/missing.spef MODE_SDC=constraints/tile/func.sdc $(MEASURE_CASE_FLAT))
	$(call measure_case,flat_reference,not from .* the register nearest the mean,\
	    SPEF=$(MEASURE_TILE_RESULTS)/6_final.spef MODE_SDC=tests/cases/measure_flat_reference.sdc $(MEASURE_CASE_FLAT))

# SCAN LINKS
# The worst setup link out of a tile chain's lockup latch in each mode at SS,
# for the run record
SCAN_LINK_LOGS = $(foreach mode,$(MEASURE_TOP_MODES),$(MEASURE)/scan_links/$(mode)_slow.log)

$(MEASURE)/scan_links/%_slow.log: measure-force
	@mkdir -p $(@D)
	DATABASE=$(MEASURE_TOP_RESULTS)/6_final.odb SPEF=$(MEASURE_TOP_RESULTS)/6_final.spef MODE=$* CORNER=slow \
	    MODE_SDC=constraints/top/$*.sdc LIBERTY="$(MEASURE_CELLS_slow) $(MEASURE_TILE_VIEWS)/mle_tile_slow.lib $(MEASURE_SRAMS)" \
	    $(MEASURE_OPENROAD) scripts/scan_links.tcl > $@ 2>&1

.PHONY: scan-links
scan-links: $(SCAN_LINK_LOGS)
	@grep -h "^scan links" $^
