# Sequential Liberty for shift timing

# Copy a sequential library without the clock gate's arc condition
# The kit gives the clock gate's CLK to GCLK arcs the condition
# "(ENA) + (!ENA * SE)". With SE held at 1 by case analysis, as in the shift
# mode, OpenSTA passes no clock edge through the gate, so every register
# behind it goes untimed while sign-off times it. The copy drops the
# condition from those arcs alone, so the pulse width checks and the power
# groups keep it. It is written under the build folder.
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

  # Write through a temporary file
  # Runs side by side must never read a half-written copy.
  set temporary "$copy.[pid].tmp"
  set stream [open $temporary w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $temporary $copy
  puts "gate liberty: $name without $count clock gate conditions"
  return $copy
}
