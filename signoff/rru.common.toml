# Jaslo-RRU sign-off settings shared by the released design and its ECOs

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# fclk comes from the mesh PLL and each rxclk from the controller (Jaslo-RRU
# specification, Clocks, resets and modes). Outside drivers are not given for them, so
# they take the driver of the budgeted ports.
[[timing.port]]
name = "fclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rxclk*"
driver = "BUFx2_ASAP7_75t_L"

# Both resets are asynchronous and can be asserted at any time (Jaslo-RRU interface,
# Clocks and resets), so they have no input delay and are bounded by 900 ps instead
# (Jaslo-RRU specification, Crossings).
[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rx_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# test_mode and scan_en are 0 in functional mode and 1 in shift (Jaslo-RRU integration
# notes, Scan), and each mode holds them by case analysis.
[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

# The chains only move with scan_en high (Jaslo-RRU interface, Scan and test). In
# functional mode their pins are held still, and each is timed against the clock of its
# chain with the allocation port's budget, whose west edge the scan pins share
# (Jaslo-RRU specification, Pins and Port budgets).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 5

# Shift runs at up to 200 MHz from the fclk pin, and the tester moves every input
# between 1 and 4 ns after the fclk edge at the pin and samples every output 1 ns after
# it (Jaslo-RRU specification, Scan). The functional pins get the same window as the chains.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "rx*_data*"
modes = ["shift"]
input_ns = [1.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "alloc_*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_pointer_gray"]
reason = "each lane's Gray write pointer, one bit a write, into its two-flop synchroniser on fclk (Jaslo-RRU specification, Crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_reset_sync.reset_n", "u_lane*.lane_reset_n"]
reason = "the lane reset, from its synchroniser and after its two delay flops, into its own two-flop synchroniser on fclk that holds the read side in reset (Jaslo-RRU specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.entry*.word"]
reason = "FIFO words, read by fclk only once the synchronised write pointer shows them, at least two fclk edges after the first synchroniser flop saw the change (Jaslo-RRU specification, Crossings)"

# The flow adds no bypass to the reset synchronisers, so the same reset structure is
# checked in shift as an entry of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, taken at once by the clears of the reset synchronisers and released in each domain after two edges (Jaslo-RRU interface, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "in shift every reset synchroniser runs on fclk and its clears still take the pins at once, with no test bypass (Jaslo-RRU specification, Scan)"

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "STATUS bits 23:20 and 31:28 are unused, and unused register bits read as zero (Jaslo-RRU interface, Register map)"

# scan insertion
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement, and the RTL only declares the scan pins"
