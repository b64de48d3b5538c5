TOP := nadir_demod
BUILD := build/$(TOP)

# layout stages in flow order; a stage takes part once its script exists
FLOW_ORDER := floorplan pdn scan_swap place cts route eco clock_eco fences final
STAGES := $(foreach stage,$(FLOW_ORDER),$(if $(wildcard flow/$(stage).tcl),$(stage)))
LAST_STAGE := $(lastword $(STAGES))

# the netlist of the last stage is the one proved equal to the RTL
EQ_NETLIST := $(if $(filter final,$(LAST_STAGE)),$(BUILD)/final/final.v,$(BUILD)/$(LAST_STAGE)/$(TOP).v)

all: flow

include tools/tools.mk

SDC := constraints/$(TOP).func.sdc
KIT_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
OPENROAD ?= openroad
CELL_LIB_FAST := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SYNTH_NETLIST

# inputs of each stage besides its script, the settings and the database before it
inputs_floorplan = $(SYNTH_NETLIST) $(MACRO_VIEWS) $(KIT_LEF) $(CELL_LIB_SLOW) flow/pin_order.txt
inputs_place = flow/scan_stitch.tcl $(SDC) $(MACRO_VIEWS) $(CELL_LIB_SLOW)
inputs_cts = $(SDC) constraints/$(TOP).shift.sdc $(MACRO_VIEWS) $(CELL_LIB_SLOW) $(CELL_LIB_FAST)
inputs_route = flow/route_rules.tcl $(SDC) $(MACRO_VIEWS) $(CELL_LIB_SLOW) $(CELL_LIB_FAST)
inputs_eco = flow/route_rules.tcl flow/eco_rules.tcl $(SDC) $(MACRO_VIEWS) $(CELL_LIB_SLOW) $(CELL_LIB_FAST)
inputs_clock_eco = flow/route_rules.tcl flow/eco_rules.tcl $(SDC) constraints/$(TOP).shift.sdc $(MACRO_VIEWS) $(CELL_LIB_SLOW) $(CELL_LIB_FAST)
inputs_fences = flow/route_rules.tcl flow/eco_rules.tcl $(SDC) $(BUILD)/floorplan/floorplan.def $(MACRO_VIEWS) $(CELL_LIB_SLOW) $(CELL_LIB_FAST)
inputs_final = $(MACRO_VIEWS) $(CELL_LIB_SLOW)

# outputs of each stage besides its database
outputs_floorplan = $(BUILD)/floorplan/floorplan.def
outputs_place = $(BUILD)/place/placed.def $(BUILD)/place/$(TOP).v
outputs_cts = $(BUILD)/cts/cts.def $(BUILD)/cts/cts.spef
outputs_route = $(BUILD)/route/route.def $(BUILD)/route/route.spef
outputs_eco = $(BUILD)/eco/eco.def
outputs_clock_eco = $(BUILD)/clock_eco/clock_eco.def
outputs_fences = $(BUILD)/fences/fences.def
outputs_final = $(BUILD)/final/final.def $(BUILD)/final/final.v $(BUILD)/final/final.max.spef $(BUILD)/final/final.min.spef

# A stage runs again only when the checksum of its inputs changes, whatever their dates.
define stage_rules
$(BUILD)/$(1)/inputs.sha256: $(if $(2),$(BUILD)/$(2)/$(2).odb) $(inputs_$(1)) flow/$(1).tcl flow/settings.tcl $(LAYOUT_HOOKS) FORCE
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

# layout with the cells' own GDS; pins copied to the drawing datatype
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
$(BUILD)/final/final.gds: $(BUILD)/final/final.def flow/gds_merge.py $(SRAM_LEF)
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ -rd top_name=$(TOP) -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(KIT_LEF) $(SRAM_LEF))" -rd cells="$(CELL_GDS)" > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }

gds: $(BUILD)/final/final.gds

# picture of the routed layout
$(BUILD)/final/layout.png: $(BUILD)/final/final.def flow/layout_image.tcl $(MACRO_VIEWS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(BUILD)/final/layout_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/layout_image.log; exit 1; }
	test -s $@

doc/images/layout.png: $(BUILD)/final/layout.png
	mkdir -p $(@D)
	cp $< $@

