include flow/stamp.mk

# RELEASE 1.2 ECO
# The released top (build/top/results/6_final.odb) takes the RTL and bench
# patches in eco/. They are applied to a copy, so that rtl/, tb/, model/ and
# the release's flow scripts stay as they are and make still rebuilds the
# released layout.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START := $(TOP_RESULTS)/6_final.odb

# Synthesis runs on 4 threads and the stages on the routed top on 8, as the
# release's stages do.
ECO_ORFS_SYNTH = $(subst $(TOP_BUILD),$(ECO_BUILD),$(TOP_ORFS))
ECO_ORFS = $(subst $(TOP_BUILD),$(ECO_BUILD),$(TOP_ORFS_ROUTE))

# PATCHED COPY
STAMP_FILES_eco_src := $(ECO_PATCHES) $(sort $(wildcard rtl/top/*.v rtl/tile/*.v tb/*.sv model/*.sv model/macros/*.v))
$(ECO_SRC)/applied: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# SYNTHESIS
# The release's synthesis script and settings on the patched RTL. Only the
# RTL and its patches count, so that a bench patch redoes no stage.
STAMP_FILES_eco_rtl := $(sort $(wildcard eco/rtl_*.patch)) $(sort $(wildcard rtl/top/*.v rtl/tile/*.v))
$(ECO_RESULTS)/1_2_yosys.v: $(STAMP_DIR)/eco_rtl.sha $(TOP_STAMPS)/synth.sha | $(ECO_SRC)/applied
	$(ECO_ORFS_SYNTH) clean_synth
	$(ECO_ORFS_SYNTH) VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/top/*.v | sort | tr '\n' ' ')" \
	    do-yosys-canonicalize do-yosys

.PHONY: eco-synth
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# PATCH LIST
# The patched synthesis against the released database's netlist
ECO_CELL_VIEWS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib.gz) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib))
ECO_MACRO_VIEWS = $(TOP_TILE_SLOW_LIB) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

STAMP_FILES_eco_cone := flow/eco/cone.py
$(ECO_RESULTS)/6_eco_patch.tcl: $(ECO_RESULTS)/1_2_yosys.v $(ECO_START) $(STAMP_DIR)/eco_cone.sha
	@mkdir -p $(ECO_REPORTS)
	python3 -B flow/eco/cone.py --released $(TOP_RESULTS)/6_final.v --def $(TOP_RESULTS)/6_final.def \
	    --patched $(ECO_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO_MACRO_VIEWS) --cells $(ECO_CELL_VIEWS) --inserted 'scan_lockup_*' \
	    --patch $@.new --report $(ECO_REPORTS)/6_eco_cone.txt
	mv $@.new $@

# ECO STAGE
# apply.tcl runs up to three times: an attempt that the router stops on a pin
# without access point lists that pin for the next, as the release's ECO
# stages do.
ECO_PREFIX := eco_r12_
STAMP_FILES_eco_apply := flow/eco/apply.tcl flow/eco/wire_geometry.tcl
STAMP_TEXT_eco_apply := $(ECO_PREFIX)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_eco_patch.tcl $(ECO_START) $(STAMP_DIR)/eco_apply.sha
	cp $(ECO_START) $(ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	rm -f $(ECO_RESULTS)/6_eco_access.txt
	for attempt in 1 2 3; do \
	    listed=$$(cat $(ECO_RESULTS)/6_eco_access.txt 2>/dev/null | wc -l); \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=6_eco_apply_$$attempt \
	        ECO_PATCH=$(CURDIR)/$(ECO_RESULTS)/6_eco_patch.tcl ECO_PREFIX=$(ECO_PREFIX) && exit 0; \
	    test $$(cat $(ECO_RESULTS)/6_eco_access.txt 2>/dev/null | wc -l) -gt $$listed || exit 1; \
	done; exit 1

# FINISH
# The release's final report and GDS steps on the ECO's database
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(TOP_STAMPS)/finish.sha
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(TOP_TILE_GDS)
	$(ECO_ORFS) do-gds

.PHONY: eco-patch eco-route eco-final eco-gds
eco-patch: $(ECO_RESULTS)/6_eco_patch.tcl
eco-route: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# PICTURE
$(ECO_BUILD)/mle_top_routed.png: $(ECO_RESULTS)/6_final.odb $(STAMP_DIR)/route_images.sha
	DATABASE=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ $(subst $(TOP_BUILD),$(ECO_BUILD),$(TOP_IMAGE)) RUN_LOG_NAME_STEM=routed_image
	test -s $@

.PHONY: eco-images
eco-images: $(ECO_BUILD)/mle_top_routed.png

# OWN CHECKS ON THE ECO
# The release's scan, clock, utilization and flat timing measurements, the
# shift simulation, MBIST and the four-state run on the ECO's final netlist
ECO_CHECK_SETTINGS = MEASURE=$(ECO_BUILD)/measure MEASURE_TOP_RESULTS=$(ECO_RESULTS) \
	SCAN_BUILD=$(CURDIR)/$(ECO_BUILD)/scan SCAN_TOP_NETLIST=$(CURDIR)/$(ECO_RESULTS)/6_final.v \
	SCAN_TILE_SCANDEF=$(CURDIR)/$(ECO_BUILD)/measure/mle_tile.scandef \
	SCAN_TOP_SCANDEF=$(CURDIR)/$(ECO_BUILD)/measure/mle_top.scandef \
	NETLIST_BUILD=$(CURDIR)/$(ECO_BUILD)/netlist NETLIST_TOP=$(CURDIR)/$(ECO_RESULTS)/6_final.v

.PHONY: eco-checks
# The chain definitions first, since the shift simulation reads them.
eco-checks:
	@status=0; \
	$(MAKE) -k scan-chains-top $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) -k measure-top flat-timing scan-sim-top mbist-netlist xprop-final $(ECO_CHECK_SETTINGS) || status=1; \
	exit $$status
