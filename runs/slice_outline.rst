Slice at the specification's outline
====================================

Slice run 19 is the slice flow at 53% starting utilization, the specification's figure, on slice run
18's synthesized netlist (34,658 cells, RTL of commit c4e2c64). It was made from the floorplan stage in a
build folder of its own, at commit 9f5e68c with the floorplan settings that commit 0200d03 keeps as
``SLICE_OUTLINE=53``: four threads to global route, five for the detailed route. The goal is the locked
die area of 18,470 um2; the 46% outline of slice runs 14n to 18 is 21,123 um2.

Track budget for the 53% core
-----------------------------

The earlier 53% runs were made before the gated-branch, port-buffer, clock-cluster and grid fixes. Slice
run 12 (3:2) reached global route with no overflow but left 16,911 detailed-route markers, two thirds of
them on the read tracker's gated clock branches, which have been fixed since. Slice run 13 (3:2, tree
fixed) overflowed at 15 gcells at x 138 to 154 um and y 62 to 68 um, and its logic band's worst M4 cut was
84%. Each layer and band was budgeted again from slice run 18's global route before the run:

.. list-table::
   :header-rows: 1

   * - Band, layer
     - Slice run 18 (46%, 1.35:1)
     - What the 53% core changes
     - Choice
   * - logic band, M4 (east-west)
     - 77% at x 162.45 um, the east edge's pin field (1,208 pins)
     - At 3:2 the band is 60 um tall and the cut reached 84% (run 13). At 1.2:1 the core is 145.7 by
       122.0 um and the band about 72 um, nearly as tall as at 46%.
     - aspect 1.2:1
   * - west and east edges, M4 and M6 pins
     - 1,117 and 1,208 pins over 1,648 free tracks
     - At 3:2 the edges give about 1,450 tracks (83% used on the east edge). At 1.2:1 they give 1,631.
     - aspect 1.2:1
   * - data channel mouth, M3 and M5 (north-south)
     - 463 wires on M3 and 300 on M5 cross the mouth of the 40 um channel, 42% and 36% of its tracks; the
       rest of the SRAMs' 1,042 wires cross the SRAM band on M6
     - The channel holds no rows. At 30 um, with the router's adjustment of 0.25, the mouth uses 74% of
       the M3 and 64% of the M5 tracks, and the core gains 468 um2 of rows.
     - channel 30 um
   * - port column at the data SRAMs' lower edge, M2 and M4
     - the read-tracker SRAMs stand 6 um below the data SRAM band and 4 um apart, so with their halos
       they block M2 and M4 over 16 um of height at x 122 to 137 um
     - Run 13's overflow lay there: the port column's westward wires had only 2 um of rows between the
       halos. 
     - gaps of 10 um and 8 um
   * - SRAM band, M6 (east-west over the SRAMs)
     - 60%
     - unchanged (the band keeps its height)
     - none
   * - rails between M5 straps (static drop)
     - 0.363% on VSS at sign-off
     - The same power in a 13% smaller core. A probe with sign-off's drop script and slice run 18's
       instance powers on the placed databases read 1.72 mV on VDD and 1.64 mV on VSS at 53%, against
       2.04 and 2.08 mV at 46% (27.4 mW matched by name; the tree was not built yet).
     - M5 pitch kept at 2.7 um

Pins keep their spacing (every third M4 track, every second M6 track). The mouth zone keeps its 40%
density limit.

