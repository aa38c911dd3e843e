Quelimane-DCC design review
===========================

Each finding of the plan's design review has a row, with its result on the design as it stands.
Bench results come from the whole sign-off runs of release run 1.0 (slice run 18 and top run r19,
``make signoff`` on a clean checkout of commit d75db13), in which every check passes but the
die-area goals, and all twelve bench runs pass at each level. Model results come from ``make model``, in which both models pass.
Rows marked "further" were found while the plan was written out as the specification. The run
record "Design review findings DR-9 to DR-12 by run" keeps the course of the four findings that
took many runs to close.

.. list-table::
   :header-rows: 1
   :widths: 8 27 8 25 16 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Current result
   * - DR-1
     - Lines A and B share an index. A write to B reads the tag before an older write to A has
       written it, writes A's old line back as a victim and overwrites the index, so the answered
       write to A is lost.
     - serious
     - The write tracker orders by HBM index. A tag read waits for every older entry on its index.
     - ``make model`` (protocol model), ``+test=same_index``, ``+test=fab_out_busy``
     - pass
   * - DR-2
     - Misses reserve tracker entries. After 32 misses a write waits for an entry at ``fab_in``
       while the fills that would free entries queue behind it.
     - serious
     - A miss takes no tracker entry. Fills are always accepted and answered, and written to HBM
       only with a free miss-table entry that is not stale and a free tracker entry.
     - ``+test=cold_cache``, ``make model`` (deadlock check)
     - pass
   * - DR-3
     - An entry frees after its HBM write while its WRITE_THROUGH still waits at ``fab_out``. A
       new write takes the rows and the host gets the new data under the old address.
     - serious
     - An entry frees only after its HBM write, its host transfer and every forwarded read. The
       depth floor is about 28.
     - ``+test=fab_out_busy``
     - pass
   * - DR-4
     - A write to a held region waits for its SET while a flush of the region starts. The fence
       waits for the write and the SET waits for the fence.
     - serious
     - A SET for a draining region is answered not held at once. The fence marks only entries
       answered held at its start.
     - ``make model``, ``+test=flush_during_writes``
     - pass
   * - DR-5
     - A tracker entry is reused before its earlier write is acknowledged. Out-of-order
       acknowledgments are counted in the wrong epoch and the fence hangs or ends early.
     - serious
     - The command ID carries the epoch and the acknowledgment returns it.
     - ``+test=ack_reorder``
     - pass
   * - DR-6
     - A 1:1 mix needs 1.5 commands a request on a one-command link, so 0.67 a cycle cannot be
       measured as stated.
     - serious
     - The workload goal is 666 requests per 1,000 cycles and the command link never idles. The
       ledger figure comes from a run of SET updates alone.
     - ``+test=workload``, ``+test=ledger_rate``
     - 667 requests and 500 updates per 1,000 cycles, pass
   * - DR-7
     - After a core reset alone, an old read return answers a new read with the same ID, an old
       acknowledgment wraps a zeroed count, and a SET during the sweep is erased.
     - serious
     - The memory controller and fabric share the core reset and drop in-flight transfers. The
       ledger accepts nothing until its sweep ends. Software flushes before a core reset.
     - ``+test=reset_core``, ``+test=reset_axil``
     - pass
   * - DR-8
     - Random tag words at power-up decode as valid dirty lines and a miss writes random data to
       the host. Uncorrectable tag words and misrouted requests have no outcome.
     - serious
     - The slice caches nothing until initialization is done. An uncorrectable tag word or a
       misrouted request gives ERROR with no allocation and a sticky bit.
     - ``+test=secded``, ``+test=misroute``, ``+test=before_init``
     - pass
   * - DR-9
     - An AXI4-Lite phase output on the core clock has about 40 ps too little for its 900 ps
       budget.
     - serious
     - The divided clock is forwarded on ``axil_aclk`` and the AXI4-Lite delays count from that
       pin.
     - sign-off's slack on the routed top in ``func``
     - met at every corner, top run r19 (release run 1.0)
   * - DR-10
     - The east-west buses need about 1,440 tracks at the cut between the SRAM pin edges, but the
       logic band below the SRAMs has about 1,370.
     - serious
     - The return data crosses the SRAM band on M6, with a track budget per band and layer below
       80%.
     - ``make slice-groute`` and its track report, the slice's detailed route
     - routes clean at 46% (slice run 18, release run 1.0); at the 53% outline slice run 20 stops at 2
       M3 markers
   * - DR-11
     - Strip registers on a local tree arrive 250 to 450 ps before the slices' registers, so flat
       skew is far above 100 ps.
     - serious
     - The root drives a strip branch delayed to match the slices' register arrival within 20 ps.
     - ``make top-clock-report``, ``make own-flat-timing``
     - pass in release run 1.0 (top run r19): top registers 2.1 ps and ledger SRAMs 2.3 ps at worst,
       flat hold +1.5 ps; pass in release run 1.3 (top run r23, the RTL of b200bba): top registers 5.7
       ps and ledger SRAMs 17.6 ps at SS, flat hold +6.1 ps at FF
   * - DR-12
     - The IR split gave the top too little. The top's drop from the bumps is most of the total.
     - serious
     - Top 1.6%, slice 0.4%, bumps at most 50 um apart, sign-off fed at the straps under each bump.
     - sign-off's ir at both levels
     - pass in release run 1.0: slice 0.363%, top 1.368%; fails in release run 1.3 (the RTL of b200bba,
       each slice at 46.28 mW with its SRAMs at the specification's powers): slice 0.334%, top 1.698%
       (VDD), listed among the open items
   * - DR-13
     - When four slices ask the ledger in one cycle, the last answer comes about 13 cycles after
       its request.
     - serious
     - The bound counts from acceptance at the slice's port. The ledger accepts one request a
       cycle with a fixed latency of about 6 cycles.
     - the slice's assertion on every answer in every bench run, ``make model`` (ledger pipeline
       model)
     - 5 cycles, pass
   * - minor
     - A drain write-back whose line was evicted meanwhile, or a slice sent no write-back, never
       reports completion.
     - minor
     - Completion is reported for every write-back, at once when the line is gone.
     - ``+test=flush_during_writes``
     - pass
   * - minor
     - A one-cycle status pulse falls between ``axil_clk`` edges and is not counted.
     - minor
     - Pulses are counted in the core domain.
     - ``+test=secded``
     - pass
   * - minor
     - A core reset alone holds the divider and stops ``axil_aclk`` without saying so.
     - minor
     - The specification and integration notes state it.
     - ``+test=reset_core``
     - pass
   * - minor
     - Scan shift sends random transfers to neighbours.
     - minor
     - Every output valid is held low in test mode.
     - ``make own-scan-shift-slice`` in CI, ``make own-scan-shift``
     - valids low at both levels (release run 1.0)
   * - minor
     - ``test_mode`` changing in function glitches the clock mux.
     - minor
     - ``test_mode`` changes only in core reset (integration rule).
     - none, an integration rule
     - -
   * - minor
     - Reads alone reach only 0.5 a cycle with two read-tracker SRAM accesses a read.
     - minor
     - Superseded by the read-tracker change below.
     - see the read-only row
     - -
   * - minor
     - A region command during a reset or the sweep has no outcome.
     - minor
     - SLVERR during the sweep or a drain, no transfer while ``axil_aclk`` is stopped.
     - ``+test=reset_core``
     - pass
   * - minor
     - 1,215 east pins do not fit the 100 um edge at the first pin density.
     - minor
     - Pins on M4 every third track and M6 every second, about 14 a micron, about 90 um.
     - ``make slice-place`` and ``make slice-floorplan-check`` in CI
     - pin items pass, the check stays open on the outline
   * - minor
     - The slice's clock pin at its centre lies near the SRAM halo, with no room for the root
       buffer.
     - minor
     - Rows are left free just south of the pin.
     - ``make slice-place`` and ``make slice-floorplan-check`` in CI
     - pass
   * - minor
     - The top's 9,500 port buffers were counted with its 15,000 cells of logic.
     - minor
     - They are counted apart.
     - none, a count
     - 9,474 port buffers beside 13,576 logic cells (top run r17)
   * - further
     - Two writes to one line leave for the host in the wrong order, because the later one's
       WRITE_THROUGH passes the earlier one's at ``fab_out``.
     - serious
     - A tag read waits until every older operation on its index has issued its HBM write and had
       its host transfer taken. An HBM write waits until its victim's WRITE_BACK is taken.
     - ``+test=fab_out_busy``, ``+test=same_index``, ``make model``
     - pass
   * - further
     - A read waiting for a read-tracker slot at ``fab_in`` blocks the fills that would free
       slots.
     - serious
     - The fabric keeps at most 64 reads outstanding per slice and a slot frees no later than its
       response transfer, so no read waits.
     - ``+test=cold_cache`` (65th read offered 1 cycle after a response frees a slot)
     - pass
   * - further
     - No flow ever sets the state bit, so no line becomes write-back.
     - serious
     - Allocating fills (QUERY) and write misses (SET) take the state bit from the ledger. Lines
       cached before their region was enabled stay write-through until reallocated.
     - ``+test=flush_during_writes``, ``+test=ledger_rate``
     - pass
   * - further
     - Read-only traffic runs at half rate, because each read takes two read-tracker SRAM
       accesses.
     - minor
     - Each slot keeps tag and requester ID in registers and its address in the SRAMs, read only
       on a miss, so a hit costs one access.
     - ``+test=workload``, read hits alone, at least 800 per 1,000 cycles
     - 895 per 1,000 cycles, pass
   * - further
     - A read matched to a drain write-back entry waits for data that never arrives in its rows.
     - serious
     - DRAIN entries are left out of the line match for reads.
     - ``+test=flush_during_writes``
     - pass
