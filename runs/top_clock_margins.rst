Top clock margins
=================

Top run r17 passed the clock report with little margin: core insertion 585.1 ps at SS against 595 ps,
the top registers 19.1 ps before the slices' registers at FF and the ledger SRAM clocks 19.9 ps (SS) and
19.6 ps (FF) from them, against 20 ps. Top runs r18 and r19 are the top flow from the H-tree stage on
top run r17's placement (slice run 18's views), each in a build folder of its own, r18 on six threads
and r19 on ten.

Cause
-----

The report's figures at both corners show the cause. From the root to the registers, the top's branches
slowed by 1.73 times from FF to SS (316.0 to 545.9 ps), and the slices' side by 1.59 times (tap and slice
tree, 335.1 to 531.9 ps). The H-tree stage balances the branches at SS, so at FF the top came early. The
strip's tree and its drivers were RVT, and the slices' trees are LVT. The route stage's trim then moved
cells one flavour to share the error between the corners, and left 14.0 ps at SS and 19.1 ps at FF.

Placement estimates of the H-tree stage alone, read with the clock report at both corners, gave:

.. list-table::
   :header-rows: 1

   * - Strip's drivers and tree, delay buffers
     - Top registers against the slices', SS and FF
     - Ledger SRAMs, SS and FF
     - Core insertion at SS
   * - RVT, LVT (top run r17)
     - 0.4 and 37.2 ps
     - 8.4 and 39.6 ps
     - 570.0 ps
   * - LVT, LVT
     - 1.9 and 21.8 ps
     - 8.5 and 33.3 ps
     - 553.0 ps
   * - LVT, SLVT (commit 52e01ed)
     - 9.1 and 14.2 ps, both early
     - 9.8 and 17.3 ps
     - 547.1 ps

SLVT buffers slow less from FF to SS than LVT ones, so the branches with their delay buffers now slow as
the slices' trees do, and the error is nearly the same at both corners, which the trim can take out.

Top run r18 routed that flow. The top registers came within 0.3 ps (SS) and 2.1 ps (FF), but the mask
SRAM's clock came 24.1 ps late at SS and 15.9 ps late at FF, and the clock report failed. The H-tree stage
had given it a third SLVT buffer while it was 15 ps early on its estimate; routed, the SRAM clocks came
5 to 12 ps later than the estimates, and the trim cannot speed an SLVT buffer up. Commit aebacf7 stops
the SRAMs' chains once they are less than 25 ps early, so the mask SRAM kept two buffers (15.4 ps early
on its estimate). Top run r19 is that flow.

Results
-------

``make top-clock-report`` on the routed tops, with slice run 18's views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Top run r17 (signoff run m1 the same)
     - Top run r18
     - Top run r19
   * - tap arrival spread at SS
     - 15 ps
     - 0.5 ps
     - 0.3 ps
     - 0.3 ps
   * - core insertion at SS
     - 595 ps
     - 585.1 ps
     - 557.1 ps
     - 558.1 ps
   * - core skew, SS and FF
     - 100 ps
     - 67.1, 47.5 ps
     - 40.3, 35.5 ps
     - 40.5, 36.1 ps
   * - top registers against the slices', SS and FF
     - 20 ps
     - 14.0, 19.1 ps
     - 0.3, 2.1 ps
     - 0.2, 2.1 ps
   * - ledger SRAMs against the slices', SS and FF
     - 20 ps
     - 19.9, 19.6 ps
     - 24.1 (fail), 15.9 ps
     - 2.3, 2.0 ps
   * - divided insertion and skew at SS
     - 714, 100 ps
     - 539.0, 46.1 ps
     - 520.6, 50.6 ps
     - 520.8, 51.0 ps
   * - top's hold buffers (``make own-hold-buffers``)
     - 10% of the block
     - 4,466 (8.53% of the top's cell area)
     - -
     - 3,612 (7.23%)
   * - top's SLVT cells (``make own-slvt``)
     - 35% of the block
     - 179 (0.6%)
     - -
     - 241 (0.8%)

Every clock figure of top run r19 keeps at least 10 ps: the closest are the divided skew (49.0 ps left)
and core insertion (36.9 ps left). The eco stage of r19 swapped one cell (``_23369_``, OR2x2, to LVT).
The better balanced clocks took 854 hold buffers off the top.

Top run r19's whole sign-off run (``signoff run signoff/dcc.toml -j 12 -D top_build=...``, folder t25,
22:29 to 22:59 UTC) gave ``SIGNOFF OPEN dcc (not signed off): 29 passed; open: goals``. The one open item
is the listed die-area goal (119,842 um2 against 107,500 um2). Against top run r17 (folder t24):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run r17 (t24)
     - Top run r19 (t25)
   * - setup at SS, func
     - +7.4 ps
     - +14.6 ps
   * - hold at FF, func and shift
     - +6.6 ps
     - +12.0 ps
   * - port skew
     - 97.3 ps
     - 88.7 ps
   * - static drop, worst rail
     - 1.368%
     - 1.368%
   * - power on the workload
     - 165.3 mW
     - 165.6 mW (clock 3.36 mW against 3.06)
   * - cell area of the top
     - 3,676.4 um2
     - 3,625.0 um2
   * - drc
     - 244 of 1,216 windows
     - 244 of 1,216 windows, pass

``make own-flat-timing`` on folders s18b and t25 (both netlists, each level's sign-off parasitics, 5%
OCV) passes in both modes at SS and FF: setup +8.3 ps (func, SS), hold +6.7 ps at SS and +1.5 ps at FF
in func, and +6.3 and +1.4 ps in shift. On top run r17 the same check gave +7.4, +13.5 and +2.0 ps. The
closest hold paths lie inside the slices, and top run r19 takes 0.5 ps of that margin.
