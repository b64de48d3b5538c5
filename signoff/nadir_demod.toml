include = "signoff/nadir_demod.limits.toml"
design = "design.json"

# about 85,000 cells and twelve macros in one level
patience = 4

[files]
synth = "build/nadir_demod/synth/nadir_demod.v"
def = "build/nadir_demod/final/final.def"
gds = "build/nadir_demod/final/final.gds"

# The bench must catch a fade bridge without its head start, and a reference move at a
# bridge's stop that takes a cycle of its own before the release.
[[fault]]
name = "bridge_lead_0"
build = "sed -i 's/BRIDGE_LEAD = 5;/BRIDGE_LEAD = 0;/' rtl/deskew_ctrl.sv && grep -q 'BRIDGE_LEAD = 0;' rtl/deskew_ctrl.sv"
fails = "bench"

[[fault]]
name = "bridge_move_late"
build = "sed -i 's/assign ref_in = stop_move ? first_joinable : ref_select;/assign ref_in = ref_select;/' rtl/deskew_ctrl.sv && grep -q 'assign ref_in = ref_select;' rtl/deskew_ctrl.sv"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/nadir_demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nadir_demod.shift.sdc"]

# run-time views: Liberty without the 0.04 ns input slew limit, LEF with gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*/addr0", "*/wmask0", "*/addr1"]
reason = "The macro's Liberty limits these pins to 0.04 ns, which no kit cell meets (a buf_16 gives 0.046 ns into the bare pin at ss). They are held to the SDC's design limit of 0.5 ns, which a register and a short wire meet at ss; wmask0 and the read-only port are tied."

# The scan budget gives the tester and the chip-level wiring 10 ns of the 40 ns shift
# period on each side. The functional pins are held or ignored by the tester in shift
# and carry the same budget there.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan chain ends, ahead of the entries that their last flip-flops would match otherwise
[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out follows the last flip-flop of its chain, of whatever domain the stitching ends it in; nothing reads it in functional mode, where its paths are false, and the shift mode times it against test_clk"

# elastic buffers
[[crossing]]
scheme = "synchroniser"
from = ["*.buffer.write_gray"]
reason = "Gray write pointer of each lane into the core, through sync_cell (two stages)"

[[crossing]]
scheme = "synchroniser"
from = ["*.buffer.free_gray"]
reason = "Gray free pointer of the core into each lane, through sync_cell (two stages)"

[[crossing]]
scheme = "synchroniser"
from = ["*.buffer.lane_up"]
reason = "lane reset flag into the core, through sync_cell (two stages); the core clears its read pointers while it is low"

[[crossing]]
scheme = "qualified"
from = ["*.buffer.g_entry*.stored"]
reason = "FIFO words, written in the lane clock and read in the core only behind the synchronized write pointer"

# reset and test pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through reset_sync in each domain"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "lane*_rst_n"]
modes = ["shift"]
reason = "held inactive by the tester during shift; the reset synchronizers pass the pins straight through in test mode"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, constant in each mode (func: both 0; shift: both 1)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs, read only through the scan muxes that scan_en = 0 shuts in functional mode"

# scan, stitched in layout
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops and the sixteen chains are inserted by the layout flow; the RTL has the ports, with scan_out tied low. Functional behaviour is compared with scan_en held at 0."

[power]
mode = "func"
