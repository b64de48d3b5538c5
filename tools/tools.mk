included_goal := $(.DEFAULT_GOAL)

THREADS ?= 8
export THREADS
PDK_ROOT ?= /opt/pdk

# tools
SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
# the router's own options and steps, which the layout scripts pick up
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
SIM = poppy sim
# a testbench run: $(call SIM_RUN,TOP,SEED,FILES AND PLUSARGS); exits nonzero on $error
SIM_RUN = $(SIM) --threads $(THREADS) --top $(1) --seed $(2) $(3)
EQCHECK = eqcheck

# kit and run-time views
CELL_LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEWS_DIR := build/views
SRAM_LIB := $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
MACRO_VIEWS := $(SRAM_LIB) $(SRAM_LEF)

$(MACRO_VIEWS) &: scripts/macro_views.py
	python3 scripts/macro_views.py --out $(VIEWS_DIR)

views: $(MACRO_VIEWS)

# synthesis
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := build/nadir_demod/synth
SYNTH_NETLIST := $(SYNTH_DIR)/nadir_demod.v
SYNTH_INPUTS = design.json $(RTL_FILES) constraints/nadir_demod.func.sdc tools/synth.tcl $(MACRO_VIEWS)

# The netlist follows a checksum of its inputs, so a checkout or a touch that leaves
# the content alone does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: FORCE | $(MACRO_VIEWS)
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) $(CELL_LIB_SLOW); $(SYNTH) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH) ref --top nadir_demod --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/reference.findings -o $(SYNTH_DIR)/reference.v $(RTL_FILES) \
	  > $(SYNTH_DIR)/reference.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/reference.log; exit 1; }

synth: $(SYNTH_NETLIST)

# equivalence of the last netlist of the flow with the RTL
EQ_NETLIST ?= build/nadir_demod/final/final.v
EQ_DIR := build/nadir_demod/eqcheck
EQ_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 test_clk
comma := ,
empty :=
space := $(empty) $(empty)

# The checker refuses paths through the build link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan outputs are taken off
# both sides and scan_en is held low, so the proof covers the functional logic.
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST) $(MACRO_VIEWS)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQ_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	perl -0pe 's{^(module\s+nadir_demod\s*\()(.*?)\);}{my ($$head, $$ports) = ($$1, $$2); $$ports =~ s/\s*\bscan_out\b\s*,?//; $$ports =~ s/,\s*$$//; "$$head$$ports);"}mse; s{^(\s*)output(\s+\[15:0\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	grep -q 'wire \[15:0\] scan_out;' $(EQ_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/net.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'nadir_demod'" \
	  "verilog_design2_top: 'nadir_demod'" \
	  "liberty_files: ['$$(realpath $(CELL_LIB_SLOW))', '$$(realpath $(SRAM_LIB))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(EQ_CLOCKS))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 5400" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml

.PHONY: FORCE views synth equivalence
FORCE:

# leave the default goal to the including Makefile
.DEFAULT_GOAL := $(included_goal)
