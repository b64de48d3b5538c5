TOP := nadir_demod
BUILD := build/$(TOP)

# layout stages in flow order; a stage takes part once its script exists
FLOW_ORDER := floorplan pdn scan_swap place cts route
STAGES := $(foreach stage,$(FLOW_ORDER),$(if $(wildcard flow/$(stage).tcl),$(stage)))
LAST_STAGE := $(lastword $(STAGES))

# the netlist of the last stage is the one proved equal to the RTL
EQ_NETLIST := $(BUILD)/$(LAST_STAGE)/$(TOP).v

all: flow

include tools/tools.mk

SDC := constraints/$(TOP).func.sdc
KIT_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
OPENROAD ?= openroad
export SYNTH_NETLIST

# inputs of each stage besides its script, the settings and the database before it
inputs_floorplan = $(SYNTH_NETLIST) $(MACRO_VIEWS) $(KIT_LEF) $(CELL_LIB_SLOW)
inputs_place = flow/scan_stitch.tcl $(SDC) $(MACRO_VIEWS) $(CELL_LIB_SLOW)
inputs_cts = $(SDC) $(MACRO_VIEWS) $(CELL_LIB_SLOW)
inputs_route = $(SDC) $(MACRO_VIEWS) $(CELL_LIB_SLOW)

# outputs of each stage besides its database
outputs_floorplan = $(BUILD)/floorplan/pin_order.txt
outputs_place = $(BUILD)/place/placed.def $(BUILD)/place/$(TOP).v

# A stage runs again only when the checksum of its inputs changes, whatever their dates.
define stage_rules
$(BUILD)/$(1)/inputs.sha256: $(if $(2),$(BUILD)/$(2)/$(2).odb) $(inputs_$(1)) flow/$(1).tcl flow/settings.tcl FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo "threads $(THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(1).odb $(outputs_$(1)) &: $(BUILD)/$(1)/inputs.sha256
	$(PNR) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }

$(1): $(BUILD)/$(1)/$(1).odb
.PHONY: $(1)
endef

define chain_stages
$(if $(2),$(eval $(call stage_rules,$(firstword $(2)),$(1)))$(call chain_stages,$(firstword $(2)),$(wordlist 2,$(words $(2)),$(2))))
endef
$(call chain_stages,,$(STAGES))

flow: $(BUILD)/$(LAST_STAGE)/$(LAST_STAGE).odb

# picture of the placed layout
$(BUILD)/place/layout.png: $(BUILD)/place/placed.def flow/layout_image.tcl $(MACRO_VIEWS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(BUILD)/place/layout_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/place/layout_image.log; exit 1; }
	test -s $@

doc/images/layout.png: $(BUILD)/place/layout.png
	mkdir -p $(@D)
	cp $< $@

image: doc/images/layout.png

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(BUILD)/place/placed.def
check-floorplan: $(BUILD)/place/placed.def $(BUILD)/floorplan/pin_order.txt
	CHECK_DEF=$(CHECK_DEF) $(PNR) flow/check_floorplan.tcl

early: $(BUILD)/place/placed.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early

ci:
	$(MAKE) flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) equivalence

clean-layout:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))

.PHONY: all flow image check-floorplan early ci clean-layout
.DELETE_ON_ERROR:
