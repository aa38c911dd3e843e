# Top floorplan

# Read the synthesized top
source flow/top/setup.tcl
source flow/common/scan_swap.tcl
puts "floorplan: reading the synthesized netlist from $top_build"
read_top_lefs
read_top_libs
read_verilog $top_build/synth.v
link_design dcc

# Swap registers for scan registers
swap_scan_registers scan_en

# Size the die
# Four slices stack north to south around a 92 um strip, with channels of at
# most 10 um, and the height is rounded up to four rows. The 9.936 um columns
# on the west and east edges hold the port buffers, and the core margin of
# 1.08 um keeps the straps clear of the edge pins.
set slices [instances_of dcc_slice]
if {[llength $slices] != 4} {
  error "floorplan: expected four slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set column 9.936
set channel 10.0
set strip_height 92.0
set die_width [expr {$slice_width + 2 * $column}]
set margin 1.08
set die_height [expr {1.08 * ceil((4 * $slice_height + $strip_height + 4 * $channel + 2 * $margin) / 1.08 - 1e-6)}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Snap a coordinate to a grid, down or up
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [format %.3f [expr {$steps * $grid}]]
}

# Place the slices
# Slices 0 and 1 are R0 and slices 2 and 3 MX, so every slice's south LEF
# edge faces the strip. Origins lie on a 0.192 um grid, which puts the edge
# pins on the top's tracks, and snap towards the strip so that no channel
# grows past 10 um. No origin puts a mirrored slice's M4 and M6 pins both on
# track, so the mirrored origins are shifted to put the M4 pins on track and
# the M6 tracks south of the strip are moved below. The origins are kept
# exactly, because place_macro would otherwise move a mirrored slice.
set pin_grid 0.192
set m4_pin_centre {}
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$m4_pin_centre eq "" && [[$box getTechLayer] getName] eq "M4"} {
        set m4_pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin - m4_step
set mirror_shift [ord::dbu_to_microns [expr {(($m4_origin - ([$slice_master getHeight] - $m4_pin_centre)) % $m4_step + $m4_step) % $m4_step}]]
set strip_bottom [expr {($die_height - $strip_height) / 2}]
set strip_top [expr {$strip_bottom + $strip_height}]
set slice_y(1) [snap [expr {$strip_top + $channel}] $pin_grid down]
set slice_y(0) [snap [expr {$slice_y(1) + $slice_height + $channel}] $pin_grid down]
set slice_y(2) [expr {[snap [expr {$strip_bottom - $channel - $slice_height}] $pin_grid up] + $mirror_shift}]
set slice_y(3) [expr {[snap [expr {$slice_y(2) - $channel - $slice_height}] $pin_grid up] + $mirror_shift}]
puts [format "floorplan: mirrored slices shifted by %.3f um" $mirror_shift]
set slice_orientation {0 R0 1 R0 2 MX 3 MX}
foreach index {0 1 2 3} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_slice$index"
  }
  place_macro -macro_name u_slice$index -location [list $column $slice_y($index)] \
    -orientation [dict get $slice_orientation $index] -exact
  puts [format "floorplan: u_slice%d at (%.3f, %.3f) %s" $index $column $slice_y($index) \
    [dict get $slice_orientation $index]]
}

# Move the M6 tracks under the mirrored slices
# South of the channel between the strip and slice 2, the M6 tracks take the
# offset of the mirrored slices' M6 pins. The last southern track stays at
# least one pitch below the first northern one.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_grid [$block findTrackGrid $m6]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
lassign [$m6_grid getGridPatternX 0] m6_x_origin m6_x_count m6_x_step
set m6_offsets {}
foreach index {2 3} {
  foreach iterm [[$block findInst u_slice$index] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] ne "M6"} continue
    set box [$iterm getBBox]
    dict set m6_offsets [expr {((([$box yMin] + [$box yMax]) / 2 - $m6_origin) % $m6_step + $m6_step) % $m6_step}] 1
  }
}
if {[dict size $m6_offsets] != 1} {
  error "floorplan: the mirrored slices' M6 pins need [dict size $m6_offsets] track offsets"
}
set m6_shift [lindex [dict keys $m6_offsets] 0]
set m6_split [ord::microns_to_dbu [expr {($strip_bottom + $slice_y(2) + $slice_height) / 2}]]
set north_first [expr {$m6_origin + int(ceil(double($m6_split - $m6_origin) / $m6_step)) * $m6_step}]
set north_count [expr {($m6_origin + ($m6_count - 1) * $m6_step - $north_first) / $m6_step + 1}]
set south_first [expr {$m6_origin + $m6_shift}]
set south_count [expr {($north_first - $m6_step - $south_first) / $m6_step + 1}]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX $m6_x_origin $m6_x_count $m6_x_step
$m6_grid addGridPatternY $south_first $south_count $m6_step
$m6_grid addGridPatternY $north_first $north_count $m6_step
puts [format "floorplan: M6 tracks shifted by %.3f um below %.3f um" \
  [ord::dbu_to_microns $m6_shift] [ord::dbu_to_microns $north_first]]

