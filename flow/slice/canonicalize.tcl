# Slice elaboration

# Map register arrays to flip-flops
# Synthesis would otherwise widen an array that one loop writes in full
# (entry_forwards, entry_host_op) to a single word, so its registers would
# lose their element numbers and the RTL comparison could not pair them.
memory_collect
memory_map

# Keep the ledger operation register
# ledger_op[1], ledger_tag[5] and ledger_is_clear all load clear_load. When
# ledger_op[1] is merged into ledger_tag[5], the RTL comparison pairs it with
# ledger_is_clear and fails ldg_req_op[1]. Kept, it takes ledger_tag[5] in
# instead, which the comparison pairs correctly.
setattr -set keep 1 {dcc_write_tracker*/c:*driver$ledger_op}
