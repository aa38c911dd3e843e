Top floorplan and placement
===========================

These runs took the top from its synthesized netlist through floorplan, port buffering, global
placement, repair and legalization (``make top-place``). The slices were placed as a provisional
abstract: a LEF of 150 by 100.44 um with the slice's pins on the edges that the slice flow uses, and
Liberty views whose arcs are the slice's port budgets with 400 ps of slice tree inside. Every timing
figure below rests on that abstract and on the typical-only SRAM views, so it is an estimate.

Floorplan
---------

The floorplan script places the slices and the ledger SRAMs from the LEF sizes and reports every
channel. The last run gave:

.. code-block:: text

   floorplan: u_slice0 at (9.936, 436.224) R0
   floorplan: u_slice1 at (9.936, 325.824) R0
   floorplan: u_slice2 at (9.936, 113.664) MX
   floorplan: u_slice3 at (9.936, 3.264) MX
   floorplan: channel slice 0 to slice 1 9.960 um
   floorplan: channel slice 1 to strip 9.824 um
   floorplan: channel strip to slice 2 9.896 um
   floorplan: channel slice 2 to slice 3 9.960 um
   floorplan: u_ledger.u_mask_sram.u_macro at (126.672, 228.000) R0, u_ledger.u_tag_sram.u_macro at (89.952, 228.000) MY
   pins: 1117 on the west edge from 437.80 to 535.08 um over 1312 free tracks
   pins: 1208 on the east edge from 437.80 to 535.08 um over 1312 free tracks
   pins: clk at 0 269.968 on M6

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 169.872 by 540.0 um
   * - port buffer columns
     - 9.936 um on the west and east edges
   * - channels
     - 9.82 to 9.96 um
   * - strip
     - 92 um, SRAMs 84 um tall at its centre
   * - rows
     - 22,494 um2
   * - pins per slice span
     - 1,117 west and 1,208 east on about 1,312 free tracks

Placement
---------

The first three placements stopped in legalization:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.
   [INFO DPL-0034] Detailed placement failed on the following 487 instances:
   [ERROR DPL-0036] Detailed placement failed.

The channel fences had matched no register at first, because the database keeps the netlist's
escapes in names (``g_channel\[0\]``), and empty fences made the placer diverge. Once they matched,
gates that serve only the channel registers were placed beside them inside the fences, where they are
not allowed, and the nearest legal row lay across a slice. Repair then put 752 buffers on wires that
cross a slice, on top of it. The fix is in three steps of ``flow/top/place.tcl``: gates whose nets
reach only a fence's members join the fence before placement, buffers on a macro are moved just past
its nearest edge, and cells left standing inside a fence join it.

The next run placed, but every channel register of slices 0 to 2 held only 146 registers and that of
slice 3 held 184. Flat synthesis had merged the four channels' equal registers (fence, region and
initialization range) into the last channel, so one register beside slice 3 drove all four slices.
``flow/top/config.mk`` now keeps each channel module whole (``SYNTH_KEEP_MODULES``).

Timing was first reported with propagated clocks on the unbuilt tree, which gave -3,051 ps on one
unbuffered clock net. The SDC now propagates clocks only once the tree is built. Before the tree, the
placement script sets the slices' clock pins 400 ps early, because each slice view counts its own
tree into its arcs and the strip branch will be delayed to match it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - 1
     - propagated clocks before the tree
     - -3,051
     - -9,620,849
     - -2,321
   * - 2
     - ideal clocks
     - -705
     - -2,089,482
     - -355
   * - 3
     - slices' clock pins 400 ps early
     - -299
     - -190,843
     - 45
   * - 4
     - channel modules kept, newer RTL
     - -168
     - -186,378
     - 45
   * - 5
     - output arcs of the view no longer derated twice, scan port delays, newer RTL
     - 3
     - 0
     - 45

In run 4 the misses were the drain engine's walk logic into the channel registers across the inner
slice (-136 ps), the core reset from one synchronizer register into the four slices (-168 ps) and a
ledger grant that went from the channel to the strip and back in one cycle (-47 ps). The RTL of the
run-5 snapshot no longer has them. Run 5 reports:

.. code-block:: text

   [INFO RSZ-0027] Inserted 4703 BUFx4_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 4760 BUFx4_ASAP7_75t_R output buffers.
   place: fence channel0 holds 471 cells in (9.94 426.26) (159.94 436.22)
   place: fence axil holds 335 cells in (9.94 224.00) (39.94 316.00)
   [INFO RSZ-0038] Inserted 667 buffers in 355 nets.
   place: strip rows 10434.7 um2, cells 1828.7 um2, utilization 17.5%
   worst slack max 3.14
   tns max 0.00
   worst slack min 44.87

The worst paths are the fabric outputs (``fab3_out_data[224]``, 3 ps), where the slice view uses its
whole budget and the port buffer takes the rest.

Not checked
-----------

The top's own four scan chains are not stitched, because the stitch procedure in ``flow/common`` numbers chains
from 0 and the top's chains are ``scan_in[35:32]``. No global route was run, so the M7 crossing of the
inner slices and the pin columns have no congestion figure yet. Hold at placement is with ideal clocks
and means little.
