# Netlist from a database

# Check the settings and the database
foreach name {OWN_DB OWN_NETLIST} {
  if {![info exists env($name)]} {
    puts "write netlist: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $env(OWN_DB)]} {
  puts "write netlist: FAIL no database $env(OWN_DB)"
  exit 1
}

# Read the database
puts "write netlist: reading $env(OWN_DB)"
read_db $env(OWN_DB)
set block [ord::get_db_block]

# Find the masters without signal pins
# Physical-only cells (taps, fill, decap) have no signal pin and no model, so
# they are left out of the netlist.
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

# Write the netlist
write_verilog -remove_cells $physical $env(OWN_NETLIST)
puts "write netlist: [llength [$block getInsts]] instances, wrote $env(OWN_NETLIST)"
