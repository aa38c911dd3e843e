Runs
====

Every figure is at SS (0.63 V, 100 C) unless a column says otherwise. Runs before the clock tree use ideal
clocks. The top's runs use slice views written from a placed slice with an ideal clock, and every SRAM
has a typical-only model, so the top's figures are estimates. A dash means the stage did not measure it.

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
     - -82.8 placed, -24.2 at global route, -119.2 routed, -8.9 after the eco (942 swaps); sign-off output setup -6.3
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
     - 0 after the trim (6 nets); routing, drc and lvs pass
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
     - 0 after the patch stage (1,659 nets, 833 delay cells); routing, lvs and drc (244 of 1,216 windows) pass
     - ``SIGNOFF PASS dcc: 29 passed``; ir 1.37% (VDD) and 1.35% (VSS); clock report passes at SS and FF (tap spread 0.5 ps, ledger SRAMs 19.9 / 19.6 ps); hold buffers 4.87%, SLVT 7.4%
     - `Top grid for the signed-off slices <top_grid.rst>`_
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
