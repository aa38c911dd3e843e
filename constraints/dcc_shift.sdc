# Scan shift mode of the cache controller top
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Forwarded AXI4-Lite clock
# In test mode the clock mux passes clk to the AXI4-Lite domain, and the port forwards it.
create_generated_clock -name axil_aclk -source [get_ports clk] -divide_by 1 [get_ports axil_aclk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the shift mode
# The divided clock is bypassed and every scan register takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the ledger SRAMs further
# Their Liberty has only a typical view, so they get 10% where the cells get 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays keep the functional budgets, which leave ample room at 100 MHz.
set core [at_mean_arrival clk]

# Fabric ports
set fabric_inputs [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]
set_input_delay {*}$core -max 400 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 400 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# Memory-side ports
set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set_input_delay {*}$core -max 500 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 500 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# AXI4-Lite ports
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay -clock axil_aclk -max 900 $axil_inputs
set_input_delay -clock axil_aclk -min 0 $axil_inputs
set_output_delay -clock axil_aclk -max 900 $axil_outputs
set_output_delay -clock axil_aclk -min 0 $axil_outputs

# Scan ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 400 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 400 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Reset inputs
set_input_delay -clock clk 0 [get_ports {rst_n axil_aresetn}]

# Bound the asynchronous resets
# Each reset is asynchronous at its pin and enters a two-register reset synchronizer, so only the
# wire to the synchronizer is bounded and its hold or removal check is dropped.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn}]
set_false_path -hold -from [get_ports {rst_n axil_aresetn}]
