Runs
====

Every figure is at SS (0.63 V, 100 C) unless a column says otherwise. Runs before the clock tree use ideal
clocks, and so does every placed figure. The top's runs before top run r6 use slice views written from a
placed slice or a slice before its detailed route. Every SRAM has a fakeram abstract and a typical-only
Liberty model, so every figure that involves SRAM timing or power is an estimate. A dash means the stage
did not measure it.

Current layouts
---------------

The RTL is frozen at commit b200bba. Its layout is slice run 24 and top run r23, built by ``make
signoff`` on commit 719b6a6 and, from the top's patch stage, by the same commands on commit a39458e
(`Release run 1.3 <release_1_3.rst>`_), whose figures are in the rows of those runs below and in the
README. ``make signoff`` and ``make release`` on commit ff7ebc0 in an empty build folder (signoff run
m2) built both levels again from synthesis with the same figures and verdicts. Slice run 23 and top run r22 (`Release run 1.2 <release_1_2.rst>`_) are the layout before the
flat hold mend, and slice run 22 and top run r21 (`Release run 1.1 <release_1_1.rst>`_) the layout of the
same RTL before the slice's clock tree and closure stages were mended. The table that follows is release run 1.0's, of the RTL of c4e2c64,
before the mends.

Release run 1.0 (`Release run 1.0 <release_1_0.rst>`_) is ``make signoff`` and ``make release`` on a
clean checkout of commit d75db13. It rebuilt slice run 18 and top run r19 figure for figure, and those
are the layouts that make builds. Slice run 18 routes with no violation at 46% starting utilization and
1.35:1. Top run r19 is the top on slice run 18's views with the grid of commit 5c32973, the LVT strip
tree and SLVT delay buffers of commit 52e01ed and the ledger SRAM chains of commit aebacf7.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice (release run 1.0)
     - Top (release run 1.0)
   * - verdict
     - ``SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals``
     - ``SIGNOFF OPEN dcc (not signed off): 27 passed; open: levels, goals``
   * - ``--release``
     - ``SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals``
     - ``SIGNOFF FAIL dcc (not signed off): 28 passed; failed: levels, goals``
   * - setup
     - +4.6 ps at SS, met in func and shift at SS, TT and FF
     - +14.6 ps at SS in func, met in func and shift at SS, TT and FF
   * - hold
     - +3.4 ps at FF, met at every corner
     - +12.0 ps at FF, met in both modes at every corner
   * - static IR drop
     - 0.363% on VSS and 0.353% on VDD against 0.4%
     - 1.368% on VDD and 1.355% on VSS against 1.6%, each slice at its signed-off 37.27 mW
   * - power on the workload
     - 37.27 mW
     - 165.6 mW
   * - drc
     - 45 of the die's 221 windows
     - 244 of the die's 1,216 windows

The windows that drc did not draw were not checked (a second draw on slice run 18 and top run r17 checked
45 and 244 more). The project's clock report and own checks pass, flat timing at SS and FF included.
Every testbench run passes at both levels, with 29 of 30 drawn mutants caught at each level and full
line and branch coverage. RTL freeze is declared at commit c4e2c64, whose ``rtl/`` is unchanged since
(see the integration notes).

The specification's miss that remains is the outline: the slice's starting utilization and aspect (46%
at 1.35:1 against 53% at 3:2) and the die-area goals, 21,123 um2 against 18,470 um2 for the slice and
119,842 um2 against 107,500 um2 for the block. Each stands in ``signoff/pending``, so both levels give
``SIGNOFF OPEN`` and the release runs fail. Slice runs 19 and 20 are the two attempts at the 53%
outline (`Slice at the specification's outline <slice_outline.rst>`_).

