Slice gated branches, core size and the first clean route
=========================================================

Slice runs 13 and 14 are the current RTL (commit c4e2c64) on the synthesized netlist of slice run
12 (34,658 cells; the synthesis flow is unchanged since). Run 13 takes run 12's placement through
the tree and global route with the flow of commit a16d0a6; run 14 is the flow of commit 3d4afc0
from the floorplan to the detailed route, and the eco attempts use the eco stage of commits 0ff2521 and 579ef48. Both run
on six threads (four for run 14's placement) up to global route and fourteen for the detailed
route.

Where run 12's markers were
---------------------------

Run 12's route report after two passes (``route_drc.rpt``, 16,911 markers) was binned in 10 um
squares. Two thirds of the markers lay in three spots, not over the whole logic area: 5,500 in
the 30 by 20 um square at x 30 to 60 um, y 0 to 20 um, 3,500 at x 60 to 100 um, y 20 to 40 um,
and 800 beside the read-tracker SRAMs. The nets named in the first spot were the clock branches
of the read tracker's 64 slots (``clknet_0_u_read_tracker.g_slot[*].slot_clk`` alone in 1,050
markers, the slots' leaf nets in 870 more), and in the second the write tracker's entry branches.

Each slot has its own clock gate with sixteen registers, which placement spreads over about 40
by 17 um among the other slots'. The tree builder gave the root of every gated branch the root
buffer (``BUFx24``) and a double-spacing rule, as it does the slice's own root, so a BUFx24 drove
two clock-gate copies, and another BUFx24 behind each copy drove eight registers. 124 branch root
nets carried the rule, and 480 such buffers drove twelve loads or fewer.

.. code-block:: text

   clknet_0_u_read_tracker.g_slot\[21\].slot_clk      ndr=CTS_NDR  3 pins
      u_read_tracker.g_slot\[21\].u_slot_gate.u_icg_leaf1   ICGx1_ASAP7_75t_R  CLK
      u_read_tracker.g_slot\[21\].u_slot_gate.u_icg_leaf0   ICGx1_ASAP7_75t_R  CLK
      clkbuf_0_u_read_tracker.g_slot\[21\].slot_clk        BUFx24_ASAP7_75t_R Y
   clknet_1_0__leaf_u_read_tracker.g_slot\[21\].slot_clk  9 pins, 8 registers over 21 by 17 um
      clkbuf_1_0__f_u_read_tracker.g_slot\[21\].slot_clk   BUFx24_ASAP7_75t_R Y

The tree stage now gives a gated branch with up to twelve loads a ``BUFx6f`` and one with up to
24 a ``BUFx12f``, and takes the rule off every gated branch net; the slice's own trunk, whose nets
carry no module name, keeps both (commit a16d0a6). The tree's buffers are also LVT now: with RVT
the registers' mean arrival was 395.0 ps at SS on run 13's first tree, and 404.2 ps on run 12,
which took the top's core insertion past its 595 ps.

The scan reorder's fault
------------------------

Run 12's equiv fault was traced in the netlist that sign-off writes from a reordered database.
The reorder moves ``scan_out[k]`` off the old last register's net, and that net, which also feeds
functional logic, kept the port's name. OpenROAD's Verilog writer then wrote it as the port bit:

.. code-block:: text

   BUFx2_ASAP7_75t_L load_slew6824 (.A(scan_out[1]), ...
   ...    .Y(scan_out[1]));          // the old last register's buffer
   assign scan_out[1] = scan_out_net_1;   // the new scan_out buffer

so the old and new last registers drove one net, and the function read the scan path
(``fab_out_data[21]``, ``mem_cmd_data[10]`` and ``[24]``, ``g_data_slot[*].data[390]``). The
reorder now renames that net (commit 9204574). A reorder of run 12's placement then passed
``signoff run --only equiv`` (``nothing fails under the pending row dcc_slice:equiv``), and so did
run 13's tree stage, and the reorder is on again.

Run 13: the tree fixed, at 53%
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - gated branch buffers resized, nets without the rule
     - none
     - 480, 124
   * - leaves after balancing at SS, balancing buffers
     - 425.5 to 455.4 ps, 656
     - 340.4 to 388.8 ps, 474
   * - mean register arrival, SS and FF
     - 404.2, 223.3 ps
     - 326.5, 189.8 ps
   * - setup and hold WNS at SS after the tree stage
     - -8.7 ps, -
     - +4.8 ps, -25.0 ps
   * - global route
     - 0 overflow after 40 iterations
     - 15 overflow after 50, at x 138 to 154 um, y 62 to 68 um (the east data SRAM's lower edge)
   * - setup at SS before repair
     - -513.3 ps
     - -888.7 ps

Run again with ``SLICE_ALLOW_OVERFLOW``, run 13's global-route repair stopped when the
incremental route after ``repair_design`` (634 buffers) ended with congestion
(``[ERROR GRT-0116] Global routing finished with congestion``). A copy of run 13 with global-route
adjustments of 0.45 on M2 and 0.35 on M3, which keep room for the cells' pin escapes, overflowed
at 186 gcells. With the tree's clustering fixed, the logic band's wires themselves did not fit.

Run 14: 46% at 1.35:1
---------------------

Run 14 sizes the core for 46% starting utilization at 1.35:1, which adds rows for the east-west
buses and keeps the west and east edges' pins spread: a 167.886 by 125.820 um die against run
12's 165.240 by 111.240 um. This misses the specification's 53% at about 3:2, and the floorplan
check in CI fails on it (listed in ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (53%, 1.5:1)
     - Run 14 (46%, 1.35:1)
   * - setup WNS placed, ideal clock
     - -22.5 ps
     - -12.8 ps
   * - mean register arrival after the tree, SS and FF
     - 404.2, 223.3 ps
     - 304.9, 176.8 ps
   * - global route
     - 0 overflow after 40 extra iterations
     - 0 overflow, no extra iteration
   * - worst cut of the logic band on M2, M4, M6
     - 53%, 84%, 68%
     - 49%, 73%, 47%
   * - global route usage M2 to M6
     - 52, 59, 55, 36, 49%
     - 47, 48, 43, 24, 37%
   * - setup at SS before and after repair
     - -513.3, -150.3 ps
     - -79.5, -15.9 ps
   * - detailed route markers by pass
     - 40,972, 16,911 (stopped)
     - 24,181, 7,264, 5,870, 709, 224, 95, 76, 6, 3 ... 0
   * - detailed route, time on fourteen threads
     - -
     - 37 minutes, 0 violations, 621,802 um of wire
   * - routed setup WNS at SS, hold WNS at SS / FF
     - -218.9 ps, +21.1 / -7.9 ps (after two passes)
     - -80.8 ps, -2.0 / -17.5 ps

The eco stage
-------------

Run 14's eco stage read the routed database with its extraction: setup -80.8 ps at SS (490
endpoints) and hold -17.5 ps at FF (98 endpoints, the memory-issue data selects fed from
``mem_rd_*``). ``repair_timing`` took setup to +10.0 ps by resizing 151 cells and cloning one, hold
repair stopped at -18.0 ps (``RSZ-0064``), and nine delay cells went in front of the hold misses.

- First attempt (commit 0ff2521): the router stopped at once with ``[ERROR DRT-1231] Pin
  u_write_tracker.staging_data\[225\]$_DFF_P_/SE does not have access point``, a pin of a net that
  the eco had not touched. The stage's retry looked only for a net's name in that message, so it
  did not retry.
- Second attempt, retry reading the pin's net: the retry routed on, but with only the 603 changed
  nets to route again (the stage found no wire left on any of them, for a reason not traced) it
  stood at 2,469 markers after eight passes, 519 of them shorts on M2, beside the resized
  and new cells. It was stopped.
- Third attempt (commit 579ef48), every signal wire removed and the slice routed again on its
  guides: 24,689 markers in the first pass, as many as the first route, then one marker from pass
  24 on. Pass 41 had run for more than 25 minutes when it was stopped, at 07:13, so that the top
  and sign-off could start on time.

The slice's views, GDS and sign-off run therefore come from run 14 without the eco stage, as
``run 14n``: ``route.odb`` copied to ``eco.odb``, then the final stage, GDS and views of commit
579ef48. A fourth eco attempt, bounded to 30 router passes on six threads, was started beside the
sign-off runs; its result is in the runs table.

Run 14n's hand-off views give the registers' mean clock arrival from the clock pin as 284.7 ps at
SS, 211.0 ps at TT and 170.3 ps at FF on the extracted route (written with the views since commit
0ff2521, for the top's make).

Pictures: ``doc/images/slice_congestion.png`` is run 14's global route (``make slice-picture``),
``doc/images/slice_routed.png`` run 14n's GDS drawn by ``flow/top/gds_picture.py`` (``-rd
width=900 -rd height=675``).

Sign-off of run 14n
-------------------

``signoff run signoff/dcc_slice.toml -D slice_build=...`` ran in three parts on run 14n: ``--only
logic,layout,timing`` on three threads, ``--only decks`` on one and ``--only gatesim`` on two. The
function group runs in CI on the RTL and is not repeated here.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 12 (two-pass route, reorder fault)
     - Run 14n
   * - size, structure, placement, crossings, grid, macros, parasitics, corners, power,
       constrained, sdc, exceptions
     - pass (power not run)
     - pass; power 35.78 mW on the workload
   * - equiv
     - 4 registers, 2 outputs, 1 SRAM input differ
     - pass
   * - rtl
     - the same points
     - pass (42 of 32,035 compare points on 20,000 random cycles, the rest proved)
   * - gatesim
     - 12 of 24
     - 24 of 24
   * - routing
     - 15,385 router markers
     - pass, 621,810 um of wire
   * - drc, lvs
     - 11 of 14 rules fail, 701 shorts
     - pass, pass
   * - slack
     - setup -218.9 ps, hold -10.8 ps at FF
     - setup -80.8 ps at SS (263 of 21,095 endpoints, SRAM write data), output setup -3.1 ps
       (4 ports), hold -5.0 ps at SS (``scan_in[0]``), -12.7 ps at FF (11 endpoints)
   * - electrical
     - 642 pins over the slew limit, 272 ports without a buffer
     - 360 pins over 320 ps at SS (worst 476.7 ps), 56 at TT, 53 at FF; 352 ports without a
       buffer
   * - clocks
     - clock slew 83.3 ps at TT
     - port-register skew 71.9 ps against 50 (37 of 4,707), clock slew 66.4 ps at TT on 42 of
       10,015 pins
   * - ir
     - not run (the workload failed)
     - 0.584% on VDD (beside the eastern data SRAM), 0.515% on VSS, against 0.4%

The figures line: ``synth_cells=34654 die_area_um2=21123 core_area_um2=20494 cell_area_um2=7198.5
wire_length_um=6.2181e+05 power_mw=35.78 setup_slack_ns=-0.080785 hold_slack_ns=-0.012688``.

The own checks on run 14n with top run r7 (``make own-slvt own-hold-buffers own-utilization``):
SLVT 8.9% of the slice's 42,804 cells (7.7% over the design), hold buffers 4.9% of the slice's cell
area (5.28% over the design), utilization 51.5% of the core with the SRAMs.

What stays open
---------------

- The eco stage has not finished on a clean route, so setup (-80.8 ps at SS) and hold (-12.7 ps at
  FF) are not repaired on the routed slice. Its repair alone reached +10.0 ps of setup by resizing
  151 cells. A full reroute took 24 passes to reach one marker, which it did not clear.
- The slew misses and the 352 unbuffered ports are not repaired after the route: the eco stage
  runs only ``repair_timing``, and the resizer's unbuffer move may take port buffers away; that has
  not been traced.
- IR: the reworked grid read 0.58% and 0.52% against 0.4%. The grid's M5 straps at 2.7 um, which
  read about half the drop in OpenROAD's analysis of run 9, were not tried on the larger core.
- The slice misses the specification's 53% starting utilization at 3:2.
