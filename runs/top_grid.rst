Top grid for the signed-off slices
==================================

This record follows top runs r14 and r15 (`Slice trim stage <slice_trim.rst>`_). Top run r14 met
every sign-off check but ir: with slice run 18 signed off, each slice counts with its own run's
37.27 mW, and the top's grid dropped 3.84% on VDD and 3.68% on VSS against 1.6%. The denser grid of
commit 64ec284 stalled in detailed routing (top run r15) and was taken back. Top runs r16 and r17
are the top flow from the floorplan stage on r14's synthesized netlist and slice run 18's views,
with the grids below; r17's grid is commit 5c32973.

Where a slice's current enters the top's grid
---------------------------------------------

In the voltage files that sign-off's ir script writes, each slice is a single node. OpenROAD's
solver, which that script drives, ties the instance's node to one node at the centre of each of the
slice's supply pin shapes and divides the instance's current among them. The slice's supply pins
are M6 straps 0.288 um wide across its whole width, so every one of those centres lies on the tap
line, midway between two of the top's M7 pairs (10.8 um pitch). The whole current of a slice
therefore runs along its M6 pins to the nearest M7 strap, and from there through M7, M8 and M9 to
the bumps.

Floorplan-stage estimates
-------------------------

Each grid was built by the top's floorplan stage (``flow/top/floorplan.tcl`` with a copy of
``pdn.tcl`` changed as the table says, two threads, 12:00 to 12:12 UTC) on r14's synthesized
netlist, and the ir scripts that sign-off wrote in top run r14's folder t20 were run on each
floorplan database by hand (OpenROAD, one thread, about a minute a rail). The top's standard cells
are not placed there; the SRAMs and the slices carry their power, 37.27 mW a slice. On r14's own
floorplan this method read 3.82% against sign-off's 3.84% on the routed r14. "West" and "east"
give the centre of the added strap from the tap line; M7 pairs stay at 10.8 um and M9 at 25 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - M8 pitch
     - VDD strap
     - VSS strap
     - VDD drop
     - VSS drop
   * - r14 (flow b7225fa)
     - 21.6 um
     - none
     - none
     - 3.82%
     - not read
   * - C
     - 21.6 um
     - 1.572 um west
     - 1.028 um east
     - 3.47%
     - 3.17%
   * - E
     - 4.2 um
     - none
     - none
     - 1.91%
     - 1.84%
   * - B
     - 4.2 um
     - 1.272 um west
     - 0.728 um east
     - 1.36%
     - 1.14%
   * - A
     - 4.2 um
     - 1.572 um west
     - 1.028 um east
     - 1.42%
     - 1.22%
   * - D
     - 4.2 um
     - 1.872 um west
     - 1.328 um east
     - 1.48%
     - 1.29%
   * - J
     - 4.2 um
     - 2.0 um west
     - 2.0 um east
     - 1.51%
     - 1.42%
   * - I
     - 4.2 um
     - 2.7 um west
     - 2.7 um east
     - 1.62%
     - 1.55%
   * - r16
     - 4.2 um
     - 1.3 um west
     - 1.3 um east
     - 1.36%
     - 1.28%
   * - r17 (commit 5c32973)
     - 4.2 um
     - 1.3 um west
     - 1.6 um east
     - 1.36%
     - 1.35%
   * - 64ec284 (top run r15)
     - 4.2 um
     - 1.0 um both sides
     - 2.2 um both sides
     - 1.15%
     - 1.30%

Grid F, with M8 and M9 both every 4.2 um and no added strap, read 1.73% and 1.61%, but there some
of the bump feed points of ``signoff/dcc.toml`` fall beside the new M9 straps, so that figure is
only indicative; the M9 grid and the bump list were left as they are. Neither the denser M8 nor
the added straps reach 1.6% alone; together they do.

On grid J, the VDD script was run again with one layer's resistance set to 0.001 ohm: M6 gave
0.19%, M8 0.87%, M7 1.17%, M9 1.18%, and V6, V7 or V8 1.45% to 1.47%, against 1.51%. The slices'
M6 pins still hold most of the drop, so the added straps go as close to the tap line as the H-tree
allows. M8 carries no signal (the top routes on M2 to M7), so its straps cost no routing track.

Top run r16
-----------

Grid r16: M8 straps every 4.2 um, one VDD strap 1.3 um west of the tap line and one VSS strap
1.3 um east of it, each across the die, in the core grid rather than in a macro grid (commit
64ec284 put its straps in a macro grid over each slice, which then took M7 over from the core
grid there). ``make`` of the final database, GDS and views from the floorplan stage, six threads,
12:12 to 13:10 UTC, in a build folder of its own.

