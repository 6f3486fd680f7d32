# ==================================================================
# unit_timing.sdc
# Trial constraints for one unit
# ==================================================================

# Unit inputs and outputs are taken as registered on the far side with
# a short wire, so the budget on both is 100 ps.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay  100 -clock clk $data_inputs
set_output_delay 100 -clock clk [all_outputs]
set_load 2 [all_outputs]
