# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece. A shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros and a scripted top-level H-tree.

The design is **not signed off**. Both levels have their full RTL, frozen at commit c4e2c64, and every testbench run passes at both levels, with 29 of 30 drawn mutants caught at each level and full line and branch coverage. The slice's detailed route does not converge at the plan's 53% starting utilization: three attempts (slice runs 6, 8 and 10, each after a different fix) missed, the best leaving 14,735 violations after three passes, and the global route's usage is high over the whole logic area. Slice run 12, the current flow but for a scan reorder that is now off, was routed for two passes (16,911 violations) and taken through fill, GDS, hand-off views and a sign-off run. Its synthesis now passes the rtl check but for what the reorder broke, which also fails equiv and gatesim on that layout. The top (run r5) routes without a router violation, meets setup with slice run 12's routed views and its own clock-tree targets on slice run 8's tree, and misses hold by up to 28 ps. Every open item stands in `signoff/pending`.

![Top run r5, routed, drawn from its GDS with slice run 12's layout](doc/images/top_routed.png)

![Slice run 12 after two detailed-route passes, drawn from its GDS](doc/images/slice_routed.png)

## Targets

Figures come from the runs named beside them. CI is `make ci` on a clean checkout of commit cb87b3d. Slice run 5 is the slice flow on the RTL of commit 1fb0ee1 ([record](runs/slice_route.rst)), and slice runs 6 and 7 are on the RTL of commits 876ffc6 and ffacb7e ([record](runs/slice_tree.rst)). Slice run 8 is on the RTL of commit a49a3c1, which differs from the current RTL only in a comment. Top run r2 is the top flow of commit 081017e on views written from the tree of slice run 6, and top run r3 the top flow of commit 46c9d41 on views written from the global route of slice run 8 ([record](runs/top_htree.rst)). Slice runs 9 to 12 are on the current RTL with the flow changes of commits cdbd167 to b4a726d ([record](runs/slice_closure.rst)), and top runs r4 and r5 are the top flow of commit dbccde2 on views of slice run 9's placement with run 8's tree in their clock arcs. The top's runs used views of a slice that was not signed off, and typical-only SRAM models ([record](runs/top_route.rst)), so their figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 667 at `WT_DEPTH` 27 | CI, `signoff run ... --only lock,design,bench,mutants,coverage`, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | CI, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | CI, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice | `make model` and the slice's own assertion in every bench run |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 29 of 30 (one more proved equivalent), control 20 of 20; top 29 of 30, control 19 of 20 (one more proved equivalent) | CI |
| coverage | 90% of lines and branches | 100% and 100% at each level (three exclusions at the top) | CI |
| slice size | about 28,000 cells (limit 56,000) | 34,658 cells at `WT_DEPTH` 27, the lowest depth at the workload's rate | CI (`make slice-synth`) |
| slice timing at SS, 0.63 V, 100 C | WNS no worse than -50 ps placed, no violation signed off | -22.5 ps placed (ideal clock); -150.3 ps at global route (ten endpoints behind one buffer); sign-off on the two-pass layout without the eco stage: setup -218.9 ps (326 endpoints), output setup -24.6 ps, hold -10.8 ps at FF | CI (`make slice-place`), slice run 12 and its sign-off run |
| slice global route | no overflow | 0 after 40 iterations ([map](doc/images/slice_congestion.png)); 0 after 17 on slice run 8; 440 on the RTL of ffacb7e | slice runs 12, 8 and 7 |
| slice detailed route | no violation | missed after three attempts: 14,735 after three passes (40,056 and 15,217 before), stalled; 16,911 after two passes and 701 shorts in sign-off's lvs on slice run 12 | slice runs 10 and 12 |
| top timing | no violation | routed, setup +39.1 ps at SS; hold -28.4 ps at FF (slices' `mem_rd_data` pins), -11.5 ps at TT and -11.6 ps in shift at SS, on slice run 12's routed views | top run r5, `signoff run signoff/dcc.toml --only timing` with slice run 12's views |
| tap arrival spread at SS | at most 15 ps | 0.0 ps routed (r3: 21.7 ps, with 60.6 um of the south trunk on M3) | `make top-clock-report`, top run r5 |
| insertion delay | 595 ps core, 714 ps divided | routed: 574.5 ps core and 572.3 ps divided with slice run 8's tree (370.7 ps); 596.6 ps core (fails) with slice run 12's (404.2 ps) | `make top-clock-report`, top run r5 |
| skew per domain | 100 ps | routed, SS: 42.7 ps core, 42.1 ps divided (64.7 ps core with slice run 12's tree) | `make top-clock-report`, top run r5 |
| top registers against the slices' | within 20 ps | routed: 0.2 ps at SS and 8.8 ps at FF, ledger SRAM clocks 1.4 and 2.3 ps, on slice run 8's tree; 42.7 and 42.6 ps (fail) with slice run 12's | `make top-clock-report`, top run r5 |
| flat timing at SS and FF, 5% OCV | no violation | placed levels with both trees, estimated parasitics: SS setup -391.5 ps, hold -360.3 ps; FF setup +37.8 ps, hold -261.2 ps | `make own-flat-timing-placed` |
| hold buffers | under 10% of cell area | 7.89% (slice 8.10% after its tree, top 6.35% after repair) | `make own-hold-buffers` |
| SLVT share | at most 35% of cells | 7.2% | `make own-slvt` |
| static IR drop | 1.6% top, 0.4% slice | slice: 2.83% (VDD) on run 8 before the grid's rework; not measured by sign-off on run 12, whose netlist fails the workload (OpenROAD's own analysis of run 10's placement: 1.09% VDD, 1.00% VSS); top: not measured | slice run 8 sign-off, commit b4a726d |
| scan shift at 100 MHz | every chain, valids low | slice: 8 chains of 1,251 or 1,252, no bit error, valids low; top: four chains shift with every chain at its listed length | CI (`make own-scan-shift-slice`), `make own-scan-shift-top` on top runs r2 and r3 (42,725 registers) |
| reset from an unknown state | no control output unknown | none unknown at either level | CI (`make own-reset-sim`) |

Three mutants survive the bench, and none of them changes a valid transfer at the ports (CI on commits b4a726d and cb87b3d). In the slice, mutant 13 keeps the odd bank of the read tracker's index SRAM enabled, which only refreshes that bank's output between misses, and the return path captures the output only in the cycle after a real read. Mutant 23 removes `entry_valid` from the fence mark of entry 6, but a free entry never has its held or HBM-write flags set, and the mutants check now proves it equivalent. At the top, mutant 8 raises the register block's command request while the previous reply is still high, but the drain engine drops its reply one core cycle after the request falls, before a new command can be held. Control mutant 100 removes the HOST_THROUGH default that slice 3 gives entry 26 at allocation. Only a write before initialization reads that default, and a core reset has already set it by then, so the change shows only in the `fab_out` payload while `fab_out_valid` is low. Slice control mutant 106 is caught by the write-hit rate check of `+test=workload` (398 writes per 1000 cycles against 333 with the mutant), and slice mutant 7 by the drain over uncorrectable tag words in `+test=secded`. The runs on commit d474900 gave slice 28 of 30 and control 20 of 20, top 29 of 30 and control 19 of 20 with one mutant proved equivalent, and the twelve bench runs took 16.0 s at the slice and 16.3 s at the top. Mutant 7 is caught only while an error decision lands in the same cycle as a write-back transfer, so a change to the bench's timing can let it survive again.

RTL freeze is declared at commit c4e2c64, whose `rtl/` is unchanged since (see the integration notes). The misses that remain are the slice's detailed route, its static drop and the top's hold, and no run has called for a change of logic to reach them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout and Icarus Verilog. `make model` also needs the Debian package `rumur`.

## Test command

```
make ci
```

This runs `signoff run --only lock,design,bench,mutants,coverage` on `signoff/dcc_slice.toml` and `signoff/dcc.toml`, the slice flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), the floorplan and scan check, `signoff run --early` on the placed slice, the top's synthesis against the slice's views, `signoff run --early` on the top's netlist, the four-state reset simulation of both levels and the scan shift simulation of the placed slice. A step that does not pass must stand in `signoff/pending`, or the command fails. The function checks of both levels and the flow steps run side by side. It took 15 minutes on commit cb87b3d (69 minutes one step after the other on d474900), where it gave `ci: 9 passed, 0 failed`.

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
