# nadir_demod: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size about 85,000 cells; a ceiling at twice that
cells = 170000

[limits]
# 3% per rail from the pad to the cell, shared: half to this block's own grid, half to the chip grid above its met5 pins
ir_drop_pct = 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# typical-only SRAM model: 6 mW a macro for IR, an estimate
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
# Gray pointers and every other crossing, each bit
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.411
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 9.999
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# front-end macro abuts on the west and launches data with its clock: counted from the clock at the pin
[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

# controller across the die, on the chip's balanced core tree
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.2]
load_ff = 20.0

# decoder on the east
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_mslot_per_s"
min = 800.0

# outline at the specification's 55% utilization: 0.999 mm2 of cells / 0.55 = 1.82 mm2
# beside twelve macros with 10 um halos (3.68 mm2) gives a 5.50 mm2 core, and about
# 5.7 mm2 of die with its edge margins on a 2:1 outline
[[goal]]
figure = "die_area_um2"
max = 5750000.0
