# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece, and a shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, the per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros, and a scripted H-tree on M7 and M6 carries the core clock from the strip between the second and third slices to one tap in each slice.

![Release run 1.0: the whole die, and the east part of the strip with the M7 and M8 straps](doc/images/top_layout.png)

The picture is drawn by `flow/top/layout_picture.py` from the top's GDS of release run 1.0, and is the same picture, byte for byte, as the one drawn from top run r17's GDS. The GDS carries no net names, so the H-tree and the straps are the GDS shapes that the DEF's wires of those nets touch, and each SRAM outline is the size given in its abstract.

## Results

The figures are those of release run 1.0, which is `make signoff` and `make release` on a clean checkout of commit d75db13 ([record](runs/release_1_0.rst)). It rebuilt slice run 18 and top run r19 figure for figure, and each row names the run that a figure was first measured on. CI is `make ci` on a clean checkout of commit 535f572. The [runs index](runs/index.rst) gives the commit and flow of every run. A figure marked *estimate* rests on the fakeram SRAM abstracts and their typical-only Liberty, which every figure of SRAM timing or power uses. The slice's placed timing with an ideal clock (-82.8 ps on slice run 16) is a run figure in the runs index, and the specification's timing requirement is the routed sign-off. The outline misses its targets and is listed with the open items under Sign-off.

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 667 at `WT_DEPTH` 27 | CI, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | CI, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | CI, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice | `make model` and the slice's own assertion in every bench run |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 29 of 30 (one more proved equivalent), control 20 of 20; top 29 of 30, control 19 of 20 (one more proved equivalent) | CI |
| coverage | 90% of lines and branches | 100% and 100% at each level (three exclusions at the top) | CI |
| slice size | about 28,000 cells, the plan's estimate (limit 56,000); 34,658 as derived in the specification | 34,658 cells at synthesis at `WT_DEPTH` 27, the lowest depth at the workload's rate (34,654 standard cells and 4 SRAMs); 45,133 cells placed | CI (`make slice-synth`), slice run 18 |
| slice timing at SS, 0.63 V, 100 C | no violation signed off | setup and hold met at every corner: +4.6 ps setup at SS, +3.4 ps hold at FF (estimate) | slice run 18, release run 1.0 |
| slice global route | no overflow | 0 after 9 extra iterations at 46% ([map](doc/images/slice_congestion.png)) | slice run 16 |
| slice detailed route | no violation | 0 violations; sign-off's routing, drc and lvs pass | slice run 18, release run 1.0 |
| top timing | no violation | setup and hold met in both modes at every corner: +14.6 ps setup at SS in func, +12.0 ps hold at FF (estimate) | top run r19, release run 1.0 |
| tap arrival spread at SS | at most 15 ps | 0.3 ps routed | `make top-clock-report`, top run r19, release run 1.0 |
| insertion delay | 595 ps core, 714 ps divided | 558.1 ps core and 520.8 ps divided at SS, slice tree 315.6 ps (estimate) | `make top-clock-report`, top run r19, release run 1.0 |
| skew per domain | 100 ps | 40.5 ps core and 51.0 ps divided at SS, 36.1 and 28.5 ps at FF (estimate) | `make top-clock-report`, top run r19, release run 1.0 |
| top registers against the slices' | within 20 ps | 0.2 ps at SS and 2.1 ps at FF; ledger SRAM clocks 2.3 ps at SS and 2.0 ps at FF (estimate) | `make top-clock-report`, top run r19, release run 1.0 |
| flat timing at SS and FF, 5% OCV | no violation | met in every mode and corner: setup +8.3 ps (func, SS), hold +6.7 ps at SS and +1.5 ps at FF in func, +6.3 and +1.4 ps in shift (estimate) | `make own-flat-timing`, release run 1.0 |
| hold buffers | under 10% of cell area | 4.73% (slice 4.43%, top 7.23%) | `make own-hold-buffers`, release run 1.0 |
| SLVT share | at most 35% of cells | 7.5% (slice 8.6%, top 0.8%) | `make own-slvt`, release run 1.0 |
| static IR drop | 1.6% top, 0.4% slice | slice 0.363% on VSS and 0.353% on VDD at 37.27 mW; top 1.368% on VDD and 1.355% on VSS at 165.6 mW, each slice at its own run's 37.27 mW (estimate) | release run 1.0 |
| scan shift at 100 MHz | every chain, valids low | slice: 8 chains of 1,251 or 1,252, no bit error, valids low; top: 36 chains (42,705 registers), a 1,316-bit pattern with no bit error, 10 output valids low in every test-mode cycle | CI (`make own-scan-shift-slice`) and slice run 16p with its chains reordered by clock leaf; `make own-scan-shift` in release run 1.0 |
| reset from an unknown state | no control output unknown | none unknown at either level | CI (`make own-reset-sim`) |

