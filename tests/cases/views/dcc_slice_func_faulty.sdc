# Slice constraints with faults for the hand-off read-back
# They source the sign-off installation's file and call its procedure, as the
# project's own constraints do, and give a delay to a port that the slice does
# not have (fab_in_vld for fab_in_valid).
current_design dcc_slice
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay 550.0000 {*}$outside -max -add_delay [get_ports {fab_in_vld}]
set_input_delay 15.0000 {*}$outside -min -add_delay [get_ports {fab_in_valid}]
