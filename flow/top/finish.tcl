# Top fill and final database

# Load the top after the ECO
source flow/top/setup.tcl
read_top_lefs
read_top_libs
read_db $top_build/eco.odb
set block [ord::get_db_block]

# Fill the rows
# Decap cells are left out, because cells added after routing can break
# spacing to the wires. Each threshold flavour has its own implant layer, so
# each gets its own fill.
filler_placement [concat {*}[lmap flavour {R L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose

# Write the final database, layout and netlist
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog $top_build/final.v
puts "finish: wrote final.odb, final.def and final.v in $top_build"

# Extract the parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/final.spef
puts "finish: wrote $top_build/final.spef"
