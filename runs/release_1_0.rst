Release run 1.0
===============

Release run 1.0 is ``make signoff`` on a clean clone of commit d75db13 with an empty build folder, at the
thread counts that the target pins (ten for the slice's stages, six for the top's, four for each
sign-off run), followed by ``signoff run signoff/NAME.toml --release`` at each level, on six cores each. These are
the commands of ``make release``, started one at a time by hand so that the slice's could run while the
top's sign-off was still going; each wrote its own folder (``build/signoff/release_dcc_slice`` and
``build/signoff/release_dcc``). The clone stood beside the locked limits, so the lock check
compared them. It was made on 2026-12-25 and 2026-12-26 (UTC).

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Note
   * - start
     - 23:24
     -
   * - slice global route
     - 23:38
     -
   * - slice detailed route
     - 00:52
     - 73 minutes on ten threads, 0 markers
   * - slice eco, patch, trim, final, views
     - 01:29
     -
   * - top placement, H-tree, route, patch, eco, final, views
     - 02:18
     - started at 01:29, on six threads
   * - slice sign-off (beside the top's stages)
     - 02:03
     - ``SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals``
   * - top sign-off
     - 03:24
     - ``SIGNOFF OPEN dcc (not signed off): 27 passed; open: levels, goals``
   * - clock report and own checks
     - 03:57
     - clock report PASS at SS and FF; ``own checks: all passed``; ``make signoff`` exit status 0
   * - slice ``--release`` (started at 03:05)
     - 03:30
     - ``SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals``
   * - top ``--release`` (started at 03:37)
     - 04:19
     - ``SIGNOFF FAIL dcc (not signed off): 28 passed; failed: levels, goals``

What it rebuilt
---------------

The slice's netlist, LEF, Liberty views at SS, TT and FF, insertion files and route database are those of
slice run 18 (and signoff run m1) byte for byte. The top's netlist is top run r19's, and the logs of its H-tree,
route, patch, eco and finish stages are r19's line for line but the thread count and the paths (51
threshold swaps of the clock trim, 1 router marker after the route and 0 after the patch stage, one eco
swap). Every figure of the top's sign-off run equals that of r19's folder t25 but the RTL simulation
time (10.0 s against 11.3 s), although r19's stages ran on ten threads and these on six. ``make
top-clock-report`` gave r19's figures. ``runs/signoff.csv``, rewritten by ``--record``, changed only in
the top's rows, from top run r17's figures to these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, worst, SS
     - +4.6 ps (func)
     - +14.6 ps (func)
   * - hold, worst
     - +3.4 ps at FF, +9.9 ps at SS
     - +12.0 ps at FF, +30.4 ps at SS (func); +44.1 ps at SS in shift
   * - static IR drop
     - 0.363% (2.54 mV)
     - 1.368% on VDD, 1.355% on VSS (9.58 mV), each slice at its own run's 37.27 mW
   * - power on the workload
     - 37.27 mW
     - 165.6 mW
   * - die
     - 167.886 by 125.820 um, 21,123 um2 (goal 18,470)
     - 187.758 by 638.280 um, 119,842 um2 (goal 107,500)
   * - placed cells
     - 45,133
     - 29,879 and four slices
   * - router and drc violations
     - 0 and 0 (45 of 221 windows drawn)
     - 0 and 0 (244 of 1,216 windows drawn)
   * - mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 95.0%
   * - clock report
     - -
     - tap spread 0.3 ps; core insertion 558.1 ps at SS; top registers 0.2 and 2.1 ps, ledger SRAMs 2.3
       and 2.0 ps from the slices' at SS and FF; core skew 40.5 and 36.1 ps; divided insertion 520.8 ps

The own checks, run by ``make signoff`` after the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset simulation
     - PASS at both levels: no control output unknown after reset (19 at the slice over 664 cycles)
   * - scan shift
     - PASS: the slice's 8 chains (1,251 and 1,252) and the block's 36 chains (42,705 registers, 661 to
       1,252) shift a 1,316-bit pattern with no bit error, output valids low in test mode
   * - SLVT share
     - 7.5% of 210,411 cells (slice 8.6%, top 0.8%), limit 35%
   * - hold buffers
     - 4.73% of the standard-cell area (slice 4.43%, top 7.23%), limit under 10%
   * - utilization
     - slice 53.1% of the core, macros included; top 13.4% of the area that the macros leave free
       (limit 70%)
   * - bump check of the top's grid
     - PASS
   * - flat timing, 5% OCV
     - func: setup +8.3 ps at SS, hold +6.7 ps at SS and +1.5 ps at FF; shift: hold +6.3 ps at SS and
       +1.4 ps at FF

The release runs
----------------

``--release`` applies the release bars, and an open item fails instead of standing open. Both levels
ran every check again. The slice's release run gave every figure of its sign-off run but the RTL
simulation time (13.4 s against 10.0 s), passed the record check against ``runs/signoff.csv`` (17 of 17
figures), and failed on the one open item, its die-area goal:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 21123 (at most 18470) [open: 21,123 um2 ...]
   SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run also gave every figure of its sign-off run but the RTL simulation time (13.1 s
against 10.0 s), and passed the record check (18 of 18 figures). In a release run the levels check reads
the slice's release report, ``build/signoff/release_dcc_slice/report.json``, so it failed with the
slice, and the die-area goal failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail dcc_slice: build/signoff/release_dcc_slice/report.json says FAIL
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.1984e+05 (at most 1.075e+05) [open: 119,842 um2 ...]
   SIGNOFF FAIL dcc (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

Both release runs fail on the die-area goals alone, and release 1.0 is not signed off.

Hand-off views
--------------

``make views`` on the same build folder then wrote all eleven views of each level into ``build/views``
and read each written SDC back, each passing the read-back check (exit status 0). It read the top registers' mean clock
arrival as 534.2 ps at SS and 339.0 ps at FF in ``func``, the figures that the integration notes give.

What differed from the earlier runs
-----------------------------------

Against signoff run m1, the top's stages are those of commits 52e01ed and aebacf7 (LVT strip tree, SLVT
delay buffers, ledger SRAM chains stopped at 25 ps early), so the top is top run r19, not r17: setup
+14.6 ps against +7.4 ps, hold at FF +12.0 ps against +6.6 ps, and every clock figure with at least 10 ps
of margin. The lock check, not applicable in signoff run m1's clone, passed here (27 passed at the slice
against m1's 26). Nothing else differed.