Run table
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area
     - Record
   * - slice run 1 (56,805 cells, fixed 150 by 100 um die)
     - placement, global route stopped
     - -979
     - -3,711,762
     - -9.9
     - 83,767 after 5 iterations
     - not run
     - 80.4% placed
     - `Slice floorplan <slice_floorplan.rst>`_
   * - slice run 2 (56,805 cells, derived die 182.5 by 122.6 um)
     - global route (50 iterations)
     - -623 placed, -1,876 routed
     - -2,565,881 placed
     - -8.7
     - 1,266
     - not run
     - 55.9% placed
     - `Slice floorplan <slice_floorplan.rst>`_
   * - slice run 3 (34,045 cells, derived die 161.4 by 109.1 um)
     - placement, global route stopped
     - -79 placed, -401 after 5 route iterations
     - -11,657 placed
     - -8.7
     - 3,262 after 5 iterations
     - not run
     - 56.0% placed
     - `Slice floorplan <slice_floorplan.rst>`_
   * - slice floorplan experiments (30,249 cells, RTL of 00:20, 40 um channel, port column 30 um)
     - global route on the placed slice
     - -
     - -
     - -
     - 0 after 27 iterations (3,262 after 5 with the old floorplan)
     - not run
     - 55.8% placed
     - `Slice floorplan <slice_floorplan.rst>`_
   * - slice run 5 (33,903 cells, frozen RTL 1fb0ee1, die 162.4 by 109.6 um)
     - global route and repair; detailed route unfinished
     - -38.8 placed, -395.1 after the tree, -507.3 at global route
     - -3,245 placed, -320,488 at global route
     - 22.6 (SS), -5.8 (FF) at global route
     - 0 after 14 iterations
     - not finished
     - 62% after global route
     - `Slice route <slice_route.rst>`_
   * - slice run 6 (33,903 cells, RTL 876ffc6, inputs with a 15 ps minimum, SRAM clock buffers)
     - global route; detailed route stopped in its second pass
     - -38.8 placed, -395.1 after the tree (no setup repair), -482.0 at global route
     - -3,245 placed, -80,361 after the tree
     - 8.4 (SS), 7.2 (FF) after the tree; -9.1 (FF) at global route
     - 0 after 28 iterations
     - 51,479 after the first pass
     - 62% after global route
     - `Slice tree and gate enables <slice_tree.rst>`_
   * - slice run 7 (34,425 cells, RTL ffacb7e, every gate enabled from registers)
     - clock tree; global route overflowed
     - -192.4 placed, -68.7 after the tree and setup repair
     - -14,372 placed, -19,301 after the tree
     - 10.1 (SS), 5.3 (FF) after the tree
     - 440 after 50 iterations
     - not run
     - 62% after the tree
     - `Slice tree and gate enables <slice_tree.rst>`_
   * - slice run 8 (34,934 cells, RTL a49a3c1, select copies per 64 bits)
     - detailed route bounded to two passes, final stage, GDS and views
     - -19.5 placed, -9.1 after the tree, -5.9 at global route, -64.2 routed (SS)
     - -15,101 routed
     - +10.2 (SS), -2.0 (FF) at global route; +5.1 (SS), +1.7 (FF) routed
     - 0
     - 20,139 after two passes
     - 62% after the tree
     - `Slice tree and gate enables <slice_tree.rst>`_
   * - sign-off of slice run 8 (first routed layout, ``--only logic,layout,timing`` and ``--only decks``)
     - sign-off
     - -64.2 setup, -8.6 output setup
     - -15,090
     - met at every corner
     - -
     - 747 shorts in lvs, 18,616 routing lines
     - IR 2.83% VDD, 0.92% VSS
     - `Slice tree and gate enables <slice_tree.rst>`_
   * - slice run 9 (run 8's placement, chains reordered by clock leaf)
     - global route
     - -147.1 after the tree before repair, -1.7 at global route
     - -
     - -55.2 (SS), -23.2 (FF) at global route, two endpoints
     - 0
     - not run
     - 60% at global route, 2,871 hold cells
     - `Slice hold cells, grid and detailed route <slice_closure.rst>`_
   * - slice run 10 (run 9 with cell padding and the mouth zone, flow cdbd167)
     - detailed route, stopped in its fourth pass
     - -29.7 placed, -12.3 after the tree, -78.5 at global route
     - -2,793 placed
     - +15.8 (SS), -9.6 (FF) at global route
     - 0
     - 40,056, 15,217 and 14,735 after three passes
     - 61% at global route, 3,449 hold cells
     - `Slice hold cells, grid and detailed route <slice_closure.rst>`_
   * - slice run 11 (run 10 with SRAM grids without halo)
     - global route, stopped
     - -34.7 placed, +6.3 after the tree
     - -
     - -42.9 (SS) after the tree
     - 95 after 50 iterations
     - not run
     - -
     - `Slice hold cells, grid and detailed route <slice_closure.rst>`_
   * - slice run 12 (34,658 cells, flow b4a726d)
     - detailed route bounded to two passes, final stage, GDS and views
     - -22.5 placed, -8.7 after the tree, -150.3 at global route, -218.9 routed (SS)
     - -521 placed, -7,657 routed
     - +15.9 (SS), -12.7 (FF) at global route; +21.1 (SS), -7.9 (FF) routed
     - 0 after 40 iterations
     - 16,911 after two passes
     - 61% at global route
     - `Slice hold cells, grid and detailed route <slice_closure.rst>`_
   * - sign-off of slice run 12 (``--only logic,layout,timing``, ``--only decks``, ``--only gatesim``)
     - sign-off
     - -218.9 setup, -24.6 output setup
     - -7,241
     - -10.8 (FF)
     - -
     - 701 shorts in lvs, 15,385 router markers
     - equiv and gatesim fail (scan reorder fault), IR not measured
     - `Slice hold cells, grid and detailed route <slice_closure.rst>`_
   * - slice run 13 (run 12's placement, tree stage of a16d0a6: gated branches resized, LVT tree)
     - global route, repair stopped (``GRT-0116``)
     - +4.8 after the tree, -888.7 at global route before repair
     - -
     - -25.0 (SS) after the tree
     - 15 after 50 iterations (186 with 0.45/0.35 on M2/M3)
     - not run
     - 59% after the tree
     - `Slice gated branches, core size and the first clean route <slice_clean_route.rst>`_
   * - slice run 14 (34,658 cells, flow 3d4afc0, 46% at 1.35:1, die 167.886 by 125.820 um)
     - detailed route; eco stage attempted three times
     - -12.8 placed, -18.0 after the tree, -15.9 at global route, -80.8 routed (SS)
     - -176 placed, -2,871 routed
     - +9.4 (SS), -14.8 (FF) at global route; -2.0 (SS), -17.5 (FF) routed
     - 0, no extra iteration
     - 0 after 13 passes (37 minutes on 14 threads)
     - 52% at global route
     - `Slice gated branches, core size and the first clean route <slice_clean_route.rst>`_
   * - sign-off of slice run 14n (run 14 without the eco stage, final stage of 579ef48)
     - sign-off (``--only logic,layout,timing``, ``--only decks``, ``--only gatesim``)
     - -80.8 setup, -3.1 output setup
     - -2,866
     - -5.0 (SS), -12.7 (FF)
     - -
     - 0: routing, drc and lvs pass
     - equiv, rtl, gatesim pass; IR 0.584% / 0.515%; 360 slew pins; port skew 71.9 ps
     - `Slice gated branches, core size and the first clean route <slice_clean_route.rst>`_
   * - slice run 14v (run 14n's route with the threshold-swap eco of 75f5124)
     - eco, final, sign-off (``--only logic,layout,timing``)
     - +1.2 own; sign-off: setup met, output setup -0.26
     - -
     - -3.9 (SS), -14.3 (FF)
     - -
     - 0
     - 865 swaps, SLVT 9.3%
     - `Slice eco by threshold swaps, buffered ports and the full rebuild <slice_eco_swaps.rst>`_
   * - slice run 15 (flow bbea6b5 to 14e70a8 from placement: buffered ports, M5 straps every 2.7 um)
     - sign-off in three groups
     - -93.9 placed, -76.2 at global route, -123.9 routed, -81.4 after the eco; sign-off output setup -73.8
     - -
     - 0.7 (FF), 5.7 (SS) own
     - 0
     - 0: routing, drc and lvs pass
     - IR passes; 179 slew pins; clock slew 88.7 ps at TT
     - `Slice eco by threshold swaps, buffered ports and the full rebuild <slice_eco_swaps.rst>`_
   * - slice run 15b (run 15 with a 32-load fanout limit at global route)
     - global route, stopped
     - -246.9 at global route
     - -
     - -
     - -
     - not run
     - -
     - `Slice eco by threshold swaps, buffered ports and the full rebuild <slice_eco_swaps.rst>`_
   * - slice run 16 (flow 93082ed from synthesis, empty build folder, twelve threads)
     - views, sign-off (``--only logic,layout,timing``)
     - -82.8 placed (ideal clock), -24.2 at global route, -119.2 routed, -8.9 after the eco (942 swaps); sign-off output setup -6.3
     - -6,022 routed
     - -3.1 (FF)
     - 0 after 9 extra iterations
     - 0 after 27 passes (82 minutes)
     - 53% after the tree; 60 slew pins; IR VSS 0.4037%
     - `Slice eco by threshold swaps, buffered ports and the full rebuild <slice_eco_swaps.rst>`_
   * - slice run 16p (run 16 with the patch stage of 37b5dbb)
     - views, sign-off in three groups
     - +7.3 own; sign-off +4.9, met at every corner
     - 0
     - -2.3 (FF, one endpoint)
     - -
     - 0 after the patch (44 nets); routing, drc and lvs pass
     - gatesim 24 of 24; 17 slew pins; clock slew 69.4 ps at TT; IR VSS 0.4026%; SLVT 8.5%
     - `Slice eco by threshold swaps, buffered ports and the full rebuild <slice_eco_swaps.rst>`_
   * - slice run 17p (run 16's eco database, patch stage of 30dacad)
     - patch stage
     - -17.8 own
     - -
     - +6.0 (FF)
     - -
     - 0 after the patch (113 nets)
     - 10 repeaters, 5 leaves split, 23 delay cells; 10 slew pins (own)
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - slice run 17q (run 16's eco database, patch stage with a BUFx4 at SRAM pins)
     - patch stage
     - -108.3 own
     - -
     - +4.2 (FF)
     - -
     - 0 after the patch
     - 21 repeaters; a BUFx4 30 um from its SRAM pin took 163 ps
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - slice run 17r (run 16's eco database, patch stage of 6ff184a)
     - views, sign-off in three groups
     - +7.1 own; sign-off +7.3, met at every corner
     - 0
     - +3.9 (FF), met at every corner
     - -
     - 0 after the patch (130 nets); routing, drc and lvs pass
     - gatesim 24 of 24; 7 slew pins (worst 323.5 ps); port skew 65.0 ps; IR VSS 0.4039%; SLVT 8.5%
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - slice run 17s (run 16's eco database; patch with a 310 ps slew limit, doubled clock gates, SRAM clock buffer on a ground strap; withdrawn)
     - patch, first route and one route of the markers' nets (stopped)
     - -0.7 own (before the markers' route)
     - -
     - -18.6 (FF) own
     - -
     - 190 after the first route and again after the markers' nets were routed again
     - 49 repeaters, 30 grown drivers
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - slice run 17t (as 17s with the 320 ps limit; withdrawn)
     - patch, first route (8 markers), markers' nets routed again
     - -8.6 own
     - -74 own
     - -34.3 (FF) own, behind a sibling clock gate whose input net was rerouted
     - -
     - 0 after the markers' route
     - 8 slew pins (worst 326.7 ps)
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - slice run 18 (run 17r's patch database, trim stage of 6db27d3)
     - trim, views, whole sign-off
     - +7.5 own; sign-off +4.6, met at every corner
     - 0
     - +3.4 (FF), met at every corner
     - -
     - 0 after the trim (6 nets); routing, drc (45 of 221 windows, and 45 more in a second draw) and lvs pass
     - gatesim 24 of 24; no slew pin over (worst 314.6 ps); port skew 41.5 ps; IR VSS 0.363%; SLVT 8.6%
     - `Slice trim stage <slice_trim.rst>`_
   * - slice in CI (33,903 cells, frozen RTL, ``WT_DEPTH`` 27, eight chains of 1,174 or 1,175)
     - placement
     - -38.8
     - -3,245
     - -9.2
     - not run
     - not run
     - 55% placed
     - ``make ci`` log, ``make slice-place``
   * - slice flow checks
     - placement
     - see run 2
     - see run 2
     - see run 2
     - not run
     - not run
     - see run 2
     - `Slice flow checks <slice_flow_checks.rst>`_
   * - slice early check (run 2)
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - `Slice early check <slice_early.rst>`_
   * - top placement (provisional slice views)
     - placement
     - +3.1
     - 0
     - +44.9
     - not run
     - not run
     - 17.5% of the strip
     - `Top placement <top_placement.rst>`_
   * - top early check
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - `Top early check <top_early.rst>`_
   * - top H-tree (provisional slice views)
     - clock tree
     - -79
     - -358,572
     - -79
     - not run
     - not run
     - -
     - `Top H-tree <top_htree.rst>`_
   * - top route (snap4, views of the placed slice of CI at 22:15)
     - detailed route, extraction and sign-off without drc, lvs and the bench
     - -89.5 SS, +129.3 FF
     - -
     - -84.1 SS, -75.4 FF
     - 2 (CUGR)
     - 18,463 after detailed route
     - 15.0% of the free core
     - `Top route <top_route.rst>`_
   * - top run r2 (views of slice run 6's tree, reworked H-tree)
     - final stage, views, clock report, sign-off without the function checks, gatesim, drc and lvs
     - -116.3 SS, +196.7 FF (extracted)
     - -834
     - -31.3 SS, -76.7 FF; slices' data pins left to routed views
     - 0
     - 850 after detailed route
     - -
     - `Top H-tree <top_htree.rst>`_
   * - top run r3 (views of slice run 8's global route, late gates raised up the tree)
     - final stage, views, clock report, sign-off without the function checks, gatesim, drc and lvs
     - +34.7 SS, +133.1 TT, +180.8 FF (extracted)
     - 0
     - -35.7 SS, -75.7 FF; slices' data pins left to routed views
     - 0
     - 47 after detailed route
     - die 185.274 by 579.960 um
     - `Top H-tree <top_htree.rst>`_
   * - top runs r4 and r5 (flow dbccde2, placed views of slice run 9 with run 8's tree in their clock arcs)
     - final stage (r5 with slice run 12's routed views in sign-off's timing checks)
     - +60.8 (SS) on the placed views, +39.1 with run 12's views
     - -
     - -23.2 (FF) inside the top; -28.4 (FF) at the slices' memory pins with run 12's views
     - -
     - 0 (r5)
     - clock report passes at SS and FF on run 8's tree, fails on run 12's
     - `Top H-tree <top_htree.rst>`_
   * - top run r6 (views of slice run 14n, slices' pins timed for hold in repair; die 187.758 by 638.280 um)
     - repair stopped (``RSZ-0060``)
     - -132.6 (SS) before repair
     - -
     - -271.3 (SS), -238.6 (FF) before repair; 5,667 endpoints
     - -
     - not run
     - -
     - `Top on the routed slice's views <top_routed_slice.rst>`_
   * - top run r7 (views of slice run 14n, flow c94ae9e)
     - final stage, GDS, clock report, sign-off without drc
     - +24.8 (sign-off)
     - -
     - -14.7 (SS), -29.4 (TT), -38.7 (FF) at channel 3 (sign-off)
     - 0
     - 1 after detailed route; 12,963 M2 minimum-area markers in sign-off (patches dropped)
     - clock report passes at SS and FF; flat func SS setup -80.8, hold -26.0, FF hold -43.4
     - `Top on the routed slice's views <top_routed_slice.rst>`_
   * - top run r8 (r7 with the route stage's patches kept, flow c2ac8c4)
     - final stage, GDS, clock report, sign-off
     - +24.8 (sign-off)
     - -
     - as r7
     - 0
     - 1 after detailed route; sign-off: one M6 short, lvs passes, drc not finished
     - clock report as r7
     - `Top on the routed slice's views <top_routed_slice.rst>`_
   * - top run r9 (flow 93082ed on slice run 16's views)
     - final stage, GDS, views, clock report, sign-off without decks
     - +33.8 (sign-off)
     - -
     - -14.6 (FF, func), -53.9 (SS, shift)
     - -
     - 1 (M6 short beside slice 2)
     - clock report: ledger SRAMs 20.3 / 23.9 ps against 20; IR 0.773%
     - `Top on slice run 16, and hold in sessions of one mode and one corner <top_hold_sessions.rst>`_
   * - top run r10 (flow b236392 with the hold stage, on slice run 16p's views, from synthesis)
     - final stage, GDS, views, clock report, sign-off
     - +30.5 (sign-off)
     - -
     - -9.5 (FF, func), -53.0 (SS, shift); flat: -9.5 (FF)
     - -
     - 1 (M6 short beside slice 2); lvs passes; drc: 262 M4.W.3 and 4 M6.W.3 markers
     - clock report: ledger SRAMs 17.1 / 25.2 ps against 20; IR 0.773%; hold buffers 4.71%, SLVT 7.4%
     - `Top on slice run 16, and hold in sessions of one mode and one corner <top_hold_sessions.rst>`_
   * - top run r12 (flow 21245cb with the gate-free Liberty, the patch stage and the 0.096 um H-tree rule, on slice run 17r's views, from synthesis)
     - final stage, GDS, views, clock report, sign-off
     - +26.2 (sign-off)
     - -
     - -3.8 (FF, func, 17 slice inputs); shift met; flat: -8.7 (FF)
     - -
     - 0 after the patch stage; routing, lvs and drc (244 of 1,216 windows) pass
     - clock report: ledger SRAMs 20.0 / 23.5 ps against 20; IR 0.773%; hold buffers 4.75%, SLVT 7.4%
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - top run r13 (flow b7225fa with SLVT SRAM clock chains and the patch stage judging setup at SS, on slice run 17r's views, from the H-tree stage on r12's placement)
     - final stage, GDS, views, clock report, sign-off
     - +1.9 (sign-off), met at every corner
     - 0
     - +7.3 (FF), met in both modes at every corner; flat: +3.9 (FF)
     - -
     - 0 after the patch stage (630 nets); routing, lvs and drc (244 of 1,216 windows) pass
     - clock report passes at SS and FF (ledger SRAMs 16.0 / 16.8 ps); IR 0.799%; hold buffers 4.79%, SLVT 7.4%; gatesim 24 of 24
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - top run r14 (flow b7225fa on slice run 18's views, from synthesis)
     - final stage, GDS, views, clock report, whole sign-off
     - +3.2 (sign-off), met at every corner
     - 0
     - +5.8 (FF), met in both modes at every corner
     - -
     - 0 after the patch stage (633 nets); routing, lvs and drc (244 of 1,216 windows) pass
     - clock report passes at SS and FF; sign-off ir 3.84% (VDD) with the slices at 37.27 mW each; levels read the failing slice folder on t20 and passed on t21l; gatesim 24 of 24
     - `Slice trim stage <slice_trim.rst>`_
   * - top run r15 (flow 64ec284, the denser M8 and extra M7 straps over the slices, on slice run 18's views; withdrawn)
     - detailed route (stopped in its sixth pass)
     - -
     - -
     - +20.0 (FF, hold stage)
     - -
     - 17 after five passes; the fifth took 18 minutes on one thread
     - ir 1.15% (VDD) and 1.30% (VSS) on its floorplan, sign-off's ir script by hand
     - `Slice trim stage <slice_trim.rst>`_
   * - top run r16 (top grid M8 every 4.2 um, VDD and VSS straps 1.3 um either side of the tap line, on slice run 18's views)
     - final stage, GDS, views, clock report; whole sign-off stopped
     - -
     - -
     - +5.7 (FF, patch stage before routing)
     - 35 wires
     - 0 after the patch stage (2,713 nets, 1,366 delay cells)
     - clock report fails at FF (top registers 20.4 ps, ledger SRAMs 21.2 ps against 20; southern taps 7.3 ps late); sign-off ir 1.37% (VDD) and 1.29% (VSS)
     - `Top grid for the signed-off slices <top_grid.rst>`_
   * - top run r17 (grid of commit 5c32973: M8 every 4.2 um, VDD strap 1.3 um west and VSS strap 1.6 um east of the tap line; eco stage of commit 63eeead; slice run 18's views)
     - final stage, GDS, views, clock report, whole sign-off
     - +7.4 (sign-off, after two eco swaps; -2.4 before them), met at every corner
     - 0
     - +6.6 (FF), met in both modes at every corner; flat: +2.0 (FF)
     - 36 wires
     - 0 after the patch stage (1,659 nets, 833 delay cells); routing, lvs and drc (244 of 1,216 windows, and 244 more in a second draw, folder t24d2) pass
     - ``SIGNOFF PASS dcc: 29 passed``; ir 1.37% (VDD) and 1.35% (VSS); clock report passes at SS and FF (tap spread 0.5 ps, ledger SRAMs 19.9 / 19.6 ps); hold buffers 4.87%, SLVT 7.4%
     - `Top grid for the signed-off slices <top_grid.rst>`_
   * - top run r18 (top run r17's placement, H-tree stage of 52e01ed: LVT strip tree, SLVT delay buffers)
     - final stage, clock report
     - -
     - -
     - -
     - -
     - 1 router marker, 0 after the patch stage
     - clock report fails: ledger SRAMs 24.1 ps at SS; core insertion 557.1 ps, top registers 0.3 / 2.1 ps
     - `Top clock margins <top_clock_margins.rst>`_
   * - top run r19 (as r18, with the SRAM chains of aebacf7)
     - final stage, GDS, clock report, whole sign-off (folder t25)
     - see t25
     - -
     - see t25
     - -
     - 1 router marker, 0 after the patch stage
     - clock report passes: core insertion 558.1 ps, top registers 0.2 / 2.1 ps, ledger SRAMs 2.3 / 2.0 ps; top hold buffers 7.23%
     - `Top clock margins <top_clock_margins.rst>`_
   * - slice run 19 (``SLICE_OUTLINE=53``: 53% at 1.2:1, 147.906 by 124.200 um; slice run 18's netlist)
     - detailed route, stopped in pass 43
     - -27.5 placed (ideal clock); -12.5 at global route after repair
     - -436.5 placed
     - -18.8 (FF) at global route
     - 0 after 6 extra iterations; worst logic-band cut 81% (M4)
     - 4 markers from pass 35 to 42
     - 18,370 um2 die against the 18,470 um2 goal
     - `Slice at the specification's outline <slice_outline.rst>`_
   * - slice run 20 (``SLICE_OUTLINE=53``: slice run 19's global route, 31 route passes, patch stage rerouting the markers' nets)
     - detailed route, eco and patch stages; trim stopped in its route
     - -66.0 after the route, -24.2 after the eco swaps, -28.3 after the patch stage
     - -728 after the patch stage
     - -26.8 (FF) after the patch stage
     - as slice run 19
     - 13 after the route, 2 after the patch stage (M3 shorts at a via-stack pad column)
     - the last 53% run; the die-area goals stay listed
     - `Slice at the specification's outline <slice_outline.rst>`_
   * - release run 1.0 (``make signoff`` and ``make release`` on a clean clone of d75db13)
     - both levels, whole sign-off, clock report, own checks, ``--release`` at each level
     - as slice run 18 and top run r19, figure for figure
     - 0
     - as slice run 18 and top run r19
     - 0
     - 0
     - ``SIGNOFF OPEN`` at both levels (open: goals, and levels at the top); ``--release`` fails on the same
     - `Release run 1.0 <release_1_0.rst>`_
   * - slice run 21 (``make signoff`` on 9e0fe95, RTL of b200bba, empty build folder, ten threads; from the trim stage on with commit 07dca57)
     - views, whole sign-off (``SIGNOFF FAIL``: slack, clocks, electrical)
     - -133.5 at global route, -215.8 routed, -41.2 after the eco swaps, -42.5 after the patch stage,
       -43.1 after the trim stage and at sign-off
     - -740 at global route, -347 after the trim stage
     - -21.8 (FF) at global route, -6.0 routed, -37.0 after the patch stage, -23.2 (FF) at sign-off
     - 0
     - 0 after the route stage (30 passes), 2,168 after the patch stage, 0 after the trim stage;
       routing, drc (45 of 221 windows) and lvs pass
     - 34,347 cells at synthesis; die 168.264 by 125.280 um (21,080 um2); port skew 92.9 ps; clock
       slew 274.4 ps at TT; IR VDD 0.348% at 45.92 mW
     - `Release run 1.1 <release_1_1.rst>`_
   * - slice run 22 (slice run 21's eco database, patch stage of 89350e5: index SRAM clock delays, route in sessions of its own; ``make signoff`` from the views on)
     - patch, trim, final, views, whole sign-off (twice)
     - -5.6 before the patch route, -39.8 after it, -5.5 after the trim stage; sign-off -0.13 (setup)
       and -0.77 (output setup)
     - -47.8 after the patch stage, -8.8 after the trim stage
     - +2.8 (FF) before the patch route, +3.2 after the trim stage; sign-off +5.1 (FF), met at every
       corner
     - as slice run 21
     - patch route: third session 0 (the first two stopped on DRT-1231); trim 0; routing, drc (45 of
       221 windows) and lvs pass
     - ``SIGNOFF OPEN`` (slack, clocks, electrical, goals); port skew 93.5 ps; clock slew 134.0 ps at TT;
       IR VDD 0.349% at 45.94 mW
     - `Release run 1.1 <release_1_1.rst>`_
   * - top run r20 (slice run 21's views; route of a43b8bd with eight repair passes)
     - detailed route, patch stage (stopped)
     - -
     - -
     - -
     - -
     - 8 markers from the seventh pass on, 11 in the patch stage's route (H-tree nets in one spine
       column, and the core net beside a VDD strap)
     - die 188.136 by 636.120 um (119,677 um2)
     - `Release run 1.1 <release_1_1.rst>`_
   * - top run r21 (``make signoff`` on 89350e5 from synthesis, slice run 22's views, six threads)
     - final stage, GDS, views, whole sign-off, clock report, own checks
     - +47.0 at sign-off (SS, func), met at every corner
     - -
     - +12.0 (FF) at sign-off, met in both modes at every corner; flat: -8.2 (FF, func, 49 endpoints)
     - -
     - 0 after the route (eight passes) and after the patch stage (166 nets, 83 delay cells)
     - ``SIGNOFF FAIL`` (ir 1.686% against 1.6%; open: levels, goals); clock report fails core insertion
       (623.1 ps) and core skew (125.4 ps); tap spread 7.3 ps; power 210.8 mW
     - `Release run 1.1 <release_1_1.rst>`_
   * - slice run 23 (``make`` targets up to the eco stage with the tree stage of f49d15b, then ``make signoff`` on cecd098 and 6ad8969; empty build folder, ten threads)
     - synthesis to views, whole sign-off
     - -4.4 at global route, -63.2 routed, +5.1 after the eco swaps, +4.9 after the patch stage, +5.8
       after the trim stage; sign-off +5.8 (setup), +15.0 (output setup)
     - -
     - +1.0 (FF) at global route, -1.4 routed, -5.3 after the patch stage, +5.1 after the trim stage;
       sign-off +6.1 (FF), met at every corner
     - 0
     - 0 after the route stage (22 passes), the patch stage's route (second session) and the trim
       stage's; routing, drc (45 of 221 windows) and lvs pass
     - ``SIGNOFF OPEN`` (goals); port skew 37.1 ps; clock slew 46.3 ps at TT; registers 275.1 to
       332.5 ps after the clock pin at SS; IR VDD 0.334% at 46.28 mW
     - `Release run 1.2 <release_1_2.rst>`_
   * - top run r22 (``make signoff`` on 6ad8969 from synthesis, slice run 23's views, ten threads)
     - synthesis to views, whole sign-off, clock report, own checks
     - +42.6 at sign-off (SS, func), met at every corner
     - -
     - +12.0 (FF) at sign-off, met in both modes at every corner; flat: -2.3 (FF, func, 4 endpoints)
     - -
     - 2 after the route (eight passes), 0 after the patch stage (274 nets, 138 delay cells)
     - ``--release``: ``SIGNOFF FAIL`` (ir 1.698% against 1.6%; levels, goals); the whole sign-off of
       ``make signoff`` did not end (the session stopped in its drc); clock report passes (core
       insertion 557.1 ps, core skew 57.8 ps); tap spread 0.4 ps
     - `Release run 1.2 <release_1_2.rst>`_
   * - slice run 24 (slice run 23 from its trim stage: ``make signoff`` on 719b6a6, ten threads)
     - trim stage to views, whole sign-off
     - +2.8 after the trim stage; sign-off +0.1 (setup, ``mem_cmd_ready`` to ``cmd_index[16]`` through the
       trim's delay cell), +11.7 (output setup)
     - -
     - +6.1 (FF) after the trim stage; sign-off +6.1 (FF), met at every corner
     - 0
     - 0 after the trim stage's route (seven passes); routing, drc (45 of 221 windows) and lvs pass
     - ``SIGNOFF OPEN`` (goals); port skew 37.1 ps; clock slew 46.3 ps at TT; IR VDD 0.334% at 46.28 mW
     - `Release run 1.3 <release_1_3.rst>`_
   * - top run r23 (``make signoff`` on 719b6a6 from synthesis, slice run 24's views; patch stage and after again on a39458e; ten threads)
     - synthesis to views, whole sign-off, clock report, own checks
     - +42.6 at sign-off (SS, func), met at every corner
     - -
     - +12.0 (FF) at sign-off, met in both modes at every corner; flat: +6.1 (FF, func and shift; -2.3
       on 11 endpoints after the first patch)
     - -
     - 2 after the route (eight passes), 0 after the patch stage (586 nets, 294 delay cells)
     - ``SIGNOFF OPEN`` (open: ir 1.698% against 1.6%, levels, goals); ``--release``: ``SIGNOFF FAIL`` on the same; clock report passes (core insertion 557.1 ps, core skew 57.8 ps); tap spread 0.4 ps
     - `Release run 1.3 <release_1_3.rst>`_
   * - signoff run m2 (``make signoff`` and ``make release`` on ff7ebc0, empty build folder, ten threads)
     - both levels from synthesis, whole sign-off, clock report, own checks, ``--release`` at each level
     - as slice run 24 and top run r23, figure for figure
     - 0
     - as slice run 24 and top run r23
     - 0
     - 0 after the slice's route (22 passes, the same counts as slice run 23), its patch and trim
       stages; top: 2 after the route, 0 after the patch stage (586 nets, 294 delay cells)
     - ``SIGNOFF OPEN`` (slice: goals; top: ir, levels, goals); ``--release``: ``SIGNOFF FAIL`` on the
       same; clock report passes
     - `Release run 1.3 <release_1_3.rst>`_
   * - signoff run m1 (``make signoff`` on a clean clone of dc6a549, with b3dbcf2 after the first attempt)
     - both levels, whole sign-off, clock report, own checks
     - as slice run 18 and top run r17, figure for figure
     - 0
     - as slice run 18 and top run r17
     - 0
     - 0
     - ``SIGNOFF OPEN`` at both levels, open: goals (die area) and, at the top, levels
     - `make signoff from a clean checkout <make_signoff.rst>`_
   * - own checks (slice run 5, top snap4)
     - placement, tree and repair
     - flat SS -391.5
     - -
     - flat SS -360.3
     - -
     - -
     - slice 61.0% after the tree
     - `Own checks <own_checks.rst>`_
   * - top placement on the views of slice run 5 after its tree (frozen RTL)
     - placement
     - -138.1
     - -1,449
     - +53.8
     - not run
     - not run
     - 16.0% of the strip
     - this table; the worst paths end at the slices' ``mem_rd_valid`` and ``mem_cmd_ready``, whose view arcs carry the hold buffers of the slice's input ports

Commits and flows
-----------------

Each run below is the flow of the commit named, on the input named. The top's runs before top run r14
used views of a slice that was not signed off, and typical-only SRAM models (`Top route
<top_route.rst>`_), so their figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Flow
     - Record
   * - slice run 5
     - RTL of commit 1fb0ee1
     - slice flow
     - `Slice route <slice_route.rst>`_
   * - slice runs 6 and 7
     - RTL of commits 876ffc6 and ffacb7e
     - slice flow
     - `Slice tree and gate enables <slice_tree.rst>`_
   * - slice run 8
     - RTL of commit a49a3c1, which differs from the current RTL only in a comment
     - slice flow
     - `Slice tree and gate enables <slice_tree.rst>`_
   * - top run r2
     - views written from the tree of slice run 6
     - top flow of commit 081017e
     - `Top H-tree <top_htree.rst>`_
   * - top run r3
     - views written from the global route of slice run 8
     - top flow of commit 46c9d41
     - `Top H-tree <top_htree.rst>`_
   * - slice runs 9 to 12
     - current RTL
     - slice flow with the changes of commits cdbd167 to b4a726d
     - `Slice hold cells, grid and detailed route <slice_closure.rst>`_
   * - top runs r4 and r5
     - views of slice run 9's placement, with run 8's tree in their clock arcs
     - top flow of commit dbccde2
     - `Top H-tree <top_htree.rst>`_
   * - slice runs 13 and 14
     - the netlist of slice runs 9 to 12
     - slice flow of commits a16d0a6 and 3d4afc0
     - `Slice gated branches, core size and the first clean route <slice_clean_route.rst>`_
   * - slice run 14n
     - slice run 14's route
     - final stage, GDS and views of commit 579ef48, without the eco stage
     - `Slice gated branches, core size and the first clean route <slice_clean_route.rst>`_
   * - top runs r6 to r8
     - slice run 14n's views
     - top flow, r7 of commit c94ae9e and r8 of commit c2ac8c4
     - `Top on the routed slice's views <top_routed_slice.rst>`_
   * - slice run 16
     - synthesis on an empty build folder
     - slice flow of commit 93082ed
     - `Slice eco by threshold swaps, buffered ports and the full rebuild <slice_eco_swaps.rst>`_
   * - slice run 16p
     - as slice run 16
     - slice flow with the patch stage of commit 37b5dbb
     - `Slice eco by threshold swaps, buffered ports and the full rebuild <slice_eco_swaps.rst>`_
   * - top runs r9 and r10
     - views of slice runs 16 and 16p
     - top flow of commit 93082ed for r9, and of commit b236392 with the hold stage for r10
     - `Top on slice run 16, and hold in sessions of one mode and one corner <top_hold_sessions.rst>`_
   * - slice run 17r
     - slice run 16's eco database
     - patch stage of commit 6ff184a
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - slice runs 17s and 17t (withdrawn)
     - slice run 16's eco database
     - two further patch stages
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - top run r12
     - slice run 17r's views, from synthesis
     - top flow of commit 21245cb, with the Liberty read without the clock gate's arc condition, the top
       patch stage and the H-tree rule at three times the minimum width
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - top run r13
     - slice run 17r's views, from the H-tree stage on r12's placement
     - top flow of commit b7225fa, with SLVT buffers in the ledger SRAMs' clock chains and the patch stage
       judging setup at SS
     - `Second slice patch, the top patch stage and the drc width markers <patch_rounds.rst>`_
   * - slice run 18
     - slice run 17r's patch database
     - trim stage of commit 6db27d3
     - `Slice trim stage <slice_trim.rst>`_
   * - top run r14
     - slice run 18's views, from synthesis
     - top flow of commit b7225fa
     - `Slice trim stage <slice_trim.rst>`_
   * - top run r15 (stopped in detailed routing)
     - r14's synthesized netlist and slice run 18's views
     - top flow with the grid of commit 64ec284
     - `Slice trim stage <slice_trim.rst>`_
   * - top runs r16 and r17
     - r14's synthesized netlist and slice run 18's views, from the floorplan stage
     - top flow with two forms of the denser grid, r17's that of commit 5c32973; r17 went on through the
       eco stage of commit 63eeead
     - `Top grid for the signed-off slices <top_grid.rst>`_

How the runs were made
----------------------

Slice run 16 was ``make slice-views`` on an empty build folder up to the eco stage. The patch stage of
slice run 17r ran on its own on run 16's eco database with eight threads, and the trim stage of slice run
18 on run 17r's patch database. Each stage's database was taken into the build folder once the stage's
sum was written, and ``make slice-views`` went on from it.

Top run r12 was ``make`` of the top's final database, GDS and views on slice run 17r's views, from
synthesis, and top run r13 the same make after the H-tree and patch stages changed, which went on from
the H-tree stage on r12's placement. Top run r14 was ``make`` of the same from synthesis on slice run
18's views. Top run r17 was ``make`` of the final database, GDS and views from the floorplan stage on
r14's synthesized netlist, in a build folder of its own. Its eco stage and the steps after it ran on a
copy of that folder with the patch database held. The top's make reads the slice's clock insertion from
the files that the slice's views write beside them.

Slice run 18 passed a whole run of ``signoff run signoff/dcc_slice.toml`` (folder s18b), and top run r17
a whole run of ``signoff run signoff/dcc.toml`` (folder t24). Top run r14's whole runs passed every
check but ir and levels (folders t20 and t21), and levels failed there only on a stale slice folder and
then on a stale pending row (`Slice trim stage <slice_trim.rst>`_). Earlier runs were judged group by group, and the function group runs
in CI. ``runs/signoff.csv`` is the file that ``signoff run --record`` wrote in release run 1.3 (slice
run 24 and top run r23); signoff run m2 wrote it again unchanged. ``make signoff``, which builds both
levels and signs them off in one go, ran end to end from an empty build folder in signoff run m1, in
release run 1.0 and in signoff run m2.

CI runs
-------

``make ci`` on a clean checkout with an empty HOME gave these results. Every run that gave 8 passed
listed the floorplan check as open (the slice's 46% starting utilization against the specification's
53%), and the run on cb87b3d came before that change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Beside it on the machine
   * - ff7ebc0
     - ``ci: 8 passed, 0 failed`` (slice mutants 29 of 30, the fence-mark mutant proved equivalent)
     - 15 minutes
     - signoff run m2's slice synthesis and tree stages
   * - 020b207
     - ``ci: 8 passed, 0 failed`` (slice mutants 29 of 30, the fence-mark mutant proved equivalent)
     - 15 minutes
     - top run r23's sign-off and ``--release`` run
   * - cfa0162
     - ``ci: 8 passed, 0 failed`` (slice mutants 28 of 30, the fence-mark mutant counted as surviving)
     - 27 minutes
     - top run r22's sign-off and ``--release`` run
   * - f49d15b
     - ``ci: 8 passed, 0 failed`` (slice mutants 28 of 30, the fence-mark mutant counted as surviving)
     - 35 minutes
     - slice run 23's detailed route
   * - 1e517d1
     - ``ci: 8 passed, 0 failed`` (slice mutants 29 of 30, the fence-mark mutant set aside by rule)
     - 27 minutes
     - the top's release run
   * - 89350e5
     - ``ci: 8 passed, 0 failed``
     - 28 minutes
     - top run r21 and slice run 22's sign-off
   * - 676f502
     - ``ci: 8 passed, 0 failed``
     - 20 minutes
     - slice run 21's sign-off
   * - 512e0ea
     - ``ci: 8 passed, 0 failed``
     - 15 minutes
     - two drc runs
   * - 64f689b
     - ``ci: 8 passed, 0 failed``
     - 18 minutes
     - no other run
   * - fa863a3
     - ``ci: 8 passed, 0 failed``
     - 20 minutes
     - top run r15's route
   * - 6348693
     - ``ci: 8 passed, 0 failed``
     - 16 minutes
     - -
   * - 4fcb769
     - ``ci: 8 passed, 0 failed``
     - 18 minutes
     - sign-off runs
   * - 39af76e
     - ``ci: 8 passed, 0 failed``
     - 14 minutes
     - -
   * - cb87b3d
     - 9 passed
     - 15 minutes
     - -

Surviving mutants
-----------------

Three mutants survive the bench, and none of them changes a valid transfer at the ports (CI on commits
b4a726d and cb87b3d). One control mutant survives at the top for the same reason.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port transfer changes
   * - slice 13
     - keeps the odd bank of the read tracker's index SRAM enabled
     - It only refreshes that bank's output between misses, and the return path captures the output only
       in the cycle after a real read.
   * - slice 23
     - removes ``entry_valid`` from the fence mark of entry 6
     - A free entry never has its held or HBM-write flags set, and the mutants check now proves it
       equivalent.
   * - top 8
     - raises the register block's command request while the previous reply is still high
     - The drain engine drops its reply one core cycle after the request falls, before a new command can be
       held.
   * - top control 100
     - removes the ``HOST_THROUGH`` default that slice 3 gives entry 26 at allocation
     - Only a write before initialization reads that default, and a core reset has already set it by then,
       so the change shows only in the ``fab_out`` payload while ``fab_out_valid`` is low.

In CI on 89350e5 and in slice run 22's first sign-off run, the slice's draw gave 28 of 30: the
fence-mark mutant of entry 6 (slice 24 in that draw, slice 23 above) was not proved equivalent and
counts as surviving, beside the index SRAM enable (slice 14 in that draw). In the second sign-off run
and in CI on 1e517d1 the command set it aside by rule and drew another, which gave 29 of 30. In CI on
f49d15b and in slice run 23's sign-off it counted as surviving again (28 of 30, survivor 24 beside
survivor 14), and in slice run 24's sign-off and CI on 020b207 the command proved it equivalent (29 of
30, survivor 14 alone). No run of the bench was added for it, since a free entry's flags cannot reach a port; it
is listed as a weakness of the bench.

Slice control mutant 106 is caught by the write-hit rate check of ``+test=workload`` (398 writes per 1000
cycles against 333 with the mutant), and slice mutant 7 by the drain over uncorrectable tag words in
``+test=secded``. Mutant 7 is caught only while an error decision lands in the same cycle as a
write-back transfer, so a change to the bench's timing can let it survive again. The runs on commit
d474900 gave slice 28 of 30 and control 20 of 20, top 29 of 30 and control 19 of 20 with one mutant
proved equivalent, and the twelve bench runs took 16.0 s at the slice and 16.3 s at the top.

Design review findings by run
-----------------------------

The course of design review findings DR-9 to DR-12 over these runs is in `Design review findings
DR-9 to DR-12 by run <design_review_history.rst>`_.
