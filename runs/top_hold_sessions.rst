Top on slice run 16, and hold in sessions of one mode and one corner
======================================================================

Top run r9 is the top flow of commit 93082ed (with the H-tree changes of commits ecd07bd and
93082ed: the core net to the strip and channel chains on the double-width rule and an M7 spine,
and the trim steered by each group's worst corner) on the views of slice run 16, before the
slice's patch stage. Top run r10 is the flow with the hold stage of this record on the views of
slice run 16p (the patched slice), from synthesis. Both ran on six threads; r9 took 34 minutes
from synthesis to its views.

Run r9
------

The slice's views put its registers 315.7 ps after its clock pin at SS and 191.5 ps at FF (284.7
and 170.3 ps for slice run 14n), and the H-tree stage balanced the top to them: strip 2.8 ps and
the channel groups 9.7 to 34.6 ps before their targets before the route stage's trim. After the
detailed route (one router marker) and the trim (27 threshold swaps), the clock report on the
extracted top (``make top-clock-report``):

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 0.1 ps
     - -
     - 15 ps
   * - core insertion delay
     - 568.1 ps
     - 337.8 ps
     - 595 ps
   * - core skew
     - 66.1 ps
     - 47.9 ps
     - 100 ps
   * - top registers against the slices'
     - 11.3 ps
     - 16.3 ps
     - 20 ps
   * - ledger SRAM clocks against the slices' registers
     - 20.3 ps (fails)
     - 23.9 ps (fails)
     - 20 ps
   * - divided insertion delay
     - 539.6 ps
     - 273.0 ps
     - 714 ps
   * - divided skew
     - 46.4 ps
     - 27.4 ps
     - 100 ps

The tag SRAM's clock stayed 20.3 ps late at SS and 23.9 ps early at FF: its trim group read +20.3
and -23.9 ps after one swap, and a threshold swap moves both corners the same way, so the trim
cannot close a spread between corners.

Sign-off of r9 (``signoff run signoff/dcc.toml --only logic,layout,timing``, four jobs) passed
size, structure, equiv, grid, rtl, placement, crossings, macros, parasitics, electrical, corners,
power (16.20 mW), ir (0.773% against 1.6%), clocks, exceptions, constrained and sdc. Setup was met
in every mode and corner (+33.8 ps at SS in func). Open:

- routing: one M6 short between slice 2's obstruction and ``net9590`` at (10.014, 214.328) um, the
  same kind of marker that top run r8 left at slice 2's west edge;
