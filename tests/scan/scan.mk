SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_DIR := $(SCAN_ROOT)/tests/scan
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
SCAN_SIM ?= verilator
SCAN_TIMEOUT ?= 3600
SCAN_THREADS ?= 3

# The Verilator models are large and shift for a few thousand cycles, so the
# C++ is compiled without optimization.
SCAN_OPT ?= -O0

SCAN_TILE_NETLIST ?= $(SCAN_ROOT)/build/tile/results/6_final.v
SCAN_TILE_SCANDEF ?= $(SCAN_ROOT)/build/measure/mle_tile.scandef
SCAN_TOP_NETLIST ?= $(SCAN_ROOT)/build/top/results/6_final.v
SCAN_TOP_SCANDEF ?= $(SCAN_ROOT)/build/measure/mle_top.scandef
SCAN_MACROS := $(SCAN_ROOT)/model/macros/fakeregfile_128x64.v $(SCAN_ROOT)/model/macros/fakeram_256x64.v
SCAN_CELLS := $(SCAN_ROOT)/tests/netlist/cell_models.sh
SCAN_SIMULATE := THREADS=$(SCAN_THREADS) CXX_OPT=$(SCAN_OPT) $(SCAN_ROOT)/tests/netlist/simulate.sh

.PHONY: scan-sim-tile scan-sim-top scan-sim-cases

# SHIFT RUN
# $(1) run folder, $(2) design, $(3) netlists, $(4) chain definition or none,
# $(5) bench defines. The chain definition is the one written with the
# netlist, and the check fails without it unless none is given.
define scan_shift
	@for file in $(3); do test -r $$file || { echo "SCAN FAIL no netlist $$file"; exit 2; }; done
	rm -rf $(SCAN_BUILD)/$(1)
	mkdir -p $(SCAN_BUILD)/$(1)
	$(SCAN_CELLS) $(SCAN_SIM) $(SCAN_BUILD)/$(1)/cells $(3) > $(SCAN_BUILD)/$(1)/cells.list
	python3 -B $(SCAN_DIR)/shift_check.py stimulus --design $(2) --netlist $(3) --out $(SCAN_BUILD)/$(1)/stimulus.txt
	$(SCAN_SIMULATE) $(SCAN_SIM) $(SCAN_BUILD)/$(1) scan_tb $(SCAN_TIMEOUT) $(5) $(SCAN_DIR)/scan_tb.sv \
		$(abspath $(3)) $(SCAN_MACROS) $$(cat $(SCAN_BUILD)/$(1)/cells.list) \
		-- +stimulus=$(SCAN_BUILD)/$(1)/stimulus.txt +response=$(SCAN_BUILD)/$(1)/response.txt \
		+cycles=$$(wc -l < $(SCAN_BUILD)/$(1)/stimulus.txt)
	python3 -B $(SCAN_DIR)/shift_check.py check --design $(2) --netlist $(3) --scandef $(4) \
		--stimulus $(SCAN_BUILD)/$(1)/stimulus.txt --response $(SCAN_BUILD)/$(1)/response.txt \
		> $(SCAN_BUILD)/$(1)/verdict.log; status=$$?; cat $(SCAN_BUILD)/$(1)/verdict.log; exit $$status
endef

scan-sim-tile:
	$(call scan_shift,tile,mle_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_SCANDEF),)

# The top netlist holds the tiles as instances of mle_tile, so the tile
# netlist is read with it.
scan-sim-top:
	$(call scan_shift,top,mle_top,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_TOP_SCANDEF),-DSCAN_TOP)

# DAMAGED CHAINS
# Each case damages one chain of a copy of the tile netlist and passes only
# when the shift check fails on that chain with the expected message. The
# chain definition stays the one of the undamaged netlist.
SCAN_CASES := skip remove invert hold
SCAN_CASE_skip := --chain 3 --position 150 --damage skip
SCAN_EXPECT_skip := chain 3 is [0-9]+ bits long, the chain definition gives
SCAN_CASE_remove := --chain 14 --position 20 --damage remove
SCAN_EXPECT_remove := chain 14 is [0-9]+ bits long, the chain definition gives
SCAN_CASE_invert := --chain 9 --position 300 --damage invert
SCAN_EXPECT_invert := chain 9 scan_out is (not )?inverted after
SCAN_CASE_hold := --chain 0 --position 200 --damage hold
SCAN_EXPECT_hold := chain 0 (is|scan_out)

scan-sim-cases: $(addprefix scan-sim-case-,$(SCAN_CASES))

scan-sim-case-%:
	@test -n "$(SCAN_CASE_$*)" || { echo "CASE FAIL $*: no such case"; exit 1; }
	rm -rf $(SCAN_BUILD)/damaged_$*
	mkdir -p $(SCAN_BUILD)/damaged_$*
	python3 -B $(SCAN_DIR)/break_chain.py --netlist $(SCAN_TILE_NETLIST) $(SCAN_CASE_$*) \
		--out $(SCAN_BUILD)/damaged_$*/mle_tile.v
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-tile SCAN_BUILD=$(SCAN_BUILD)/damaged_$* \
		SCAN_TILE_NETLIST=$(SCAN_BUILD)/damaged_$*/mle_tile.v SCAN_TILE_SCANDEF=$(SCAN_TILE_SCANDEF) \
		> $(SCAN_BUILD)/damaged_$*/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "^SCAN FAIL $(SCAN_EXPECT_$*)" $(SCAN_BUILD)/damaged_$*/tile/verdict.log; then \
		echo "CASE PASS $*: $$(grep -E -m1 "^SCAN FAIL $(SCAN_EXPECT_$*)" $(SCAN_BUILD)/damaged_$*/tile/verdict.log)"; \
	else \
		grep -E "^(SCAN|SIM) FAIL" $(SCAN_BUILD)/damaged_$*/run.log | head -5; \
		echo "CASE FAIL $*: expected SCAN FAIL $(SCAN_EXPECT_$*), run status $$status"; \
		exit 1; \
	fi