## Sign-off

Release run 1.0 ([record](runs/release_1_0.rst), [release notes](doc/release_notes.rst)) ran `make signoff` on a clean checkout of commit d75db13 with an empty build folder, at pinned thread counts, from 23:24 to 03:57 UTC, and ended with exit status 0. It rebuilt slice run 18 and top run r19 through every stage, figure for figure, and ran both whole sign-off runs, the clock report and the own checks. `make release` then ran `signoff run --release` at each level. Every check passes at both levels but the die-area goals, which are listed in `signoff/pending`, and the top's levels check, which follows the slice's verdict:

| run | verdict |
|---|---|
| slice sign-off | `SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals` |
| top sign-off | `SIGNOFF OPEN dcc (not signed off): 27 passed; open: levels, goals` |
| slice `--release` | `SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals` |
| top `--release` | `SIGNOFF FAIL dcc (not signed off): 28 passed; failed: levels, goals` |

**The design is not signed off:** the release runs fail on the open items below. The project's clock report and its flat timing, hold-buffer, SLVT, utilization, bump, reset and scan shift checks pass on release run 1.0. The RTL is frozen at commit c4e2c64.

The items below are open. The first three stand in `signoff/pending`.

| open item | figure | cause |
|---|---|---|
| slice outline | 21,123 um2 (167.886 by 125.820 um, slice run 18, release run 1.0) against the locked 18,470 um2 | The slice is sized at 46% starting utilization. At 53% (slice runs 19 and 20, 147.906 by 124.200 um, 18,370 um2) global route had no overflow, but detailed route stopped at 4 markers (slice run 19) and at 2 (slice run 20, short circuits on M3 between the read tracker's packed slot clock nets and the power grid's via-stack pads), and in slice run 20 after the patch stage setup was 28.3 ps and hold 26.8 ps short ([record](runs/slice_outline.rst)). No third attempt is made. |
| block outline | 119,842 um2 (top runs r14 to r19, release run 1.0) against the locked 107,500 um2 | The die holds four slices of the 46% outline; with the 53% slice the top floorplan gives 106,002 um2. |
| floorplan check | 46% starting utilization at 1.35:1 against the specification's 53% at 3:2 | The check fails on the same outline (its utilization and aspect settings and the die shape), and `make ci` lists it as open. |
| drc coverage | slice: 45 of 221 windows; top: 244 of 1,216 windows (each also in a second draw on slice run 18 and top run r17) | The command checks only the windows that it draws, and which windows two draws share was not read. |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout and Icarus Verilog. `make model` also needs the Debian package `rumur`.

## Test command

You run the project's tests with:

```
make ci
```

This runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the slice flow through global placement, the floorplan and scan check, `signoff run --early` on the placed slice and on the top's netlist synthesized against the slice's views, the four-state reset simulation of both levels and the scan shift simulation of the placed slice. The placement stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply. The function checks and the flow steps run side by side. A step that does not pass must stand in `signoff/pending`, or the command fails. On commit 535f572 with an empty HOME it gave `ci: 8 passed, 0 failed` in 15 minutes and listed the floorplan check as open; the commits after it change documents only.

## Make targets

| target | what it does |
|---|---|
| `make ci` | the test command above |
| `make bench` | sign-off's bench on the RTL of both levels |
| `make model` | the two Murphi models, outside CI |
| `make slice-views` | the slice flow up to its hand-off views: GDS, LEF, Liberty for each corner, netlist and SPEF |
| `make top-final top-views` | the top flow up to its GDS and views, on the slice's views |
| `make views` | copies both levels' hand-off views from their final databases into `build/views`, writes the constraints of each mode and reads them back, with no flow stage run again |
| `make signoff` | builds both levels, slice first, runs the whole sign-off of each with `--record`, then the top's clock report and the own checks, and fails if any step failed |
| `make release` | runs `signoff run --release` at both levels side by side on what `make signoff` built, and fails while any item is open |
| `make own-checks` | the project's own checks: reset and scan shift simulation, SLVT share, hold buffers, utilization, IR bumps and flat timing |
| `make top-clock-report` | judges the routed top's clock tree at SS and FF |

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
