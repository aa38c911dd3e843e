# Slice patch route, in a session of its own
# Routes the nets that the patch stage changed, on the database that it
# legalized and routed globally (patch_placed.odb), and writes patch.odb.
source flow/slice/setup.tcl
source flow/slice/settings.tcl
read_slice_lefs
read_slice_corners
# The route reads patch_placed.odb, or after a stop on DRT-1231 the database
# that the stopped session wrote (PATCH_ROUTE_INPUT).
set route_input [expr {[info exists ::env(PATCH_ROUTE_INPUT)] ? $::env(PATCH_ROUTE_INPUT) : "patch_placed.odb"}]
read_db $slice_build/$route_input
set ::clock_tree_built 1
read_slice_sdc constraints/dcc_slice_func.sdc
free_test_controls
set_slice_dont_use
set_slice_rc

# Take the wires off the named nets
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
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

# Route the changed nets
# The router can stop on a pin without an access point (DRT-1231), on a net
# with wires that the stage did not touch (slice runs 21 and 22: the D
# pin of u_write_tracker.g_entry[0].requester[3], whose net the full route had
# routed). A route run again in the same session starts from the stopped
# route's markers (2,030 in slice run 21) and stalls, so the session takes the
# wires off that net, writes patch_retry.odb and stops with status 3, and the
# make recipe routes that database in a new session (slice run 22: the D pin
# of u_intake.u_skid.g_slot[1].data[268] stopped the second session, and
# the third ended with no marker).
set_routing_layers -signal $signal_layers -clock $clock_layers
utl::teeStringBegin
set status [catch {
  detailed_route -output_drc $slice_build/patch_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
} message]
set text [utl::teeStringEnd]
if {$status} {
  set names {}
  foreach {match name} [regexp -all -inline {DRT-1231[^\n]*net ([^ \n]+)} "$text\n$message"] {
    lappend names $name
  }
  set block [ord::get_db_block]
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin ([^ \n]+) does not have access point} "$text\n$message"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  if {![llength $names]} {
    error "patch: detailed route failed: $message"
  }
  puts "patch: DRT-1231 on [llength $names] nets, [destroy_wires $names] wires removed, routing again in a new session"
  write_db $slice_build/patch_retry.odb
  exit 3
}
write_db $slice_build/patch.odb

# Count the violations left and report the patched timing
set violations [count_route_violations $slice_build/patch_drc.rpt]
puts "patch: $violations violations left"
extract_slice_parasitics $slice_build/patch.spef
report_corner_slacks patch
report_check_types -max_slew -max_capacitance -max_fanout -violators -scene SS
report_tns
report_design_area
if {$violations && ![info exists ::env(SLICE_ALLOW_ROUTE_VIOLATIONS)]} {
  error "patch: $violations violations left, see $slice_build/patch_drc.rpt"
}
puts "patch: wrote $slice_build/patch.odb"
