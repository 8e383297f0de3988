include flow/stamp.mk

HANDOFF := build/handoff
HANDOFF_TOP_RESULTS ?= build/top/results
HANDOFF_TILE_RESULTS ?= build/tile/results
HANDOFF_JOBS ?= 3
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CHECKS := $(HANDOFF)/readback
HANDOFF_DIR := flow/handoff

HANDOFF_CORNERS := SS TT FF
HANDOFF_TILE_MODES := func shift capture
HANDOFF_TOP_MODES := func mbist shift capture
HANDOFF_OPENROAD = openroad -exit -no_init -threads 1
HANDOFF_STA = sta -no_init -exit
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_SRAMS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
HANDOFF_SRAM_MODELS := model/macros/fakeregfile_128x64.v model/macros/fakeram_256x64.v

# LIBERTY
# The cell lists of each corner, asked of the platform once per make run
handoff_platform_list = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk print-$(1) | sed 's/^[A-Z_]*: //')
HANDOFF_CELLS_SS = $(eval HANDOFF_CELLS_SS := $(call handoff_platform_list,WC_NLDM_LIB_FILES))$(HANDOFF_CELLS_SS)
HANDOFF_CELLS_TT = $(eval HANDOFF_CELLS_TT := $(call handoff_platform_list,TC_NLDM_LIB_FILES))$(HANDOFF_CELLS_TT)
HANDOFF_CELLS_FF = $(eval HANDOFF_CELLS_FF := $(call handoff_platform_list,BC_NLDM_LIB_FILES))$(HANDOFF_CELLS_FF)

# Sign-off reads the kit's sequential Liberty without the when condition on
# the clock gates' falling CLK to GCLK arc. With it, OpenSTA stops the
# falling edge at every gate whose SE is held at 1 in shift, and the mean
# clock arrival and the reference registers come out other than sign-off's.
# The timing sessions read copies made the same way, the views the kit's.
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
handoff_timing_cells = $(foreach file,$(HANDOFF_CELLS_$(1)),\
	$(if $(findstring _SEQ_,$(file)),$(HANDOFF_LIBERTY)/$(notdir $(file)),$(file)))

HANDOFF_SEQ_SS := $(foreach vt,LVT RVT SLVT,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
HANDOFF_SEQ_TT := $(subst _SS_,_TT_,$(HANDOFF_SEQ_SS))
HANDOFF_SEQ_FF := $(subst _SS_,_FF_,$(HANDOFF_SEQ_SS))

$(HANDOFF_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { fall = NR } \
	    NR == fall + 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, "") } { print }' $< > $@.new
	mv $@.new $@

.PHONY: handoff handoff-files handoff-readback handoff-cases handoff-force
handoff-force:

# $(1) log, $(2) command; the target goes if the command fails
define handoff_run
	@mkdir -p $(dir $(1)) $(@D)
	@$(2) > $(1) 2>&1 || { rm -f $@; grep -h "FAIL\|^Error" $(1) || tail -5 $(1); \
	    echo "HANDOFF FAIL $@, see $(1)"; exit 1; }
endef

# SOURCES
# The results are read, never made from here, so that the hand-off can't
# start a flow stage in a shared build folder. A stamp holds their hashes and
# changes only when they do.
# $(1) design, $(2) results
define handoff_sources
$(HANDOFF_WORK)/$(1).sources: handoff-force
	@mkdir -p $$(@D)
	@for file in $(addprefix $(2)/6_final.,odb v spef gds); do \
	    test -s $$$$file || { echo "HANDOFF FAIL $$$$file is missing or empty"; exit 1; }; done
	@sha256sum $(addprefix $(2)/6_final.,odb v spef gds) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1).sources
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).sources
	@mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

# The kit has one set of extraction rules, so sign-off extracts the same
# parasitics at every corner, and so does the flow.
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).sources
	@mkdir -p $$(@D)
	cp $(2)/6_final.spef $$@
endef

# The constraints are read from a copy taken once in each run, so that
# every session of the run reads the same text.
HANDOFF_SNAPSHOT := $(HANDOFF_WORK)/snapshot

