include = "signoff/dcc.limits.toml"
design = "designs/dcc.json"
patience = 4

# Where the slice's views and the top's layout are read from
[vars]
slice_views = "build/dcc_slice"
top_build = "build/dcc"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

# Bump array
# Each rail's bumps stand 50 um apart in both directions on its own M9 straps,
# VSS offset by half a pitch. Each bump feeds its strap at three points under
# its 16 um pad.
# make own-ir-bumps writes the list from the floorplan's M9 straps, here for
# the 187.758 by 638.280 um die.
[power]
sources.VDD = [
  ["M9", 10.28, 38.14],
  ["M9", 10.28, 44.14],
  ["M9", 10.28, 50.14],
  ["M9", 10.28, 88.14],
  ["M9", 10.28, 94.14],
  ["M9", 10.28, 100.14],
  ["M9", 10.28, 138.14],
  ["M9", 10.28, 144.14],
  ["M9", 10.28, 150.14],
  ["M9", 10.28, 188.14],
  ["M9", 10.28, 194.14],
  ["M9", 10.28, 200.14],
  ["M9", 10.28, 238.14],
  ["M9", 10.28, 244.14],
  ["M9", 10.28, 250.14],
  ["M9", 10.28, 288.14],
  ["M9", 10.28, 294.14],
  ["M9", 10.28, 300.14],
  ["M9", 10.28, 338.14],
  ["M9", 10.28, 344.14],
  ["M9", 10.28, 350.14],
  ["M9", 10.28, 388.14],
  ["M9", 10.28, 394.14],
  ["M9", 10.28, 400.14],
  ["M9", 10.28, 438.14],
  ["M9", 10.28, 444.14],
  ["M9", 10.28, 450.14],
  ["M9", 10.28, 488.14],
  ["M9", 10.28, 494.14],
  ["M9", 10.28, 500.14],
  ["M9", 10.28, 538.14],
  ["M9", 10.28, 544.14],
  ["M9", 10.28, 550.14],
  ["M9", 10.28, 588.14],
  ["M9", 10.28, 594.14],
  ["M9", 10.28, 600.14],
  ["M9", 60.28, 38.14],
  ["M9", 60.28, 44.14],
  ["M9", 60.28, 50.14],
  ["M9", 60.28, 88.14],
  ["M9", 60.28, 94.14],
  ["M9", 60.28, 100.14],
  ["M9", 60.28, 138.14],
  ["M9", 60.28, 144.14],
  ["M9", 60.28, 150.14],
  ["M9", 60.28, 188.14],
  ["M9", 60.28, 194.14],
  ["M9", 60.28, 200.14],
  ["M9", 60.28, 238.14],
  ["M9", 60.28, 244.14],
  ["M9", 60.28, 250.14],
  ["M9", 60.28, 288.14],
  ["M9", 60.28, 294.14],
  ["M9", 60.28, 300.14],
  ["M9", 60.28, 338.14],
  ["M9", 60.28, 344.14],
  ["M9", 60.28, 350.14],
  ["M9", 60.28, 388.14],
  ["M9", 60.28, 394.14],
  ["M9", 60.28, 400.14],
  ["M9", 60.28, 438.14],
  ["M9", 60.28, 444.14],
  ["M9", 60.28, 450.14],
  ["M9", 60.28, 488.14],
  ["M9", 60.28, 494.14],
  ["M9", 60.28, 500.14],
  ["M9", 60.28, 538.14],
  ["M9", 60.28, 544.14],
  ["M9", 60.28, 550.14],
  ["M9", 60.28, 588.14],
  ["M9", 60.28, 594.14],
  ["M9", 60.28, 600.14],
  ["M9", 110.28, 38.14],
  ["M9", 110.28, 44.14],
  ["M9", 110.28, 50.14],
  ["M9", 110.28, 88.14],
  ["M9", 110.28, 94.14],
  ["M9", 110.28, 100.14],
  ["M9", 110.28, 138.14],
  ["M9", 110.28, 144.14],
  ["M9", 110.28, 150.14],
  ["M9", 110.28, 188.14],
  ["M9", 110.28, 194.14],
  ["M9", 110.28, 200.14],
  ["M9", 110.28, 238.14],
  ["M9", 110.28, 244.14],
  ["M9", 110.28, 250.14],
  ["M9", 110.28, 288.14],
  ["M9", 110.28, 294.14],
  ["M9", 110.28, 300.14],
  ["M9", 110.28, 338.14],
  ["M9", 110.28, 344.14],
  ["M9", 110.28, 350.14],
  ["M9", 110.28, 388.14],
  ["M9", 110.28, 394.14],
  ["M9", 110.28, 400.14],
  ["M9", 110.28, 438.14],
  ["M9", 110.28, 444.14],
  ["M9", 110.28, 450.14],
  ["M9", 110.28, 488.14],
  ["M9", 110.28, 494.14],
  ["M9", 110.28, 500.14],
  ["M9", 110.28, 538.14],
  ["M9", 110.28, 544.14],
  ["M9", 110.28, 550.14],
  ["M9", 110.28, 588.14],
  ["M9", 110.28, 594.14],
  ["M9", 110.28, 600.14],
  ["M9", 160.28, 38.14],
  ["M9", 160.28, 44.14],
  ["M9", 160.28, 50.14],
  ["M9", 160.28, 88.14],
  ["M9", 160.28, 94.14],
  ["M9", 160.28, 100.14],
  ["M9", 160.28, 138.14],
  ["M9", 160.28, 144.14],
  ["M9", 160.28, 150.14],
  ["M9", 160.28, 188.14],
  ["M9", 160.28, 194.14],
  ["M9", 160.28, 200.14],
  ["M9", 160.28, 238.14],
  ["M9", 160.28, 244.14],
  ["M9", 160.28, 250.14],
  ["M9", 160.28, 288.14],
  ["M9", 160.28, 294.14],
  ["M9", 160.28, 300.14],
  ["M9", 160.28, 338.14],
  ["M9", 160.28, 344.14],
  ["M9", 160.28, 350.14],
  ["M9", 160.28, 388.14],
  ["M9", 160.28, 394.14],
  ["M9", 160.28, 400.14],
  ["M9", 160.28, 438.14],
  ["M9", 160.28, 444.14],
  ["M9", 160.28, 450.14],
  ["M9", 160.28, 488.14],
  ["M9", 160.28, 494.14],
  ["M9", 160.28, 500.14],
  ["M9", 160.28, 538.14],
  ["M9", 160.28, 544.14],
  ["M9", 160.28, 550.14],
  ["M9", 160.28, 588.14],
  ["M9", 160.28, 594.14],
  ["M9", 160.28, 600.14]
]
sources.VSS = [
  ["M9", 32.08, 13.14],
  ["M9", 32.08, 19.14],
  ["M9", 32.08, 25.14],
  ["M9", 32.08, 63.14],
  ["M9", 32.08, 69.14],
  ["M9", 32.08, 75.14],
  ["M9", 32.08, 113.14],
  ["M9", 32.08, 119.14],
  ["M9", 32.08, 125.14],
  ["M9", 32.08, 163.14],
  ["M9", 32.08, 169.14],
  ["M9", 32.08, 175.14],
  ["M9", 32.08, 213.14],
  ["M9", 32.08, 219.14],
  ["M9", 32.08, 225.14],
  ["M9", 32.08, 263.14],
  ["M9", 32.08, 269.14],
  ["M9", 32.08, 275.14],
  ["M9", 32.08, 313.14],
  ["M9", 32.08, 319.14],
  ["M9", 32.08, 325.14],
  ["M9", 32.08, 363.14],
  ["M9", 32.08, 369.14],
  ["M9", 32.08, 375.14],
  ["M9", 32.08, 413.14],
  ["M9", 32.08, 419.14],
  ["M9", 32.08, 425.14],
  ["M9", 32.08, 463.14],
  ["M9", 32.08, 469.14],
  ["M9", 32.08, 475.14],
  ["M9", 32.08, 513.14],
  ["M9", 32.08, 519.14],
  ["M9", 32.08, 525.14],
  ["M9", 32.08, 563.14],
  ["M9", 32.08, 569.14],
  ["M9", 32.08, 575.14],
  ["M9", 32.08, 613.14],
  ["M9", 32.08, 619.14],
  ["M9", 32.08, 625.14],
  ["M9", 82.08, 13.14],
  ["M9", 82.08, 19.14],
  ["M9", 82.08, 25.14],
  ["M9", 82.08, 63.14],
  ["M9", 82.08, 69.14],
  ["M9", 82.08, 75.14],
  ["M9", 82.08, 113.14],
  ["M9", 82.08, 119.14],
  ["M9", 82.08, 125.14],
  ["M9", 82.08, 163.14],
  ["M9", 82.08, 169.14],
  ["M9", 82.08, 175.14],
  ["M9", 82.08, 213.14],
  ["M9", 82.08, 219.14],
  ["M9", 82.08, 225.14],
  ["M9", 82.08, 263.14],
  ["M9", 82.08, 269.14],
  ["M9", 82.08, 275.14],
  ["M9", 82.08, 313.14],
  ["M9", 82.08, 319.14],
  ["M9", 82.08, 325.14],
  ["M9", 82.08, 363.14],
  ["M9", 82.08, 369.14],
  ["M9", 82.08, 375.14],
  ["M9", 82.08, 413.14],
  ["M9", 82.08, 419.14],
  ["M9", 82.08, 425.14],
  ["M9", 82.08, 463.14],
  ["M9", 82.08, 469.14],
  ["M9", 82.08, 475.14],
  ["M9", 82.08, 513.14],
  ["M9", 82.08, 519.14],
  ["M9", 82.08, 525.14],
  ["M9", 82.08, 563.14],
  ["M9", 82.08, 569.14],
  ["M9", 82.08, 575.14],
  ["M9", 82.08, 613.14],
  ["M9", 82.08, 619.14],
  ["M9", 82.08, 625.14],
  ["M9", 132.08, 13.14],
  ["M9", 132.08, 19.14],
  ["M9", 132.08, 25.14],
  ["M9", 132.08, 63.14],
  ["M9", 132.08, 69.14],
  ["M9", 132.08, 75.14],
  ["M9", 132.08, 113.14],
  ["M9", 132.08, 119.14],
  ["M9", 132.08, 125.14],
  ["M9", 132.08, 163.14],
  ["M9", 132.08, 169.14],
  ["M9", 132.08, 175.14],
  ["M9", 132.08, 213.14],
  ["M9", 132.08, 219.14],
  ["M9", 132.08, 225.14],
  ["M9", 132.08, 263.14],
  ["M9", 132.08, 269.14],
  ["M9", 132.08, 275.14],
  ["M9", 132.08, 313.14],
  ["M9", 132.08, 319.14],
  ["M9", 132.08, 325.14],
  ["M9", 132.08, 363.14],
  ["M9", 132.08, 369.14],
  ["M9", 132.08, 375.14],
  ["M9", 132.08, 413.14],
  ["M9", 132.08, 419.14],
  ["M9", 132.08, 425.14],
  ["M9", 132.08, 463.14],
  ["M9", 132.08, 469.14],
  ["M9", 132.08, 475.14],
  ["M9", 132.08, 513.14],
  ["M9", 132.08, 519.14],
  ["M9", 132.08, 525.14],
  ["M9", 132.08, 563.14],
  ["M9", 132.08, 569.14],
  ["M9", 132.08, 575.14],
  ["M9", 132.08, 613.14],
  ["M9", 132.08, 619.14],
  ["M9", 132.08, 625.14]
]

# SRAM powers of the specification's Budgets table, which the static drop takes in place of the
# fakeram Liberty figures
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x128 = 4.0

# Hardened slice
[[macro]]
name = "dcc_slice"
lef = "$slice_views/dcc_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/dcc_slice_SS.lib", typical = "$slice_views/dcc_slice_TT.lib", fast = "$slice_views/dcc_slice_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the top's registers for scan registers and stitches its four chains after global placement"

[[coverage.exclude]]
module = "dcc_drain_engine"
text = ["if (command_code == 2'd0) begin"]
reason = "The register block launches a region command only for a nonzero code, so the drain engine never sees code 0"

[[coverage.exclude]]
module = "dcc_drain_engine"
text = ["end else if (victim_found) begin"]
reason = "Only the drain engine marks a way draining, one way at a time, and it refuses commands while busy, so a full set always has a way to drain when an ENABLE is decided"

[[coverage.exclude]]
module = "dcc_drain_engine"
text = ["default: begin"]
reason = "The state register leaves reset in IDLE and every transition names one of the twelve states, so no other code occurs"

# Reset synchronizers
# Each reset asserts asynchronously at its synchronizer and is released on the second edge of its
# domain's clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.reset_out_n"]
modes = ["func"]
reason = "Core reset synchronizer, two registers on clk"

[[crossing]]
scheme = "reset"
from = ["axil_aresetn"]
to = ["u_axil_reset_sync.first_stage", "u_axil_reset_sync.reset_out_n"]
modes = ["func"]
reason = "AXI4-Lite reset synchronizer, two registers on the divided clock"

# Inputs the register block does not decode
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb"]
reason = "Registers are whole 32-bit words at word addresses, none uses bits 31 and 30, and the interface ignores the write strobes"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The only responses are OKAY and SLVERR, whose bit 0 is low"

[[allow]]
what = "constant_output"
names = [
  "mem0_cmd_data[523]", "mem0_cmd_data[524]", "mem0_cmd_data[525]", "mem0_cmd_data[526]", "mem0_cmd_data[527]", "mem0_cmd_data[528]",
  "mem0_cmd_data[529]", "mem0_cmd_data[530]", "mem0_cmd_data[531]", "mem0_cmd_data[532]", "mem0_cmd_data[533]", "mem0_cmd_data[534]",
  "mem0_cmd_data[535]", "mem0_cmd_data[536]", "mem0_cmd_data[537]", "mem0_cmd_data[538]", "mem0_cmd_data[539]", "mem0_cmd_data[540]",
  "mem0_cmd_data[541]", "mem0_cmd_data[542]", "mem0_cmd_data[543]", "mem0_cmd_data[544]", "mem0_cmd_data[545]", "mem0_cmd_data[546]",
  "mem0_cmd_data[547]", "mem0_cmd_data[548]", "mem0_cmd_data[549]", "mem0_cmd_data[550]", "mem0_cmd_data[551]", "mem0_cmd_data[552]",
  "mem0_cmd_data[553]", "mem0_cmd_data[554]", "mem0_cmd_data[555]", "mem0_cmd_data[556]", "mem0_cmd_data[557]", "mem0_cmd_data[558]",
  "mem0_cmd_data[559]", "mem0_cmd_data[560]", "mem0_cmd_data[561]", "mem0_cmd_data[562]", "mem0_cmd_data[563]", "mem0_cmd_data[564]",
  "mem0_cmd_data[565]", "mem0_cmd_data[566]", "mem0_cmd_data[567]", "mem0_cmd_data[568]", "mem0_cmd_data[573]", "mem0_cmd_data[574]",
  "mem1_cmd_data[523]", "mem1_cmd_data[524]", "mem1_cmd_data[525]", "mem1_cmd_data[526]", "mem1_cmd_data[527]", "mem1_cmd_data[528]",
  "mem1_cmd_data[529]", "mem1_cmd_data[530]", "mem1_cmd_data[531]", "mem1_cmd_data[532]", "mem1_cmd_data[533]", "mem1_cmd_data[534]",
  "mem1_cmd_data[535]", "mem1_cmd_data[536]", "mem1_cmd_data[537]", "mem1_cmd_data[538]", "mem1_cmd_data[539]", "mem1_cmd_data[540]",
  "mem1_cmd_data[541]", "mem1_cmd_data[542]", "mem1_cmd_data[543]", "mem1_cmd_data[544]", "mem1_cmd_data[545]", "mem1_cmd_data[546]",
  "mem1_cmd_data[547]", "mem1_cmd_data[548]", "mem1_cmd_data[549]", "mem1_cmd_data[550]", "mem1_cmd_data[551]", "mem1_cmd_data[552]",
  "mem1_cmd_data[553]", "mem1_cmd_data[554]", "mem1_cmd_data[555]", "mem1_cmd_data[556]", "mem1_cmd_data[557]", "mem1_cmd_data[558]",
  "mem1_cmd_data[559]", "mem1_cmd_data[560]", "mem1_cmd_data[561]", "mem1_cmd_data[562]", "mem1_cmd_data[563]", "mem1_cmd_data[564]",
  "mem1_cmd_data[565]", "mem1_cmd_data[566]", "mem1_cmd_data[567]", "mem1_cmd_data[568]", "mem1_cmd_data[573]", "mem1_cmd_data[574]",
  "mem2_cmd_data[523]", "mem2_cmd_data[524]", "mem2_cmd_data[525]", "mem2_cmd_data[526]", "mem2_cmd_data[527]", "mem2_cmd_data[528]",
  "mem2_cmd_data[529]", "mem2_cmd_data[530]", "mem2_cmd_data[531]", "mem2_cmd_data[532]", "mem2_cmd_data[533]", "mem2_cmd_data[534]",
  "mem2_cmd_data[535]", "mem2_cmd_data[536]", "mem2_cmd_data[537]", "mem2_cmd_data[538]", "mem2_cmd_data[539]", "mem2_cmd_data[540]",
  "mem2_cmd_data[541]", "mem2_cmd_data[542]", "mem2_cmd_data[543]", "mem2_cmd_data[544]", "mem2_cmd_data[545]", "mem2_cmd_data[546]",
  "mem2_cmd_data[547]", "mem2_cmd_data[548]", "mem2_cmd_data[549]", "mem2_cmd_data[550]", "mem2_cmd_data[551]", "mem2_cmd_data[552]",
  "mem2_cmd_data[553]", "mem2_cmd_data[554]", "mem2_cmd_data[555]", "mem2_cmd_data[556]", "mem2_cmd_data[557]", "mem2_cmd_data[558]",
  "mem2_cmd_data[559]", "mem2_cmd_data[560]", "mem2_cmd_data[561]", "mem2_cmd_data[562]", "mem2_cmd_data[563]", "mem2_cmd_data[564]",
  "mem2_cmd_data[565]", "mem2_cmd_data[566]", "mem2_cmd_data[567]", "mem2_cmd_data[568]", "mem2_cmd_data[573]", "mem2_cmd_data[574]",
  "mem3_cmd_data[523]", "mem3_cmd_data[524]", "mem3_cmd_data[525]", "mem3_cmd_data[526]", "mem3_cmd_data[527]", "mem3_cmd_data[528]",
  "mem3_cmd_data[529]", "mem3_cmd_data[530]", "mem3_cmd_data[531]", "mem3_cmd_data[532]", "mem3_cmd_data[533]", "mem3_cmd_data[534]",
  "mem3_cmd_data[535]", "mem3_cmd_data[536]", "mem3_cmd_data[537]", "mem3_cmd_data[538]", "mem3_cmd_data[539]", "mem3_cmd_data[540]",
  "mem3_cmd_data[541]", "mem3_cmd_data[542]", "mem3_cmd_data[543]", "mem3_cmd_data[544]", "mem3_cmd_data[545]", "mem3_cmd_data[546]",
  "mem3_cmd_data[547]", "mem3_cmd_data[548]", "mem3_cmd_data[549]", "mem3_cmd_data[550]", "mem3_cmd_data[551]", "mem3_cmd_data[552]",
  "mem3_cmd_data[553]", "mem3_cmd_data[554]", "mem3_cmd_data[555]", "mem3_cmd_data[556]", "mem3_cmd_data[557]", "mem3_cmd_data[558]",
  "mem3_cmd_data[559]", "mem3_cmd_data[560]", "mem3_cmd_data[561]", "mem3_cmd_data[562]", "mem3_cmd_data[563]", "mem3_cmd_data[564]",
  "mem3_cmd_data[565]", "mem3_cmd_data[566]", "mem3_cmd_data[567]", "mem3_cmd_data[568]", "mem3_cmd_data[573]", "mem3_cmd_data[574]",
]
reason = "Tag-word payload bits 11 to 56 and check bits 61 and 62 are zero in every tag word, and the top drives them as constants"

# Scan ports keep a delay in the functional mode only so that the flow repairs them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# Shift mode keeps the functional delays, with ample room at 100 MHz
[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "fab*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "mem*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
