Quelimane-DCC design review
===========================

Each finding of the plan's design review has a row here. Each row gives a failing case, its severity, the fix taken into the specification, and
the run that covers it, with the result of that run on the design as it stands. Bench results come from
``signoff run signoff/dcc.toml --only lock,design,bench``, in which all twelve runs pass, and model results
from ``make model``. Rows marked "further" were found while the plan was written out as the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lines A and B share an index. A write to B reads the tag before an older write to A has written it, writes A's old line back as a victim and overwrites the index, so the answered write to A is lost.
     - serious
     - The write tracker orders by HBM index. A tag read waits for every older entry on its index.
     - ``make model`` (protocol model), ``+test=same_index``, ``+test=fab_out_busy``: pass
   * - DR-2
     - Misses reserve tracker entries. After 32 misses a write waits for an entry at ``fab_in`` while the fills that would free entries queue behind it.
     - serious
     - A miss takes no tracker entry. Fills are always accepted and answered, and written to HBM only with a free miss-table entry that is not stale and a free tracker entry.
     - ``+test=cold_cache``, ``make model`` (deadlock check): pass
   * - DR-3
     - An entry frees after its HBM write while its WRITE_THROUGH still waits at ``fab_out``. A new write takes the rows and the host gets the new data under the old address.
     - serious
     - An entry frees only after its HBM write, its host transfer and every forwarded read. The depth floor is about 28.
     - ``+test=fab_out_busy``: pass
   * - DR-4
     - A write to a held region waits for its SET while a flush of the region starts. The fence waits for the write and the SET waits for the fence.
     - serious
     - A SET for a draining region is answered not held at once. The fence marks only entries answered held at its start.
     - ``make model``, ``+test=flush_during_writes``: pass
   * - DR-5
     - A tracker entry is reused before its earlier write is acknowledged. Out-of-order acknowledgments are counted in the wrong epoch and the fence hangs or ends early.
     - serious
     - The command ID carries the epoch and the acknowledgment returns it.
     - ``+test=ack_reorder``: pass
   * - DR-6
     - A 1:1 mix needs 1.5 commands a request on a one-command link, so 0.67 a cycle cannot be measured as stated.
     - serious
     - The workload goal is 666 requests per 1,000 cycles and the command link never idles. The ledger figure comes from a run of SET updates alone.
     - ``+test=workload`` (666 requests per 1,000 cycles), ``+test=ledger_rate`` (500): pass
   * - DR-7
     - After a core reset alone, an old read return answers a new read with the same ID, an old acknowledgment wraps a zeroed count, and a SET during the sweep is erased.
     - serious
     - The memory controller and fabric share the core reset and drop in-flight transfers. The ledger accepts nothing until its sweep ends. Software flushes before a core reset.
     - ``+test=reset_core``, ``+test=reset_axil``: pass
   * - DR-8
     - Random tag words at power-up decode as valid dirty lines and a miss writes random data to the host. Uncorrectable tag words and misrouted requests have no outcome.
     - serious
     - The slice caches nothing until initialization is done. An uncorrectable tag word or a misrouted request gives ERROR with no allocation and a sticky bit.
     - ``+test=secded``, ``+test=misroute``, ``+test=before_init``: pass
   * - DR-9
     - An AXI4-Lite phase output on the core clock has about 40 ps too little for its 900 ps budget.
     - serious
     - The divided clock is forwarded on ``axil_aclk`` and the AXI4-Lite delays count from that pin.
     - ``signoff run signoff/dcc.toml`` slack on the routed top, on views of the placed slice (estimate): the failing paths are the memory-side outputs (-78.1 ps), ``fab2_out_ready`` (-67.0 ps) and hold at the slices' data inputs, while every AXI4-Lite port path passes at SS (setup +137.6 ps in, +292.2 ps out; hold +59.5 ps) and at FF (hold +16.9 ps). The row stays open until the top is signed off on routed slice views
   * - DR-10
     - The east-west buses need about 1,440 tracks at the cut between the SRAM pin edges, but the logic band below the SRAMs has about 1,370.
     - serious
     - The return data crosses the SRAM band on M6, with a track budget per band and layer below 80%.
     - ``make slice-groute`` (congestion map in ``doc/images/slice_congestion.png``): pass on slice runs 5 and 6, 0 overflow after 14 and 28 iterations, once the data channel became 40 um wide without rows and the read-tracker SRAMs moved 30 um in from the east edge (3,262 after five iterations on the old floorplan). Failed on run 7 (RTL ffacb7e), with 440 overflow after 50 iterations at the fabric edge, where the response data enters the ``fab_out`` queue. Passes again on slice run 8 of the current RTL (a49a3c1, selects copied per 64 bits): 0 overflow after 17 iterations, worst cuts 49% (M2), 82% (M4) and 68% (M6) in the logic band and 59% on M6 over the SRAMs. Slice run 12 (flow b4a726d, reordered scan chains, padded cells, the reworked grid) also has no overflow, after 40 iterations, with worst cuts of 53% (M2), 84% (M4) and 68% (M6) in the logic band; the map is of that route and shows the usage high over the whole logic area rather than in a few hot spots. The row stays open because the slice's detailed route does not converge: run 8 left 20,139 violations after two passes, and run 10 40,056, 15,217 and 14,735 after three, stalling in its third pass. Slice run 12's markers lay in three spots, two of them the clock branches behind the read tracker's and write tracker's gates, each rooted on a BUFx24 with double spacing; with those branches sized to their loads, slice run 13 at 53% still overflowed at 15 gcells. Slice run 14, at 46% starting utilization and 1.35:1, has no overflow with no extra iteration, worst logic-band cuts of 49% (M2), 73% (M4) and 47% (M6), and a detailed route with no violation after 13 passes; the map is now of that route. Slice run 16 (the flow of commit 93082ed from synthesis, same floorplan) also has no overflow, after 9 extra iterations, with logic-band cuts of 47% (M2), 77% (M4) and 52% (M6), and a detailed route with no violation after 27 passes; the map is now of that global route. Its track report puts the logic band under 80% on every layer and M6 over the SRAMs at 60%, but 46 wires on the 41 free M4 tracks of the 31 um cut over the SRAMs (112%). The route passes, but only below the specification's 53% and with that one cut over its budget, so the row stays open
   * - DR-11
     - Strip registers on a local tree arrive 250 to 450 ps before the slices' registers, so flat skew is far above 100 ps.
     - serious
     - The root drives a strip branch delayed to match the slices' register arrival within 20 ps.
     - ``make top-clock-report`` on the routed top (placed-slice views): top registers 23.1 ps from the slices' at SS and 24.5 ps at FF, against 20, and core skew 128.0 ps at SS. After the reworked H-tree (top run r2, views of slice run 6's tree): top registers 2.2 ps and ledger SRAM clocks 16.1 ps from the slices' registers, core skew 48.8 ps, but core insertion 635.1 ps against 595, not yet read on a routed top. On the routed top run r3 (views of slice run 8, late clock gates raised up the tree): top registers 0.8 ps from the slices' at SS and 18.8 ps at FF, core skew 74.1 ps, but ledger SRAM clocks 22.5 ps (SS) and 43.9 ps (FF) and core insertion 630.2 ps against 595. ``make own-flat-timing-placed`` on both placed levels with their trees: hold -360.3 ps at SS, because the top's branches then assumed a 400 ps slice tree; flat timing has not been run on the routed levels. Top run r5 (H-tree guided on M7 and trimmed on its extraction, views of slice run 9's placement with run 8's tree): routed clock report passes at SS and FF, top registers 0.2 ps (SS) and 8.8 ps (FF) and ledger SRAM clocks 1.4 and 2.3 ps from the slices' registers, core skew 42.7 ps, core insertion 574.5 ps; with slice run 12's longer tree (404.2 ps) the top registers read 42.7 ps early and the core insertion 596.6 ps. With the slice's tree on LVT buffers (284.7 ps at SS on slice run 14n's routed views), top run r7's routed clock report passes at SS and FF: top registers 12.3 and 5.2 ps, ledger SRAM clocks 6.0 and 19.5 ps from the slices' registers, core skew 68.2 and 76.8 ps, core insertion 547.8 ps. Flat timing on the routed levels (slice run 14n with top run r7, 5% OCV) misses hold by 26.0 ps at SS and 43.4 ps at FF, and sign-off's hold by up to 38.7 ps, at channel 3's registers, whose branch the trim left 54 ps late. With the core net to the channel chains on the double rule and an M7 spine, and the trim steered by each group's worst corner, top run r10 (slice run 16p's views, slice tree 315.5 ps at SS) passes the routed clock report's top-register item at SS and FF (9.4 and 16.9 ps) and its skew and insertion items (core skew 63.0 and 48.1 ps, core insertion 563.6 ps), and sign-off's worst hold misses are no longer at the channel registers; but the ledger tag SRAM's clock stands 25.2 ps from the slices' registers at FF (17.1 ps at SS), since a threshold swap moves both corners the same way. Flat timing on the routed levels (slice run 16p with top run r10, 5% OCV) meets setup in every mode and corner and hold at SS, and misses hold by 9.5 ps at FF in func (85 endpoints) and shift (6); sign-off's top hold misses by 53.0 ps in shift at the AXI4-Lite command register, whose test clock comes through the clock mux. Top run r12 (views of slice run 17r) passes the clock report at SS (tap spread 0.5 ps, core skew 59.5 ps, top registers 11.6 ps and the ledger SRAMs 20.0 ps from the slices') and misses at FF only on the ledger SRAMs (23.5 ps); sign-off's clocks pass on the top, and its hold in shift passes at every corner once the flow times the registers behind the configuration clock gate. Flat timing on slice run 17r with top run r12 meets setup everywhere and hold at SS, and misses hold at FF by 8.7 ps in func (64 endpoints inside the slices, on paths from the top's ports) and 1.6 ps in shift (12). Top run r13 (SLVT buffers in front of the ledger SRAMs' clock pins, and the patch stage mending hold with setup read at SS) passes the clock report at SS and FF: tap spread 0.4 ps, core skew 59.8 and 47.1 ps, top registers 11.6 and 16.9 ps and the ledger SRAM clocks 16.0 and 16.8 ps from the slices' registers, core insertion 566.9 ps. Flat timing on slice run 17r with top run r13 (5% OCV) meets setup and hold in every mode and corner (setup +1.9 ps at SS, hold +3.9 ps at FF), and sign-off's slack and clocks pass on the top. So this row is met. Top run r17, on the grid of commit 5c32973 with its straps beside the H-tree, passes the clock report at SS and FF with less margin: top registers 14.0 and 19.1 ps and the ledger SRAM clocks 19.9 and 19.6 ps from the slices' registers, core insertion 585.1 ps; flat timing on slice run 18 with top run r17 meets setup and hold in every mode and corner (setup +7.4 ps at SS, hold +2.0 ps at FF). Top run r16, whose VSS strap 1.3 um east of the tap line pushed the clock trunk onto M5 in the strip, missed the clock report at FF (20.4 and 21.2 ps) and was not taken
   * - DR-12
     - The IR split gave the top too little. The top's drop from the bumps is most of the total.
     - serious
     - Top 1.6%, slice 0.4%, bumps at most 50 um apart, sign-off fed at the straps under each bump.
     - ``signoff run`` ir at both levels. The slice's run on the first routed layout of slice run 8 (two detailed-route passes, with its route shorts) reads 2.83% on VDD, beside the eastern data SRAM, and 0.92% on VSS, fed at each rail's 21 M6 pin shapes, so the slice fails its 0.4% and its grid needs rework. The top's run has not measured it, because it reads the slice GDS from the build folder, and the bump array in ``signoff/dcc.toml`` (50 um a rail, feed points on the M9 strap under each bump, checked by ``make own-ir-bumps``) was for the earlier die; it is now for the 185.274 by 579.960 um die. The slice's 2.83% came from 18 via stacks that pdngen dropped under the data SRAMs' halo (``PDN-0195``); with the reworked grid OpenROAD's own analysis of slice run 10's placement reads 1.09% (VDD) and 1.00% (VSS) against 1.39% and 1.08% before, and sign-off's ir did not run on slice run 12 because its final netlist fails the workload. On slice run 14n sign-off reads 0.584% (VDD) and 0.515% (VSS) at 35.78 mW, against 0.4%. Top run r7's sign-off ir passes at the bumps of the 187.758 by 638.280 um die, with the slices' power as their views give it. Slice run 15 (M5 core straps every 2.7 um) passed sign-off's ir. Slice run 16p, with the same grid, buffered ports and 37.20 mW on the workload, reads 0.4026% on VSS against 0.4% and passes on VDD, and top run r10's sign-off ir passes at 0.773% against 1.6%. Slice run 17r (the second patch stage) reads 0.4039% on VSS at 37.27 mW, and top run r12's sign-off ir passes at 0.773%; top run r13's at 0.799%. The slice's worst VSS node is an SRAM clock buffer 1.9 um along its rail from the nearest ground strap that crosses its row; slice run 17t moved it onto that strap, but that run was withdrawn for its timing (record "Second slice patch, the top patch stage and the drc width markers", section "Slice runs 17s and 17t (withdrawn)"). Slice run 18's trim stage gave that buffer the regular threshold (record "Slice trim stage", section "Slice run 18: the trim stage"), and its whole sign-off run reads 0.363% on VSS and 0.353% on VDD at 37.27 mW, so the slice meets its 0.4%. With the slice signed off, the top's ir counts each slice at that run's 37.27 mW rather than at its views' power, and top run r14 reads 3.84% on VDD and 3.68% on VSS against 1.6% (record "Slice trim stage", sections "Top run r14" and "Cause of the top's drop"), and the row stayed open. A denser grid (commit 64ec284: M8 every 4.2 um, extra M7 straps beside each slice's tap line) reads 1.15% and 1.30% on its floorplan, but its detailed route stalled (top run r15) and it was taken back. The grid of commit 5c32973 keeps M8 every 4.2 um and adds, in the core grid, one VDD strap 1.3 um west and one VSS strap 1.6 um east of the tap line across the die (record "Top grid for the signed-off slices"); top run r17 on it routes, passes the clock report, and its whole sign-off run (folder t24) reads 1.37% on VDD and 1.35% on VSS against 1.6%, so this row is met at both levels
   * - DR-13
     - When four slices ask the ledger in one cycle, the last answer comes about 13 cycles after its request.
     - serious
     - The bound counts from acceptance at the slice's port. The ledger accepts one request a cycle with a fixed latency of about 6 cycles.
     - the slice's assertion that every answer comes within 8 cycles, in every bench run, and ``make model`` (ledger pipeline model, latency 5): pass
   * - minor
     - A drain write-back whose line was evicted meanwhile, or a slice sent no write-back, never reports completion.
     - minor
     - Completion is reported for every write-back, at once when the line is gone.
     - ``+test=flush_during_writes``: pass
   * - minor
     - A one-cycle status pulse falls between ``axil_clk`` edges and is not counted.
     - minor
     - Pulses are counted in the core domain.
     - ``+test=secded``: pass
   * - minor
     - A core reset alone holds the divider and stops ``axil_aclk`` without saying so.
     - minor
     - The specification and integration notes state it.
     - ``+test=reset_core``: pass
   * - minor
     - Scan shift sends random transfers to neighbours.
     - minor
     - Every output valid is held low in test mode.
     - ``make own-scan-shift-slice`` in CI: pass, every valid low through eight chains (it first found ``drn_done_valid`` toggling, since fixed). The top's shift simulation stops before it starts, on its netlist's scan input buffers
   * - minor
     - ``test_mode`` changing in function glitches the clock mux.
     - minor
     - ``test_mode`` changes only in core reset (integration rule).
     - none, an integration rule
   * - minor
     - Reads alone reach only 0.5 a cycle with two read-tracker SRAM accesses a read.
     - minor
     - Superseded by the read-tracker change below.
     - see the read-only row
   * - minor
     - A region command during a reset or the sweep has no outcome.
     - minor
     - SLVERR during the sweep or a drain, no transfer while ``axil_aclk`` is stopped.
     - ``+test=reset_core``: pass
   * - minor
     - 1,215 east pins do not fit the 100 um edge at the first pin density.
     - minor
     - Pins on M4 every third track and M6 every second, about 14 a micron, about 90 um.
     - ``make slice-place`` and ``make slice-floorplan-check`` in CI: pass
   * - minor
     - The slice's clock pin at its centre lies near the SRAM halo, with no room for the root buffer.
     - minor
     - Rows are left free just south of the pin.
     - ``make slice-place`` and ``make slice-floorplan-check`` in CI: pass
   * - minor
     - The top's 9,500 port buffers were counted with its 15,000 cells of logic.
     - minor
     - They are counted apart.
     - none, a count
   * - further
     - Two writes to one line leave for the host in the wrong order, because the later one's WRITE_THROUGH passes the earlier one's at ``fab_out``.
     - serious
     - A tag read waits until every older operation on its index has issued its HBM write and had its host transfer taken. An HBM write waits until its victim's WRITE_BACK is taken.
     - ``+test=fab_out_busy`` (two writes to one line with ``fab_out`` held for 100 cycles), ``+test=same_index``, ``make model``: pass
   * - further
     - A read waiting for a read-tracker slot at ``fab_in`` blocks the fills that would free slots.
     - serious
     - The fabric keeps at most 64 reads outstanding per slice and a slot frees no later than its response transfer, so no read waits.
     - ``+test=cold_cache`` (65th read offered 1 cycle after a response frees a slot): pass
   * - further
     - No flow ever sets the state bit, so no line becomes write-back.
     - serious
     - Allocating fills (QUERY) and write misses (SET) take the state bit from the ledger. Lines cached before their region was enabled stay write-through until reallocated.
     - ``+test=flush_during_writes``, ``+test=ledger_rate``: pass
   * - further
     - Read-only traffic runs at half rate, because each read takes two read-tracker SRAM accesses.
     - minor
     - Each slot keeps tag and requester ID in registers and its address in the SRAMs, read only on a miss, so a hit costs one access.
     - ``+test=workload`` also runs read hits alone and fails below 800 per 1,000 cycles (883 measured, bounded by the 64-read fabric rule): pass
   * - further
     - A read matched to a drain write-back entry waits for data that never arrives in its rows.
     - serious
     - DRAIN entries are left out of the line match for reads.
     - ``+test=flush_during_writes``: pass
