# Read-back of a hand-off SDC
source [file join [file dirname [info script]] session.tcl]
set check "sdc check"
foreach name {VIEWS_LEVEL VIEWS_CHECK_SDC VIEWS_DIR VIEWS_WORK} {
  if {![info exists ::env($name)]} {
    puts "$check: FAIL $name is not set"
    exit 1
  }
}
set level $::env(VIEWS_LEVEL)
set sdc $::env(VIEWS_CHECK_SDC)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set slice_views [expr {[info exists ::env(VIEWS_SLICE)] ? $::env(VIEWS_SLICE) : ""}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
set netlist $views/$level.v
set spef $views/${level}_$corner.spef
set inputs [list $sdc $netlist $spef]
if {$level eq "dcc"} {
  lappend inputs $slice_views/dcc_slice_$corner.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "$check: FAIL no file $file"
    exit 1
  }
}
set faults {}
file mkdir $work
puts "$check: $sdc on the $level views at $corner"

# Split a file into commands
# A line that ends in a backslash goes on in the next one.
proc read_commands {file} {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set commands {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend commands [regsub -all {\s+} $line " "]
  }
  return $commands
}
set commands [read_commands $sdc]
set stream [open $sdc]
set text [read $stream]
close $stream
puts "$check: [llength $commands] commands"

# Accept only SDC commands
# A source, a variable or a procedure call would tie the file to the
# installation that wrote it.
foreach command $commands {
  set word [lindex [split $command " "] 0]
  if {![regexp {^(current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+)$} $word]} {
    lappend faults "not an SDC command: $command"
  }
}
foreach pattern {/opt/signoff at_mean_arrival mean_clock_arrival} {
  if {[string first $pattern $text] >= 0} {
    lappend faults "the file names $pattern"
  }
}

# Read the libraries and the netlist view
read_view_libs $level $corner $work $slice_views
puts "$check: reading $netlist"
read_verilog $netlist
lassign [run_counted [list link_design $level]] status message warnings
if {$status} {
  puts "$check: FAIL link: $message"
  exit 1
}
if {$warnings} {
  lappend faults "linking the netlist gave $warnings warnings"
}

# Read the parasitics view
puts "$check: reading $spef"
lassign [run_counted [list read_spef $spef]] status message warnings
if {$status} {
  lappend faults "read_spef: $message"
} elseif {$warnings} {
  lappend faults "the parasitics gave $warnings warnings"
}

# Read the constraints
# An object that matches nothing is only a warning in the reader, so every
# warning counts as a fault.
puts "$check: reading $sdc"
lassign [run_counted [list read_sdc $sdc]] status message warnings
if {$status} {
  lappend faults "read_sdc: $message"
} elseif {$warnings} {
  lappend faults "reading the constraints gave $warnings warnings"
}

# Write the constraints back and compare
# The timer must hold every command of the file, no more and no fewer. Lines
# that repeat, such as one derate for each corner's copy of an SRAM library,
# are compared once.
if {!$status} {
  set readback $work/[file rootname [file tail $sdc]]_readback.sdc
  write_sdc -no_timestamp $readback
  set read_set [lsort -unique $commands]
  set written_set [lsort -unique [read_commands $readback]]
  set lost 0
  foreach command $read_set {
    if {[lsearch -exact -sorted $written_set $command] < 0} {
      if {$lost < 5} {
        puts "$check: not held after reading: $command"
      }
      incr lost
    }
  }
  set added 0
  foreach command $written_set {
    if {[lsearch -exact -sorted $read_set $command] < 0} {
      if {$added < 5} {
        puts "$check: held but not in the file: $command"
      }
      incr added
    }
  }
  puts "$check: [llength $read_set] distinct commands read, [llength $written_set] written back"
  if {$lost || $added} {
    lappend faults "$lost commands were not held and $added appeared, compared in $readback"
  }
}

# Report
if {[llength $faults]} {
  foreach fault $faults {
    puts "$check: FAIL $fault"
  }
  exit 1
}
puts "$check: $sdc PASS"
