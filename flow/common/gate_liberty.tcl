# Sequential Liberty without the clock gate's arc condition
# The kit gives the clock gate's CLK to GCLK arcs the condition
# "(ENA) + (!ENA * SE)". With SE held at 1 by case analysis, as in the scan
# shift mode where test_mode drives every gate's SE, OpenSTA passes no clock
# edge through the gate, so every register behind it goes untimed. Sign-off
# times them. On top run r10 the flow's hold stage and the project's flat
# timing found no path into the AXI4-Lite configuration registers in shift,
# where sign-off read -53.0 ps at SS. This copy drops the condition and
# changes nothing else: the condition stays on the pulse width checks and the power groups. It is written under the build folder, never into the
# repository.
proc gate_free_seq_lib {lib out_dir} {
  set name [file tail $lib]
  set copy [file join $out_dir $name]
  file mkdir $out_dir
  set stream [open $lib r]
  set text [read $stream]
  close $stream
  set pattern {(timing_type : combinational_\w+\s*;[ \t]*\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n}
  set count [regsub -all $pattern $text {\1} text]
  if {$count == 0} {
    error "gate liberty: no clock gate condition in $lib"
  }

  # Write a temporary file and rename it, so that runs side by side never
  # read a half-written copy
  set temporary "$copy.[pid].tmp"
  set stream [open $temporary w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $temporary $copy
  puts "gate liberty: $name without $count clock gate conditions"
  return $copy
}
