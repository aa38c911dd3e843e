# Quelimane-DCC

Quelimane-DCC is an HBM DRAM cache controller block in ASAP7 at 1.0 GHz. Four identical slices, each a hardened partition, serve one HBM channel apiece, and a shared top holds the dirty-region ledger (256 sets by four ways in two SRAMs), the drain engine, the per-slice ordering fences and the AXI4-Lite registers. The block has 18 SRAM macros, and a scripted H-tree on M7 and M6 carries the core clock from the strip between the second and third slices to one tap in each slice.

![Release run 1.0: the whole die, and the east part of the strip with the M7 and M8 straps](doc/images/top_layout.png)

The picture is drawn by `flow/top/layout_picture.py` from the top's GDS of release run 1.0, and is the same picture, byte for byte, as the one drawn from top run r17's GDS. The GDS carries no net names, so the H-tree and the straps are the GDS shapes that the DEF's wires of those nets touch, and each SRAM outline is the size given in its abstract.

## Results

The RTL is frozen at commit b200bba, which mends four faults of the release 1.0 RTL (commit c4e2c64) at the block's and the slice's ports ([record](runs/release_1_1.rst)). Its slice is laid out and signed off as slice run 21, which misses setup, hold, port skew and slew; its top (top run r20) was still in its detailed route when this was written. So the slice's layout figures below are slice run 21's, and the top's are of release run 1.0, `make signoff` and `make release` on a clean checkout of commit d75db13 with the RTL of c4e2c64 ([record](runs/release_1_0.rst)). CI is `make ci` on a clean checkout of commit 676f502, which holds the RTL of b200bba. The [runs index](runs/index.rst) gives the commit and flow of every run. A figure marked *estimate* rests on the fakeram SRAM abstracts and their typical-only Liberty, which every figure of SRAM timing or power uses. The slice's placed timing with an ideal clock is a run figure in the runs index, and the specification's timing requirement is the routed sign-off. The outline misses its targets and is listed with the open items under Sign-off.

