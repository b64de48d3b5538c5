ifndef SIM
include tools/tools.mk
endif

CHECK_DIR := build/checks
LAYOUT_DIR := build/nadir_demod
CHECK_TIMEOUT ?= 1800
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Flip-flops and latches get 1 ns from clock to output, so that a clock tree of zero-delay
# buffers never races the data behind it.
CELL_DELAY_NS := 1
CELL_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=\#$(CELL_DELAY_NS)

# scan shift through every chain, with the capture of the flip-flops behind the shift hold
# exceptions asserted at every edge
SCAN_NETLIST ?= $(LAYOUT_DIR)/place/nadir_demod.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/place/scan_chains.txt
SHIFT_SDC := constraints/nadir_demod.shift.sdc
# one of those flip-flops (RTL or instance name) whose scan enable is tied to 0 in a copy
# of the netlist, to see the check fail
SHIFT_FORCE ?=
SHIFT_FORCED_NETLIST := $(CHECK_DIR)/scan/forced.v

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SHIFT_SDC) checks/scan_shift_tb.sv checks/scan_lengths.py \
  checks/shift_capture.py
	@mkdir -p $(CHECK_DIR)/scan
	python3 checks/scan_lengths.py $(SCAN_CHAINS) $(CHECK_DIR)/scan/lengths.txt
	python3 checks/shift_capture.py $(SCAN_NETLIST) $(SHIFT_SDC) $(CHECK_DIR)/scan/capture_flops.sv \
	  $(CHECK_DIR)/scan/capture.txt $(if $(SHIFT_FORCE),'$(SHIFT_FORCE)' $(SHIFT_FORCED_NETLIST))
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,scan_shift_tb,1,$(CELL_DEFINES) $(KIT_MODELS) $(SRAM_MODEL) \
	  $(if $(SHIFT_FORCE),$(SHIFT_FORCED_NETLIST),$(SCAN_NETLIST)) checks/scan_shift_tb.sv $(CHECK_DIR)/scan/capture_flops.sv \
	  $$(cat $(CHECK_DIR)/scan/lengths.txt $(CHECK_DIR)/scan/capture.txt)) \
	  > $(CHECK_DIR)/scan/scan.log 2>&1 \
	  || { grep -v -e warning -e Reading -e Writing $(CHECK_DIR)/scan/scan.log | tail -n 40; exit 1; }
	@sed -n '/^chain  expected/,/^SHIFT CAPTURE/p' $(CHECK_DIR)/scan/scan.log
	@grep -q '^SCAN PASS' $(CHECK_DIR)/scan/scan.log
	@grep -q '^SHIFT CAPTURE PASS' $(CHECK_DIR)/scan/scan.log

# unknown outputs after reset, on the RTL and, when XPROP_NETLIST is set, on that netlist
XPROP_NETLIST ?=
XPROP_SEED ?= 1

define xprop_run
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,xprop_tb,$(XPROP_SEED),$(CELL_DEFINES) $(KIT_MODELS) $(SRAM_MODEL) \
	  $(2) checks/xprop_tb.sv) > $(CHECK_DIR)/xprop/$(1).log 2>&1 \
	  || { grep -v -e warning -e Reading -e Writing $(CHECK_DIR)/xprop/$(1).log | tail -n 30; exit 1; }
	@echo "$(1):"; sed -n '/^output  /,/^XPROP/p' $(CHECK_DIR)/xprop/$(1).log
	@grep -q '^XPROP PASS' $(CHECK_DIR)/xprop/$(1).log
endef

check-xprop: $(CHECK_RTL) $(XPROP_NETLIST) checks/xprop_tb.sv
	@mkdir -p $(CHECK_DIR)/xprop
	$(call xprop_run,rtl,$(CHECK_RTL))
	$(if $(XPROP_NETLIST),$(call xprop_run,netlist,$(XPROP_NETLIST)))

# A check that writes a record names the layout's run in it, and its records go to runs/
# only when LAYOUT_RUN is given.
LAYOUT_RUN ?=
RECORD_STATUS ?= draft
RECORD_DIR := $(if $(LAYOUT_RUN),runs,$(CHECK_DIR))
export LAYOUT_RUN RECORD_STATUS

# Gray pointer delay and skew, from placement estimates until GRAY_SPEF names an extraction
GRAY_DEF ?= $(LAYOUT_DIR)/place/placed.def
GRAY_SPEF ?=
GRAY_RECORD ?= $(RECORD_DIR)/gray_skew.rst

