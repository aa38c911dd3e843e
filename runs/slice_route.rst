Slice route
===========

This run takes the slice of the frozen RTL (commit 1fb0ee1, ``WT_DEPTH`` 27) from synthesis through
the clock tree, global and detailed route, fill and GDS to the hand-off views, with the floorplan of
the slice floorplan record (40 um routing channel without rows, read-tracker SRAMs 30 um from the
east edge, M4 unadjusted and M6 at 0.10 in global route). Every stage is a make target of
``flow/slice/slice.mk`` and keeps its database in ``$SLICE_BUILD``. A stage reruns when the digest of
one of its inputs changes, not when a file is merely newer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Database
   * - Synthesis, floorplan, placement
     - ``slice-place``
     - ``placed.odb``
   * - Clock tree, leaf balancing, hold repair
     - ``slice-cts``
     - ``cts.odb``
   * - Global route and repair
     - ``slice-groute``
     - ``groute.odb``
   * - Detailed route, then the timing repair on the routed slice
     - ``slice-route``
     - ``route.odb``, ``eco.odb``
   * - Fill, netlist and parasitics
     - ``slice-final``
     - ``final.odb``
   * - Layout stream
     - ``slice-gds``
     - ``final.gds``
   * - Views for the top
     - ``slice-views``
     - ``dcc_slice.lef``, ``dcc_slice_{SS,TT,FF}.lib``, ``dcc_slice.gds``, ``dcc_slice.v``, ``dcc_slice.spef``

Clock tree
----------

The tree is built from the clock pin at the slice's centre with BUFx12f buffers, a BUFx24 root and
clock wires estimated on M5. Three things are done around the tree builder.

The four SRAM clock pins are taken off the clock net before the tree is built and joined to the
nearest leaf of the ungated register tree afterwards, since the tree builder would otherwise clock
them on a tree of their own well ahead of the registers. A gated leaf is never used, because the
SRAMs' clock must not stop.

The tree builder puts the clock gates on that early tree too, and clocks each gate ahead of its
registers by the depth of the tree behind it (about 250 ps here). Every gate enable lost that time.
Each gate is therefore moved down to the leaves of its own tree: a copy of the gate, with the same
enable and test enable, now drives each leaf buffer, and the original gate is bypassed. The 122
gates became 453 copies. Sign-off proves clock gates as enables, so the copies need no exception.

The tree builder balances the register tree against the gated trees only roughly. The leaf
latencies spread from 331 to 441 ps at SS, and the scan shift paths between leaves then needed
7,816 hold buffers before the repair stopped at its buffer limit (RSZ-0060). A BUFx4f now goes in
front of every leaf that is more than 15 ps early against the 90th percentile, one a round, until
none is.

The run (``run5``, RTL commit 1fb0ee1, 33,903 cells at synthesis, 9,393 scan registers, die
162.378 by 109.620 um, 53.3% at the floorplan) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (ideal clock)
     - After the tree
   * - Setup WNS at SS (ps)
     - -38.8
     - -395.1
   * - Setup TNS at SS (ns)
     - -3.2
     - -106.3
   * - Hold WNS, SS / FF (ps)
     - -9.2 (SS)
     - 22.1 / 7.0
   * - Mean register clock arrival, SS / FF (ps)
     - 0 (ideal)
     - 398.9 / 219.7
   * - Leaf latency at SS, first sink of each leaf (ps)
     - -
     - 418.6 to 462.8 (331 to 441 before balancing, on the 00:20 RTL)
   * - Cells added by the tree stage
     - -
     - 453 gate copies, 735 balancing buffers, 5,685 hold buffers
   * - Area, cells and SRAMs over the core
     - 55%
     - 61%

The insertion at SS is the mean register arrival, 398.9 ps, against the target of at most 400. The
skew between leaves is 44 ps at SS. OpenROAD's ``report_clock_skew`` and ``report_clock_latency``
are not used for these figures: with both corners loaded they mix SS and FF, and they count the
clock pins of the gate copies, which are one buffer early by design.

