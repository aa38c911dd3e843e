Slice floorplan
===============

The slice floorplan follows its data flow. The two ``fakeram7_64x256`` sit flush with the north edge
of the core, away from the strip, with their pin edges facing each other across a 24 um channel at
the slice's centre that holds the write-tracker data path (the western one mirrored, MY, the eastern
one in R0). The two ``fakeram7_64x28`` stand one above the other near the east edge, south of the
data SRAM band, with their pins facing west towards tag decode and a 12 um column east of them for the
memory-side port registers. Fabric pins are on the west edge and memory-side pins on the east edge,
on every third M4 track and every second M6 track clear of the straps. The slice-to-top, test, scan,
reset and strap pins are on the south edge (M5), and the clock pin is an M6 shape at the slice's
centre, with ten rows just south of it (and south of the SRAM halo) held for the root buffer.

The die is not typed in. ``flow/slice/floorplan.tcl`` sums the cell area of the netlist after the scan
swap and the SRAM area, sizes the core so that both fill 53% of it at 3:2, and adds a margin of four
rows. The settings live in ``flow/slice/settings.tcl``.

Runs
----

Both runs used the same synthesized netlist (RTL snapshot with 56,805 cells, 10,826 scan registers).
Run 1 is the flow as it stood, with a fixed 150 by 100.44 um die. Run 2 is the derived floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilization, start and placed
     - WNS placed (ps)
     - TNS placed (ps)
     - Hold (ps)
     - Global route overflow
     - WNS at global route (ps)
   * - 1, fixed die
     - 150.000 by 100.440
     - 79.7%, 80.4%
     - -979
     - -3,711,762
     - -9.9
     - 83,767 after 5 rip-up iterations (the full route was stopped after 7 of 50, about 10 minutes)
     - not measured
   * - 2, derived die
     - 182.466 by 122.580
     - 53.4%, 55.9%
     - -623
     - -2,565,881
     - -8.7
     - 1,266 after 50 iterations (60 minutes)
     - -1,876
   * - 3, derived die, 34,045 cells
     - 161.352 by 109.080
     - 53.4%, 56.0%
     - -79
     - -11,657
     - -8.7
     - 3,262 after 5 iterations (full route stopped after 16 of 50)
     - -401

Run 3 used the same derived floorplan on a later RTL snapshot of 34,045 cells (8,544 scan
registers). Its die came out at 161.352 by 109.080 um, 53.4% at the start and 56.0% placed, with a
WNS of -79 ps, a TNS of -11,657 ps and a hold slack of -8.7 ps after placement. Its full global route
was stopped after 16 of 50 rip-up iterations (15 minutes) to keep to the time available, so the
figures below come from a route of five iterations. They show where the route stands, not where it
ends: 3,262 overflow, a WNS of -401 ps and a TNS of -107,310 ps at global route, and the worst cuts
at 55% (M2), 69% (M4) and 68% (M6) in the logic band and 71% on M6 over the SRAMs.

Global route of run 1, after five iterations:

.. code-block:: text

   M2              261761        237860           90.87%             7 /  2 / 27834
   M4              312821        296606           94.82%             8 /  1 / 34738
   M6              243394        208418           85.63%             6 /  1 / 9979
   Total          1554995       1254259           80.66%            25 / 16 / 83767

and of run 2:

.. code-block:: text

   M2              462043        299127           64.74%             1 /  1 / 12
   M3              658578        398559           60.52%             2 /  5 / 283
   M4              505953        308618           61.00%             3 /  1 / 223
   M5              516823        172713           33.42%             1 /  5 / 352
   M6              362058        181002           49.99%             4 /  1 / 396
   Total          2505455       1360019           54.28%            11 / 13 / 1266

At 81% the logic band ran out of M2 and M4 across its whole width, and the router pushed wires over
the SRAMs, where only M5 and M6 are free. At 53% every overflow of run 2 lies in the SRAM band: 449
on the east side of the western SRAM and 130 on the west side of the eastern SRAM (horizontal, that is
M6 over the SRAM next to its pin edge, where the buses from the ports come down to the pins), and 422
vertical in the channel itself, where 1,042 SRAM pins on every M4 track meet the write-tracker cells.
The logic band has one overflow.