- Global route: 353 nets and 35 wires over capacity after its iterations, as on r14 (376 and 34).
- Detailed route: 4,976, 622, 329 and 24 markers after the first four passes (6.0, 6.9, 1.3 and
  0.9 minutes), 7 after the fifth (3.9 minutes on one thread, 13.1 GB), 1 M6 short at slice 2's
  edge at the end, as on r14.
- The clock trunk from the root to the southern branch left M7 beside the new VSS strap and ran
  55.5 um on M5 through the strip, from the root at y 319.0 um down to y 263.5 um (the router's
  wires read from the routed database by a script, by hand). The southern taps came 7.3 ps after
  the northern ones at SS (r14: 0.4 ps).
- The patch stage put in 1,366 delay cells (r14: 320) and rerouted 2,713 nets to no marker.
- ``make top-clock-report`` passed at SS (tap spread 7.3 ps, core insertion 583.9 ps, top
  registers 13.3 ps and ledger SRAMs 18.3 ps from the slices' registers) and **failed at FF**: top
  registers 20.4 ps and ledger SRAMs 21.2 ps from the slices' registers, against 20.
- ``signoff run signoff/dcc.toml --only ir -D top_build=...`` on its final layout (folder r16ir,
  13:12 to 13:21 UTC) read 1.37% on VDD and 1.29% on VSS; the check failed only on the pending row
  for ir, which still stood.
- A whole sign-off run (folder t22) was started at 13:24 UTC and stopped after 40 minutes, with no
  verdict, once r17 had passed the clock report.

Top run r17
-----------

Grid r17 moves the VSS strap to 1.6 um east of the tap line, so that the clock trunk gets back the
M7 track it took on r14 (x 94.608 um, its centre 0.6 um from the strap's edge).
``make`` of the final database, GDS and views from the floorplan stage, six threads, 13:06 to
14:02 UTC, then moved into the build folder (``build/dcc``).

- Detailed route: 5,047, 638, 370 and 12 markers after the first four passes (6.6, 6.6, 1.2 and
  0.9 minutes), 6 after the fifth (2.3 minutes on one thread, 12.9 GB), 1 M6 short at slice 2's
  west edge after the last pass (the 61st), as on r16.
- The trunk runs 372.8 um on M7 at x 94.608 um and 2.2 um on M5, as on r14. The core net from the
  clock port's buffer to the root moved from x 92.304 um (where the VDD strap now stands) to
  91.856 um.
- Taps at 216.5, 216.5, 216.0 and 216.0 ps at SS after extraction (r14: 202.3 to 201.9 ps); the
  straps beside the H-tree add about 14 ps of insertion.
- The patch stage put in 833 delay cells (round 1 found 826 hold misses with its 12 ps margin) and
  rerouted 1,659 nets to no router marker. The four slices' ``mem_cmd_ready`` inputs keep 7.7 ps
  of hold at FF, under the stage's margin, since a delay cell there would cost setup.
- ``make top-clock-report`` passes at SS and FF:

  .. list-table::
     :header-rows: 1

     * - Item
       - SS
       - FF
       - Limit
     * - tap arrival spread
       - 0.5 ps
       - (judged at SS)
       - 15 ps
     * - core insertion delay
       - 585.1 ps
       - 345.1 ps
       - 595 ps
     * - core skew
       - 67.1 ps
       - 47.5 ps
       - 100 ps
     * - top registers against the slices'
       - 14.0 ps
       - 19.1 ps
       - 20 ps
     * - ledger SRAMs against the slices'
       - 19.9 ps
       - 19.6 ps
       - 20 ps
     * - divided insertion delay
       - 539.0 ps
       - 273.0 ps
       - 714 ps
     * - divided skew
       - 46.1 ps
       - 27.5 ps
       - 100 ps

  The ledger SRAMs at SS, the top registers at FF and the core insertion delay pass by less than
  10 ps.
- ``make own-slvt`` reads 7.4% (top 0.6%, slice 8.6%), ``make own-hold-buffers`` 4.87% (top
  8.53%, slice 4.43%), and ``make own-utilization`` passes (top 13.6% of the area the macros leave
  free).
- ``doc/images/top_routed.png`` is r17's GDS, drawn by ``flow/top/gds_picture.py`` at the script's
  own size, by hand.

Sign-off of r17 and the eco stage
---------------------------------

``signoff run signoff/dcc.toml -j 4 --record`` on r17 (folder t23, from 14:04 UTC) failed slack:
setup at SS in func missed by 2.4 ps on ``u_drain_engine.walk_index[0]`` to
``writeback_busy[0]`` (and by 1.4 ps to ``writeback_busy[2]``), the strip path that had been r14's
worst at +3.2 ps. Hold held +6.6 ps at FF in both modes. The run was stopped at 14:31 UTC with 17
checks passed (lock, size, structure, design, grid, equiv, crossings, parasitics, electrical,
corners, placement, lvs, bench, rtl, coverage, macros, power among them) and drc, ir, gatesim,
routing and the project checks not yet judged.

The eco stage of commit 63eeead (``flow/top/eco_setup.tcl`` and ``flow/top/eco.tcl``, between the
patch stage and the final stage) then ran on r17's patched database in a copy of the build folder
(``make`` of the final database and GDS with the patch database held, 14:28 to 14:30 UTC, then
the views). Its first session loads SS alone, extracts the patched top and moves the slowest cell
of the worst path one threshold flavour faster until setup meets a 6 ps margin: ``_21699_`` and
``_21692_`` (``OA211x2``) went from RVT to LVT, and setup at SS read +7.4 ps after them (-2.4 ps
before, as in sign-off). Its second session loads FF alone, takes the swaps and read the worst
hold in func unchanged (-0.5 ps in OpenROAD, where sign-off read +6.6 ps on the same database
before the swaps). Flavour swaps keep each cell's footprint and pins, so no wire changed. The
final stage, the GDS and the views were then made again, and that build folder replaced r17's.
``make own-slvt``, ``own-hold-buffers`` and ``own-utilization`` read the same figures on it as on
r17 above.

Whole sign-off of r17
---------------------

``signoff run signoff/dcc.toml -j 4 --record`` on r17 with the eco stage (folder t24, 14:33 to
15:49 UTC, with the pending row for ir removed) ended ``SIGNOFF PASS dcc: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``:

- slack passes in func and shift at SS, TT and FF: setup +7.4 ps at SS in func (the same strip
  path), hold +6.6 ps at FF;
- ir passes: 1.37% on VDD and 1.35% on VSS against 1.6%, each slice at its own run's 37.27 mW,
  fed at the 144 VDD and 117 VSS points of the bump array;
- power 165.33 mW on the workload at TT; clocks, electrical, routing, lvs, gatesim (24 of 24),
  mutants, coverage, levels (on the slice's folder s18b) and every other check pass;
- drc passes on the 244 of the die's 1,216 windows that the command drew; the other
  windows were not checked;
- ``--record`` wrote the top's 16 figures to ``runs/signoff.csv`` in place of r14's.

``make own-flat-timing OWN_SLICE_SIGNOFF=build/signoff/s18b OWN_TOP_SIGNOFF=build/signoff/t24``
(two threads, started once t24 had written its parasitics) meets setup and hold in both modes at
SS and FF with 5% OCV: setup +7.4 ps at SS in func, hold +13.5 ps at SS and +2.0 ps at FF in func
and in shift (the low data SRAM's write data pins of slices 1 and 3, as on r14). ``make
own-scan-shift-top`` passes on the final database with slice run 18: 36 chains, 42,705 registers, a
1,316-bit pattern with no bit error and the 10 output valids low in every test-mode cycle.

Further drc draws
-----------------

sign-off's drc checks a sample of windows, and ``--seed`` draws another. ``signoff run
signoff/dcc_slice.toml --only drc --seed 2 -j 2`` on slice run 18 (15:50 to 16:05 UTC) passed on
a second draw of 45 of the slice's 221 windows (``SIGNOFF PARTIAL``, drc 3 of 3); its folder was
then moved out of the build folder, so that the top's levels check reads only the slice's whole
run. ``signoff run signoff/dcc.toml --only drc --seed 2 -j 4`` on top run r17 (folder t24d2, 15:50
to 16:38 UTC) passed on a second draw of 244 of the die's 1,216 windows (``SIGNOFF PARTIAL``, drc 3
of 3). Which windows the two draws share was not read, so together they cover at most 90 of the
slice's windows and 488 of the top's.

CI
--

``make ci`` on a clean clone of commit 512e0ea with an empty HOME gave ``ci: 8 passed, 0 failed``,
with the floorplan check listed as open, in 15 minutes (beside the two drc runs above).
