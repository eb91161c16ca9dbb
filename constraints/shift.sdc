# Jaslo-RRU scan shift, in ps and fF

# fabric clock, which shifts every chain
create_clock -name fclk -period 5000 [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# test pins
# Shift: each lane clock mux passes fclk, so every scan flop shifts on fclk and the lane
# clock pins reach nothing.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# pin drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro's Liberty is a typical view only, so it carries 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# tester pins
# The tester moves inputs between 1 and 4 ns after the fclk edge at the pin and samples
# outputs 1 ns after it, so these delays count from the fclk pin, with no reference to
# the registers' clock arrival. The functional pins are held to the same window as the
# chains.
set tester_inputs [get_ports {rx*_data* alloc_valid alloc_data* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rsp_credit scan_in*}]
set_input_delay -clock fclk -max 4000 $tester_inputs
set_input_delay -clock fclk -min 1000 $tester_inputs
set_output_delay -clock fclk -max 4000 [all_outputs]
set_output_delay -clock fclk -min 0 [all_outputs]

# resets
# rst_n and rx_rst_n stay asynchronous in shift and reach only the clears of the reset
# synchronisers. Only their arrival is bounded.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n}]
