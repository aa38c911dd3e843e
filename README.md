# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece. A shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros and a scripted top-level H-tree.

The design is **not signed off**. Both levels have their full RTL and pass every testbench run. The slice is placed and the top is placed on slice views with its H-tree. Neither level is routed, so there is no GDS, and every open item stands in `signoff/pending`.

![Top placed with the H-tree, on slice views](doc/images/top_placed.png)

## Targets

Figures come from the runs named beside them. Figures at the top rest on slice views from a placed slice with an ideal clock and on typical-only SRAM models, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 666 at `WT_DEPTH` 26 (used) and 28, 667 at 32 | `signoff run signoff/dcc.toml --only lock,design,bench`, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | same run, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | same run, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice | ledger pipeline model (`make model`) and the slice's own assertion in every bench run |
| slice size | about 28,000 cells (limit 56,000) | 30,249 cells at `WT_DEPTH` 26, the lowest depth at the workload's rate | `make slice-synth` |
| core clock at SS, 0.63 V, 100 C | 1.0 GHz | slice placed at 55.3%: WNS -75.9 ps, TNS -6.3 ns, hold -9.3 ps (ideal clock) | `make slice-place` in CI (36 min in all on a clean checkout) |
| top timing after the H-tree | no violation | setup -79 ps, hold -79 ps (estimate) | `make top-htree` ([record](runs/top_htree.rst)) |
| tap arrival spread at SS | at most 15 ps | 0.1 ps (estimate) | `make top-htree` |
| insertion delay | 595 ps core, 714 ps divided | port to tap 196 ps, slices' registers 597 ps, AXI4-Lite registers 689 ps (estimates, slice tree assumed 400 ps) | `make top-htree` |
| skew per domain | 100 ps | not measured | none yet |
| hold in flat timing at SS and FF, 5% OCV | no violation | not measured | none yet |
| hold buffers | under 10% of cell area | not measured | none yet |
| SLVT share | at most 35% of cells | not measured | none yet |
| static IR drop | 1.6% top, 0.4% slice | not measured | none yet |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 21 of 30, top 24 of 30; the control draws pass | `signoff run ... --only lock,design,bench,mutants` in CI |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform. `make model` also needs the Debian package `rumur`.

## Test command

```
make ci
```

This runs `signoff run --only lock,design,bench,mutants` on `signoff/dcc_slice.toml` and `signoff/dcc.toml`, the slice flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), the floorplan and scan check, `signoff run --early` on the placed slice, the top's synthesis against the slice's views, and `signoff run --early` on the top's netlist. A step that does not pass must stand in `signoff/pending`, or the command fails.

`make model` runs the two Murphi models outside CI. `make slice-groute`, `make top-place` and `make top-htree` take the levels further.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common` | encodings package and wrappers for SRAMs, clock gates, the clock divider, the test clock mux and synchronizers |
| `rtl/slice`, `rtl/top` | slice and top RTL |
| `tb`, `model` | testbench, SRAM models, reference model and the Murphi models |
| `constraints` | SDC by mode for each level |
| `flow` | synthesis configuration and Tcl stages of each level |
| `designs`, `signoff` | design descriptions, sign-off configurations, locked limits and open items |
| `doc` | specification, interface, integration notes, design review and protocol models |
| `runs` | table and records of flow runs |
| `scripts` | CI steps, the model runner and the floorplan check |