- slack: hold in func at FF -14.6 ps (39 endpoints, scan paths from AXI4-Lite registers such as
  ``u_registers.init_last[97]`` into core registers' scan inputs), and in shift -53.9, -43.6 and
  -38.8 ps at SS, TT and FF (10 to 16 endpoints, from core registers such as
  ``u_status_counters.counters[735]`` into ``u_registers.command_region[19]``).

The shift miss, from sign-off's report at SS: the launching register's clock arrives at 487.9 ps
through the strip's tree, and the capturing AXI4-Lite register's at 729.3 ps, through the strip's
tree, the clock mux (``u_clock_mux.u_mux``, 105.8 ps with 15.3 fF) and the configuration gate.
Three hold buffers of the repair stage stand on the path; the repair stage times only func, and
times both corners in one session, where the divided clock takes the slow corner's latency up to
its divider at the fast corner too.

The hold stage
--------------

The flow now has a hold stage after the repair stage (``flow/top/hold.tcl``): one session for
each of shift at SS, shift at FF and func at FF, each on the database of the one before, with the
repair stage's 20 ps margin. Timed on placement's estimates, r9's repaired database read +9.3 ps
of hold in shift at SS where sign-off read -53.9 ps, and at least +14.8 ps in func at FF where
sign-off read -14.6 ps. The stage adds that difference as hold uncertainty on those crossings
alone: 70 ps from ``clk`` to a clock defined for the session at the mux's output in shift, and
50 ps from ``axil_clk`` to ``clk`` in func. A 70 ps margin on every path instead put 918 delay
cells on 759 endpoints. On r9's repaired database the three sessions added 4, 34 and 35 cells.

Run r10
-------

Run r10 is ``make`` of the top's final database, GDS and views (six threads) on slice run 16p's
views, from synthesis, with the hold stage: 4, 31 and 29 delay cells in shift at SS, shift at FF
and func at FF (before the stage, -50.7, -25.6 and -17.9 ps with the added uncertainty). The
route left one router marker, and the trim made 25 threshold swaps. Clock report on the extracted
top:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 0.1 ps
     - -
     - 15 ps
   * - core insertion delay
     - 563.6 ps
     - 335.6 ps
     - 595 ps
   * - core skew
     - 63.0 ps
     - 48.1 ps
     - 100 ps
   * - top registers against the slices'
     - 9.4 ps
     - 16.9 ps
     - 20 ps
   * - ledger SRAM clocks against the slices' registers
     - 17.1 ps
     - 25.2 ps (fails)
     - 20 ps
   * - divided insertion delay
     - 536.6 ps
     - 271.2 ps
     - 714 ps
   * - divided skew
     - 45.0 ps
     - 26.7 ps
     - 100 ps

Sign-off (``--only logic,layout,timing``, six jobs; ``--only decks``, four jobs) passed size,
equiv, structure, placement, rtl, crossings, grid, parasitics, electrical, corners, macros, power
(16.19 mW), ir (0.773%), clocks, exceptions, constrained, sdc and lvs. Open:

- drc, on 244 of the die's 1,216 windows (50 minutes): M4.W.3, 262 markers of vertical M4 whose
  width is an even multiple of the minimum (first at 146.51, 444.38 um), and M6.W.3, 4 markers
  near the die's centre (94.54, 319.12 um), where the H-tree's double-width rule draws M6 at
  0.064 um, twice M6's 0.032 um and not in the layer's width table; the M4 markers were not traced
  to their nets. No earlier top run had its drc read to the end;

- routing: one M6 short between slice 2's obstruction and ``net9590`` at (10.014, 214.968) um;
- slack: setup met at every corner (+30.5 ps at SS in func), hold met in func at SS (+34.0 ps)
  and TT (+6.6 ps); hold in shift -53.0, -42.6 and -37.7 ps at SS, TT and FF at the same
  endpoint as r9, and in func at FF -9.5 ps (44 endpoints, the worst from
  ``u_status_counters.counters[522]`` to ``counters[524]``).

The hold stage did not reach the shift miss: its session, with the extra 70 ps, read the path
into ``command_region[19]`` at more than +65 ps (it was not among the five worst of its group),
where sign-off reads -53.0 ps. The project's flat timing on the same sign-off folders (slice run
16p's and r10's netlists and extracted SPEF, 5% OCV) reads +24.9 ps of hold in shift at SS, so
two OpenROAD timings of the routed top disagree with sign-off's on this path; the cause has not
been traced, and the miss stays open.

Flat timing (``make own-flat-timing OWN_SLICE_SIGNOFF=... OWN_TOP_SIGNOFF=...``): setup met in
every mode and corner (func SS +8.2 ps); hold +5.7 ps in func at SS and +24.9 ps in shift at SS;
-9.5 ps in func at FF (85 endpoints, the worst at ``u_status_counters.counters[524]`` and then each
slice's ``g_data_select[7].low``) and -9.5 ps in shift at FF (6 endpoints in
``u_status_counters``).

The own checks on slice run 16p and top run r10: SLVT 7.4% of all cells (slice 8.5%, top 0.6%),
hold buffers 4.71% of the standard-cell area (slice 4.40%, top 7.30%), utilization 53.0% of the
slice's core with its SRAMs and 13.4% of the area that the top's macros leave free. The scan shift
simulation passes on the routed slice (``make own-scan-shift-slice`` on run 16p's final database).

``doc/images/top_routed.png`` was r10's GDS drawn by ``flow/top/gds_picture.py`` when this record was written; it now shows top run r14.
