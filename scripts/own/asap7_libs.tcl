# ASAP7 libraries of one corner
source [file join [file dirname [info script]] .. .. flow common gate_liberty.tcl]

# Read the cells and SRAMs of one corner
# Each group is read by its release date, since the platform also holds a
# later SIMPLE view at FF. The SRAMs have a single view for every corner.
# The sequential files are read without the clock gate's arc condition (see
# flow/common/gate_liberty.tcl), so that registers behind a clock gate whose
# test enable is held at 1 are timed.
proc own_read_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set out_dir [expr {[info exists ::env(OWN_LIBERTY)] ? $::env(OWN_LIBERTY) : "build/own/liberty"}]
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach flavour {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
    }
    read_liberty [gate_free_seq_lib $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib $out_dir]
  }
  foreach sram {fakeram7_64x256 fakeram7_64x28 fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$sram.lib
  }
}

# Stop with a message
proc own_fail {check message} {
  puts "$check: FAIL $message"
  exit 1
}
