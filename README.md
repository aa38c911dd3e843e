# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece, and a shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, the per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros, and a scripted H-tree on M7 and M6 carries the core clock from the strip between the second and third slices to one tap in each slice.

![Release run 1.3 (top run r23): the whole die, and the east part of the strip with the M7 and M8 straps](doc/images/top_layout.png)

The picture is drawn by `flow/top/layout_picture.py` from the top's GDS of top run r23 (`klayout -zz -rd gds=build/dcc/final.gds -rd lyp=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp -rd out=doc/images/top_layout.png -r flow/top/layout_picture.py`). The GDS carries no net names, so the H-tree and the straps are the GDS shapes that the DEF's wires of those nets touch, and each SRAM outline is the size given in its abstract.

## Results

The RTL is frozen at commit b200bba, which mends four faults of the release 1.0 RTL (commit c4e2c64) at the block's and the slice's ports ([record](runs/release_1_1.rst)). Its layout is slice run 24 and top run r23 (release run 1.3, [record](runs/release_1_3.rst)), built by the flow of commits 719b6a6 (slice) and a39458e (top); `make signoff` on commit ff7ebc0 in an empty build folder (signoff run m2) built both levels again from synthesis with every figure the same. The figures below are theirs unless a row names another run. CI is `make ci` on a clean checkout of commit ff7ebc0, with an empty HOME on this machine (`ci: 8 passed, 0 failed`); the commits after ff7ebc0 change documents only. The [runs index](runs/index.rst) gives the commit and flow of every run. A figure marked *estimate* rests on the fakeram SRAM abstracts and their typical-only Liberty, which every figure of SRAM timing or power uses. The slice's placed timing with an ideal clock is a run figure in the runs index, and the specification's timing requirement is the routed sign-off. The targets that are missed are listed with the open items under Sign-off.

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 667 at `WT_DEPTH` 27 | CI, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | CI, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | CI, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice at the top; 8 cycles in the slice bench, with answers dropped by a reset | `make model`, the slice's own assertion in every bench run, CI (`dcc_slice_tb`) |
| unacknowledged writes of one epoch | at most 130 (interface, Memory-side link) | 129 | CI (`dcc_slice_tb`, `+test=ack_count`) |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 29 of 30 (the fence-mark mutant of entry 6 proved equivalent in this draw), control 19 of 20; top 30 of 30, control 19 of 20 (one more proved equivalent) | CI on ff7ebc0, release run 1.3 |
| coverage | 90% of lines and branches | 100% and 100% at each level (three exclusions at the top) | CI |
| slice size | about 28,000 cells, the plan's estimate (limit 56,000) | 34,347 cells at synthesis at `WT_DEPTH` 27 (34,343 standard cells and 4 SRAMs) | CI (`make slice-synth`), slice run 24 |
| slice timing at SS, 0.63 V, 100 C | no violation signed off | setup +0.1 ps at SS (from `mem_cmd_ready` through the trim's delay cell to `u_memory_issue.cmd_index[16]`), output setup +11.7 ps; hold +6.1 ps at FF, met in both modes at every corner; slew at most 314.4 ps at SS and 313.3 ps at FF against 320 ps (estimate) | slice run 24 sign-off |
| slice clocks | port skew 50 ps, clock slew 60 ps at TT | port skew 37.1 ps at SS, 32.0 ps at TT and 28.5 ps at FF; clock slew 46.3 ps at TT | slice run 24 sign-off |
| slice global route | no overflow | 0 at 46% | slice runs 23 and 24 (one global route) |
| slice detailed route | no violation | 0 after 22 passes (slice run 23's route stage), after the patch stage's route and after slice run 24's trim; sign-off's routing, drc and lvs pass | slice run 24 |
| top timing | no violation | setup and hold met in both modes at every corner: +42.6 ps setup at SS in func, output setup +130.6 ps, +12.0 ps hold at FF; clock slew 30.1 ps at TT (estimate) | top run r23 sign-off and `--release` run |
| tap arrival spread at SS | at most 15 ps | 0.4 ps routed | `make top-clock-report`, top run r23 |
| insertion delay | 595 ps core, 714 ps divided | 557.1 ps core at SS at the latest slice register (357.7 ps at FF); 525.3 ps divided (estimate) | `make top-clock-report`, top run r23 |
| skew per domain | 100 ps | core 57.8 ps at SS and 45.3 ps at FF over every sink, the slices' registers included; divided 56.3 ps and 31.4 ps (estimate) | `make top-clock-report`, top run r23 |
| top registers against the slices' | within 20 ps | 5.7 ps at SS and 8.3 ps at FF; ledger SRAM clocks 17.6 ps at SS and 11.8 ps at FF (estimate) | `make top-clock-report`, top run r23 |
| flat timing at SS and FF, 5% OCV | no violation | setup +7.7 ps at SS (func); hold +6.1 ps at FF and +11.5 ps at SS, in func and shift (estimate) | `make own-flat-timing`, release run 1.3 |
| hold buffers | under 10% of cell area | 3.73% (slice 3.30%, top 7.30%) | `make own-hold-buffers`, release run 1.3 |
| SLVT share | at most 35% of cells | 7.4% (slice 8.4%, top 1.5%) | `make own-slvt`, release run 1.3 |
| static IR drop | 1.6% top, 0.4% slice | at the specification's SRAM powers: slice 0.334% on VDD and 0.328% on VSS at 46.28 mW, of which 19.40 mW in its SRAMs; top 1.698% on VDD and 1.696% on VSS, each slice at 46.28 mW, not met (estimate) | slice run 24 and top run r23 sign-off |
| scan shift at 100 MHz | every chain, valids low | slice: 8 chains (10,013 registers), no bit error, 5 output valids low; top: 36 chains (42,701 registers), a 1,316-bit pattern with no bit error, 10 output valids low in every test-mode cycle | CI (`make own-scan-shift-slice`); `make own-scan-shift` in release run 1.3 |
| reset from an unknown state | no control output unknown | none unknown at either level | CI (`make own-reset-sim`) |
| ports in and after a core reset | every ready and valid low during the reset, nothing from before it after it | met for resets of 1 to 5 cycles, long resets and resets taken with the clock stopped | CI (`+test=reset_core`, `dcc_slice_tb`) |

## Sign-off

Release run 1.3 ([record](runs/release_1_3.rst)) is slice run 24 and top run r23 (RTL of b200bba). Its verdicts below are those of signoff run m2: `make signoff` on commit ff7ebc0 in an empty build folder, from 18:51 UTC on 2026-12-27, which built both levels from synthesis at the pinned thread counts and ran every step that it names, and `make release` on what it built, started at 22:34 beside the top's sign-off. The first build of release run 1.3 (`make signoff` on 719b6a6, the top again from its patch stage on a39458e, its top sign-off and release runs started by hand with the same commands) gave the same verdicts and figures; the record gives both.

| run | verdict |
|---|---|
| slice sign-off | `SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals` (21:38 to 22:25 UTC, four jobs, beside the top's flow) |
| top sign-off | `SIGNOFF OPEN dcc (not signed off): 26 passed; open: ir, levels, goals` (22:25 to 23:40 UTC, four jobs) |
| clock report | PASS at SS and FF (core insertion 557.1 ps, core skew 57.8 ps at SS) |
| own checks | every check passes (ended at 00:18 UTC on 2026-12-28): reset and scan shift simulation, SLVT share, hold buffers, utilization, IR bumps, and flat timing in both modes at SS and FF |
| slice `--release` | `SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals` (22:34 to 23:07 UTC, six jobs) |
| top `--release` | `SIGNOFF FAIL dcc (not signed off): 27 passed; failed: ir, levels, goals` (22:34 to 23:29 UTC, six jobs) |

**The design is not signed off.** Every item that is missed stands in `signoff/pending` with its figure and cause, and in the table below. Release run 1.0 ([record](runs/release_1_0.rst), [release notes](doc/release_notes.rst)) remains the last release; its layout is of the RTL before the mends, whose faults it keeps.

| open item | figure | cause |
|---|---|---|
| top static IR drop | 1.698% on VDD and 1.696% on VSS against 1.6% (top runs r22 and r23, estimate; 1.686% and 1.683% in top run r21) | Each slice counts with its run's 46.28 mW, of which 19.40 mW are its SRAMs at the specification's powers (37.27 mW and 1.368% in release run 1.0 with the SRAMs' Liberty figures); the top's grid was not widened for it. |
| slice outline | 21,080 um2 (168.264 by 125.280 um, slice runs 21 to 24; 21,123 um2 in release run 1.0) against the locked 18,470 um2 | The slice is sized at 46% starting utilization. At 53% (slice runs 19 and 20, 147.906 by 124.200 um, 18,370 um2) global route had no overflow, but detailed route stopped at 4 markers (slice run 19) and at 2 (slice run 20, short circuits on M3 between the read tracker's packed slot clock nets and the power grid's via-stack pads), and in slice run 20 after the patch stage setup was 28.3 ps and hold 26.8 ps short ([record](runs/slice_outline.rst)). No third attempt is made. |
| block outline | 119,677 um2 (188.136 by 636.120 um, top runs r20 to r23) against the locked 107,500 um2 | The die holds four slices of the 46% outline; with the 53% slice the top floorplan gives 106,002 um2. |
| floorplan check | utilization setting 0.46 against 0.53, aspect setting 1.35 against 1.5, die shape 1.343:1 against 3:2, placed utilization 49.2% against at least 51% (slice runs 21, 23 and 24, and CI) | Each item has its own row in `signoff/pending`, which waives that item alone, and `make ci` lists the step as open; any other failing item fails CI. All four follow from the 46% outline. |
| drc coverage | slice: 45 of 221 windows (slice run 24); top: 244 of 1,216 windows (top run r23) | The command checks only the windows that it draws, and which windows two draws share was not read. |
| slice setup margin | +0.1 ps at SS from `mem_cmd_ready` to `u_memory_issue.cmd_index[16]` (slice run 24 sign-off) | Met, with no margin left for a later change of that path. The trim's delay cell in front of the register, which mends flat hold there, left 10.4 ps of setup in the stage's own timing (39.1 ps before the cell), and sign-off reads 0.1 ps; the difference between the two timers on this path was not traced. |
| slice views at the inputs | the top, timing each slice by its Liberty view, read hold at the slices' input pins about 25 ps better than flat timing (23.1 against -2.3 ps behind `mem_cmd_ready`, first layout of top run r23) | The top's patch stage allows 20 ps more hold margin at the slices' input pins for it (commit a39458e), and flat timing then passes. Which part of the view's arcs gives the difference was not traced, and the block's own Liberty views, written from the top with the slices' views inside, may read hold at the block's memory and fabric inputs better than flat timing in the same way; this was not measured. Keep the interface's minimum input delays. |
| bench and mutants | the weaknesses listed in the [record](runs/release_1_1.rst) | Power-up is judged from its second edge; shared command IDs are reported, not failed; a reset pulse that covers no edge was not run; the register block's command request from a random start was not checked. The slice's fence-mark mutant of entry 6 is proved equivalent in some draws (29 of 30: slice run 24's sign-off, signoff run m2, CI on ff7ebc0, 020b207 and 1e517d1) and counted as surviving in others (28 of 30: slice run 23's sign-off, CI on f49d15b and cfa0162). |

The mends of the slice's clock tree and closure stages are in the tree stage, the patch stage's leaf split and the trim stage (commits f49d15b, da0348f, 6ad8969 and 719b6a6), and in the top's patch stage (commit a39458e). No script or patch of an earlier ECO or metal change was taken out of the flow for this layout: the patch stage's SRAM clock delays (commit 89350e5) still run in it and added no buffer to slice runs 23 and 24.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout and Icarus Verilog. `make model` also needs the Debian package `rumur`.

## Test command

You run the project's tests with:

```
make ci
```

This runs `signoff run --only lock,design,bench,mutants,coverage` on both levels (the slice's also runs the slice-level bench `tb/dcc_slice_tb.sv` under coverage and mutants), the slice flow through global placement, the floorplan and scan check, `signoff run --early` on the placed slice and on the top's netlist synthesized against the slice's views, the four-state reset simulation of both levels and the scan shift simulation of the placed slice. The placement stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply. The function checks and the flow steps run side by side. A step that does not pass must stand in `signoff/pending`, or the command fails; the floorplan and scan check judges item by item, and only the items that have a row of their own (`floorplan-check/ITEM`) may fail. On commit ff7ebc0 with an empty HOME on this machine it gave `ci: 8 passed, 0 failed` in 15 minutes, beside the slice flow's first stages, and listed the floorplan check as open with its four items.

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
