# Scan register swap

# Rebuild the plain registers as scan registers
# scan_replace fails on ASAP7, so each DFFHQN register is rebuilt as the SDFH
# register of the same drive and threshold flavour, under its own name. Both
# have D, CLK and QN. SE goes to the scan enable port, and SI stays open
# until the chains are stitched after placement.
proc swap_scan_registers {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]

  # Collect the plain registers
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      lappend registers [list $inst SDFHx${drive}_ASAP7_75t_${flavour}]
    }
  }

  # Rebuild each as a scan register
  set swapped 0
  foreach entry $registers {
    lassign $entry inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
      error "scan swap: no master $scan_master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  # Report what is left unscanned
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]} {
      incr plain
      puts "scan swap: [$inst getName] ([$master getName]) stays off the chains"
    }
  }
  puts "scan swap: $swapped registers swapped, $plain sequential cells left"
  return $swapped
}
