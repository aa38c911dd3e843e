# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece. A shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros and a scripted top-level H-tree.

The design is **not signed off**. Both levels have their full RTL, and every testbench run passes at both levels, with 28 of 30 drawn mutants caught in the slice, 29 of 30 at the top, and full line and branch coverage. The slice's current RTL routes globally without overflow (slice run 8), but its detailed route does not converge: after two passes of about an hour each it leaves 20,139 violations, under the mouth of the SRAMs' data channel and in a dense block near the south-west corner. That first layout was taken through fill, GDS, hand-off views and a sign-off run, which fails on the route's shorts, slew and 64 ps of setup. The top (run r3) routes with 47 violations and meets setup at every corner on the slice's views, and misses hold by up to 40 ps and its clock-tree targets. Every open item stands in `signoff/pending`.

![Top run r3, routed, drawn from its GDS with the slices as abstracts](doc/images/top_routed.png)

![Slice run 8 after two detailed-route passes, drawn from its GDS](doc/images/slice_routed.png)

## Targets

Figures come from the runs named beside them. CI is `make ci` on a clean checkout of commit d474900. Slice run 5 is the slice flow on the RTL of commit 1fb0ee1 ([record](runs/slice_route.rst)), and slice runs 6 and 7 are on the RTL of commits 876ffc6 and ffacb7e ([record](runs/slice_tree.rst)). Slice run 8 is on the RTL of commit a49a3c1, which differs from the current RTL only in a comment. Top run r2 is the top flow of commit 081017e on views written from the tree of slice run 6, and top run r3 the top flow of commit 46c9d41 on views written from the global route of slice run 8 ([record](runs/top_htree.rst)). The top's runs used views of a placed slice with an ideal clock and typical-only SRAM models ([record](runs/top_route.rst)), so their figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 667 at `WT_DEPTH` 27 | CI, `signoff run ... --only lock,design,bench,mutants,coverage`, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | CI, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | CI, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice | `make model` and the slice's own assertion in every bench run |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 28 of 30, control 20 of 20; top 29 of 30, control 19 of 20 (one more proved equivalent) | CI |
| coverage | 90% of lines and branches | 100% and 100% at each level (three exclusions at the top) | CI |
| slice size | about 28,000 cells (limit 56,000) | 34,934 cells at `WT_DEPTH` 27, the lowest depth at the workload's rate | CI (`make slice-synth`) |
| slice timing at SS, 0.63 V, 100 C | WNS no worse than -50 ps placed, no violation signed off | -19.5 ps placed (ideal clock); -5.9 ps at global route with hold +10.2 ps (SS) and -2.0 ps (FF); sign-off on the first routed layout: setup -64.2 ps (560 endpoints), output setup -8.6 ps, hold met | CI (`make slice-place`), slice run 8 and its sign-off run |
| slice global route | no overflow | 0 after 17 iterations on the current RTL ([map](doc/images/slice_congestion.png)); 440 on the RTL of ffacb7e | slice runs 8 and 7 |
| slice detailed route | no violation | 20,139 after two passes (40,836 after the first), 747 shorts in sign-off's lvs | slice run 8 |
| top timing | no violation | routed, setup +34.7 ps at SS (met at every corner); hold -26.7 ps (SS) and -27.7 ps (FF) in func, -40.1 ps in shift, on the routed slice views | top run r3, `signoff run signoff/dcc.toml --only slack` with slice run 8's routed views |
| tap arrival spread at SS | at most 15 ps | 21.7 ps routed (0.2 ps after the H-tree), because the router put 60.6 um of the south trunk on M3 | `make top-clock-report`, top run r3 |
| insertion delay | 595 ps core, 714 ps divided | 630.2 ps core (fails), 580.3 ps divided, routed, with the slice tree's mean of 370.7 ps | `make top-clock-report`, top run r3, slice run 8 |
| skew per domain | 100 ps | routed, SS: 74.1 ps core, 43.1 ps divided | `make top-clock-report`, top run r3 |
| top registers against the slices' | within 20 ps | routed: 0.8 ps at SS and 18.8 ps at FF; ledger SRAM clocks 22.5 ps (SS) and 43.9 ps (FF), which fail | `make top-clock-report`, top run r3 |
| flat timing at SS and FF, 5% OCV | no violation | placed levels with both trees, estimated parasitics: SS setup -391.5 ps, hold -360.3 ps; FF setup +37.8 ps, hold -261.2 ps | `make own-flat-timing-placed` |
| hold buffers | under 10% of cell area | 7.89% (slice 8.10% after its tree, top 6.35% after repair) | `make own-hold-buffers` |
| SLVT share | at most 35% of cells | 7.2% | `make own-slvt` |
| static IR drop | 1.6% top, 0.4% slice | slice: see its sign-off run; top: not measured, because the top's sign-off reads the slice GDS from the build folder and its bump list is for the earlier die | slice run 8 sign-off |
| scan shift at 100 MHz | every chain, valids low | slice: 8 chains of 1,174 or 1,175, no bit error, valids low; top: four chains shift with every chain at its listed length | CI (`make own-scan-shift-slice`), `make own-scan-shift-top` on top runs r2 and r3 (42,725 registers) |
| reset from an unknown state | no control output unknown | none unknown at either level | CI (`make own-reset-sim`) |

