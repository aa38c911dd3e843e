# Hand-off view sessions
source [file join [file dirname [info script]] .. common gate_liberty.tcl]
set view_srams [dict create dcc_slice {fakeram7_64x256 fakeram7_64x28} dcc {fakeram7_256x256 fakeram_256x128}]

# Read one corner's libraries for a level
# The sequential cells are read without the clock gate's arc condition, so
# that every register keeps its clock in the shift mode. The top takes the
# slice's Liberty view of the same corner from slice_views. With sta_corner
# the files go to that corner of a multi-corner session.
proc read_view_libs {level corner work {slice_views {}} {sta_corner {}}} {
  global view_srams
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set option [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty {*}$option [gate_free_seq_lib $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib $work/liberty]
  }
  foreach sram [dict get $view_srams $level] {
    read_liberty {*}$option $lib_dir/$sram.lib
  }
  if {$level eq "dcc"} {
    read_liberty {*}$option $slice_views/dcc_slice_$corner.lib
  }
}

# Run a command and count the warnings it gives
# The reader of constraints only warns about an object that matches nothing,
# so the caller treats every warning as a fault. OpenROAD writes them as
# [WARNING STA-0366], OpenSTA as Warning 366. Returns the command's status,
# its message and the number of warnings.
proc run_counted {command} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set status [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
  }
  set warnings [regexp -all -line {^(\[WARNING [A-Z]+-[0-9]+\]|Warning( [0-9]+)?:)} $text]
  return [list $status $message $warnings]
}