| target | specification | measured | run |
|---|---|---|---|
| slice requests per 1000 cycles (1:1 hit mix, 64-cycle round trip) | at least 666 | 667 at `WT_DEPTH` 27 | CI, `+test=workload` |
| ledger updates per 1000 cycles | at least 500 | 500 | CI, `+test=ledger_rate` |
| east return to west response | at most 6 cycles | 3 cycles | CI, `+test=workload` |
| ledger query to answer | at most 8 cycles | 5 cycles for every slice at the top; 8 cycles in the slice bench, with answers dropped by a reset | `make model`, the slice's own assertion in every bench run, CI (`dcc_slice_tb`) |
| unacknowledged writes of one epoch | at most 130 (interface, Memory-side link) | 129 | CI (`dcc_slice_tb`, `+test=ack_count`) |
| mutants caught | 26 of 30 drawn, 14 of 20 in control | slice 29 of 30 (one more proved equivalent), control 19 of 20; top 30 of 30, control 19 of 20 (one more proved equivalent) | CI |
| coverage | 90% of lines and branches | 100% and 100% at each level (three exclusions at the top) | CI |
| slice size | about 28,000 cells, the plan's estimate (limit 56,000) | 34,347 cells at synthesis at `WT_DEPTH` 27 (34,343 standard cells and 4 SRAMs); 45,133 cells placed on the RTL of c4e2c64 | CI (`make slice-synth`), slice run 21; slice run 18 |
| slice timing at SS, 0.63 V, 100 C | no violation signed off | RTL of b200bba: setup -43.1 ps at SS (21 of 21,101 endpoints), hold -23.2 ps at FF (one scan hop), output setup -0.1 ps, not met; RTL of c4e2c64: +4.6 ps setup at SS, +3.4 ps hold at FF (estimate) | slice run 21 sign-off; slice run 18, release run 1.0 |
| slice global route | no overflow | 0 at 46% | slice run 21 |
| slice detailed route | no violation | 0 after the trim stage; sign-off's routing, drc (45 of 221 windows) and lvs pass | slice run 21 |
| top timing | no violation | setup and hold met in both modes at every corner: +14.6 ps setup at SS in func, +12.0 ps hold at FF (estimate) | top run r19, release run 1.0 |
| tap arrival spread at SS | at most 15 ps | 0.3 ps routed | `make top-clock-report`, top run r19, release run 1.0 |
| insertion delay | 595 ps core, 714 ps divided | 558.1 ps core at SS at the latest top register, with the slices' registers at their mean; 520.8 ps divided (estimate). The slices' latest registers were not judged. | `make top-clock-report`, top run r19, release run 1.0 |
| skew per domain | 100 ps | 40.5 ps core and 51.0 ps divided at SS, 36.1 and 28.5 ps at FF, with each slice as one sink at its mean (estimate). The spread of the slices' own trees was not judged. | `make top-clock-report`, top run r19, release run 1.0 |
| top registers against the slices' | within 20 ps | 0.2 ps at SS and 2.1 ps at FF; ledger SRAM clocks 2.3 ps at SS and 2.0 ps at FF (estimate) | `make top-clock-report`, top run r19, release run 1.0 |
| flat timing at SS and FF, 5% OCV | no violation | met in every mode and corner: setup +8.3 ps (func, SS), hold +6.7 ps at SS and +1.5 ps at FF in func, +6.3 and +1.4 ps in shift (estimate) | `make own-flat-timing`, release run 1.0 |
| hold buffers | under 10% of cell area | 4.73% (slice 4.43%, top 7.23%) | `make own-hold-buffers`, release run 1.0 |
| SLVT share | at most 35% of cells | 7.5% (slice 8.6%, top 0.8%) | `make own-slvt`, release run 1.0 |
| static IR drop | 1.6% top, 0.4% slice | at the specification's SRAM powers: slice 0.348% on VDD and 0.328% on VSS at 45.92 mW, of which 19.40 mW in its SRAMs (estimate); top not yet run at them (1.368% on VDD at each SRAM's Liberty power in release run 1.0) | slice run 21 sign-off; release run 1.0 |
| scan shift at 100 MHz | every chain, valids low | slice: 8 chains, no bit error, valids low; top: 36 chains (42,705 registers), a 1,316-bit pattern with no bit error, 10 output valids low in every test-mode cycle | CI (`make own-scan-shift-slice`); `make own-scan-shift` in release run 1.0 |
| reset from an unknown state | no control output unknown | none unknown at either level | CI (`make own-reset-sim`) |
| ports in and after a core reset | every ready and valid low during the reset, nothing from before it after it | met for resets of 1 to 5 cycles, long resets and resets taken with the clock stopped | CI (`+test=reset_core`, `dcc_slice_tb`) |

## Sign-off

`make signoff` on commit 9e0fe95 (RTL of b200bba), from an empty build folder at pinned thread counts, started at 17:58 UTC and stopped at 21:22 in the slice's patch stage with `patch: 2168 violations left`. The slice flow now hands the patch's markers to the trim stage (commit 07dca57), whose route in a new session ended with none, and `make signoff` went on from there at the same thread counts at 22:06 ([record](runs/release_1_1.rst)). The slice's whole sign-off run gave:

```
SIGNOFF FAIL dcc_slice (not signed off): 24 passed; failed: slack, clocks, electrical; open: goals
```

The failed items are listed in `signoff/pending` with their figures. When this was written (23:30 UTC), the top's detailed route (top run r20, on slice run 21's views, die 188.136 by 636.120 um) stood at 8 markers after its tenth pass, the slice's `signoff run --release` was running, and the top's sign-off, the clock report, the own checks and the top's release run had not started.