check-gray: $(GRAY_DEF) $(GRAY_SPEF) $(MACRO_VIEWS) checks/gray_skew.tcl
	@mkdir -p $(CHECK_DIR)
	GRAY_DEF=$(GRAY_DEF) GRAY_SPEF=$(GRAY_SPEF) GRAY_REPORT=$(CHECK_DIR)/gray_skew.rpt GRAY_RECORD=$(GRAY_RECORD) \
	  timeout $(CHECK_TIMEOUT) $(PNR) checks/gray_skew.tcl > $(CHECK_DIR)/gray_skew.log 2>&1 \
	  || { grep -v STA-1010 $(CHECK_DIR)/gray_skew.log | tail -n 30; exit 1; }
	@cat $(CHECK_DIR)/gray_skew.rpt
	@echo "record: $(GRAY_RECORD)"

# clock insertion and skew, once the layout has a clock tree
CLOCK_DEF ?= $(LAYOUT_DIR)/cts/cts.def
CLOCK_SPEF ?= $(LAYOUT_DIR)/cts/cts.spef

check-clocks: checks/clock_tree.tcl $(MACRO_VIEWS)
	@mkdir -p $(CHECK_DIR)
	@test -f $(CLOCK_DEF) || { echo "FAIL no clock tree yet: $(CLOCK_DEF) is missing (set CLOCK_DEF and CLOCK_SPEF)"; exit 1; }
	@test -f $(CLOCK_SPEF) || { echo "FAIL no parasitics for the clock tree: $(CLOCK_SPEF) is missing"; exit 1; }
	failed=0; \
	for mode in func shift; do \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE=$$mode CLOCK_REPORT=$(CHECK_DIR)/clocks.$$mode.rpt \
	    timeout $(CHECK_TIMEOUT) $(PNR) checks/clock_tree.tcl > $(CHECK_DIR)/clocks.$$mode.log 2>&1; \
	  status=$$?; \
	  grep -v STA-1010 $(CHECK_DIR)/clocks.$$mode.log | sed -n '/^Clocks of/,$$p'; \
	  if [ $$status -ne 0 ]; then grep -v STA-1010 $(CHECK_DIR)/clocks.$$mode.log | tail -n 5; failed=1; fi; \
	done; \
	exit $$failed

# eight core resets at M = 1 at both ppm offsets of the bench runs, on the RTL and on
# RESETS_NETLIST, with a probe on the release
RESETS_NETLIST ?= $(LAYOUT_DIR)/final/final.v
RESETS_RECORD ?= $(RECORD_DIR)/eight_resets.rst
RESETS_DIR := $(CHECK_DIR)/resets
RESETS_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# design, ppm, seed, design files, further plusargs; the run's exit code goes into its log
# for the report
define resets_run
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,nadir_demod_tb,$(3),$(CELL_DEFINES) $(KIT_MODELS) $(SRAM_MODEL) $(4) \
	  $(RESETS_BENCH) checks/release_probe.sv +test=eight_resets +ppm=$(2) +seed=$(3) $(5)) \
	  > $(RESETS_DIR)/$(1).$(2).log 2>&1; echo "EXIT $$?" >> $(RESETS_DIR)/$(1).$(2).log
endef

# The testbench allows for the cell models' delay on the netlist, where the reset reaches the
# outputs and the write pointer its synchronizer that much later.
RESETS_NETLIST_ARGS := +clock_to_output_ns=$(CELL_DELAY_NS)

check-resets: $(CHECK_RTL) $(RESETS_NETLIST) $(RESETS_BENCH) checks/release_probe.sv checks/eight_resets.py
	rm -rf $(RESETS_DIR)
	mkdir -p $(RESETS_DIR)
	$(call resets_run,rtl,100,1,$(CHECK_RTL))
	$(call resets_run,rtl,-100,2,$(CHECK_RTL))
	$(if $(RESETS_NETLIST),python3 checks/eight_resets.py probe $(RESETS_NETLIST) $(RESETS_DIR)/netlist_probe.svh)
	$(if $(RESETS_NETLIST),$(call resets_run,netlist,100,1,$(RESETS_NETLIST) $(RESETS_DIR)/netlist_probe.svh,$(RESETS_NETLIST_ARGS)))
	$(if $(RESETS_NETLIST),$(call resets_run,netlist,-100,2,$(RESETS_NETLIST) $(RESETS_DIR)/netlist_probe.svh,$(RESETS_NETLIST_ARGS)))
	python3 checks/eight_resets.py report $(RESETS_RECORD) $(RESETS_DIR) "$(LAYOUT_RUN)" $(RECORD_STATUS) "$(RESETS_NETLIST)"

