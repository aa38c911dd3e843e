# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece, and a shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, the per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros, and a scripted H-tree on M7 and M6 carries the core clock from the strip between the second and third slices to one tap in each slice.

![Release run 1.0: the whole die, and the east part of the strip with the M7 and M8 straps](doc/images/top_layout.png)

The picture is drawn by `flow/top/layout_picture.py` from the top's GDS of release run 1.0, and is the same picture, byte for byte, as the one drawn from top run r17's GDS. The GDS carries no net names, so the H-tree and the straps are the GDS shapes that the DEF's wires of those nets touch, and each SRAM outline is the size given in its abstract.

## Results

The RTL is frozen at commit b200bba, which mends four faults of the release 1.0 RTL (commit c4e2c64) at the block's and the slice's ports ([record](runs/release_1_1.rst)). Its layout is slice run 22 and top run r21, built by `make signoff` on commit 89350e5 (release run 1.1), and the figures below are theirs unless a row names another run. CI is `make ci` on a clean checkout of commit 89350e5. The [runs index](runs/index.rst) gives the commit and flow of every run. A figure marked *estimate* rests on the fakeram SRAM abstracts and their typical-only Liberty, which every figure of SRAM timing or power uses. The slice's placed timing with an ideal clock is a run figure in the runs index, and the specification's timing requirement is the routed sign-off. The targets that are missed are listed with the open items under Sign-off.

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 667 at `WT_DEPTH` 27 | CI, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | CI, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | CI, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice at the top; 8 cycles in the slice bench, with answers dropped by a reset | `make model`, the slice's own assertion in every bench run, CI (`dcc_slice_tb`) |
| unacknowledged writes of one epoch | at most 130 (interface, Memory-side link) | 129 | CI (`dcc_slice_tb`, `+test=ack_count`) |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 28 of 30, control 19 of 20; top 30 of 30, control 19 of 20 (one more proved equivalent) | CI on 89350e5 |
| coverage | 90% of lines and branches | 100% and 100% at each level (three exclusions at the top) | CI |
| slice size | about 28,000 cells, the plan's estimate (limit 56,000) | 34,347 cells at synthesis at `WT_DEPTH` 27 (34,343 standard cells and 4 SRAMs) | CI (`make slice-synth`), slice run 22 |
| slice timing at SS, 0.63 V, 100 C | no violation signed off | setup -0.13 ps at SS (one endpoint, `mem_cmd_ready` to a memory-side data select) and output setup -0.77 ps (`mem_cmd_data[272]`), not met; hold +5.1 ps at FF, met at every corner (estimate) | slice run 22 sign-off |
| slice clocks | port skew 50 ps, clock slew 60 ps at TT | port skew 93.5 ps at SS (40 memory-side data selects); clock slew 134.0 ps at TT (32 write tracker staging registers), not met | slice run 22 sign-off |
| slice global route | no overflow | 0 at 46% | slice run 21, whose route slice run 22 keeps |
| slice detailed route | no violation | 0 after the patch stage's route and the trim stage; sign-off's routing, drc and lvs pass | slice run 22 |
| top timing | no violation | TOP_TIMING | top run r21 sign-off |
| tap arrival spread at SS | at most 15 ps | 7.3 ps routed | `make top-clock-report`, top run r21 |
| insertion delay | 595 ps core, 714 ps divided | 623.1 ps core at SS at the latest slice register, not met (417.2 ps at FF); 526.9 ps divided (estimate) | `make top-clock-report`, top run r21 |
| skew per domain | 100 ps | core 125.4 ps at SS and 112.2 ps at FF over every sink, the slices' registers included, not met; divided 54.6 ps and 30.7 ps (estimate) | `make top-clock-report`, top run r21 |
| top registers against the slices' | within 20 ps | 1.5 ps at SS and 3.7 ps at FF; ledger SRAM clocks 12.8 ps at SS and 8.7 ps at FF (estimate) | `make top-clock-report`, top run r21 |
| flat timing at SS and FF, 5% OCV | no violation | FLAT_TIMING | `make own-flat-timing`, release run 1.1 |
| hold buffers | under 10% of cell area | HOLD_BUFFERS | `make own-hold-buffers`, release run 1.1 |
| SLVT share | at most 35% of cells | SLVT_SHARE | `make own-slvt`, release run 1.1 |
| static IR drop | 1.6% top, 0.4% slice | at the specification's SRAM powers: slice 0.349% on VDD and 0.328% on VSS at 45.94 mW, of which 19.40 mW in its SRAMs; TOP_IR (estimate) | slice run 22 and top run r21 sign-off |
| scan shift at 100 MHz | every chain, valids low | SCAN_SHIFT | CI (`make own-scan-shift-slice`); `make own-scan-shift` in release run 1.1 |
| reset from an unknown state | no control output unknown | none unknown at either level | CI (`make own-reset-sim`) |
| ports in and after a core reset | every ready and valid low during the reset, nothing from before it after it | met for resets of 1 to 5 cycles, long resets and resets taken with the clock stopped | CI (`+test=reset_core`, `dcc_slice_tb`) |

## Sign-off

SIGNOFF_SECTION

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Verilator, Yosys, OpenROAD, OpenROAD-flow-scripts with the ASAP7 platform, KLayout and Icarus Verilog. `make model` also needs the Debian package `rumur`.

## Test command

You run the project's tests with:

```
make ci
```

This runs `signoff run --only lock,design,bench,mutants,coverage` on both levels (the slice's also runs the slice-level bench `tb/dcc_slice_tb.sv` under coverage and mutants), the slice flow through global placement, the floorplan and scan check, `signoff run --early` on the placed slice and on the top's netlist synthesized against the slice's views, the four-state reset simulation of both levels and the scan shift simulation of the placed slice. The placement stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply. The function checks and the flow steps run side by side. A step that does not pass must stand in `signoff/pending`, or the command fails; the floorplan and scan check judges item by item, and only the items that have a row of their own (`floorplan-check/ITEM`) may fail. On commit 676f502 with an empty HOME it gave `ci: 8 passed, 0 failed` in 20 minutes, beside flow runs at a lower priority, and listed the floorplan check as open with its four items.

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