$(HANDOFF_WORK)/constraints.sources: handoff-force
	@mkdir -p $(HANDOFF_SNAPSHOT)/constraints/tile $(HANDOFF_SNAPSHOT)/constraints/top
	@for file in constraints/tile/*.sdc constraints/top/*.sdc; do \
	    cmp -s $$file $(HANDOFF_SNAPSHOT)/$$file || cp $$file $(HANDOFF_SNAPSHOT)/$$file; done
	@cd $(HANDOFF_SNAPSHOT) && sha256sum constraints/*/*.sdc > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call handoff_sources,mle_tile,$(HANDOFF_TILE_RESULTS)))
$(eval $(call handoff_sources,mle_top,$(HANDOFF_TOP_RESULTS)))

# REFERENCE PINS
# One session for each mode and corner, as sign-off reads the constraints
# $(1) design, $(2) results, $(3) mode, $(4) corner, $(5) block views
define handoff_reference
$(HANDOFF_WORK)/$(1)_$(3)_$(4).ref: $(HANDOFF_WORK)/$(1).sources $(HANDOFF_WORK)/constraints.sources \
	    $(HANDOFF_DIR)/reference.tcl $(5) \
	    $(HANDOFF_SEQ_$(4))
	$$(call handoff_run,$(HANDOFF_LOGS)/reference_$(1)_$(3)_$(4).log,\
	    DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef CORNER=$(4) OUT=$$@ CONSTRAINTS_ROOT=$(HANDOFF_SNAPSHOT) \
	    MODE_SDC=constraints/$(patsubst mle_%,%,$(1))/$(3).sdc LIBERTY="$$(call handoff_timing_cells,$(4)) $(5)" \
	    $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/reference.tcl)
endef

handoff_top_blocks = $(HANDOFF)/mle_tile/mle_tile_$(1).lib $(HANDOFF_SRAMS)
$(foreach mode,$(HANDOFF_TILE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
	$(call handoff_reference,mle_tile,$(HANDOFF_TILE_RESULTS),$(mode),$(corner),))))
$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
	$(call handoff_reference,mle_top,$(HANDOFF_TOP_RESULTS),$(mode),$(corner),$(call handoff_top_blocks,$(corner))))))

# CONSTRAINTS
# The committed constraints of each mode with the reference pins resolved.
# The func copy without drivers and loads is kept for the timing views.
# $(1) design, $(2) results, $(3) mode
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(3).sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(3)_$(corner).ref) \
	    $(HANDOFF_DIR)/handoff_sdc.py
	@mkdir -p $$(@D)
	$$(call handoff_run,$(HANDOFF_LOGS)/sdc_$(1)_$(3).log,\
	    python3 -B $(HANDOFF_DIR)/handoff_sdc.py --design $(1) --mode $(3) \
	    --sdc constraints/$(patsubst mle_%,%,$(1))/$(3).sdc --root $(HANDOFF_SNAPSHOT) --database $(2)/6_final.odb \
	    --reference $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(3)_$(corner).ref) --out $$@ \
	    $(if $(filter func,$(3)),--views-out $(HANDOFF_WORK)/$(1)_views.sdc))
endef

$(foreach mode,$(HANDOFF_TILE_MODES),$(eval $(call handoff_sdc,mle_tile,$(HANDOFF_TILE_RESULTS),$(mode))))
$(foreach mode,$(HANDOFF_TOP_MODES),$(eval $(call handoff_sdc,mle_top,$(HANDOFF_TOP_RESULTS),$(mode))))

# TIMING VIEWS AND ABSTRACT
# One session for each corner. The views are written in func with scan_en,
# and at the top test_mode, left free, as the flow leaves them, so that the
# models keep the arcs of the test ports. The abstract comes with SS.
# $(1) design, $(2) results, $(3) corner, $(4) block views, $(5) settings
STAMP_FILES_handoff_views := $(HANDOFF_DIR)/views.tcl
STAMP_TEXT_handoff_views = $(foreach view,slow typ fast,$(view) $(TILE_CLOCK_SLEW_$(view)))
define handoff_views
$(HANDOFF)/$(1)/$(1)_$(3).lib: $(HANDOFF)/$(1)/$(1)_func.sdc $(STAMP_DIR)/handoff_views.sha $(4)
	$$(call handoff_run,$(HANDOFF_LOGS)/views_$(1)_$(3).log,\
	    DESIGN=$(1) DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef CORNER=$(3) \
	    VIEW_SDC=$(HANDOFF_WORK)/$(1)_views.sdc OUT_DIR=$(HANDOFF)/$(1) LIBERTY="$$(HANDOFF_CELLS_$(3)) $(4)" \
	    $(if $(filter SS,$(3)),LEF=$(HANDOFF)/$(1)/$(1).lef) $(5) $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/views.tcl)
	@test -s $$@
