# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece. A shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros and a scripted top-level H-tree.

Both levels **pass a whole sign-off run**. Their full RTL is frozen at commit c4e2c64, and every testbench run passes at both levels, with 29 of 30 drawn mutants caught at each level and full line and branch coverage. Slice run 18, slice run 16's eco database (the slice flow from synthesis on an empty build folder) through the patch stage of commit 6ff184a and the trim stage of commit 6db27d3, routes with no violation at 46% starting utilization and 1.35:1 instead of the specification's 53% at 3:2 (which did not route in five attempts), and passes its whole run (`SIGNOFF PASS dcc_slice: 28 passed`): setup +4.6 ps at SS and hold +3.4 ps at FF, no pin over the slew limit, port-register skew 41.5 ps at SS against 50, and a static drop of 0.363% on VSS against 0.4%. The top on run 18's views (top run r17: the grid of commit 5c32973, with M8 straps every 4.2 um and one M7 strap of each rail beside the slices' tap line, and the eco stage of commit 63eeead) passes its whole run (`SIGNOFF PASS dcc: 29 passed`, folder t24): setup +7.4 ps at SS and hold +6.6 ps at FF in both modes, a static drop of 1.37% on VDD and 1.35% on VSS against 1.6% with each slice at its signed-off 37.27 mW, 165.3 mW on the workload, and drc on the 244 of the die's 1,216 windows that the command draws, and on a second draw of 244 (`--seed 2`); the rest were not checked. The project's clock report and flat timing pass at SS and FF. The specification's misses that remain are the slice's starting utilization and aspect, its size (34,658 cells against about 28,000) and its placed timing (-82.8 ps against -50); each stands in `signoff/pending`.

