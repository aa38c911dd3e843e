# Slice flow settings

# Floorplan
# The core is sized from the synthesized netlist's cell area after the scan
# swap, with the SRAMs, so that both fill 53% of it at the start.
set utilization 0.53
set aspect_ratio 1.5
set core_margin 1.08
set macro_halo 2.0

# Write-tracker data channel between the two 64x256 SRAM pin edges
set data_channel 24.0

# Column east of the 64x28 SRAMs for the memory-side port registers
set port_column 12.0

# Pins
# M4 pins on every third track and M6 pins on every second track on the west
# and east edges, M5 pins on every second track on the south edge.
set pin_depth 0.6
set side_pin_layers {M4 3 M6 2}
set south_pin_layers {M5 2}

# Scan
set scan_chains 8

# Routing
# The slice owns M1 to M6, and M1 serves only the cells' own pins.
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Placement
# The density target stays close to the cells' share of the free rows, so the
# placer spreads the logic evenly instead of leaving open ground beside dense
# clusters that the buses must cross.
set placement_density 0.60