The last sign-off is release run 1.0 ([record](runs/release_1_0.rst), [release notes](doc/release_notes.rst)), on the RTL of c4e2c64:

| run | verdict |
|---|---|
| slice sign-off | `SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals` |
| top sign-off | `SIGNOFF OPEN dcc (not signed off): 27 passed; open: levels, goals` |
| slice `--release` | `SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals` |
| top `--release` | `SIGNOFF FAIL dcc (not signed off): 28 passed; failed: levels, goals` |

**The design is not signed off.** The RTL of b200bba has no complete layout, and release run 1.0's layout is of the RTL before the mends, whose faults the open items list.

The items below are open. The die-area goals and the four floorplan items stand in `signoff/pending`.

| open item | figure | cause |
|---|---|---|
| slice timing of the RTL of b200bba | setup -43.1 ps at SS (21 endpoints, the intake's queue to a read tracker index SRAM's address), hold -23.2 ps at FF (one scan hop), output setup -0.1 ps (slice run 21) | The layout stood at -215.8 ps after its route and -41.2 ps after the eco swaps, and the patch and trim stages did not recover it. |
| slice clocks of the RTL of b200bba | port skew 92.9 ps at SS against 50 ps (40 memory-side data selects at 428.8 ps against the mean of 335.9 ps); clock slew 274.4 ps at TT against 60 ps on 47 write tracker staging registers (slice run 21) | The staging registers sit on a leaf that the patch stage split, and their registers arrive at up to 432.3 ps, against a mean of 310.0 ps. |
| slice slew of the RTL of b200bba | 2 pins over 320 ps at SS (worst 362.1 ps), 12 at FF (worst 325.7 ps) (slice run 21) | Long wires that the patch stage's 26 repeaters did not reach. |
| faults of the release 1.0 layout | the RTL of c4e2c64 | A second initialization start changes the running range; a core reset of up to four cycles, or one taken with the clock stopped, leaves the slices' ports active; a fence can complete with writes of its epoch unacknowledged after 256 of them; the slice's ledger-latency assertion fires on an answer that a reset drops. The RTL of b200bba mends them and its layout is open. |
| static IR drop at the specification's SRAM powers | not measured | `macro_mw` is set for the four SRAM masters (3, 1, 6 and 4 mW), and the ir check needs the layout of b200bba. |
| clock report over the slices' own registers | not measured on a layout | The report now judges insertion at the latest sink and skew over every sink, each slice's registers included; it needs the routed top of b200bba. The figures above are release run 1.0's, judged on the slices' mean. |
| slice outline | 21,080 um2 (168.264 by 125.280 um, slice run 21; 21,123 um2 in release run 1.0) against the locked 18,470 um2 | The slice is sized at 46% starting utilization. At 53% (slice runs 19 and 20, 147.906 by 124.200 um, 18,370 um2) global route had no overflow, but detailed route stopped at 4 markers (slice run 19) and at 2 (slice run 20, short circuits on M3 between the read tracker's packed slot clock nets and the power grid's via-stack pads), and in slice run 20 after the patch stage setup was 28.3 ps and hold 26.8 ps short ([record](runs/slice_outline.rst)). No third attempt is made. |
| block outline | 119,842 um2 (top runs r14 to r19, release run 1.0) against the locked 107,500 um2 | The die holds four slices of the 46% outline; with the 53% slice the top floorplan gives 106,002 um2. |
| floorplan check | utilization setting 0.46 against 0.53, aspect setting 1.35 against 1.5, die shape 1.343:1 against 3:2, placed utilization 49.2% against at least 51% (slice run 21 and CI) | Each item has its own row in `signoff/pending`, which waives that item alone, and `make ci` lists the step as open; any other failing item fails CI. All four follow from the 46% outline. |
| drc coverage | slice: 45 of 221 windows; top: 244 of 1,216 windows (release run 1.0) | The command checks only the windows that it draws, and which windows two draws share was not read. |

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
