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

What follows
------------

The floorplan reached every figure it was judged on at global route but the logic band's M4 cut (81%
against 80%), and the route came within four markers of clean. The next run of this outline bounds the
router to 36 passes (``SLICE_ROUTE_ITERATIONS``), keeps the database with
``SLICE_ALLOW_ROUTE_VIOLATIONS``, reads the markers, and reroutes the nets under them in a scripted step
before the eco stage. Until the outline has routed and passed sign-off, ``SLICE_OUTLINE`` stays at 46
and the die-area goals stay in ``signoff/pending``.