Slice run 19
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 16 (46%, as reproduced by ``make signoff``)
     - Slice run 19 (53%)
   * - die
     - 167.886 by 125.820 um, 21,123 um2
     - 147.906 by 124.200 um, 18,370 um2 (goal 18,470)
   * - utilization at the floorplan
     - 46.3%
     - 53.3%
   * - setup WNS placed, ideal clock
     - -82.8 ps
     - -27.5 ps (TNS -436.5 ps)
   * - mean register arrival after the tree, SS and FF
     - 330.2, 193.9 ps
     - 331.6, 193.6 ps
   * - leaves after balancing at SS, balancing buffers
     - 345.2 to 398.2 ps, 341
     - 339.2 to 463.8 ps, 395
   * - global route overflow
     - 0 after 9 extra iterations
     - 0 after 6 extra iterations
   * - usage M2 to M6
     - 47, 50, 44, 29, 39%
     - 53, 59, 49, 36, 42%
   * - worst cut, logic band M2, M4, M6
     - 47%, 77%, 52%
     - 49%, 81% (x 141.36 um, the east pin field), 53%
   * - worst cut, SRAM band M2, M4, M6
     - 90%, 112%, 60%
     - 98%, 122%, 62%
   * - setup at SS at global route, before and after repair
     - -39.5, -24.2 ps
     - -161.1, -12.5 ps
   * - hold at FF after the global-route repair
     - +5.7 ps
     - -18.8 ps
   * - detailed route markers after passes 0 to 4
     - 32,039; 10,528; 8,983; 1,368; 578
     - 35,510; 12,975; 12,155; 2,009; 859
   * - detailed route, end
     - 0 after pass 27, 78 minutes on ten threads
     - 4 after passes 35 to 42 (5 after pass 32), stopped in pass 43 after 3 h 22 min on five threads

The SRAM band's M2 and M4 cuts count the few tracks of the core margin above the data SRAMs, where the
router reaches their pins; slice run 16 routed clean with 112% there. The logic band's M4 cut is 1 point
over the 80% that the run was judged against, at the east edge's pin field, which the pins themselves
fill to a third.

.. image:: ../doc/images/slice_congestion_53.png
   :width: 600

The congestion map of the global route (``make slice-picture``) is hotter than at 46% over the logic
band, with no overflow. The channel mouth and the rows between the read-tracker SRAMs carry no hot spot.

The detailed route
------------------

The route fell as fast as slice run 16's (859 markers after pass 4 against 578, 34 after pass 19) and
then stalled: 13 markers from pass 22 to 31, 5 from pass 32 and 4 from pass 35 to 42. Pass 43 had taken
22 minutes at 30% when the run was stopped, because the passes had slowed as the router widened its
search, and 21 passes remained. The router writes its marker report and the database only at its end,
so the four markers' places and layers were not read, and no routed database of this run was kept.

Slice run 20: the second attempt
--------------------------------

Slice run 20 takes slice run 19's global-route database as it stands and changes the two things that run
19's route showed: the router is bounded, so that its markers and database are kept, and the patch stage
routes the markers' nets afresh. It ran at commit d75db13 with the patch stage of the commit that records
it, on five threads, with ``SLICE_OUTLINE=53``, ``SLICE_ROUTE_ITERATIONS=31`` and
``SLICE_ALLOW_ROUTE_VIOLATIONS=1``.

- **Detailed route, passes 0 to 31**, 2 h 30 min: the markers fell pass for pass as in slice run 19
  (35,510; 12,975; 12,155; 2,009; 859; ... 13 from pass 22), and 13 were left.
- **The 13 markers**: twelve on M3 at x 30.7 to 39.5 um, y 8.6 to 16.2 um (seven spacing, three shorts,
  three rechecks of one net) and one short on M3 at x 141.9 um, y 40.8 um. Each spacing and short lies
  at the end of an M3 pad of the power grid's M2-to-M5 via stacks, which stand under every M5 strap
  (x 31.2, 33.9, 36.6 and 39.3 um there) at every M2 rail, 0.54 um apart. The nets are the read
  tracker's slot clocks and signals beside them. A probe of the database counted 365 cells with their
  origin in the 10 by 9 um box at x 30 to 40 um, y 8 to 17 um, among them 41 clock gates (ICGx1), 90
  clock buffers (BUFx6f, BUFx12f) and 82 scan flops: the read tracker's gated slot branches stand
  together there, and each clock pin reaches the M4 clock wires through M3 between the pads.
- **Timing after the route** (extracted): setup -66.0 ps at SS (TNS -2,540 ps), hold +10.3 ps at SS
  and -5.9 ps at FF. Slice run 18's route at 46% read -119.2 ps and -3.1 ps.
- **Eco stage**: 637 threshold swaps, SLVT 7.6% of cells, setup -24.2 ps at SS, hold -5.9 ps at FF
  (46%: -8.9 ps and -3.1 ps).