image: doc/images/layout.png

# hand-off views and the checks of the final layout, of the flow's unless LAYOUT names
# another final folder
LAYOUT ?= $(BUILD)/final
VIEWS_OUT ?= $(BUILD)/views
FINAL := $(LAYOUT)
export VIEWS_LAYOUT := $(FINAL)
export VIEWS_OUT

# The timing views are written from constraints without the port drivers, which would
# otherwise be counted into every arc.
$(VIEWS_OUT)/$(TOP).model.sdc: $(SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS_OUT)/$(TOP)_slow.lib $(VIEWS_OUT)/$(TOP).lef &: $(FINAL)/final.odb $(FINAL)/final.max.spef $(VIEWS_OUT)/$(TOP).model.sdc flow/views.tcl
	VIEW_CORNER=slow $(PNR) flow/views.tcl > $(VIEWS_OUT)/slow.log 2>&1 || { tail -n 20 $(VIEWS_OUT)/slow.log; exit 1; }

$(VIEWS_OUT)/$(TOP)_fast.lib: $(FINAL)/final.odb $(FINAL)/final.min.spef $(VIEWS_OUT)/$(TOP).model.sdc flow/views.tcl
	VIEW_CORNER=fast $(PNR) flow/views.tcl > $(VIEWS_OUT)/fast.log 2>&1 || { tail -n 20 $(VIEWS_OUT)/fast.log; exit 1; }

# the typical corner, on wires that its session extracts with the nominal rules
$(VIEWS_OUT)/$(TOP)_typical.lib $(VIEWS_OUT)/$(TOP).nom.spef &: $(FINAL)/final.odb $(VIEWS_OUT)/$(TOP).model.sdc flow/views.tcl
	VIEW_CORNER=typical $(PNR) flow/views.tcl > $(VIEWS_OUT)/typical.log 2>&1 || { tail -n 20 $(VIEWS_OUT)/typical.log; exit 1; }

HANDOFF := $(VIEWS_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).max.spef $(VIEWS_OUT)/$(TOP).min.spef \
  $(VIEWS_OUT)/$(TOP).func.sdc $(VIEWS_OUT)/$(TOP).shift.sdc $(VIEWS_OUT)/pin_order.txt $(VIEWS_OUT)/scan_chains.txt

define copy_view
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call copy_view,$(VIEWS_OUT)/$(TOP).gds,$(FINAL)/final.gds))
$(eval $(call copy_view,$(VIEWS_OUT)/$(TOP).v,$(FINAL)/final.v))
$(eval $(call copy_view,$(VIEWS_OUT)/$(TOP).max.spef,$(FINAL)/final.max.spef))
$(eval $(call copy_view,$(VIEWS_OUT)/$(TOP).min.spef,$(FINAL)/final.min.spef))
$(eval $(call copy_view,$(VIEWS_OUT)/$(TOP).func.sdc,constraints/$(TOP).func.sdc))
$(eval $(call copy_view,$(VIEWS_OUT)/$(TOP).shift.sdc,constraints/$(TOP).shift.sdc))
$(eval $(call copy_view,$(VIEWS_OUT)/pin_order.txt,flow/pin_order.txt))

# the chain file is written beside the placed database
$(VIEWS_OUT)/scan_chains.txt: $(BUILD)/place/place.odb
	mkdir -p $(@D)
	cp $(BUILD)/place/scan_chains.txt $@

LIBERTY_VIEWS := $(VIEWS_OUT)/$(TOP)_slow.lib $(VIEWS_OUT)/$(TOP)_typical.lib $(VIEWS_OUT)/$(TOP)_fast.lib

# how soon after core_rst_n falls the outputs are low, for the integration notes
reset-outputs: $(FINAL)/final.def $(FINAL)/final.max.spef scripts/reset_outputs.tcl scripts/read_layout.tcl
	mkdir -p build/checks
	RESET_OUT_DEF=$(FINAL)/final.def RESET_OUT_SPEF=$(FINAL)/final.max.spef RESET_OUT_REPORT=build/checks/reset_outputs.rpt \
	  $(PNR) scripts/reset_outputs.tcl > build/checks/reset_outputs.log 2>&1 || { tail -n 20 build/checks/reset_outputs.log; exit 1; }
	cat build/checks/reset_outputs.rpt

