# SRAM supply via pads on M4

# Grow the SRAM vias' M4 pads to five minimum widths
# The SRAMs' supply pins are M4 bars 0.096 um high, four times M4's minimum
# width, and pdngen's M4 to M5 vias take the bar's height for their M4 pad.
# The SRAMs are black boxes in the GDS, so each pad stands alone there, and
# the M4.W.3 rule allows no even multiple of the minimum width. Every such
# pad grows by half a minimum width on each side (0.096 to 0.120 um). The
# cuts and the M5 pad stay, and the larger pad stays inside the SRAM's M4
# obstruction, so no routed wire comes near it.
proc legalize_sram_via_pads {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set minimum [$m4 getWidth]
  set changed 0
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[$params getBottomLayer] ne $m4} continue
    set height 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m4} {
        set height [$box getDY]
      }
    }
    if {$height == 0 || $height % (2 * $minimum) != 0} continue
    $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] + $minimum / 2}]
    $via setViaParams $params
    set new_height 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m4} {
        set new_height [$box getDY]
      }
    }
    if {$new_height != $height + $minimum} {
      error "sram vias: [$via getName] has an M4 pad of $new_height after the change, expected [expr {$height + $minimum}]"
    }
    puts "sram vias: [$via getName] M4 pad from $height to $new_height database units high"
    incr changed
  }
  return $changed
}