![Top run r17, routed, drawn from its GDS with slice run 18's layout](doc/images/top_routed.png)

![Slice run 18, routed with no violation, drawn from its GDS](doc/images/slice_routed.png)

## Targets

Figures come from the runs named beside them. CI is `make ci` on a clean checkout of commit 512e0ea. Slice run 5 is the slice flow on the RTL of commit 1fb0ee1 ([record](runs/slice_route.rst)), and slice runs 6 and 7 are on the RTL of commits 876ffc6 and ffacb7e ([record](runs/slice_tree.rst)). Slice run 8 is on the RTL of commit a49a3c1, which differs from the current RTL only in a comment. Top run r2 is the top flow of commit 081017e on views written from the tree of slice run 6, and top run r3 the top flow of commit 46c9d41 on views written from the global route of slice run 8 ([record](runs/top_htree.rst)). Slice runs 9 to 12 are on the current RTL with the flow changes of commits cdbd167 to b4a726d ([record](runs/slice_closure.rst)), and top runs r4 and r5 are the top flow of commit dbccde2 on views of slice run 9's placement with run 8's tree in their clock arcs. Slice runs 13 and 14 are on the same netlist with the flow of commits a16d0a6 and 3d4afc0, and run 14n is run 14's route taken through the final stage, GDS and views of commit 579ef48 without the eco stage ([record](runs/slice_clean_route.rst)). Top runs r6 to r8 are the top flow on run 14n's views ([record](runs/top_routed_slice.rst)). The top's runs used views of a slice that was not signed off, and typical-only SRAM models ([record](runs/top_route.rst)), so their figures are estimates. Slice run 16 is the slice flow of commit 93082ed from synthesis on an empty build folder, and run 16p the same with the patch stage of commit 37b5dbb; top runs r9 and r10 are the top flow on the views of runs 16 and 16p, r10 with the hold stage of commit b236392 ([slice record](runs/slice_eco_swaps.rst), [top record](runs/top_hold_sessions.rst)). Slice run 17r is run 16's eco database through the patch stage of commit 6ff184a, and top run r12 the top flow of commit 21245cb from synthesis on its views, with the Liberty read without the clock gate's arc condition, the top patch stage and the H-tree rule at three times the minimum width. Top run r13 is the top flow of commit b7225fa on the same views, from the H-tree stage on r12's placement, with SLVT buffers in the ledger SRAMs' clock chains and the patch stage judging setup at SS; slice runs 17s and 17t, two further patch stages, were withdrawn ([record](runs/patch_rounds.rst)). Slice run 18 is run 17r's patch database through the trim stage of commit 6db27d3, and top run r14 the top flow of commit b7225fa from synthesis on its views; top run r15, on the grid of commit 64ec284, was stopped in detailed routing ([record](runs/slice_trim.rst)). Top runs r16 and r17 are the top flow from the floorplan stage on r14's netlist with two forms of the denser grid, r17's being that of commit 5c32973, and r17 went on through the eco stage of commit 63eeead ([record](runs/top_grid.rst)).

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 667 at `WT_DEPTH` 27 | CI, `signoff run ... --only lock,design,bench,mutants,coverage`, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | CI, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | CI, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice | `make model` and the slice's own assertion in every bench run |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 29 of 30 (one more proved equivalent), control 20 of 20; top 29 of 30, control 19 of 20 (one more proved equivalent) | CI |
| coverage | 90% of lines and branches | 100% and 100% at each level (three exclusions at the top) | CI |
| slice size | about 28,000 cells (limit 56,000) | 34,658 cells at `WT_DEPTH` 27, the lowest depth at the workload's rate | CI (`make slice-synth`) |
| slice timing at SS, 0.63 V, 100 C | WNS no worse than -50 ps placed, no violation signed off | -82.8 ps placed (ideal clock, fabric outputs behind the port buffers); -24.2 ps at global route; -119.2 ps routed, -8.9 ps after the eco swaps, +7.1 ps after the patch, +7.5 ps after the trim; sign-off: setup and hold met at every corner (+4.6 ps setup at SS, +3.4 ps hold at FF) | slice runs 16, 17r and 18, run 18's whole sign-off |
| slice global route | no overflow | 0 after 9 extra iterations at 46% ([map](doc/images/slice_congestion.png)); 15 after 50 iterations at 53% with the tree fixed | slice runs 16 and 13 |
| slice detailed route | no violation | 0 after 27 passes (82 minutes on 12 threads), 0 after the patch's reroute of 130 nets and the trim's of 6; sign-off's routing, drc and lvs pass | slice runs 16, 17r and 18, run 18's whole sign-off |
| top timing | no violation | routed, sign-off: setup and hold met in both modes at every corner (+7.4 ps setup at SS in func after the eco stage's two threshold swaps, +6.6 ps hold at FF) | top run r17, `signoff run signoff/dcc.toml` (whole run, folder t24) |
| tap arrival spread at SS | at most 15 ps | 0.5 ps routed | `make top-clock-report`, top run r17 |
| insertion delay | 595 ps core, 714 ps divided | routed: 585.1 ps core and 539.0 ps divided at SS (slice tree 315.6 ps) | `make top-clock-report`, top run r17 |
| skew per domain | 100 ps | routed: 67.1 ps core and 46.1 ps divided at SS, 47.5 and 27.5 ps at FF | `make top-clock-report`, top run r17 |
| top registers against the slices' | within 20 ps | routed: 14.0 ps at SS and 19.1 ps at FF; ledger SRAM clocks 19.9 ps at SS and 19.6 ps at FF | `make top-clock-report`, top run r17 |
| flat timing at SS and FF, 5% OCV | no violation | routed levels, extracted: met in every mode and corner; setup +7.4 ps (func SS), hold +13.5 ps at SS and +2.0 ps at FF in func and in shift | `make own-flat-timing` on slice run 18's and top run r17's sign-off folders (s18b, t24) |
| hold buffers | under 10% of cell area | 4.87% (slice 4.43%, top 8.53%) | `make own-hold-buffers` on slice run 18 and top run r17 |
| SLVT share | at most 35% of cells | 7.4% (slice 8.6%, top 0.6%) | `make own-slvt` on slice run 18 and top run r17 |
| static IR drop | 1.6% top, 0.4% slice | slice: 0.363% on VSS and 0.353% on VDD at 37.27 mW; top: 1.37% on VDD and 1.35% on VSS at 165.3 mW, with each slice at its own run's 37.27 mW, after the top's grid gained M8 straps every 4.2 um and one strap of each rail beside the tap line (top run r14, on the former grid, read 3.84%) | run 18's and top run r17's whole sign-off |
| scan shift at 100 MHz | every chain, valids low | slice: 8 chains of 1,251 or 1,252, no bit error, valids low, on the placed slice and on routed run 16p with its chains reordered by clock leaf; top: 36 chains (42,705 registers), a 1,316-bit pattern with no bit error, 10 output valids low in every test-mode cycle, every chain at its listed length | CI (`make own-scan-shift-slice`), the same on slice run 16p, `make own-scan-shift-top` on top run r17 with slice run 18 |
| reset from an unknown state | no control output unknown | none unknown at either level | CI (`make own-reset-sim`) |

Three mutants survive the bench, and none of them changes a valid transfer at the ports (CI on commits b4a726d and cb87b3d). In the slice, mutant 13 keeps the odd bank of the read tracker's index SRAM enabled, which only refreshes that bank's output between misses, and the return path captures the output only in the cycle after a real read. Mutant 23 removes `entry_valid` from the fence mark of entry 6, but a free entry never has its held or HBM-write flags set, and the mutants check now proves it equivalent. At the top, mutant 8 raises the register block's command request while the previous reply is still high, but the drain engine drops its reply one core cycle after the request falls, before a new command can be held. Control mutant 100 removes the HOST_THROUGH default that slice 3 gives entry 26 at allocation. Only a write before initialization reads that default, and a core reset has already set it by then, so the change shows only in the `fab_out` payload while `fab_out_valid` is low. Slice control mutant 106 is caught by the write-hit rate check of `+test=workload` (398 writes per 1000 cycles against 333 with the mutant), and slice mutant 7 by the drain over uncorrectable tag words in `+test=secded`. The runs on commit d474900 gave slice 28 of 30 and control 20 of 20, top 29 of 30 and control 19 of 20 with one mutant proved equivalent, and the twelve bench runs took 16.0 s at the slice and 16.3 s at the top. Mutant 7 is caught only while an error decision lands in the same cycle as a write-back transfer, so a change to the bench's timing can let it survive again.

RTL freeze is declared at commit c4e2c64, whose `rtl/` is unchanged since (see the integration notes). The misses that remain are the slice's starting utilization, size and placed timing; no run has called for a change of logic to reach them.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout and Icarus Verilog. `make model` also needs the Debian package `rumur`.

## Test command

```
make ci
```

This runs `signoff run --only lock,design,bench,mutants,coverage` on `signoff/dcc_slice.toml` and `signoff/dcc.toml`, the slice flow through global placement (which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply), the floorplan and scan check, `signoff run --early` on the placed slice, the top's synthesis against the slice's views, `signoff run --early` on the top's netlist, the four-state reset simulation of both levels and the scan shift simulation of the placed slice. A step that does not pass must stand in `signoff/pending`, or the command fails. The function checks of both levels and the flow steps run side by side. It took 15 minutes on commit 512e0ea with an empty HOME, beside two drc runs on the same machine (18 on 64f689b, 18 on fa863a3, beside a top run; 16 on 6348693, 18 on 4fcb769 beside sign-off runs on the same machine, 14 on 39af76e), where it gave `ci: 8 passed, 0 failed` and listed the floorplan check as open (the slice's 46% starting utilization against the specification's 53%); on cb87b3d, before that change, it gave 9 passed in 15 minutes.

`make model` runs the two Murphi models outside CI. `make slice-views` takes the slice to its hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF), and `make top-final top-views` takes the top to its GDS and views. `make signoff` runs the whole sign-off of both levels, slice first, and `make own-checks` runs the project's own checks. Slice run 18 passed a whole run of `signoff run signoff/dcc_slice.toml` (folder s18b), and top run r17 a whole run of `signoff run signoff/dcc.toml` (folder t24); top run r14's whole runs passed every check but ir (folders t20 and t21); earlier runs were judged group by group, and the function group runs in CI. `runs/signoff.csv` is the file that `signoff run --record` wrote on slice run 18 and top run r17. The top's make reads the slice's clock insertion from the files that the slice's views write beside them. `make signoff` has not been run end to end. Slice run 16 was `make slice-views` on an empty build folder up to the eco stage; the patch stage of run 17r ran on its own on run 16's eco database with eight threads, and the trim stage of run 18 on run 17r's patch database, each database taken into the build folder once the stage's sum was written, and `make slice-views` went on from it. Top run r17 was `make` of the top's final database, GDS and views from the floorplan stage on r14's synthesized netlist, in a build folder of its own, and the eco stage and what follows it ran on a copy of that folder with the patch database held; top run r14 was `make` of the same from synthesis on run 18's views. Top run r12 was `make` of the top's final database, GDS and views on those views, from synthesis, and top run r13 the same make after the H-tree and patch stages changed, which went on from the H-tree stage on r12's placement.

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