The worst setup path at global route (-1,876 ps) is one net: the response-select mux that global
placement put in the channel beside the data SRAMs drives ``u_response_select.out_data[170]`` at the
west edge, 65 um away, from an INVx1 (95 fF, 677 ps of wire). The flow repairs slew only after
placement, so the routed detour is not repaired yet. At placement the worst path starts at the strap
``slice_id[0]`` and runs through the misroute compare into ``out_data``, which is an RTL matter.

Track budget
------------

``flow/slice/tracks.tcl`` counts, at every gcell boundary, the east-west segments of the global route
on M2, M4 and M6, and the tracks free of supply straps and SRAM obstructions, for the logic band and
for the SRAM band (the data SRAMs with their 2 um halo). The table gives the worst cut of each band and
layer in run 2, with the plan's figures from the specification beside it.

.. list-table::
   :header-rows: 1

   * - Band
     - Layer
     - Cut at x (um)
     - Tracks
     - Free
     - Wires
     - Use
     - Plan
   * - logic
     - M2
     - 71.25
     - 1,857
     - 1,591
     - 987
     - 62%
     - cell pins and local wires
   * - logic
     - M4
     - 75.24
     - 1,492
     - 1,492
     - 997
     - 67%
     - 67%
   * - logic
     - M6
     - 66.69
     - 1,119
     - 975
     - 635
     - 65%
     - 68%
   * - SRAM
     - M6
     - 75.81
     - 763
     - 671
     - 448
     - 67%
     - 78%
   * - SRAM
     - M2
     - 60.99
     - 1,265
     - 51
     - 51
     - 100%
     - obstructed
   * - SRAM
     - M4
     - 78.66
     - 1,016
     - 41
     - 88
     - 215%
     - obstructed

Every layer that runs through a band stays below 80% at its worst cut. Over the SRAMs, M2 and M4 have
only the tracks of the core margin above them (51 and 41), which the router fills, and the M4 cut
at 78.66 um lies in the gcell beside the western SRAM's pin edge, where the router counts pin access
over the SRAM. That is the same spot where the overflow sits, so the goal of about 80% is met in the
logic band and on M6 over the SRAMs, and not met at the SRAM pin edges.

The 56,805-cell netlist is twice the planned size, so run 2's die is 182 by 123 um rather than about
150 by 100 um. The pin edges then hold about 10 pins a micron, against about 14 at the planned size.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` (``make slice-floorplan-check``) holds the placed database and the
flow's settings to the targets: utilization (53% at the start, at most 60% placed), 3:2 die, SRAM
count, orientation and place, the 2 um halos (no cell and no row inside), pins by interface, side,
layer and density, the root buffer's rows, supplies and wires on M6 at most, and eight scan chains
traced from ``scan_in[i]`` to ``scan_out[i]`` through buffers only, covering every scan register, with
lengths within one.

On run 2 it gives ``check_floorplan: PASS``. On run 1's database it fails:

.. code-block:: text

   check_floorplan: FAIL placed utilization (80.4% of the core, from 53% at the start, at most 60%)
   check_floorplan: FAIL (1 checks failed)

and on a copy of run 2 with the eastern data SRAM turned to MX and chain 3 cut after its first
register:

.. code-block:: text

   check_floorplan: FAIL data SRAM orientations (MY west, MX east)
   check_floorplan: FAIL data SRAMs at the north edge (0.012 um below the core's top)
   check_floorplan: FAIL SRAM halos (7721 cells and 174 rows inside 2.0 um)
   check_floorplan: FAIL scan chains (8 traced, chain 3 does not reach scan_out[3])
   check_floorplan: FAIL scan coverage (9473 of 10826 scan registers on the chains)
   check_floorplan: FAIL scan balance (lengths 1 to 1354)
   check_floorplan: FAIL (6 checks failed)

Its first version traced chains only from pin to pin and stopped at a repair buffer in the middle of
chain 4 of run 1 (716 of 1,353 registers). It now follows buffers and inverters between registers.

What is open
------------

- The global route still overflows by 1,266 at the SRAM pin edges and in the channel, and it takes an
  hour at this size. Widening the channel and easing M6 over the SRAMs are the next steps, to be
  judged on the smaller RTL.
- No repair runs after global route yet, so routed detours stay unrepaired.
- The die of these runs is larger than the planned one because the netlist is. The RTL at 34,045
  cells gives a 161 by 109 um die.
- Run 3's global route has not been run to the end.
