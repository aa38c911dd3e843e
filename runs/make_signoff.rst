make signoff from a clean checkout
==================================

Signoff run m1 is ``make signoff`` on a clean clone of commit dc6a549 with an empty build folder, at the
thread counts that the target pins: ten for the slice's stages, six for the top's, four for each
sign-off run. It rebuilds both levels through every stage with no hand step (synthesis, floorplan,
placement, tree, global and detailed route, the slice's eco, patch and trim stages, the top's H-tree,
hold, route, patch and eco stages, fill, GDS and views), then runs the whole sign-off of both levels
with ``--record``, the top's clock report and the own checks. It was made on 2026-12-25.

First attempt: the top's placement stopped
------------------------------------------

The slice's part ran from 17:29 to 19:40 UTC (detailed route 78 minutes, 28 passes to 0 markers). The
top's placement then stopped at once:

.. code-block:: text

   [ERROR STA-0571] delay '-' is not a float.
   Error: place.tcl, 24 STA-0571
   make[1]: *** [flow/top/top.mk:56: .../build/dcc/placed.odb] Error 1

``flow/top/top.mk`` read the slice's clock insertion from the files beside its views with ``export
SLICE_INSERTION_SS ?= $(shell cat ...)``. The top-level make of ``make signoff`` evaluated that when it
started, before the slice's views existed, and exported the empty value, and the ``?=`` of every make
below it kept that value. Until then the top had always been made in a make of its own, after the
slice. Commit b3dbcf2 reads the files as each recipe runs (``export SLICE_INSERTION_SS = ...``). The run
was stopped during the slice's sign-off, the fix was taken into the clone (commit ffe8df6 there), and
``make signoff`` was started again at 19:51 on the same build folder.

Second attempt
--------------

Every stage of the slice was up to date by its stage sums, so ``make signoff`` went on from the top's
placement. The top's stages ran from 19:51 to 20:42, both sign-off runs from 19:51 (slice, beside the
top's stages) and 20:44 (top) to 21:43, and the clock report and own checks followed.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice (signoff run m1)
     - Top (signoff run m1)
   * - verdict
     - ``SIGNOFF OPEN dcc_slice (not signed off): 26 passed; open: goals``
     - ``SIGNOFF OPEN dcc (not signed off): 26 passed; open: levels, goals``
   * - the open items
     - ``die_area_um2`` 21,123 um2 against 18,470 um2, listed in ``signoff/pending``
     - ``die_area_um2`` 1.1984e+05 um2 (119,842 um2) against 107,500 um2, listed; ``levels``: the slice's report says
       OPEN, listed at the block's level
   * - not applicable
     - lock (the clone has no locked copy beside it), frozen, antenna, rebuilt, levels, faults, record
     - the same but levels
   * - figures against slice run 18 (s18b) and top run r17 (t24)
     - every figure equal but the RTL simulation time (9.7 s against 9.5 s)
     - every figure equal but the RTL simulation time (9.6 s against 11.3 s)
   * - ``make top-clock-report``
     -
     - PASS, the same figures as top run r17 (tap spread 0.5 ps, core insertion 585.1 ps, top registers
       14.0 and 19.1 ps, ledger SRAMs 19.9 and 19.6 ps)

``make own-checks`` passed every check (``own checks: all passed``), and the command ended with exit
status 0 at 22:15 UTC: reset simulation, scan shift through every chain of both levels, SLVT 7.4% of
cells, hold buffers 4.87% of the cell area, utilization, the bump check of the top's grid, and flat
timing met in both modes at SS and FF (setup +7.4 ps in func at SS, hold +13.5 ps at SS and +2.0 ps at
FF), all as on slice run 18 and top run r17.

The slice's netlist, LEF, Liberty views at SS, TT and FF and insertion files are byte for byte those of
slice run 18, and its route database that of slice run 16, so the slice flow repeats exactly at ten
threads although slice run 16's detailed route ran on twelve and its patch and trim stages on eight.
The top picked the same two eco swaps as top run r17 (``_21699_`` and ``_21692_`` to LVT). The
databases differ from the earlier ones in bytes only where they hold their own paths. ``runs/signoff.csv``,
rewritten by ``--record`` in the clone, is unchanged.

Before the die-area goals were locked, the same layouts passed both whole runs (folders s18b and t24).
With the goals listed, ``SIGNOFF OPEN`` is the verdict of this outline at both levels, and the top's
``levels`` check stays open for as long as the slice's verdict is open.