endef

# The tile's clock slew is the tile flow's, by corner.
HANDOFF_TILE_FLOW_CORNER_SS := slow
HANDOFF_TILE_FLOW_CORNER_TT := typ
HANDOFF_TILE_FLOW_CORNER_FF := fast
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,mle_tile,$(HANDOFF_TILE_RESULTS),$(corner),,\
	SCAN_EN_FREE=1 CLOCK_SLEW='$$(TILE_CLOCK_SLEW_$(HANDOFF_TILE_FLOW_CORNER_$(corner)))')))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,mle_top,$(HANDOFF_TOP_RESULTS),$(corner),\
	$(call handoff_top_blocks,$(corner)),SCAN_EN_FREE=1 TEST_MODE_FREE=1)))

$(HANDOFF)/mle_tile/mle_tile.lef: $(HANDOFF)/mle_tile/mle_tile_SS.lib
	@test -s $@
$(HANDOFF)/mle_top/mle_top.lef: $(HANDOFF)/mle_top/mle_top_SS.lib
	@test -s $@

# SCAN CHAINS
# The project's chain trace writes the scan DEF from the routed database,
# and the table is traced from it through the hand-off netlist. The trace
# leaves its wire lengths beside the scan DEF, so it writes into the work
# folder.
HANDOFF_SCAN = CHAINS=16 CHAIN_SPREAD_PCT=2 SCAN_WIRE_MAX_PCT=4 SYNC_FIRST_STAGE='*u_sync*stage1*'

STAMP_FILES_scan_chains := scripts/scan_chains.tcl
$(HANDOFF)/mle_tile/mle_tile.scandef: $(HANDOFF_WORK)/mle_tile.sources $(STAMP_DIR)/scan_chains.sha
	$(call handoff_run,$(HANDOFF_LOGS)/scan_chains_tile.log,\
	    DATABASE=$(HANDOFF_TILE_RESULTS)/6_final.odb SCANDEF=$(HANDOFF_WORK)/mle_tile.scandef $(HANDOFF_SCAN) \
	    $(HANDOFF_OPENROAD) scripts/scan_chains.tcl)
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/mle_tile.scandef $@

$(HANDOFF)/mle_top/mle_top.scandef: $(HANDOFF_WORK)/mle_top.sources $(HANDOFF)/mle_tile/mle_tile.scandef \
	    $(STAMP_DIR)/scan_chains.sha
	$(call handoff_run,$(HANDOFF_LOGS)/scan_chains_top.log,\
	    DATABASE=$(HANDOFF_TOP_RESULTS)/6_final.odb BLOCK_SCANDEF=$(HANDOFF)/mle_tile/mle_tile.scandef \
	    SCANDEF=$(HANDOFF_WORK)/mle_top.scandef $(HANDOFF_SCAN) $(HANDOFF_OPENROAD) scripts/scan_chains.tcl)
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/mle_top.scandef $@

STAMP_FILES_scan_table := $(HANDOFF_DIR)/scan_table.py
$(HANDOFF)/mle_tile/mle_tile_chains.txt: $(HANDOFF)/mle_tile/mle_tile.scandef $(HANDOFF)/mle_tile/mle_tile.v \
	    $(STAMP_DIR)/scan_table.sha
	$(call handoff_run,$(HANDOFF_LOGS)/chains_tile.log,\
	    python3 -B $(HANDOFF_DIR)/scan_table.py --design mle_tile --netlist $(HANDOFF)/mle_tile/mle_tile.v \
	    --scandef $(HANDOFF)/mle_tile/mle_tile.scandef --out $@)