# hand-off views against the final netlist's ports, and port timing through the Liberty
# views against the flat extracted design at each corner
HANDOFF_DIR ?= $(LAYOUT_DIR)/views
VIEWS_NETLIST ?= $(LAYOUT_DIR)/final/final.v
VIEWS_LEF ?= $(HANDOFF_DIR)/nadir_demod.lef
VIEWS_PIN_ORDER ?= $(HANDOFF_DIR)/pin_order.txt
VIEWS_LIB_SLOW ?= $(HANDOFF_DIR)/nadir_demod_slow.lib
VIEWS_LIB_TYPICAL ?= $(HANDOFF_DIR)/nadir_demod_typical.lib
VIEWS_LIB_FAST ?= $(HANDOFF_DIR)/nadir_demod_fast.lib
VIEWS_CHECK_DIR := $(CHECK_DIR)/views
VIEWS_INPUTS := $(VIEWS_NETLIST) $(VIEWS_LEF) $(VIEWS_PIN_ORDER) $(VIEWS_LIB_SLOW) $(VIEWS_LIB_TYPICAL) $(VIEWS_LIB_FAST)

# corner, side (flat or model), Liberty view
define port_timing
	TIMING_SIDE=$(2) TIMING_CORNER=$(1) TIMING_MODEL=$(3) TIMING_WRAPPER=$(VIEWS_CHECK_DIR)/wrapper.v \
	  TIMING_OUT=$(VIEWS_CHECK_DIR)/$(2).$(1).tsv timeout $(CHECK_TIMEOUT) $(PNR) checks/port_timing.tcl \
	  > $(VIEWS_CHECK_DIR)/$(2).$(1).log 2>&1 || { grep -v STA-1010 $(VIEWS_CHECK_DIR)/$(2).$(1).log | tail -n 20; exit 1; }
endef

check-views: $(VIEWS_INPUTS) $(MACRO_VIEWS) checks/views.py checks/port_timing.tcl
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	python3 checks/views.py wrapper $(VIEWS_NETLIST) $(VIEWS_CHECK_DIR)/wrapper.v
	$(call port_timing,slow,flat,)
	$(call port_timing,slow,model,$(VIEWS_LIB_SLOW))
	$(call port_timing,typical,flat,)
	$(call port_timing,typical,model,$(VIEWS_LIB_TYPICAL))
	$(call port_timing,fast,flat,)
	$(call port_timing,fast,model,$(VIEWS_LIB_FAST))
	python3 checks/views.py compare $(VIEWS_INPUTS) $(VIEWS_CHECK_DIR) $(CHECK_DIR)/views.rpt

# gain loop closure, probed in the RTL during the testbench's workload run
GAIN_BOUND ?= 8
GAIN_BENCH ?= tests/nadir_demod_tb.sv

check-gain: $(CHECK_RTL) $(GAIN_BENCH) checks/gain_loop_probe.sv
	@mkdir -p $(CHECK_DIR)
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,nadir_demod_tb --top gain_loop_probe,1,$(CELL_DEFINES) $(KIT_MODELS) \
	  $(SRAM_MODEL) $(CHECK_RTL) $(GAIN_BENCH) checks/gain_loop_probe.sv \
	  +test=workload +period_ns=9.411 +gain_bound=$(GAIN_BOUND)) > $(CHECK_DIR)/gain_loop.log 2>&1 \
	  || { grep -e ERROR -e '^GAIN' -e '^BENCH' $(CHECK_DIR)/gain_loop.log | tail -n 30; exit 1; }
	@grep -e '^GAIN LOOP' -e '^BENCH' $(CHECK_DIR)/gain_loop.log
	@grep -q '^GAIN LOOP PASS' $(CHECK_DIR)/gain_loop.log && grep -q '^BENCH PASS' $(CHECK_DIR)/gain_loop.log

# latency figures of the testbench runs that sign-off leaves
LATENCY_LOGS ?= build/signoff/nadir_demod/bench

check-latency: checks/latency.py
	@mkdir -p $(CHECK_DIR)
	python3 checks/latency.py $(LATENCY_LOGS) $(CHECK_DIR)/latency.rpt

# LANE_EN of blocks built with two and three lanes, in Verilator, which takes parameters that the
# main testbench must leave alone
LANES_RTL ?= $(CHECK_RTL)
LANES_DIR := $(CHECK_DIR)/lanes