# Check the slices' edge pins against the tracks
# Every signal pin's centre must lie on a track of its layer, across the
# layer's direction.
set off_track 0
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_slice$index] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      if {$off_track < 10} {
        puts [format "floorplan: u_slice%d/%s on %s at %.3f um is off track" $index \
          [[$iterm getMTerm] getName] [$layer getName] [ord::dbu_to_microns $centre]]
      }
      incr off_track
    }
  }
}
if {$off_track} {
  error "floorplan: $off_track slice pins off the top's tracks"
}
puts "floorplan: every slice pin is on a track of its layer"

# Report the channels
set gaps [list \
  "slice 0 to slice 1" [expr {$slice_y(0) - $slice_y(1) - $slice_height}] \
  "slice 1 to strip" [expr {$slice_y(1) - $strip_top}] \
  "strip to slice 2" [expr {$strip_bottom - $slice_y(2) - $slice_height}] \
  "slice 2 to slice 3" [expr {$slice_y(2) - $slice_y(3) - $slice_height}]]
foreach {name gap} $gaps {
  puts [format "floorplan: channel %s %.3f um" $name $gap]
  if {$gap > 10.0} {
    error "floorplan: channel $name is wider than 10 um"
  }
}

# Place the ledger SRAMs
# Both stand in the east half of the strip with their pin edges facing each
# other across a 20 um channel that holds the ledger pipeline. The mask SRAM
# is flush with the slices' east edge, and the tag SRAM is mirrored so that
# its pins face east. The west half holds the drain engine, the AXI4-Lite
# registers at the west end, and the clock root at the strip's centre.
set mask_sram [instances_of fakeram7_256x256]
set tag_sram [instances_of fakeram_256x128]
if {[llength $mask_sram] != 1 || [llength $tag_sram] != 1} {
  error "floorplan: expected one fakeram7_256x256 and one fakeram_256x128"
}
set mask_width [ord::dbu_to_microns [[$mask_sram getMaster] getWidth]]
set tag_width [ord::dbu_to_microns [[$tag_sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$mask_sram getMaster] getHeight]]
set ledger_channel 20.0
set sram_y [snap [expr {$die_height / 2 - $sram_height / 2}] 0.048 down]
set mask_x [snap [expr {$column + $slice_width - $mask_width}] 0.048 down]
set tag_x [snap [expr {$mask_x - $ledger_channel - $tag_width}] 0.048 down]
place_macro -macro_name [$mask_sram getName] -location [list $mask_x $sram_y] -orientation R0
place_macro -macro_name [$tag_sram getName] -location [list $tag_x $sram_y] -orientation MY
puts [format "floorplan: [$mask_sram getName] at (%.3f, %.3f) R0, [$tag_sram getName] at (%.3f, %.3f) MY" \
  $mask_x $sram_y $tag_x $sram_y]

# Cut rows around the macros and insert taps
# A 2 um halo east and west of every macro leaves the SRAM pin edges free for
# hold buffers. North and south one row is cut, since the channels are only
# 10 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 0.54

# Keep the tap line clear of the M7 straps
# The H-tree reaches every slice's clock pin on one vertical M7 line, so the
# M7 strap pairs (10.8 um pitch, 1.568 um wide) are offset to put that line
# midway between two of them. The offset counts to the first strap's centre.
set clock_box [lindex [[lindex [[$slice_master findMTerm clk] getMPins] 0] getGeometry] 0]
set tap_line_x [expr {$column + [ord::dbu_to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]}]
set m7_pitch 10.8
set m7_offset [format %.3f [expr {fmod($tap_line_x - $margin - 0.512 - $m7_pitch / 2 + 10 * $m7_pitch, $m7_pitch)}]]
puts [format "floorplan: slice clock pins at x %.3f um, M7 strap offset %.3f um" $tap_line_x $m7_offset]

# Set the tap-line strap gaps
# One VDD strap 1.3 um west of the tap line and one VSS strap 1.6 um east of
# it (centre to centre) leave the H-tree 2.356 um between them.
set tap_strap_gap(VDD) 1.3
set tap_strap_gap(VSS) 1.6

# Build the power grid
source flow/top/pdn.tcl

# Place the pins
source flow/top/pins.tcl

# Keep rows free for the clock root
# The root buffer sits at the strip's centre, so a soft blockage keeps the
# placer off the rows around it.
set clock_x [expr {$die_width / 2}]
set clock_y [expr {$die_height / 2}]
set root_area [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$clock_x - 3.0}]] [ord::microns_to_dbu [expr {$clock_y - 1.62}]] \
  [ord::microns_to_dbu [expr {$clock_x + 3.0}]] [ord::microns_to_dbu [expr {$clock_y + 1.62}]]]
$root_area setSoft

# Report the utilization of the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "floorplan: rows %.1f um2, standard cells %.1f um2, utilization %.1f%%" \
  $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

# Write the floorplan
write_db $top_build/floorplan.odb
puts "floorplan: wrote $top_build/floorplan.odb"