Four mutants survive the bench, and none of them changes a valid transfer at the ports (CI on commit d474900, which gave the same survivors as the runs on 41fd56c). In the slice, mutant 13 keeps the odd bank of the read tracker's index SRAM enabled, which only refreshes that bank's output between misses, and the return path captures the output only in the cycle after a real read. Mutant 23 removes `entry_valid` from the fence mark of entry 6, but a free entry never has its held or HBM-write flags set. At the top, mutant 8 raises the register block's command request while the previous reply is still high, but the drain engine drops its reply one core cycle after the request falls, before a new command can be held. Control mutant 100 removes the HOST_THROUGH default that slice 3 gives entry 26 at allocation. Only a write before initialization reads that default, and a core reset has already set it by then, so the change shows only in the `fab_out` payload while `fab_out_valid` is low. Slice control mutant 106 is caught by the write-hit rate check of `+test=workload` (398 writes per 1000 cycles against 333 with the mutant), and slice mutant 7 by the drain over uncorrectable tag words in `+test=secded`. Those runs gave slice 28 of 30 and control 20 of 20, top 29 of 30 and control 19 of 20 with one mutant proved equivalent, and the twelve bench runs took 16.0 s at the slice and 16.3 s at the top. Mutant 7 is caught only while an error decision lands in the same cycle as a write-back transfer, so a change to the bench's timing can let it survive again.

RTL freeze is not declared. The slice's current RTL routes globally without overflow, but its detailed route has not converged, and the changes that it needs (keeping cells out from under the data channel's mouth, a lower density in the south-west block) have not been tried, so it is not yet known whether the RTL must change again.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout and Icarus Verilog. `make model` also needs the Debian package `rumur`.

## Test command

```
make ci
```

This runs `signoff run --only lock,design,bench,mutants,coverage` on `signoff/dcc_slice.toml` and `signoff/dcc.toml`, the slice flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), the floorplan and scan check, `signoff run --early` on the placed slice, the top's synthesis against the slice's views, `signoff run --early` on the top's netlist, the four-state reset simulation of both levels and the scan shift simulation of the placed slice. A step that does not pass must stand in `signoff/pending`, or the command fails. It took 69 minutes on a loaded machine (commit d474900), where it gave `ci: 9 passed, 0 failed`.

`make model` runs the two Murphi models outside CI. `make slice-views` takes the slice to its hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF), and `make top-final top-views` takes the top to its GDS and views. `make signoff` runs the whole sign-off of both levels, slice first, and `make own-checks` runs the project's own checks. No full sign-off run has finished yet.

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
| `scripts` | CI steps, the model runner, the floorplan check, the clock tree report and the own checks (`scripts/own`) |
| `verify` | benches and cell models of the reset and scan shift simulations |