- **Patch stage**: 87 cells added and 22 resized; 194 nets changed and the 10 signal nets that the
  markers name lost their wires (117 wires removed in all). Its detailed route went 2,871; 264; 219;
  46; 40; 40; 14; 5 and ended after 27 passes (1 h 19 min) with 2 markers, which it had reached in
  pass 18.
- **The patch stage at 46%**: a route with no markers gives the stage no extra nets, so it is
  unchanged there. Run again on release run 1.0's eco database (nine threads), it wrote the same
  parasitics, but for their date line, and the same empty marker report.
- **Timing after the patch** (extracted): setup -28.3 ps at SS (TNS -728 ps), hold +11.5 ps at SS and
  -26.8 ps at FF. At 46% the same stage gave +7.1 ps and +3.9 ps.
- **Trim stage**: its route went 273; 37; 34; 6; 6 markers, and it was stopped in its sixth pass, since
  the outline was by then decided.

The tool's lines for the route's end and the first markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13.
   route: 13 violations left
   route: SS setup WNS -66.0 ps, hold WNS 10.3 ps
   route: FF setup WNS 76.3 ps, hold WNS -5.9 ps
   violation type: Metal Spacing
   	srcs: net:VDD net:net10010
   	bbox = (31.3170, 10.5130) - (31.3200, 10.5470) on Layer M3
   violation type: Short
   	srcs: net:VDD net:clknet_1_0__leaf_u_read_tracker.g_slot\[17\].slot_clk
   	bbox = (33.9270, 13.7530) - (33.9300, 13.7870) on Layer M3

The two markers that the patch stage left are the two shorts of the route's list at x 33.93 um, both
against the VDD pad of the via stack under the M5 strap at x 33.9 um:

.. code-block:: text

   patch: 2 violations left
   patch: SS setup WNS -28.3 ps, hold WNS 11.5 ps
   patch: FF setup WNS 64.9 ps, hold WNS -26.8 ps
   violation type: Short
   	srcs: net:VDD net:clknet_0_u_read_tracker.g_slot\[18\].slot_clk
   	bbox = (33.9270, 10.5130) - (33.9300, 10.5470) on Layer M3
   violation type: Short
   	srcs: net:VDD net:clknet_1_0__leaf_u_read_tracker.g_slot\[17\].slot_clk
   	bbox = (33.9270, 13.7530) - (33.9300, 13.7870) on Layer M3

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 18 (46%)
     - Slice run 19 (53%)
     - Slice run 20 (53%)
   * - detailed route markers at the end
     - 0 after pass 27
     - 4 after pass 42 (stopped)
     - 13 after pass 31 (bounded)
   * - setup and hold after the route, SS and FF
     - -119.2 ps, -3.1 ps
     - -
     - -66.0 ps, -5.9 ps
   * - after the eco stage's swaps
     - -8.9 ps, -3.1 ps
     - -
     - -24.2 ps, -5.9 ps
   * - markers after the patch stage
     - 0
     - -
     - 2
   * - setup and hold after the patch stage
     - +7.1 ps, +3.9 ps
     - -
     - -28.3 ps, -26.8 ps

Cause and what stays
--------------------

Slice run 20's markers lie in one place: M3 wires of the read tracker's packed slot clock gates against
the pads of the grid's via stacks. Slice run 19's markers were not read, but its route stalled at the same
counts in the same passes. Routing the marked nets afresh cleared 11 of the 13, and the last two are
short circuits at one pad column, since the pads and the gates' clock pins stay where they are. A cure
would move the cause: spread the slot clock gates with placement padding or a partial blockage over that
box, or drop the via stacks there to every second rail. Timing would need more as well: after the patch
stage, setup is 28.3 ps short at SS and hold 26.8 ps short at FF, where the 46% slice passed both.

Such a change is a third floorplan attempt, and none is made: slice run 20 is the last 53% run.
``SLICE_OUTLINE`` stays at 46, which is what make builds. The die-area goals stay in ``signoff/pending``
with slice run 20 as the best figure at 53%: an 18,370 um2 slice that routes globally with no overflow
and in detail to 2 markers, with setup 28.3 ps and hold 26.8 ps short after the patch stage.
