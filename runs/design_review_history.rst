Design review findings DR-9 to DR-12 by run
===========================================

Four serious findings of the design review stayed open through many runs: the AXI4-Lite phase
output (DR-9), the slice's track budget (DR-10), the strip's clock branch (DR-11) and the IR-drop
split (DR-12). The design review table gives each of them one line of current result. This record
keeps the course of each finding from run to run. The runs are in the runs' table and in the
records named below. Figures of the top before top run r13 rest on views of slices that were not
signed off, and every figure of SRAM timing or power rests on the fakeram abstracts and their
typical-only Liberty, so they are estimates.

DR-9: AXI4-Lite phase output
----------------------------

A core-clock AXI4-Lite output held to its 900 ps budget left about 40 ps too little for a register,
a port buffer and derate. The divided clock is forwarded on ``axil_aclk``, and the AXI4-Lite port
delays count from that pin.

The first routed top (record `Top routing <top_route.rst>`_, on views of the placed slice from CI)
failed sign-off's slack check, on paths other than the AXI4-Lite ports. Its worst were output setup
at ``mem1_cmd_data[142]`` (-78.1 ps), setup at ``fab2_out_ready`` (-67.0 ps) and hold at the slices'
data inputs (-69.7 ps at SS, -73.1 ps at TT, -63.4 ps at FF). Every AXI4-Lite port path passed, at
SS with +137.6 ps of setup in, +292.2 ps out and +59.5 ps of hold, and at FF with +16.9 ps of hold.
The finding stayed open until the top was signed off on the views of a routed slice.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Sign-off slack of the top
   * - first routed top
     - placed slice from CI
     - fails at the memory-side outputs and the slices' inputs, every AXI4-Lite port path passes
   * - top run r13
     - slice run 17r, routed
     - setup +1.9 ps at SS, met at every corner
   * - top run r17 (folder t24)
     - slice run 18, signed off
     - setup +7.4 ps at SS, hold +6.6 ps at FF, ``SIGNOFF PASS dcc: 29 passed``

DR-10: slice track budget
-------------------------

The east-west buses need about 1,440 tracks at the cut between the data SRAMs' pin edges, and the
logic band of the planned slice gave about 1,370. The return data crosses the SRAM band on M6, and
the specification gives a track budget per band and layer below 80%. With a 24 um data channel that
held cells, global routing overflowed at the SRAMs' pin edges (3,262 after five iterations, slice
run 3). The data channel then became 40 um wide without rows, and the read-tracker SRAMs moved 30 um
in from the east edge (record `Slice floorplan <slice_floorplan.rst>`_).

Global routing then passed, but no detailed route converged at 53% and 3:2. Run 7's two-slot fabric
queues brought the 512-bit response data into the fabric corner twice and overflowed there, and run
8's RTL, with its selects copied per 64 bits, had no overflow again. Slice run 12's markers lay in
three spots, two of them the clock branches behind the read tracker's and write tracker's gates,
each rooted on a BUFx24 with double spacing. With those branches sized to their loads, slice run 13
still overflowed. Slice run 14 sized the core at 46% and 1.35:1, which adds rows for the buses, and
routed clean (record `Slice gated branches, core size and the first clean route
<slice_clean_route.rst>`_).

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Global route overflow
     - Logic band worst cuts (M2, M4, M6)
     - Detailed route
   * - slice run 3
     - 53%, 24 um channel with cells
     - 3,262 after 5 iterations
     - -
     - not run
   * - slice runs 5 and 6
     - 53%, 40 um channel
     - 0 after 14 and 28 iterations
     - -
     - unfinished; 51,479 after run 6's first pass
   * - slice run 7 (RTL ffacb7e)
     - 53%
     - 440 after 50 iterations, at the fabric edge
     - -
     - not run
   * - slice run 8 (RTL a49a3c1, selects copied per 64 bits)
     - 53%
     - 0 after 17 iterations
     - 49%, 82%, 68% (59% on M6 over the SRAMs)
     - 20,139 after two passes
   * - slice run 10
     - 53%
     - 0
     - -
     - 40,056, 15,217 and 14,735 after three passes, stalled
   * - slice run 12 (flow b4a726d)
     - 53%
     - 0 after 40 iterations
     - 53%, 84%, 68%
     - 16,911 after two passes
   * - slice run 13 (gated branches sized to their loads)
     - 53%
     - 15 after 50 iterations
     - -
     - not run
   * - slice run 14 (flow 3d4afc0)
     - 46%, 1.35:1
     - 0, no extra iteration
     - 49%, 73%, 47%
     - 0 after 13 passes
   * - slice run 16 (flow 93082ed from synthesis)
     - 46%, 1.35:1
     - 0 after 9 extra iterations
     - 47%, 77%, 52%
     - 0 after 27 passes
   * - slice run 18 (folder s18b)
     - 46%, 1.35:1
     - -
     - -
     - 0; sign-off's routing, drc and lvs pass

