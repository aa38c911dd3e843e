# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition of about 28,000 cells, serve one HBM channel apiece. A shared top of about 15,000 cells holds the dirty-region ledger (256 sets by four ways), the drain engine, per-slice ordering fences and the AXI4-Lite registers. The block uses 18 SRAM macros and a scripted top-level H-tree.

The design is **not signed off**, and no layout exists yet, so there is no layout picture. The ports of both levels, the SRAM, clock-gate, clock-divider, clock-mux and synchronizer wrappers, the SRAM models, the design descriptions and the sign-off configurations are in place. The slice and top RTL, the testbench, the constraints and the flow scripts are incomplete. Every open item stands in `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | not measured | none yet |
| slice requests per 1000 cycles (1:1 hit mix) | at least 666 | not measured | `+test=workload` not written yet |
| ledger updates per 1000 cycles | at least 500 | not measured | `+test=ledger_rate` not written yet |
| east return to west response | at most 6 cycles | not measured | `+test=workload` not written yet |
| ledger query to answer | at most 8 cycles | not measured | none yet |
| insertion delay | 595 ps core, 714 ps divided | not measured | none yet |
| skew per domain | 100 ps | not measured | none yet |
| tap arrival spread at SS | 15 ps | not measured | none yet |
| hold in flat timing at SS and FF, 5% OCV | no violation | not measured | none yet |
| hold buffers | under 10% of cell area | not measured | none yet |
| SLVT share | at most 35% of cells | not measured | none yet |
| static IR drop | 1.6% top, 0.4% slice | not measured | none yet |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform. `make model` also needs the Debian package `rumur`.

## Test command

```
make ci
```

This runs `signoff run --only lock,design,bench` on `signoff/dcc_slice.toml` and `signoff/dcc.toml`, the slice flow through global placement, `signoff run --early` on each level and the floorplan check. A step that does not pass must stand in `signoff/pending`, or the command fails.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common` | encodings package and wrappers for SRAMs, clock gates, the clock divider, the test clock mux and synchronizers |
| `rtl/slice`, `rtl/top` | slice and top RTL |
| `tb`, `model` | testbench, SRAM models and the reference model |
| `constraints` | SDC by mode for each level |
| `flow` | synthesis configuration and Tcl stages |
| `designs`, `signoff` | design descriptions, sign-off configurations, locked limits and open items |
| `doc` | specification, interface and integration notes, design review |
| `runs` | table and records of flow runs |