check-lanes: $(LANES_RTL) checks/lane_count_tb.sv
	@mkdir -p $(LANES_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --top-module lane_count_tb \
	  -j 3 --Mdir $(LANES_DIR)/obj $(KIT_MODELS) $(SRAM_MODEL) $(LANES_RTL) checks/lane_count_tb.sv \
	  > $(LANES_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(LANES_DIR)/build.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(LANES_DIR)/obj/Vlane_count_tb > $(LANES_DIR)/lanes.log 2>&1 || true
	@grep -e 'LANE_EN reads' -e '^ERROR' -e '^LANE COUNT' $(LANES_DIR)/lanes.log
	@grep -q '^LANE COUNT PASS' $(LANES_DIR)/lanes.log

# SNR report headers of a block built with two lanes while the reference lane 1 is reset in every
# frame, at several seeds because the lanes' clock phases decide which frames the defect reaches
REPORTS_RTL ?= $(CHECK_RTL)
REPORTS_DIR := $(CHECK_DIR)/reports
REPORTS_SEEDS ?= 1 2 3 4 5 6

check-reports: $(REPORTS_RTL) checks/report_header_tb.sv tests/cases/stream_m1/params.hex
	@mkdir -p $(REPORTS_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --top-module report_header_tb \
	  -j 3 --Mdir $(REPORTS_DIR)/obj $(KIT_MODELS) $(SRAM_MODEL) $(REPORTS_RTL) checks/report_header_tb.sv \
	  > $(REPORTS_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(REPORTS_DIR)/build.log; exit 1; }
	failed=0; \
	for seed in $(REPORTS_SEEDS); do \
	  timeout $(CHECK_TIMEOUT) $(REPORTS_DIR)/obj/Vreport_header_tb +seed=$$seed > $(REPORTS_DIR)/seed$$seed.log 2>&1; \
	  echo "seed $$seed: $$(grep -e '^[0-9]* SNR reports' $(REPORTS_DIR)/seed$$seed.log)"; \
	  grep -m 5 '^ERROR' $(REPORTS_DIR)/seed$$seed.log; \
	  grep -q '^REPORT HEADER PASS' $(REPORTS_DIR)/seed$$seed.log || failed=1; \
	done; \
	exit $$failed

# The fade bridges of the testbench's clean run at more seeds than the bench's own, with the
# plusargs of that run in design.json but its seed.
BRIDGE_BENCH ?= $(RESETS_BENCH)
BRIDGE_ARGS := $(shell python3 -c 'import json; runs = [r for r in json.load(open("design.json"))["bench"]["plusargs"] if r.split()[0] == "+test=clean"]; print(" ".join(a for a in runs[0].split() if not a.startswith("+seed=")) if len(runs) == 1 else "")')
BRIDGE_SEEDS ?= 12 13 14 15 16 17 18 19
BRIDGE_DIR := $(CHECK_DIR)/bridge

check-bridge: $(CHECK_RTL) $(BRIDGE_BENCH)
	rm -rf $(BRIDGE_DIR)
	mkdir -p $(BRIDGE_DIR)
	@if [ -z "$(BRIDGE_ARGS)" ]; then echo "BRIDGE CHECK FAIL: design.json has no single clean run"; exit 1; fi
	@failed=0; runs=0; \
	for seed in $(BRIDGE_SEEDS); do \
	  log=$(BRIDGE_DIR)/seed$$seed.log; runs=$$((runs + 1)); \
	  timeout $(CHECK_TIMEOUT) $(call SIM_RUN,nadir_demod_tb,$$seed,$(CELL_DEFINES) $(KIT_MODELS) $(SRAM_MODEL) \
	    $(CHECK_RTL) $(BRIDGE_BENCH) $(BRIDGE_ARGS) +seed=$$seed) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e ' ERROR ' $$log; then \
	    echo "seed $$seed: pass"; \
	  else \
	    echo "seed $$seed: fail (exit $$status)"; grep -m 3 -e ' ERROR ' -e '^ERROR' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$runs -eq 0 ] || [ $$failed -ne 0 ]; then echo "BRIDGE CHECK FAIL: $$failed of $$runs runs failed"; exit 1; fi; \
	echo "BRIDGE CHECK PASS: $$runs runs"

checks: check-scan check-xprop check-gray check-latency check-clocks check-resets check-views check-gain check-lanes check-reports check-bridge

.PHONY: check-scan check-xprop check-gray check-clocks check-latency check-resets check-views check-gain check-lanes check-reports check-bridge checks
