# Top setup slack at SS

# Load the routed copy at SS
# The patch stage loads FF alone, as sign-off times one corner at a time, so
# this run reads setup at SS for it.
source flow/top/setup.tcl
read_top_lefs
read_top_libs SS
read_db $top_build/routed_wires.odb
set ::clock_tree_built 1
read_sdc constraints/dcc_func.sdc
set_top_rc
source flow/top/patch_common.tcl
puts "patch setup: [take_trim_swaps] threshold swaps of the clock trim taken"
read_spef $top_build/routed.spef

# Write the setup slack of every register, slice and SRAM input pin
# Each line holds one pin and its slack in ps.
set cells [concat [all_registers -cells] [get_cells -quiet -filter "ref_name == dcc_slice"] \
  [get_cells -quiet -filter "ref_name =~ fakeram*"]]
set stream [open $top_build/patch_setup_SS.txt.tmp w]
set count 0
foreach cell [lsort -unique $cells] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
    puts $stream [list [get_full_name $pin] [format %.1f $slack]]
    incr count
  }
}
close $stream
if {!$count} {
  error "patch setup: no setup slack at SS was found"
}
file rename -force $top_build/patch_setup_SS.txt.tmp $top_build/patch_setup_SS.txt
puts "patch setup: wrote the setup slack at SS of $count pins to $top_build/patch_setup_SS.txt"
