# Slice floorplan
source flow/slice/setup.tcl
source flow/slice/settings.tcl
source flow/common/scan_swap.tcl
puts "floorplan: reading the synthesized netlist"
read_slice_lefs
read_slice_libs
read_verilog $slice_build/synth.v
link_design dcc_slice

# Swap registers for scan registers
swap_scan_registers scan_en

# Sum the cell and SRAM areas
set block [ord::get_db_block]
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

# Size the core
# Its height is a whole number of row pairs and its width a whole number of
# sites, both rounded up, so the utilization lands just under the target. The
# margin of four rows on every side keeps the supply straps clear of the pins.
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {2 * $row_height * ceil(sqrt($core_area / $aspect_ratio) / (2 * $row_height))}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f by %.3f um at %.0f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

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
# face each other across a routing channel at the centre. Their
# height is rounded down to the M4 pitch, because place_macro snaps the M4
# pins to the nearest track and could push the SRAMs past the core's edge.
set data_master [[lindex $data_srams 0] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set centre_x [expr {($core_left + $core_right) / 2}]
set m4_pitch 0.048
set data_y [expr {$m4_pitch * floor(($core_top - $data_height) / $m4_pitch)}]
set west_x [expr {$centre_x - $data_channel / 2 - $data_width}]
set east_x [expr {$centre_x + $data_channel / 2}]
place_macro -macro_name [[lindex $data_srams 0] getName] -location [list $west_x $data_y] -orientation MY
place_macro -macro_name [[lindex $data_srams 1] getName] -location [list $east_x $data_y] -orientation R0
set data_y [ord::dbu_to_microns [lindex [[lindex $data_srams 0] getLocation] 1]]

# Place the read-tracker SRAMs
# They stand one above the other near the east edge, south of the data SRAM
# band, with their pins facing west towards tag decode. The port column to
# their east holds the memory-side port registers.
set tracker_master [[lindex $tracker_srams 0] getMaster]
set tracker_width [ord::dbu_to_microns [$tracker_master getWidth]]
set tracker_height [ord::dbu_to_microns [$tracker_master getHeight]]
set tracker_x [expr {$core_right - $port_column - $tracker_width}]
set tracker_y [expr {$data_y - $tracker_gap - 2 * $tracker_height - $tracker_spacing}]
foreach inst $tracker_srams {
  place_macro -macro_name [$inst getName] -location [list $tracker_x $tracker_y] -orientation R0
  set tracker_y [expr {$tracker_y + $tracker_height + $tracker_spacing}]
}

# Cut rows around the SRAMs
# The halo cut from the rows is the SRAMs' keep-out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove the rows of the data channel
# Placed there, the write-data mux takes both of its 512-bit inputs up the
# channel as well as its output, and the cells use the M2 and M3 tracks that
# the pin escapes need. Without rows the channel holds wires alone.
set channel_west [[[lindex $data_srams 0] getBBox] xMax]
set channel_east [[[lindex $data_srams 1] getBBox] xMin]
set channel_bottom [[[lindex $data_srams 0] getBBox] yMin]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east && [$box yMax] > $channel_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: removed $removed rows from the data channel"

# Insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Build the power grid
source flow/slice/pdn.tcl

# Place the pins
source flow/slice/pins.tcl

# Keep rows free for the clock root buffer
# The clock pin is at the slice's centre, which can fall in the data SRAMs'
# halo, so the ten rows held for the root buffer start just south of both.
# The blockage is soft, so the taps in those rows stay, and only global
# placement keeps out.
set clock_x [expr {$die_width / 2}]
set root_top [expr {min($clock_y, $data_y - $macro_halo) - 2 * $row_height}]
set root_area [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$clock_x - 3.0}]] [ord::microns_to_dbu [expr {$root_top - 10 * $row_height}]] \
  [ord::microns_to_dbu [expr {$clock_x + 3.0}]] [ord::microns_to_dbu $root_top]]
$root_area setSoft

# Hold the zone under the channel's mouth to a lower density
set mouth_area [odb::dbBlockage_create $block \
  [expr {$channel_west - [ord::microns_to_dbu $mouth_overhang]}] \
  [expr {$channel_bottom - [ord::microns_to_dbu [expr {$macro_halo + $mouth_depth}]]}] \
  [expr {$channel_east + [ord::microns_to_dbu $mouth_overhang]}] \
  [expr {$channel_bottom - [ord::microns_to_dbu $macro_halo]}]]
$mouth_area setSoft
$mouth_area setMaxDensity $mouth_density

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
puts [format "floorplan: die %.3f by %.3f um, core %.1f um2, cells and taps %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $slice_build/floorplan.odb
puts "floorplan: wrote $slice_build/floorplan.odb"
