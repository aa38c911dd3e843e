# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the standard cell and upper grid
# Rails on M1 and M2 and straps on M5 and M6 feed the standard cells in the
# columns, channels and strip. M7 landing straps cross the whole die and land
# on the slices' M6 supply pins, and M8 and M9 carry the power from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset $m7_offset

# Space the M8 straps
# M8 carries no signal, so its straps stand 4.2 um apart (0.5 um between
# them).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch 4.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0

# Add the tap-line straps
# Sign-off's solver joins each slice's supply pins at their centres, which lie
# on the tap line, midway between two M7 pairs 10.8 um apart, so a slice's
# whole current first runs along its 0.288 um M6 pins to the nearest M7 strap.
# One more strap of each rail close to the tap line shortens that run. The
# pitch is larger than the die, so each adds one strap from edge to edge.
foreach {net side} {VDD -1 VSS 1} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 400 -nets $net \
    -offset [expr {$tap_line_x - $margin + $side * $tap_strap_gap($net)}]
}

# Connect the lower layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias
# pdngen's own via arrays between M6 and M7 break the V6 spacing rule, and
# those between M8 and M9 break the GDS wire check, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define the slice grid
# The slices' supply pins are M6 straps, joined from the M7 landing straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells dcc_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Define the ledger SRAM grid
# The SRAMs' supply pins are M4 bars. Their own M5 straps cross every bar and
# rise to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $ledger_srams -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build the grid
pdngen
