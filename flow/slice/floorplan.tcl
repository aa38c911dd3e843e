# Slice floorplan
source flow/slice/setup.tcl
source flow/common/scan_swap.tcl
puts "floorplan: reading the synthesized netlist"
read_slice_lefs
read_slice_libs
read_verilog $slice_build/synth.v
link_design dcc_slice

# Swap registers for scan registers
swap_scan_registers scan_en

# Size the core
# The slice is 150 um by 100 um. A margin of 1.08 um (four rows) on every
# side keeps the supply straps clear of the edge pins.
set die_width 150.0
set die_height 100.44
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set data_srams [instances_of fakeram7_64x256]
set tracker_srams [instances_of fakeram7_64x28]
if {[llength $data_srams] != 2 || [llength $tracker_srams] != 2} {
  error "floorplan: expected two SRAMs of each size"
}

# Place the write-tracker data SRAMs
# Both sit flush with the north edge of the core, away from the strip. Their
# pins are on one side, so the western one is mirrored and the two pin edges
# face each other across a 24 um channel that holds the write data path.
set data_master [[lindex $data_srams 0] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set channel 24.0
set centre [expr {($core_left + $core_right) / 2}]
set data_y [expr {$core_top - $data_height}]
set west_x [expr {$centre - $channel / 2 - $data_width}]
set east_x [expr {$centre + $channel / 2}]
place_macro -macro_name [[lindex $data_srams 0] getName] -location [list $west_x $data_y] -orientation MY
place_macro -macro_name [[lindex $data_srams 1] getName] -location [list $east_x $data_y] -orientation R0

# Place the read-tracker SRAMs
# They stand one above the other near the east edge, just south of the data
# SRAM band, with their pins facing west towards tag decode. A 12 um column
# to their east is left for the memory-side port registers.
set tracker_master [[lindex $tracker_srams 0] getMaster]
set tracker_width [ord::dbu_to_microns [$tracker_master getWidth]]
set tracker_height [ord::dbu_to_microns [$tracker_master getHeight]]
set tracker_x [expr {$core_right - 12.0 - $tracker_width}]
set tracker_y [expr {$data_y - 6.0 - 2 * $tracker_height - 4.0}]
foreach inst $tracker_srams {
  place_macro -macro_name [$inst getName] -location [list $tracker_x $tracker_y] -orientation R0
  set tracker_y [expr {$tracker_y + $tracker_height + 4.0}]
}

# Cut rows around the SRAMs and insert taps
# The 2 um halo cut from the rows is the SRAMs' keep-out.
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Build the power grid
source flow/slice/pdn.tcl

# Place the pins
source flow/slice/pins.tcl

# Keep rows free for the clock root buffer
# The clock pin is at the slice's centre, and the rows just south of it are
# held for the root buffer. The blockage is soft, so the taps in those rows
# stay, and only global placement keeps out.
set clock_x [expr {$die_width / 2}]
set clock_y [expr {$die_height / 2}]
set root_area [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$clock_x - 3.0}]] [ord::microns_to_dbu [expr {$clock_y - 3.24}]] \
  [ord::microns_to_dbu [expr {$clock_x + 3.0}]] [ord::microns_to_dbu [expr {$clock_y - 0.54}]]]
$root_area setSoft

# Report the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: core %.1f um2, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $slice_build/floorplan.odb
puts "floorplan: wrote $slice_build/floorplan.odb"
