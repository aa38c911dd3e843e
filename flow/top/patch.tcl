# Top patch on the routed database
source flow/top/setup.tcl
read_top_lefs

# Load the fast corner alone
# The hold misses lie at FF. With both corners loaded, the divided AXI4-Lite
# clock takes the slow corner's latency at FF too and shows misses that
# sign-off does not, so FF is loaded alone, as sign-off does.
read_top_libs FF
read_db $top_build/routed_wires.odb
set ::clock_tree_built 1
read_sdc constraints/dcc_func.sdc
set_top_rc
set_top_dont_use
set block [ord::get_db_block]
set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]
source flow/top/patch_common.tcl
puts "patch: [take_trim_swaps] threshold swaps of the clock trim taken"

# Report the worst setup and hold slack, in ps
proc report_worst {label} {
  foreach {kind delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "%s: FF %s worst slack %.1f ps" $label $kind $worst]
  }
}

# Time the routed top on the route stage's extraction
# The swaps change no wire, so that extraction still holds.
read_spef $top_build/routed.spef
report_worst "patch: before"

# Record every net's pins and every cell's master and place
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# Hold misses between core clock registers, as endpoint pins
# Paths that the divided AXI4-Lite clock launches or captures are left to the
# hold stage, which repairs them one mode and corner at a time. A slice's
# input pin misses with the extra margin given: the slice's Liberty view
# reads hold at its inputs about 25 ps better than flat timing of both
# netlists does (release run 1.3, top run r23 at FF: the top read 23.1 ps at
# u_slice0/mem_cmd_ready where flat timing read -2.3 ps at the registers
# behind it, 26.0 against -0.7 ps at fab_out_ready and 26.3 against 1.1 ps at
# mem_rd_data[561]). The registers behind those inputs sit on late clock
# leaves of the slice; which part of the view's arcs gives the difference was
# not traced.
proc hold_misses {slice_margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $slice_margin] {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock eq "" || $end_clock eq ""} continue
    if {[get_property $start_clock name] ne "clk" || [get_property $end_clock name] ne "clk"} continue
    set pin [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    lappend ends [list [get_full_name $pin] [get_property $path slack]]
  }
  set pins {}
  foreach end $ends {
    lassign $end name slack
    if {$slack >= 0} {
      set cell [get_cells -of_objects [get_pins $name]]
      if {[get_property $cell ref_name] ne "dcc_slice"} continue
    }
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# Read the setup slack at SS of every pin that can take a delay cell
# patch_setup.tcl writes them from a run with SS alone.
set setup_ss [dict create]
set stream [open $top_build/patch_setup_SS.txt r]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 2} {
    error "patch: unparsed line in patch_setup_SS.txt: $line"
  }
  dict set setup_ss {*}$line
}
close $stream
if {![dict size $setup_ss]} {
  error "patch: patch_setup_SS.txt holds no slack"
}

# Put a delay cell in front of each hold miss
# A pin takes a delay cell only with at least 100 ps of setup slack at SS,
# where a HB1xp67 and its wire add about 50 ps. The extra hold margin allows
# for the new cells' wires and for flat timing's 5% OCV, which read one slice
# input 4.9 ps worse than sign-off did.
global_route -start_incremental
set hold_margin [expr {[info exists ::env(TOP_PATCH_HOLD_MARGIN)] ? $::env(TOP_PATCH_HOLD_MARGIN) : 12}]
set slice_input_margin [expr {[info exists ::env(TOP_PATCH_SLICE_INPUT_MARGIN)] ? $::env(TOP_PATCH_SLICE_INPUT_MARGIN) : 20}]
set_clock_uncertainty -hold [expr {10 + $hold_margin}] [all_clocks]
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [hold_misses $slice_input_margin]
  puts "patch: round $round, [llength $pins] hold misses with a margin of $hold_margin ps, $slice_input_margin ps more at slice inputs"
  if {![llength $pins]} break
  foreach pin_name $pins {
    set pin [get_pins $pin_name]
    if {![dict exists $setup_ss $pin_name]} {
      puts "patch: $pin_name keeps its miss, no setup slack at SS for it"
      continue
    }
    set setup [dict get $setup_ss $pin_name]
    if {$setup < 100} {
      puts "patch: $pin_name keeps its miss, setup slack $setup ps at SS"
      continue
    }
    # A pin that misses again in the next round has 50 ps less to spend
    dict set setup_ss $pin_name [expr {$setup - 50}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_full_name [$pin net]] -load_pins [list $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "hold_patch_$mended" -net_name "hold_patch_net_$mended"
    incr mended
  }
}
set_clock_uncertainty -hold 10 [all_clocks]
puts "patch: $mended delay cells put in front of hold misses"

# Legalize only the new cells
# Every other cell is locked, so its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
move_off_macros
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
report_worst "patch: before routing"

# Take the wires off every changed net and every net of a router marker
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set after [net_signatures]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set marked {}
set stream [open $top_build/route_drc.rpt r]
foreach {match names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
  foreach {match net} [regexp -all -inline {net:(\S+)} $names] {
    lappend marked $net
  }
}
close $stream
puts "patch: [llength $changed] nets changed, [llength [lsort -unique $marked]] nets with router markers, [destroy_wires [concat $changed $marked]] wires removed"
global_route -end_incremental -congestion_report_file $top_build/congestion_patch.rpt

# Route the changed nets
set_routing_layers -signal M2-M7 -clock M2-M7
set_thread_count $threads
detailed_route -output_drc $top_build/patch_drc.rpt -verbose 1
write_db $top_build/patched.odb
set stream [open $top_build/patch_drc.rpt r]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "patch: $markers router violations left"
puts "patch: wrote $top_build/patched.odb"
