# Placed netlist and parasitics
source [file join [file dirname [info script]] asap7_libs.tcl]
set check "estimate spef"

# Check the settings and the database
foreach name {OWN_DB OWN_NETLIST OWN_SPEF} {
  if {![info exists ::env($name)]} {
    own_fail $check "$name is not set"
  }
}
if {![file exists $::env(OWN_DB)]} {
  own_fail $check "no database $::env(OWN_DB)"
}

# Read the corner and the database
own_read_libs SS
puts "$check: reading $::env(OWN_DB)"
read_db $::env(OWN_DB)
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OWN_NETLIST)
puts "$check: wrote $::env(OWN_NETLIST)"

# Estimate from placement
estimate_parasitics -placement -spef_file $::env(OWN_SPEF)
if {![file exists $::env(OWN_SPEF)]} {
  own_fail $check "no SPEF written"
}
puts "$check: wrote $::env(OWN_SPEF) for [llength [$block getNets]] nets"
