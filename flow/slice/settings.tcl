# Slice flow settings

# Floorplan
# The core is sized from the synthesized netlist's cell area after the scan
# swap, with the SRAMs, so that both fill this share of it at the start.
# Two outlines are kept, chosen by SLICE_OUTLINE. Give each its own build
# folder, because the stage sums do not see the choice.
#
# 46 (the default) is the outline that routes and is signed off: 46% at
# 1.35:1. The specification's 53% at 3:2 did not route in slice runs 6 to
# 13, and slice run 14's global route at 46% had no overflow, with the worst
# logic-band cut on M4 down from 84% to 73%.
#
# 53 is the specification's utilization at 1.2:1 (slice run 19). Its aspect
# keeps the logic band about as tall as at 46% for the east-west buses and
# leaves the west and east edges room for their 1,117 and 1,208 pins. Its
# 30 um data channel is sized from the channel mouth's wire count: slice run
# 18's global route took 463 wires through it on M3 and 300 on M5, which use
# 74% and 64% of the tracks that the router's adjustment leaves at 30 um.
# Its read-tracker SRAMs stand further from the data SRAMs and from each
# other, because the westward wires of the port column squeezed between
# them where slice run 13 overflowed, at the east data SRAM's lower edge.
set outline [expr {[info exists ::env(SLICE_OUTLINE)] ? $::env(SLICE_OUTLINE) : 46}]
set core_margin 1.08
set macro_halo 2.0
switch -- $outline {
  46 {
    set utilization 0.46
    set aspect_ratio 1.35
    set data_channel 40.0
    set tracker_gap 6.0
    set tracker_spacing 4.0
  }
  53 {
    set utilization 0.53
    set aspect_ratio 1.2
    set data_channel 30.0
    set tracker_gap 10.0
    set tracker_spacing 8.0
  }
  default {
    error "settings: SLICE_OUTLINE must be 46 or 53, not $outline"
  }
}

# Zone under the channel's mouth
# The channel's wires turn east and west into the logic below its mouth, and
# run 8's detailed route left most of its violations there. Global placement
# holds that zone, which reaches past both channel walls, to a lower density.
set mouth_overhang 10.0
set mouth_depth 20.0
set mouth_density 40

# Column east of the 64x28 SRAMs for the memory-side port registers
# The memory-side pins' wires cross it westward on M2, M4 and M6, where the
# SRAMs leave only M5 and M6, so it is wide enough to hold the port
# registers and let the wires pass around the SRAMs.
set port_column 30.0

# Pins
# M4 pins on every third track and M6 pins on every second track on the west
# and east edges, M5 pins on every second track on the south edge.
set pin_depth 0.6
set side_pin_layers {M4 3 M6 2}
set south_pin_layers {M5 2}

# Scan
set scan_chains 8

# Reordering the chains by clock leaf after the tree cut the hold cells on
# scan inputs from 4,986 to 318 (slice runs 9 to 12).
set scan_reorder 1

# Clock tree
# BUFx12f in the tree and BUFx24 at the root, with the clock wires estimated
# on M5. With RVT buffers the registers' mean arrival was 395 to 404 ps at SS
# (slice runs 12 and 13), which took the top's core insertion past its 595 ps,
# so the tree's buffers are LVT.
set clock_estimate_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set cluster_size 40
# Clusters reach at most 40 um across. At 60 um, a leaf on the eastern port
# column drove 39 port registers over the column's length with 83 ps of
# delay at SS, 70 ps after the registers' mean (slice run 14n), which broke
# the port-register skew limit.
set cluster_diameter 40

# A gated branch with up to branch_loads loads takes branch_buffer, and one
# with up to twice that the tree's buffer.
set branch_buffer BUFx6f_ASAP7_75t_L
set branch_loads 12

# Repair margins in ps
set setup_margin 10
set hold_margin 8
# The eco stage's flavour swaps aim 5 ps past zero at SS for setup and at FF
# and SS for hold, and slow a cell for hold only while its own setup slack
# stays over 25 ps. Hold inside a block reads a few ps worse in flat timing
# than alone.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_hold_guard 25

# Routing
# The slice owns M1 to M6, and M1 serves only the cells' own pins.
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set route_adjustment 0.25
set m4_adjustment 0.0
set m6_adjustment 0.10
set route_iterations 64
# A pass of the detailed router takes about an hour on eight threads at this
# size, so a first layout for the views and sign-off can be drawn after fewer
# passes with SLICE_ROUTE_ITERATIONS. The router runs passes 0 to that number.
if {[info exists ::env(SLICE_ROUTE_ITERATIONS)]} {
  set route_iterations $::env(SLICE_ROUTE_ITERATIONS)
}

# Fill
# Every threshold flavour in the rows needs fillers of its own implant.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Placement
# The density target stays close to the cells' share of the free rows, so the
# placer spreads the logic evenly instead of leaving open ground beside dense
# clusters that the buses must cross.
set placement_density 0.60

# One site of padding on each side of every cell leaves room for the M2 pin
# escapes, where run 8's detailed route met most of its M2 end-of-line and
# short violations.
set cell_padding 1