$(HANDOFF)/mle_top/mle_top_chains.txt: $(HANDOFF)/mle_top/mle_top.scandef $(HANDOFF)/mle_tile/mle_tile.scandef \
	    $(HANDOFF)/mle_top/mle_top.v $(HANDOFF)/mle_tile/mle_tile.v $(STAMP_DIR)/scan_table.sha
	$(call handoff_run,$(HANDOFF_LOGS)/chains_top.log,\
	    python3 -B $(HANDOFF_DIR)/scan_table.py --design mle_top \
	    --netlist $(HANDOFF)/mle_top/mle_top.v $(HANDOFF)/mle_tile/mle_tile.v \
	    --scandef $(HANDOFF)/mle_top/mle_top.scandef --block mle_tile=$(HANDOFF)/mle_tile/mle_tile.scandef --out $@)

# FILES
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(2),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
	$(HANDOFF)/$(1)/$(1).scandef $(HANDOFF)/$(1)/$(1)_chains.txt
HANDOFF_FILES = $(call handoff_files,mle_tile,$(HANDOFF_TILE_MODES)) $(call handoff_files,mle_top,$(HANDOFF_TOP_MODES))

handoff-files: $(HANDOFF_FILES)

# READ-BACK
# Each view is read once by the tool that would use it.
# $(1) design, $(2) block views at SS, TT and FF
define handoff_readback_views
$(HANDOFF_CHECKS)/$(1)_views.pass: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) $(HANDOFF_DIR)/readback_views.tcl
	$$(call handoff_run,$(HANDOFF_LOGS)/readback_$(1)_views.log,\
	    DESIGN=$(1) TECH_LEF=$(HANDOFF_TECH_LEF) LEF=$(HANDOFF)/$(1)/$(1).lef NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)" WORK=$(HANDOFF_WORK) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/readback_views.tcl)
	@grep -h "^checked\|PASS" $(HANDOFF_LOGS)/readback_$(1)_views.log
	@touch $$@
endef

$(eval $(call handoff_readback_views,mle_tile))
$(eval $(call handoff_readback_views,mle_top))

# $(1) design, $(2) mode, $(3) corner, $(4) block views
define handoff_readback_timing
$(HANDOFF_CHECKS)/$(1)_$(2)_$(3).pass: $(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1)_$(3).spef \
	    $(HANDOFF)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)_$(2)_$(3).ref $(4) $(HANDOFF_SEQ_$(3)) \
	    $(HANDOFF_DIR)/readback_timing.tcl
	$$(call handoff_run,$(HANDOFF_LOGS)/readback_$(1)_$(2)_$(3).log,\
	    DESIGN=$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v LIBERTY="$$(call handoff_timing_cells,$(3)) $(4)" \
	    SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc CORNER=$(3) \
	    REFERENCE=$(HANDOFF_WORK)/$(1)_$(2)_$(3).ref $(HANDOFF_STA) $(HANDOFF_DIR)/readback_timing.tcl)
	@grep -h "^checked" $(HANDOFF_LOGS)/readback_$(1)_$(2)_$(3).log
	@touch $$@
endef

$(foreach mode,$(HANDOFF_TILE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
	$(call handoff_readback_timing,mle_tile,$(mode),$(corner),))))
$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval \
	$(call handoff_readback_timing,mle_top,$(mode),$(corner),$(call handoff_top_blocks,$(corner))))))

# The SRAM cells are empty in the GDS, as the kit has no layout for them.
HANDOFF_GDS_CHECK = klayout -b -r $(HANDOFF_DIR)/readback_gds.py

$(HANDOFF_CHECKS)/mle_tile_gds.pass: $(HANDOFF)/mle_tile/mle_tile.gds $(HANDOFF)/mle_tile/mle_tile.lef \
	    $(HANDOFF_DIR)/readback_gds.py
	$(call handoff_run,$(HANDOFF_LOGS)/readback_mle_tile_gds.log,\
	    $(HANDOFF_GDS_CHECK) -rd design=mle_tile -rd gds=$< -rd lef=$(HANDOFF)/mle_tile/mle_tile.lef)
	@grep -h "^checked" $(HANDOFF_LOGS)/readback_mle_tile_gds.log
	@touch $@

