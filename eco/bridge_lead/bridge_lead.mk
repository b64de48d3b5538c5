BRIDGE := build/bridge_lead
BRIDGE_SRC := $(BRIDGE)/src
BRIDGE_PATCHES := eco/bridge_lead/rtl.patch eco/bridge_lead/tests.patch
BRIDGE_START := $(BUILD)/final/final.odb

# The patched sources are a copy, so that rtl/ and the testbench stay as release 1.4 has
# them and the flow rebuilds release 1.4's layout.
$(BRIDGE_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json $(RTL_FILES) tests/nadir_demod_tb.sv model/*.py constraints/$(TOP).func.sdc $(BRIDGE_PATCHES) \
	  eco/bridge_lead/design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BRIDGE)/design.json: $(BRIDGE_SRC)/inputs.sha256
	rm -rf $(BRIDGE_SRC)/rtl $(BRIDGE_SRC)/model $(BRIDGE_SRC)/tests $(BRIDGE_SRC)/constraints
	mkdir -p $(BRIDGE_SRC)/tests $(BRIDGE_SRC)/build
	cp -r rtl model constraints design.json $(BRIDGE_SRC)/
	cp tests/nadir_demod_tb.sv $(BRIDGE_SRC)/tests/
	for patch in $(BRIDGE_PATCHES); do patch -d $(BRIDGE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn $(abspath $(VIEWS_DIR)) $(BRIDGE_SRC)/build/views
	python3 eco/bridge_lead/design.py design.json $(BRIDGE_SRC) $@

bridge-lead-src: $(BRIDGE)/design.json

# synthesis of the patched RTL with the release's own script, run in the copy
BRIDGE_SYNTH := $(BRIDGE_SRC)/build/$(TOP)/synth
$(BRIDGE_SYNTH)/$(TOP).v: $(BRIDGE)/design.json tools/synth.tcl $(MACRO_VIEWS)
	cd $(BRIDGE_SRC) && $(SYNTH) $(abspath tools/synth.tcl) > synth.log 2>&1 || { tail -n 40 synth.log; exit 1; }

# The two registers' new next state goes into release 1.4's final database by the steps of
# the lost-report change, which apply such a cone to a released layout. The cone is written
# by hand: the one that its generator copies from the patched netlist has 337 cells, since
# the count's next state reads the common read.
BRIDGE_CONE := eco/bridge_lead/cone.tcl

# Each step runs again only when the checksum of its inputs changes.
define bridge_step
$(BRIDGE)/$(1)/inputs.sha256: $(2) eco/lost_report/$(1).tcl flow/settings.tcl flow/route_rules.tcl $(LAYOUT_HOOKS) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo "threads $(THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BRIDGE)/$(1)/$(1).odb: $(BRIDGE)/$(1)/inputs.sha256
	ECO_DIR=$(BRIDGE) ECO_START=$(BRIDGE_START) ECO_CONE=$(BRIDGE_CONE) $(PNR) eco/lost_report/$(1).tcl \
	  > $(BRIDGE)/$(1)/$(1).log 2>&1 || { tail -n 30 $(BRIDGE)/$(1)/$(1).log; exit 1; }
endef
$(eval $(call bridge_step,patch,$(BRIDGE_START) $(BUILD)/final/final.max.spef $(BUILD)/final/final.min.spef $(BRIDGE_CONE) $(BRIDGE_SYNTH)/$(TOP).v $(SDC) $(MACRO_VIEWS)))
$(eval $(call bridge_step,final,$(BRIDGE)/patch/patch.odb $(MACRO_VIEWS)))

# The final step writes the database last, so its other outputs follow it.
BRIDGE_FINAL := $(BRIDGE)/final
$(BRIDGE_FINAL)/final.def $(BRIDGE_FINAL)/final.v $(BRIDGE_FINAL)/final.max.spef $(BRIDGE_FINAL)/final.min.spef: $(BRIDGE_FINAL)/final.odb

$(BRIDGE_FINAL)/final.gds: $(BRIDGE_FINAL)/final.def flow/gds_merge.py $(SRAM_LEF)
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ -rd top_name=$(TOP) -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(KIT_LEF) $(SRAM_LEF))" -rd cells="$(CELL_GDS)" > $(BRIDGE_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(BRIDGE_FINAL)/gds.log; exit 1; }

bridge-lead: $(BRIDGE_FINAL)/final.gds

.PHONY: bridge-lead bridge-lead-src
