LOST := build/lost_report
LOST_SRC := $(LOST)/src
LOST_PATCHES := eco/lost_report/model.patch eco/lost_report/rtl.patch eco/lost_report/tests.patch
LOST_START := $(BUILD)/final/final.odb

# The patched sources are a copy, so that rtl/, the model and the testbench stay as
# release 1.3 has them.
$(LOST_SRC)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json $(RTL_FILES) tests/nadir_demod_tb.sv model/*.py constraints/$(TOP).func.sdc $(LOST_PATCHES) \
	  eco/lost_report/design.py eco/lost_report/bench_runs.txt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOST)/design.json: $(LOST_SRC)/inputs.sha256
	rm -rf $(LOST_SRC)/rtl $(LOST_SRC)/model $(LOST_SRC)/tests $(LOST_SRC)/constraints
	mkdir -p $(LOST_SRC)/tests $(LOST_SRC)/build
	cp -r rtl model constraints design.json $(LOST_SRC)/
	cp tests/nadir_demod_tb.sv $(LOST_SRC)/tests/
	for patch in $(LOST_PATCHES); do patch -d $(LOST_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn $(abspath $(VIEWS_DIR)) $(LOST_SRC)/build/views
	python3 eco/lost_report/design.py design.json $(LOST_SRC) eco/lost_report/bench_runs.txt $@

lost-report-src: $(LOST)/design.json

# synthesis of the patched RTL with the release's own script, run in the copy
LOST_SYNTH := $(LOST_SRC)/build/$(TOP)/synth
$(LOST_SYNTH)/$(TOP).v: $(LOST)/design.json tools/synth.tcl $(MACRO_VIEWS)
	cd $(LOST_SRC) && $(SYNTH) $(abspath tools/synth.tcl) > synth.log 2>&1 || { tail -n 40 synth.log; exit 1; }

# the changed registers' cones, and the layout edit on release 1.3's final database
$(LOST)/cone.tcl: $(LOST_SYNTH)/$(TOP).v eco/lost_report/cone.py eco/lost_report/registers.txt $(SYNTH_NETLIST)
	python3 eco/lost_report/cone.py $(SYNTH_DIR)/registers.tsv $(LOST_SYNTH)/$(TOP).v $(LOST_SYNTH)/registers.tsv \
	  eco/lost_report/registers.txt $@ $(LOST)/cone.txt

# Each step runs again only when the checksum of its inputs changes.
define lost_step
$(LOST)/$(1)/inputs.sha256: $(2) eco/lost_report/$(1).tcl flow/settings.tcl flow/route_rules.tcl $(LAYOUT_HOOKS) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo "threads $(THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LOST)/$(1)/$(1).odb: $(LOST)/$(1)/inputs.sha256
	ECO_DIR=$(LOST) ECO_START=$(LOST_START) ECO_CONE=$(LOST)/cone.tcl $(PNR) eco/lost_report/$(1).tcl \
	  > $(LOST)/$(1)/$(1).log 2>&1 || { tail -n 30 $(LOST)/$(1)/$(1).log; exit 1; }
endef
$(eval $(call lost_step,patch,$(LOST_START) $(BUILD)/final/final.max.spef $(BUILD)/final/final.min.spef $(LOST)/cone.tcl $(SDC) $(MACRO_VIEWS)))
$(eval $(call lost_step,final,$(LOST)/patch/patch.odb $(MACRO_VIEWS)))

# The final step writes the database last, so its other outputs follow it.
LOST_FINAL := $(LOST)/final
$(LOST_FINAL)/final.def $(LOST_FINAL)/final.v $(LOST_FINAL)/final.max.spef $(LOST_FINAL)/final.min.spef: $(LOST_FINAL)/final.odb

$(LOST_FINAL)/final.gds: $(LOST_FINAL)/final.def flow/gds_merge.py $(SRAM_LEF)
	klayout -zz -r flow/gds_merge.py -rd def_file=$< -rd out_file=$@ -rd top_name=$(TOP) -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(KIT_LEF) $(SRAM_LEF))" -rd cells="$(CELL_GDS)" > $(LOST_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(LOST_FINAL)/gds.log; exit 1; }

lost-report: $(LOST_FINAL)/final.gds

.PHONY: lost-report lost-report-src