$(HANDOFF_CHECKS)/mle_top_gds.pass: $(HANDOFF)/mle_top/mle_top.gds $(HANDOFF)/mle_top/mle_top.lef \
	    $(HANDOFF)/mle_top/mle_top.v $(HANDOFF)/mle_tile/mle_tile.lef $(HANDOFF_DIR)/readback_gds.py
	$(call handoff_run,$(HANDOFF_LOGS)/readback_mle_top_gds.log,\
	    $(HANDOFF_GDS_CHECK) -rd design=mle_top -rd gds=$< -rd lef=$(HANDOFF)/mle_top/mle_top.lef \
	    -rd netlist=$(HANDOFF)/mle_top/mle_top.v -rd blocks=mle_tile=$(HANDOFF)/mle_tile/mle_tile.lef \
	    -rd empty='fakeregfile_128x64 fakeram_256x64')
	@grep -h "^checked" $(HANDOFF_LOGS)/readback_mle_top_gds.log
	@touch $@

# The top netlist with the tile netlist for its eight tiles, in Icarus with
# the kit's cell models: reset, the ID register and the TAP's IDCODE.
# $(1) run folder, $(2) netlists
define handoff_netlist
	@for file in $(2); do \
	    test -e $$file || { echo "NETLIST FAIL $$file is missing"; exit 1; }; \
	    test -s $$file || { echo "NETLIST FAIL $$file is empty"; exit 1; }; done
	rm -rf $(1)
	mkdir -p $(1)
	tests/netlist/cell_models.sh icarus $(1)/cells $(2) > $(1)/cells.list
	THREADS=1 tests/netlist/simulate.sh icarus $(1) netlist_tb 1800 $(HANDOFF_DIR)/netlist_tb.sv $(2) \
	    $(HANDOFF_SRAM_MODELS) $$(cat $(1)/cells.list)
	@grep -h "^NETLIST\|reads\|hdr_ready" $(1)/sim.log
	@grep -q "^NETLIST PASS" $(1)/sim.log && ! grep -q "^NETLIST FAIL" $(1)/sim.log
endef

$(HANDOFF_CHECKS)/netlist.pass: $(HANDOFF)/mle_top/mle_top.v $(HANDOFF)/mle_tile/mle_tile.v $(HANDOFF_DIR)/netlist_tb.sv
	@mkdir -p $(@D)
	$(call handoff_netlist,$(HANDOFF_WORK)/netlist,$(HANDOFF)/mle_top/mle_top.v $(HANDOFF)/mle_tile/mle_tile.v)
	@touch $@

HANDOFF_READBACK = $(foreach design,mle_tile mle_top,$(HANDOFF_CHECKS)/$(design)_views.pass \
	$(HANDOFF_CHECKS)/$(design)_gds.pass) \
	$(foreach mode,$(HANDOFF_TILE_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/mle_tile_$(mode)_$(corner).pass)) \
	$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/mle_top_$(mode)_$(corner).pass)) \
	$(HANDOFF_CHECKS)/netlist.pass

handoff-readback: $(HANDOFF_READBACK)