Slice run 16's track report puts every cut of the logic band under 80% and M6 over the SRAMs at 60%,
but over the western data SRAM 46 wires run on the 41 M4 tracks that its halo leaves free:

.. code-block:: text

   band   layer    cut_um  tracks   free  wires    use
   logic  M4       162.45    1559   1559   1204    77%
   sram   M4        31.35    1017     41     46   112%
   sram   M6       104.31     763    671    403    60%

The route passes at 46%. No run has routed the 53% outline (slice runs 6 to 13), which stands in
``signoff/pending`` as a miss of the outline goal.

DR-11: strip clock branch
-------------------------

A local tree in the strip would clock the strip's registers 250 to 450 ps before the slices'
registers, far beyond the 100 ps flat skew. The root drives a strip branch delayed to match the
slices' register arrival within 20 ps. The branch depends on the slice's tree below its tap, so
each new slice tree moved the match.

The changes in turn: the H-tree was reworked (top run r2), late clock gates were raised up the tree
(r3), the H-tree was guided on M7 and trimmed on its extraction (r5), the slice's tree took LVT
buffers (slice run 14n, for r7), the core net to the channel chains got the double rule and an M7
spine and the trim was steered by each group's worst corner (r10), the registers behind the
configuration clock gate were timed and the top gained a patch stage (r12), and the ledger SRAMs'
clock pins got SLVT buffers while the patch stage mended hold with setup read at SS (r13). Records:
`Top H-tree <top_htree.rst>`_, `Top on the routed slice's views <top_routed_slice.rst>`_, `Top on
slice run 16, and hold in sessions of one mode and one corner <top_hold_sessions.rst>`_, `Second
slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_ and `Top grid for
the signed-off slices <top_grid.rst>`_.

.. list-table::
   :header-rows: 1

   * - Top run (slice views)
     - Top registers from the slices', SS and FF
     - Ledger SRAM clocks from the slices', SS and FF
     - Core skew
     - Core insertion
     - Flat timing, worst hold
   * - first routed top (placed slice)
     - 23.1, 24.5 ps
     - -
     - 128.0 ps (SS)
     - -
     - -360.3 ps at SS on both placed levels
   * - r2 (slice run 6's tree)
     - 2.2 ps
     - 16.1 ps
     - 48.8 ps
     - 635.1 ps, not on a routed top
     - not run
   * - r3 (slice run 8)
     - 0.8, 18.8 ps
     - 22.5, 43.9 ps
     - 74.1 ps
     - 630.2 ps
     - not run
   * - r5 (slice run 9's placement, run 8's tree)
     - 0.2, 8.8 ps
     - 1.4, 2.3 ps
     - 42.7 ps
     - 574.5 ps; 596.6 ps with slice run 12's tree
     - not run
   * - r7 (slice run 14n)
     - 12.3, 5.2 ps
     - 6.0, 19.5 ps
     - 68.2, 76.8 ps
     - 547.8 ps
     - -26.0 ps at SS, -43.4 ps at FF
   * - r10 (slice run 16p)
     - 9.4, 16.9 ps
     - 17.1, 25.2 ps
     - 63.0, 48.1 ps
     - 563.6 ps
     - -9.5 ps at FF
   * - r12 (slice run 17r)
     - 11.6 ps (SS)
     - 20.0, 23.5 ps
     - 59.5 ps (SS)
     - -
     - -8.7 ps at FF
   * - r13 (slice run 17r)
     - 11.6, 16.9 ps
     - 16.0, 16.8 ps
     - 59.8, 47.1 ps
     - 566.9 ps
     - met, +3.9 ps at FF
   * - r16 (slice run 18, not taken)
     - 20.4 ps at FF
     - 21.2 ps at FF
     - -
     - 583.9 ps
     - not run
   * - r17 (slice run 18)
     - 14.0, 19.1 ps
     - 19.9, 19.6 ps
     - 67.1, 47.5 ps
     - 585.1 ps
     - met, +2.0 ps at FF

The first flat run on placed levels missed hold by 360.3 ps at SS, because the top's branches then
assumed a 400 ps slice tree. On r7 the trim left channel 3's branch 54 ps late, and sign-off's hold
missed by up to 38.7 ps at channel 3's registers. On r10 sign-off's top hold missed by 53.0 ps in
shift at the AXI4-Lite command register, whose test clock comes through the clock mux. A threshold
swap moves both corners the same way, so r10's ledger tag SRAM stayed 25.2 ps from the slices'
registers at FF until r13 gave its clock chain SLVT buffers. On r16 a VSS strap 1.3 um east of the
tap line pushed the clock trunk onto M5 in the strip, and the clock report failed at FF. The grid
of r17 moved that strap to 1.6 um, and r17 passes the clock report at SS and FF, with less margin
than r13.

DR-12: IR-drop split
--------------------

The plan's split gave the top too little of the 2% per rail, although the top's drop from the bumps
is most of the total. The split is now 1.6% for the top and 0.4% for each slice, with bumps at most
50 um apart for each rail and sign-off fed at the straps under each bump.

The slice's first routed layout (slice run 8, two detailed-route passes) read 2.83% on VDD beside
the eastern data SRAM and 0.92% on VSS. Pdngen had dropped 18 via stacks under the data SRAMs'
halo (``PDN-0195``), and the reworked grid brought OpenROAD's own analysis of slice run 10's
placement to 1.09% and 1.00%. Slice run 15, with M5 core straps every 2.7 um, passed sign-off's
ir. With buffered ports and the workload's 37.2 mW, slice runs 16p and 17r read just over 0.4% on
VSS, where the worst node was an SRAM clock buffer 1.9 um along its rail from the nearest ground
strap that crosses its row. Slice run 18's trim stage gave that buffer the regular threshold.

With the slice signed off, the top's ir counts each slice at its own run's 37.27 mW rather than at
its views' power, and top run r14 read 3.84% on VDD. A denser grid (commit 64ec284) read 1.15% and
1.30% on its floorplan, but its detailed route stalled (top run r15). The grid of commit 5c32973
keeps M8 every 4.2 um and adds one VDD strap 1.3 um west and one VSS strap 1.6 um east of the tap
line across the die (record `Top grid for the signed-off slices <top_grid.rst>`__).

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Limit
     - Note
   * - slice run 8
     - 2.83%
     - 0.92%
     - 0.4%
     - fed at each rail's 21 M6 pin shapes, with route shorts
   * - slice run 10 (placement, OpenROAD's own analysis)
     - 1.09%
     - 1.00%
     - 0.4%
     - reworked grid; 1.39% and 1.08% before it
   * - slice run 14n
     - 0.584%
     - 0.515%
     - 0.4%
     - 35.78 mW
   * - slice run 16p
     - pass
     - 0.4026%
     - 0.4%
     - M5 straps every 2.7 um, 37.20 mW
   * - slice run 17r
     - -
     - 0.4039%
     - 0.4%
     - 37.27 mW
   * - slice run 18 (folder s18b)
     - 0.353%
     - 0.363%
     - 0.4%
     - 37.27 mW, passes
   * - top runs r10, r12 and r13
     - -
     - -
     - 1.6%
     - worst rail 0.773%, 0.773% and 0.799%, slices at their views' power
   * - top run r14
     - 3.84%
     - 3.68%
     - 1.6%
     - slices at 37.27 mW each
   * - grid of 64ec284 (top run r15's floorplan)
     - 1.15%
     - 1.30%
     - 1.6%
     - detailed route stalled, taken back
   * - top run r16
     - 1.37%
     - 1.29%
     - 1.6%
     - clock report failed at FF, not taken
   * - top run r17 (folder t24)
     - 1.37%
     - 1.35%
     - 1.6%
     - 165.3 mW, passes

Slice runs 17s and 17t, which moved the SRAM clock buffer onto the ground strap, were withdrawn for
their timing (record `Second slice patch, the top patch stage and the drc width markers
<patch_rounds.rst>`__). Sign-off's ir did not run on slice run 12, whose final netlist failed the
workload.

What stays unchecked
--------------------

- The slice routes only at 46% and 1.35:1, and the over-budget M4 cut over the western data SRAM
  was not reworked.
- The top's margins on DR-11 are small (top registers 19.1 ps at FF and ledger SRAM clocks 19.9 ps
  at SS against 20 ps on top run r17).
- Sign-off's drc on top run r17 drew 244 of the die's 1,216 windows and a second draw of 244; the
  other windows were not checked.
