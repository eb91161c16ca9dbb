# Jaslo-RRU sign-off limits, 1.125 GHz grade: the functional fclk period is
# 0.888 ns, and every other limit and goal is that of the 1.0625 GHz design
kind = "block"
kit = "asap7"

# planned size, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 0.9

# functional mode
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, every chain clocked from the fclk pin
[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rxclk*"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

# receive lanes, timed against the forwarded clock at its pin
[[timing.port]]
name = "rx*_data*"
modes = ["func"]
input_ns = [0.180, 0.820]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"

# fabric interfaces
[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan shift: the tester drives every input 1 to 4 ns after the fclk edge at the
# pin and samples every output 1 ns after the edge that launched it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"

# throughput and latency from the testbench
[[goal]]
figure = "bench_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_head_latency_cycles"
max = 16

# outline of the 1.0625 GHz design (283.5 x 94.5 um): the same slot in the chip
[[goal]]
figure = "die_area_um2"
max = 26791
