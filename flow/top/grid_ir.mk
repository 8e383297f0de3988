include flow/stamp.mk

GRID_IR_BUILD := build/h4
GRID_IR_DATABASE ?= build/top/results/6_final.odb

# LOADS
# Each instance of the routed top draws its power of the workload run, which
# the top's sign-off run writes. The tile counts its own sign-off power, and
# each SRAM adds the figure of the top's limits to the leakage of its power view.
GRID_IR_POWER ?= build/signoff/mle_top/power/instances.tsv
GRID_IR_TILE_MW := $(shell awk -F, '$$1 == "mle_tile" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)
GRID_IR_LIST_RAM_MW := $(shell awk -F' *= *' '$$1 == "macro_mw.fakeregfile_128x64" { print $$2 }' signoff/mle_top.limits.toml)
GRID_IR_BUFFER_RAM_MW := $(shell awk -F' *= *' '$$1 == "macro_mw.fakeram_256x64" { print $$2 }' signoff/mle_top.limits.toml)
GRID_IR_LIMIT_PCT := $(shell awk -F' *= *' '$$1 == "ir_drop_pct" { print $$2 }' signoff/mle_top.limits.toml)

GRID_IR_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	BUMP_PITCH=$(shell awk '$$2 == "BUMP_PITCH" { print $$4 }' flow/top/config.mk) \
	BUMP_SIZE=$(shell awk '$$2 == "BUMP_SIZE" { print $$4 }' flow/top/config.mk) \
	DATABASE=$(GRID_IR_DATABASE) POWER_TABLE=$(GRID_IR_POWER) \
	TILE_MW=$(GRID_IR_TILE_MW) LIST_RAM_MW=$(GRID_IR_LIST_RAM_MW) \
	BUFFER_RAM_MW=$(GRID_IR_BUFFER_RAM_MW)
GRID_IR_OPENROAD = openroad -exit -no_init -threads 2 flow/top/grid_ir.tcl

# REQUIREMENT RUN
# The routed top's own grid against the top's share. The feed points must
# also be the ones in sign-off's configuration.
.PHONY: top-grid-ir
top-grid-ir: $(GRID_IR_DATABASE) $(GRID_IR_POWER) flow/top/grid_ir.tcl
	@test -n "$(GRID_IR_TILE_MW)" -a -n "$(GRID_IR_LIST_RAM_MW)" -a -n "$(GRID_IR_BUFFER_RAM_MW)" \
	    -a -n "$(GRID_IR_LIMIT_PCT)" || { echo "grid_ir: a load or the limit was not found"; exit 1; }
	@mkdir -p $(GRID_IR_BUILD)
	@status=0; \
	$(GRID_IR_RUN) IR_DIR=$(GRID_IR_BUILD)/grid IR_LIMIT_PCT=$(GRID_IR_LIMIT_PCT) \
	    $(GRID_IR_OPENROAD) > $(GRID_IR_BUILD)/grid.log 2>&1 || status=1; \
	cat $(GRID_IR_BUILD)/grid/summary.txt 2>/dev/null; \
	grep '^Error' $(GRID_IR_BUILD)/grid.log; \
	awk '/^sources.VDD = \[/,0' signoff/mle_top.toml | cmp -s - $(GRID_IR_BUILD)/grid/sources.toml || { \
	    echo "grid_ir: the feed points of signoff/mle_top.toml are not this layout's"; status=1; }; \
	exit $$status

$(GRID_IR_POWER):
	@echo "grid_ir: $@ is missing, the top's sign-off run writes it"; exit 1

# BAD INPUTS
# Each case edits the grid script, and each edit must change it.
define grid_ir_edit
	@mkdir -p $(dir $(1))
	@cp flow/top/pdn.tcl $(1)
	@for edit in $(2); do \
	    sed -e "$$edit" $(1) > $(1).new; \
	    if cmp -s $(1) $(1).new; then echo "grid_ir: $$edit changes nothing"; exit 1; fi; \
	    mv $(1).new $(1); \
	done
endef

GRID_IR_CASES := $(GRID_IR_BUILD)/cases
GRID_IR_EDITS_feed_off = 's/\$$x - 2.5}/$$x - 10}/'
GRID_IR_EDITS_tile_open = '/-cells mle_tile/,/-grid tile -layers/d'
GRID_IR_EDITS_narrow = \
	's/^\(add_pdn_stripe -grid core -layer M8\) -width \$$mesh_width -spacing \$$mesh_spacing/\1 -width 0.4 -spacing [expr {$$mesh_spacing + $$mesh_width - 0.4}]/'

STAMP_FILES_top_pdn := flow/top/pdn.tcl
$(GRID_IR_CASES)/%.tcl: $(STAMP_DIR)/top_pdn.sha
	$(call grid_ir_edit,$@,$(GRID_IR_EDITS_$*))

# A workload table of another layout lacks a buffer of this one.
GRID_IR_MISSING_ROW := clkbuf_sram_u_list_ram6_u_macro
$(GRID_IR_CASES)/power_short.tsv: $(GRID_IR_POWER)
	@mkdir -p $(@D)
	@awk -F'\t' '$$1 != "$(GRID_IR_MISSING_ROW)"' $< > $@.new
	@if cmp -s $< $@.new; then echo "grid_ir: $< has no row $(GRID_IR_MISSING_ROW)"; exit 1; fi
	@mv $@.new $@

# $(1) case name, $(2) expected message, $(3) settings
define grid_ir_case
	@if $(GRID_IR_RUN) IR_DIR=$(GRID_IR_CASES)/$(1) $(3) $(GRID_IR_OPENROAD) > $(GRID_IR_CASES)/$(1).log 2>&1; then \
	    echo "case $(1) passed the grid IR run but must fail"; exit 1; fi
	@grep -q "$(2)" $(GRID_IR_CASES)/$(1).log || { \
	    echo "case $(1) failed without '$(2)', see $(GRID_IR_CASES)/$(1).log"; exit 1; }
	@echo "case $(1) failed as it must"
endef

.PHONY: top-grid-ir-cases
top-grid-ir-cases: $(GRID_IR_DATABASE) $(GRID_IR_POWER) flow/top/grid_ir.tcl \
	$(GRID_IR_CASES)/feed_off.tcl $(GRID_IR_CASES)/tile_open.tcl $(GRID_IR_CASES)/narrow.tcl \
	$(GRID_IR_CASES)/power_short.tsv
	$(call grid_ir_case,feed_off,is not on an M9 wire of VDD,GRID_TCL=$(GRID_IR_CASES)/feed_off.tcl)
	$(call grid_ir_case,no_bumps,no feed points for VDD,CASE=tests/cases/top_supply_open.tcl)
	$(call grid_ir_case,tile_open,PSM-0069,GRID_TCL=$(GRID_IR_CASES)/tile_open.tcl)
	$(call grid_ir_case,narrow,against the top's,GRID_TCL=$(GRID_IR_CASES)/narrow.tcl \
	    IR_LIMIT_PCT=$(GRID_IR_LIMIT_PCT))
	$(call grid_ir_case,power_short,$(GRID_IR_MISSING_ROW) has no row in the power table,\
	    POWER_TABLE=$(GRID_IR_CASES)/power_short.tsv)
