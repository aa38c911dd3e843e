# Hold buffer fault design

# Read the libraries and the design
source scripts/own/asap7_libs.tcl
own_read_libs FF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/faults/hold_design.v
link_design hold_fault

# Place the four cells
initialize_floorplan -die_area {0 0 20 20} -core_area {2 2 18 18} -site asap7sc7p5t
place_inst -name launch -location {5 5}
place_inst -name capture -location {8 8}
place_inst -name clock_buffer -location {6 10}
place_inst -name output_inverter -location {10 10}

# Repair hold
# The skewed clock and the 100 ps hold uncertainty make hold repair add more
# buffer area than the design's own cells.
create_clock -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_uncertainty -hold 100 [all_clocks]
repair_timing -hold -hold_margin 50
write_db $::env(OWN_DB)