# stage-by-stage trace of one clock's latest and earliest sink on the final layout:
# make clock-trace TRACE_CLOCK=core_clk TRACE_MODE=func [TRACE_FILTER=glob]
TRACE_CLOCK ?= core_clk
TRACE_MODE ?= func
clock-trace: $(FINAL)/final.def $(FINAL)/final.max.spef scripts/clock_trace.tcl scripts/read_layout.tcl
	mkdir -p build/checks
	TRACE_DEF=$(FINAL)/final.def TRACE_SPEF=$(FINAL)/final.max.spef TRACE_CLOCK=$(TRACE_CLOCK) TRACE_MODE=$(TRACE_MODE) \
	  $(PNR) scripts/clock_trace.tcl > build/checks/clock_trace.$(TRACE_CLOCK).log 2>&1 \
	  || { tail -n 20 build/checks/clock_trace.$(TRACE_CLOCK).log; exit 1; }
	sed -n '/^TRACE/,$$p' build/checks/clock_trace.$(TRACE_CLOCK).log

views: $(HANDOFF) $(LIBERTY_VIEWS) $(VIEWS_OUT)/$(TOP).nom.spef $(VIEWS_OUT)/$(TOP).lef

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(BUILD)/place/placed.def
check-floorplan: $(BUILD)/place/placed.def flow/pin_order.txt
	CHECK_DEF=$(CHECK_DEF) CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan/floorplan.def $(PNR) flow/check_floorplan.tcl

early: $(BUILD)/place/placed.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/early

# router violations, unrouted nets, loose supply pins, stray macros and slack that the
# open items do not list
gate: $(BUILD)/$(LAST_STAGE)/$(LAST_STAGE).odb
	GATE_STAGE=$(LAST_STAGE) $(PNR) flow/ci_gate.tcl > $(BUILD)/$(LAST_STAGE)/gate.log 2>&1 \
	  || { grep GATE $(BUILD)/$(LAST_STAGE)/gate.log; exit 1; }
	grep -E '^worst|^GATE' $(BUILD)/$(LAST_STAGE)/gate.log

# The early sign-off and the floorplan check need only the placed design, so they run
# beside the later stages, and the gate beside the equivalence proof.
ci:
	$(MAKE) -j 4 gate early check-floorplan equivalence

# the sign-off command's bench, coverage and mutant groups beside the flow, then the fade
# bridge's runs at more seeds (check-bridge)
SIGNOFF_JOBS ?= 4
ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/bench -j $(SIGNOFF_JOBS)
	$(MAKE) check-bridge

test:
	$(MAKE) -j 2 ci-bench ci

clean-layout:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))

# the project's own checks, on the final layout and the sign-off run's testbench logs
include checks/checks.mk
FINAL_CHECKS := SCAN_NETLIST=$(FINAL)/final.v XPROP_NETLIST=$(FINAL)/final.v \
  GRAY_DEF=$(FINAL)/final.def GRAY_SPEF=$(FINAL)/final.max.spef \
  CLOCK_DEF=$(FINAL)/final.def CLOCK_SPEF=$(FINAL)/final.max.spef \
  LATENCY_LOGS=build/signoff/$(TOP)/bench CHECK_DEF=$(FINAL)/final.def CHECK_LAYOUT=final RESETS_NETLIST=$(FINAL)/final.v

# Every stage from the RTL to GDS and the hand-off views, the whole sign-off, then the
# project's own checks. Each part runs even when an earlier one fails, and the target
# fails if any of them did.
# options of the sign-off command: --record for the run whose figures runs/signoff.csv keeps
SIGNOFF_ARGS ?=

OWN_CHECKS := check-scan check-xprop check-gray check-clocks check-latency check-resets check-views check-gain check-lanes check-reports check-floorplan check-bridge

signoff:
	$(MAKE) flow gds image
	$(MAKE) views
	status=0; \
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(FINAL_CHECKS) || status=1; \
	exit $$status

.PHONY: all flow gds image views reset-outputs clock-trace check-floorplan early gate ci ci-bench test clean-layout signoff
.DELETE_ON_ERROR:
