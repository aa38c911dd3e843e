include = "signoff/dcc_slice.limits.toml"
design = "designs/dcc_slice.json"

[vars]
slice_build = "build/dcc_slice"

[files]
synth = "$slice_build/synth.v"
odb = "$slice_build/final.odb"
gds = "$slice_build/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SRAM powers of the specification's Budgets table, which the static drop takes in place of the
# fakeram Liberty figures
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x28 = 1.0

[[mode]]
name = "func"
sdc = ["constraints/dcc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_slice_shift.sdc"]

# Fabric and memory-side budgets leave the top 150 ps for its port buffer, column wire, tap-path OCV and arrival difference
# Every input passes at least 15 ps of the top's buffer, wire or channel register after its mean arrival
[[timing.port]]
name = "fab_*"
input_ns = [0.015, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem_*"
input_ns = [0.015, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slice-to-top, test and scan ports are registered on both sides, so the top takes 600 ps and the slice 370 ps after uncertainty
[[timing.port]]
name = "*"
input_ns = [0.015, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reset synchronizer
# The reset asserts asynchronously at the slice's synchronizer and is released on the second edge.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.reset_out_n"]
modes = ["func"]
reason = "Slice reset synchronizer, two registers on clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the registers for scan registers and stitches eight chains after global placement"

[[allow]]
what = "constant_output"
names = [
  "mem_cmd_data[523]", "mem_cmd_data[524]", "mem_cmd_data[525]", "mem_cmd_data[526]", "mem_cmd_data[527]", "mem_cmd_data[528]",
  "mem_cmd_data[529]", "mem_cmd_data[530]", "mem_cmd_data[531]", "mem_cmd_data[532]", "mem_cmd_data[533]", "mem_cmd_data[534]",
  "mem_cmd_data[535]", "mem_cmd_data[536]", "mem_cmd_data[537]", "mem_cmd_data[538]", "mem_cmd_data[539]", "mem_cmd_data[540]",
  "mem_cmd_data[541]", "mem_cmd_data[542]", "mem_cmd_data[543]", "mem_cmd_data[544]", "mem_cmd_data[545]", "mem_cmd_data[546]",
  "mem_cmd_data[547]", "mem_cmd_data[548]", "mem_cmd_data[549]", "mem_cmd_data[550]", "mem_cmd_data[551]", "mem_cmd_data[552]",
  "mem_cmd_data[553]", "mem_cmd_data[554]", "mem_cmd_data[555]", "mem_cmd_data[556]", "mem_cmd_data[557]", "mem_cmd_data[558]",
  "mem_cmd_data[559]", "mem_cmd_data[560]", "mem_cmd_data[561]", "mem_cmd_data[562]", "mem_cmd_data[563]", "mem_cmd_data[564]",
  "mem_cmd_data[565]", "mem_cmd_data[566]", "mem_cmd_data[567]", "mem_cmd_data[568]", "mem_cmd_data[573]", "mem_cmd_data[574]",
]
reason = "Tag-word payload bits 11 to 56 and check bits 61 and 62 are zero in every tag word"

[[allow]]
what = "unread_input"
names = ["mem_ack_id[0]", "mem_ack_id[1]", "mem_ack_id[2]", "mem_ack_id[3]", "mem_ack_id[4]", "mem_ack_id[5]", "mem_ack_id[7]"]
reason = "Acknowledgments are counted per epoch, so only the epoch bit of their command ID is read"

[[allow]]
what = "unread_input"
names = ["mem_rd_id[6]"]
reason = "Read commands carry epoch 0, so read data is matched on the kind and slot bits"

[[allow]]
what = "unread_input"
names = ["drn_req_addr[0]", "drn_req_addr[1]"]
reason = "A drain request's address bits 1 and 0 equal the slice's own number"

[[allow]]
what = "unread_input"
names = ["ord_fence_region"]
reason = "A fence marks every write answered held that has not yet reached HBM, a superset of the region's writes, so the region is not compared"

[[extra_bench]]
top = "dcc_slice_tb"
files = ["tb/dcc_slice_tb.sv"]
plusargs = ["+test=init_extend", "+test=init_shorten", "+test=init_cut", "+test=reset_short", "+test=reset_long",
            "+test=ack_count", "+test=ledger_reset", "+test=traffic", "+test=uncorrectable"]