The setup figure after the tree is not repaired in that stage. Setup repair there stalled for over
twenty minutes on its first endpoint, a clock gate enable, in three attempts, so the stage repairs
slew, fanout and hold only. The worst setup paths are the clock gate enables (for example
``u_intake.u_skid.u_skid_gate`` from ``u_memory_issue.init_done`` through about twenty levels, 1,075 ps
from the register's clock into an ICGx1 with 101 ps of setup at SS) and the input ports whose hold repair added delay
cells (``mem_rd_data[450]`` got two HB4xp67 cells, 250 ps at SS, and misses setup by 100 ps).

.. code-block:: text

   cts: 122 clock gates moved to 453 leaf copies, 0 kept in place
   cts: 735 balancing buffers, leaves now from 418.6 to 462.8 ps at SS
   cts: mean register arrival 398.9 ps at SS, 219.7 ps at FF
   [INFO RSZ-0032] Inserted 5685 hold buffers.
   cts: SS setup WNS -395.1 ps, hold WNS 22.1 ps
   cts: FF setup WNS -18.0 ps, hold WNS 7.0 ps

Global route
------------

Global route ran on the database with the tree and its buffers and converged to no overflow after
14 of 50 rip-up iterations (7 minutes 25 seconds):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              352327        177426           50.36%             0 /  0 /  0
   M3              503020        282910           56.24%             0 /  0 /  0
   M4              517506        276933           53.51%             0 /  0 /  0
   M5              401219        149233           37.19%             0 /  0 /  0
   M6              372627        179854           48.27%             0 /  0 /  0
   Total          2146699       1066356           49.67%             0 /  0 /  0

The track budget's worst cuts are 53% (M2), 86% (M4) and 78% (M6) in the logic band and 62% on M6
over the SRAMs. M2 and M4 over the SRAMs show only the core margin's tracks and the pin-edge gcells,
as in the floorplan record. The map of this run's route was not drawn, and
``doc/images/slice_congestion.png`` now shows the route of slice run 8.

The stage then repairs slew and fanout (581 buffers, 166 resized cells) and hold, each followed by
legalization and an incremental route. Its first attempt stopped in legalization (DPL-0036) on three
buffers that repair had put on long wires over an SRAM, farther from a row than the legalizer's
default reach, so legalization now reaches 1,000 sites and 200 rows. Its second attempt stalled in
setup repair with global-route parasitics (over seven minutes on the first endpoint), so the run was
finished with ``SLICE_SKIP_SETUP_REPAIR=1``, which leaves out setup repair in this stage and in the
repair after detailed route.

.. code-block:: text

   groute: overflow 0
   groute before repair: SS setup WNS -481.2 ps, hold WNS -12.3 ps
   groute before repair: FF setup WNS -75.2 ps, hold WNS -46.7 ps
   groute: SS setup WNS -507.3 ps, hold WNS 22.6 ps
   groute: FF setup WNS -61.8 ps, hold WNS -5.8 ps

Detailed route and views
------------------------

Detailed route started at 04:10 on ``groute.odb`` with eight threads. Pin access took ten minutes,
and the first of the router's iterations had reached 30% (14,580 markers, normal at that point) at
04:28, so detailed route, the repair on the routed slice, fill, GDS and the routed views were not
finished for this record. The stage scripts (``route.tcl``, ``eco.tcl``, ``final.tcl``, the GDS rule
and ``abstract.tcl`` for the routed views) have therefore not yet run to their end on any database.
Their first attempt stopped at once because ``detailed_route`` no longer takes
``-bottom_routing_layer``; the layers now come from ``set_routing_layers``.

Until the routed views exist, the top reads views written from ``cts.odb`` of this run (the LEF and
one Liberty view a corner, each corner in a session of its own, from the SDC without
``set_driving_cell``, with the tree built and placement parasitics). Their clock pin has 8.6 fF,
where the views of the placed slice had about 1 pF of unbuffered register clock pins.

What failed or stays open
-------------------------

- Detailed route, the repair on the routed slice (``eco.tcl``), fill, GDS and the routed views were
  not finished (see above). ``settings.tcl`` lost an unused setting after the run, so ``make``
  would restart this run from the floorplan; ``route.tcl``, ``eco.tcl`` and ``final.tcl`` can be run
  by hand on its databases, or ``make slice-views`` from the start.
- Setup at SS misses by 507 ps after global route (TNS -320 ns). The clock gate enables that
  the RTL computes through about twenty levels cannot close with an ICGx1 setup of 60 to 120 ps, and
  they are listed in the stage's worst-path report. Setup repair stalled in both the tree and the global route
  stages and is left out of this run (``SLICE_SKIP_SETUP_REPAIR=1``).
- Hold repair after the tree ran with ``-allow_setup_violations`` and put up to 250 ps of delay cells
  on input ports (``mem_rd_data[450]``, -100 ps of setup). Without that option, and with the
  balancing buffers placed in front of the gate copies rather than behind them (which would clock
  each copy later and give its enable that time), both should improve. Neither was rerun.
- Hold at FF is -5.8 ps after global route, to be repaired after detailed route.
- The clock tree needed 5,685 hold buffers and 735 balancing buffers, and the area rose from 55% to
  62% of the core. The mean insertion (398.9 ps at SS) meets the 400 ps target; the late leaves
  reach 462.8 ps.
- Sign-off of the routed slice (``signoff run signoff/dcc_slice.toml``) could not run without
  ``final.odb`` and ``final.gds``.
- The data SRAMs hang on leaves 61 to 71 um from their clock pins, at the top of the channel, so they
  are clocked later than the registers (490 to 530 ps at SS on the tree of the 00:20 RTL, against
  a mean of 354 ps there). A buffer at the channel's mouth would bring them in line.
- Detailed route of run 5 ran twice from its global route on 8 threads. The first attempt stopped
  at 40% of the first pass (14,580 violations). The second finished the first pass after 50 minutes
  with 50,235 violations and was stopped 7 minutes into the second pass, so no routed database
  exists. With the design 507 ps short of setup and its hold buffers crowding the input columns, the
  route should be tried again only after the clock-gate enables are fixed in the RTL.