# HAND-OFF
# The sessions run side by side, each on one thread.
handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-files handoff-readback || exit 1; \
	cd $(HANDOFF) && sha256sum mle_tile/* mle_top/* > handoff.sha256; \
	echo "HANDOFF PASS $(HANDOFF)/mle_tile and $(HANDOFF)/mle_top in $$(( $$(date +%s) - start )) s"

# BAD INPUTS
# Each case must make its read-back fail with the message given. The views
# are copies of the tile's hand-off with one of them damaged.
HANDOFF_CASES := $(HANDOFF)/cases

# $(1) case name, $(2) expected message, $(3) command
define handoff_case
	@mkdir -p $(HANDOFF_CASES)
	@if $(3) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	    echo "case $(1) passed its check but must fail"; exit 1; fi
	@grep -q "$(2)" $(HANDOFF_CASES)/$(1).log || { \
	    echo "case $(1) failed without '$(2)', see $(HANDOFF_CASES)/$(1).log"; exit 1; }
	@echo "case $(1) failed as it must: $$(grep -m1 "$(2)" $(HANDOFF_CASES)/$(1).log)"
endef

HANDOFF_CASE_VIEWS = DESIGN=mle_tile TECH_LEF=$(HANDOFF_TECH_LEF) NETLIST=$(HANDOFF)/mle_tile/mle_tile.v \
	WORK=$(HANDOFF_CASES) $(HANDOFF_OPENROAD) $(HANDOFF_DIR)/readback_views.tcl
HANDOFF_CASE_TIMING = DESIGN=mle_tile NETLIST=$(HANDOFF)/mle_tile/mle_tile.v LIBERTY="$(call handoff_timing_cells,SS)" \
	CORNER=SS REFERENCE=$(HANDOFF_WORK)/mle_tile_func_SS.ref $(HANDOFF_STA) $(HANDOFF_DIR)/readback_timing.tcl
HANDOFF_CASE_LIBS = $(HANDOFF)/mle_tile/mle_tile_SS.lib $(HANDOFF_CASES)/mle_tile_TT.lib $(HANDOFF)/mle_tile/mle_tile_FF.lib

handoff-cases: $(HANDOFF_FILES) $(HANDOFF_SEQ_SS)
	@mkdir -p $(HANDOFF_CASES)
	rm -f $(HANDOFF_CASES)/mle_tile_TT.lib $(HANDOFF_CASES)/missing.* $(HANDOFF_CASES)/empty.*
	touch $(HANDOFF_CASES)/mle_tile_TT.lib $(HANDOFF_CASES)/empty.gds $(HANDOFF_CASES)/empty.scandef
	$(call handoff_case,lib_empty,mle_tile_TT.lib is empty,\
	    LEF=$(HANDOFF)/mle_tile/mle_tile.lef LIBERTY="$(HANDOFF_CASE_LIBS)" $(HANDOFF_CASE_VIEWS))
	$(call handoff_case,lef_missing,missing.lef is missing,\
	    LEF=$(HANDOFF_CASES)/missing.lef LIBERTY="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/mle_tile/mle_tile_$(corner).lib)" \
	    $(HANDOFF_CASE_VIEWS))
	head -c 200000 $(HANDOFF)/mle_tile/mle_tile_TT.lib > $(HANDOFF_CASES)/mle_tile_TT.lib
	$(call handoff_case,lib_cut,mle_tile_TT.lib line,\
	    LEF=$(HANDOFF)/mle_tile/mle_tile.lef LIBERTY="$(HANDOFF_CASE_LIBS)" $(HANDOFF_CASE_VIEWS))
	$(call handoff_case,lib_swapped,is not least at SS,\
	    LEF=$(HANDOFF)/mle_tile/mle_tile.lef \
	    LIBERTY="$(HANDOFF)/mle_tile/mle_tile_FF.lib $(HANDOFF)/mle_tile/mle_tile_TT.lib $(HANDOFF)/mle_tile/mle_tile_SS.lib" \
	    $(HANDOFF_CASE_VIEWS))
	$(call handoff_case,spef_missing,missing.spef is missing,\
	    SPEF=$(HANDOFF_CASES)/missing.spef SDC=$(HANDOFF)/mle_tile/mle_tile_func.sdc $(HANDOFF_CASE_TIMING))
	$(call handoff_case,sdc_helper,loads the sign-off helper,\
	    SPEF=$(HANDOFF)/mle_tile/mle_tile_SS.spef SDC=constraints/tile/func.sdc $(HANDOFF_CASE_TIMING))
	$(call handoff_case,gds_empty,empty.gds is empty,\
	    $(HANDOFF_GDS_CHECK) -rd design=mle_tile -rd gds=$(HANDOFF_CASES)/empty.gds -rd lef=$(HANDOFF)/mle_tile/mle_tile.lef)
	$(call handoff_case,netlist_missing,NETLIST FAIL .*missing.v is missing,\
	    $(MAKE) --no-print-directory handoff-netlist-case)
	$(call handoff_case,scandef_empty,empty.scandef is missing or empty,\
	    python3 -B $(HANDOFF_DIR)/scan_table.py --design mle_tile --netlist $(HANDOFF)/mle_tile/mle_tile.v \
	    --scandef $(HANDOFF_CASES)/empty.scandef --out $(HANDOFF_CASES)/chains.txt)

.PHONY: handoff-netlist-case
handoff-netlist-case:
	$(call handoff_netlist,$(HANDOFF_CASES)/netlist,$(HANDOFF)/mle_top/mle_top.v $(HANDOFF_CASES)/missing.v)
