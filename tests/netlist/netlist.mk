NETLIST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
NETLIST_DIR := $(NETLIST_ROOT)/tests/netlist
NETLIST_BUILD ?= $(NETLIST_ROOT)/build/netlist
NETLIST_SIM ?= verilator
NETLIST_TIMEOUT ?= 3600
NETLIST_THREADS ?= 3
NETLIST_OPT ?= -O0

NETLIST_TOP ?= $(NETLIST_ROOT)/build/top/results/6_final.v
NETLIST_TILE ?= $(NETLIST_ROOT)/build/tile/results/6_final.v
NETLIST_MACROS := $(NETLIST_ROOT)/model/macros/fakeregfile_128x64.v $(NETLIST_ROOT)/model/macros/fakeram_256x64.v
NETLIST_FAULTS := $(NETLIST_ROOT)/tests/periph/fault_regfile_128x64.v $(NETLIST_ROOT)/tests/periph/fault_ram_256x64.v
NETLIST_SIMULATE := THREADS=$(NETLIST_THREADS) CXX_OPT=$(NETLIST_OPT) $(NETLIST_DIR)/simulate.sh

.PHONY: mbist-netlist xprop-final cell-models-check

# MBIST
# A clean run, then a copy of the top netlist with one list macro and one
# with the buffer macro bound to a fault model. Each run starts MBIST from
# the register port and then from the TAP, and expects the failing macro
# mask given (bit i for list macro i, bit 8 for the buffer macro).
MBIST_RUNS := clean list_stuck buffer_coupling
MBIST_FAULT_list_stuck := --instance u_list_ram5.u_macro --parameter KIND=0 --parameter WORD=77 --parameter BIT=13
MBIST_EXPECT_list_stuck := 020
MBIST_FAULT_buffer_coupling := --instance u_buffer_ram.u_macro --parameter KIND=2 --parameter WORD=3 \
	--parameter BIT=40 --parameter AGGRESSOR=200
MBIST_EXPECT_buffer_coupling := 100

mbist-netlist: $(addprefix mbist-netlist-,$(MBIST_RUNS))

mbist-netlist-%:
	@for file in $(NETLIST_TOP) $(NETLIST_TILE); do test -r $$file || { echo "MBIST FAIL no netlist $$file"; exit 2; }; done
	rm -rf $(NETLIST_BUILD)/mbist_$*
	mkdir -p $(NETLIST_BUILD)/mbist_$*
	$(if $(MBIST_FAULT_$*),python3 -B $(NETLIST_DIR)/plant_fault.py --netlist $(NETLIST_TOP) $(MBIST_FAULT_$*) \
		--out $(NETLIST_BUILD)/mbist_$*/mle_top.v,cp $(NETLIST_TOP) $(NETLIST_BUILD)/mbist_$*/mle_top.v)
	$(NETLIST_DIR)/cell_models.sh $(NETLIST_SIM) $(NETLIST_BUILD)/mbist_$*/cells $(NETLIST_TOP) $(NETLIST_TILE) \
		> $(NETLIST_BUILD)/mbist_$*/cells.list
	$(NETLIST_SIMULATE) $(NETLIST_SIM) $(NETLIST_BUILD)/mbist_$* mbist_tb $(NETLIST_TIMEOUT) $(NETLIST_DIR)/mbist_tb.sv \
		$(NETLIST_BUILD)/mbist_$*/mle_top.v $(abspath $(NETLIST_TILE)) $(NETLIST_MACROS) $(NETLIST_FAULTS) \
		$$(cat $(NETLIST_BUILD)/mbist_$*/cells.list) -- +expect=$(or $(MBIST_EXPECT_$*),000)
	@grep -E "^(MBIST|expected|register port|TAP)" $(NETLIST_BUILD)/mbist_$*/sim.log
	@grep -q "^MBIST PASS" $(NETLIST_BUILD)/mbist_$*/sim.log && ! grep -q "^MBIST FAIL" $(NETLIST_BUILD)/mbist_$*/sim.log

# FOUR-STATE CHECK ON THE FINAL NETLISTS
# The top netlist with the tile netlist for its eight tile instances.
xprop-final:
	@for file in $(NETLIST_TOP) $(NETLIST_TILE); do test -r $$file || { echo "XPROP FAIL no netlist $$file"; exit 2; }; done
	$(MAKE) --no-print-directory xprop-netlist NETLIST="$(NETLIST_TOP) $(NETLIST_TILE)" XPROP_BUILD=$(NETLIST_BUILD)/xprop

# SEQUENTIAL CELL MODELS
# The flops, latches and clock gates that Verilator simulates are written
# from the Liberty, so they are compared with the kit's models, once as they
# are and once with one output inverted, which must be found.
NETLIST_KIT_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
NETLIST_LIBERTY_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

cell-models-check:
	rm -rf $(NETLIST_BUILD)/cells
	mkdir -p $(NETLIST_BUILD)/cells
	python3 -B $(NETLIST_DIR)/liberty_cells.py --liberty $(NETLIST_LIBERTY_SEQUENTIAL) --suffix R \
		--out $(NETLIST_BUILD)/cells/sequential_R.v
	python3 -B $(NETLIST_DIR)/cell_check.py --kit $(NETLIST_KIT_SEQUENTIAL) --liberty-models $(NETLIST_BUILD)/cells/sequential_R.v \
		--work $(NETLIST_BUILD)/cells/check
	@status=0; python3 -B $(NETLIST_DIR)/cell_check.py --kit $(NETLIST_KIT_SEQUENTIAL) \
		--liberty-models $(NETLIST_BUILD)/cells/sequential_R.v --work $(NETLIST_BUILD)/cells/damaged \
		--damage SDFHx1_ASAP7_75t_R > $(NETLIST_BUILD)/cells/damaged.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^CELL FAIL SDFHx1_ASAP7_75t_R QN" $(NETLIST_BUILD)/cells/damaged.log; then \
		echo "CASE PASS damaged SDFHx1 model: $$(grep -m1 '^CELL FAIL' $(NETLIST_BUILD)/cells/damaged.log)"; \
	else \
		tail -3 $(NETLIST_BUILD)/cells/damaged.log; \
		echo "CASE FAIL damaged SDFHx1 model not found, status $$status"; \
		exit 1; \
	fi
