Slice trim stage
================

This record follows slice run 17r and top run r13 (`Second slice patch, the top patch stage and the
drc width markers <patch_rounds.rst>`_). Slice run 17r met setup and hold in sign-off and missed
three checks by small margins: electrical (7 pins up to 323.5 ps against the 320 ps slew limit at
SS), clocks (port-register skew 65.0 ps against 50 at SS) and ir (0.40386% on VSS against 0.4%).
Slice run 18 is run 17r's patch database through the trim stage of commit 6db27d3
(``flow/slice/trim.tcl``), and top run r14 the top flow of commit b7225fa from synthesis on run
18's views.

Causes read on slice run 17r
----------------------------

The threshold-swap probe on run 17r's final database and SPEF (OpenSTA, recorded in the earlier
record's section "Slice runs 17s and 17t (withdrawn)") and a reading of run 17r's sign-off folder
gave these causes:

- **Port-register skew.** The 40 registers behind
  ``u_response_select.u_out_queue.g_slot[1].u_slot_gate.u_icg_leaf2`` (an RVT ``ICGx1``) arrive at
  439.5 ps at SS on average, 69.4 ps after the mean of the slice's 10,015 registers (370.2 ps), and
  they are port registers. The gate of the same group, ``u_icg_leaf0``, sits 42.3 ps after the
  mean with 7 registers.
- **Slew.** Six of the seven pins over the limit hang on long write-tracker wires whose drivers,
  three ``staging_data`` registers among them, are not SLVT. The seventh,
  ``_45646_/A2``, ends a 132 um wire from ``place5887``, a ``BUFx3`` SLVT buffer at the west edge;
  the patch stage grew its neighbours ``place5888`` to ``place5912``, whose pins were over the
  limit before routing, but not this one, which stood at 320.02 ps only after routing.
- **VSS drop.** Sign-off's worst VSS node, 2.83 mV, is the ground pin of ``sram_clock_buffer_3``
  (an LVT ``BUFx12f``, 24.6 uW on the workload) in the row stub beside an index SRAM at the
  slice's top edge, above the topmost M6 feed strap; the nodes around it stand 0.03 mV lower, so
  the buffer's own current sets the drop. With the RVT flavour the probe read 10% less power for
  the buffer at SS and a hold miss of -1.8 ps at FF.

Slice run 18: the trim stage
----------------------------

The stage reads ``patch.odb`` with the patch stage's SPEF and moves cells one threshold flavour,
which keeps every size and pin shape and so every wire. Its limits are in the script: a clock gate
moves when its registers' mean arrival at SS lies more than 40 ps after the mean of all registers,
the slew limit is tightened by 6 ps while the drivers are chosen, and hold is mended by slower
flavours to a margin of 3 ps with setup kept above the eco stage's margin. Only a buffer that must
grow is legalized again, with every other cell locked, and only the nets whose pins moved lose
their wires.

Run on 2026-12-25 with eight threads (06:51 to 07:09 UTC, in a folder of its own with links to
run 17r's ``patch.odb`` and ``patch.spef``; its ``trim.odb`` was taken into the build folder once
the stage's sum was written, and ``make slice-views`` went on from it, 07:10 to 07:14):

.. list-table::
   :header-rows: 1

   * - Step
     - Cells moved
     - Worst slack after it (OpenROAD, patch SPEF)
   * - late clock gates
     - ``g_slot[1]`` ``u_icg_leaf2`` RVT to LVT to SLVT, ``u_icg_leaf0`` RVT to LVT
     - setup +7.1 ps at SS, hold +3.9 ps at FF (unchanged)
   * - slew drivers at 314 ps
     - 13 drivers to SLVT; ``place5887``, ``place5892`` and ``place6471`` from ``BUFx3``/``BUFx2``
       to ``BUFx12f`` SLVT
     - unchanged
   * - SRAM clock buffer
     - ``sram_clock_buffer_3`` LVT to RVT
     - setup +7.3 ps at SS, hold -1.8 ps at FF
   * - hold by flavour
     - 3 cells slower in two rounds
     - hold +3.0 ps at FF, setup +7.3 ps at SS
   * - reroute
     - 6 nets changed and rerouted; the router's markers went 164, 26, 17, 2, 2, 0 (15.5 minutes)
     - on the stage's own extraction: setup +7.5 ps at SS, hold +3.4 ps at FF, no slew pin over
       the limit at SS or FF

SLVT cells are 8.1% of the slice's cells after the stage. The final stage read the same slacks on
its extraction (+7.5 ps setup at SS, +3.4 ps hold at FF), and the views' registers' mean clock
arrival is 315.6 ps at SS, 235.8 ps at TT and 191.4 ps at FF.

Sign-off of slice run 18
------------------------

``signoff run signoff/dcc_slice.toml -j 4 --record`` (every check, folder s18, 07:15 to 07:49 UTC)
wrote 15 figures to ``runs/signoff.csv`` and passed every check that it judged; electrical, clocks
and ir were marked failed only because their pending rows (from run 17r) stood under checks that
now pass. With the three rows removed, the whole run was made again without ``--record`` (``signoff run
signoff/dcc_slice.toml -j 4``, folder s18b, 07:58 to 08:31 UTC, beside the top's make and sign-off):
it ended ``SIGNOFF PASS dcc_slice: 28 passed``, with frozen, antenna, rebuilt, levels, goals and
faults not applicable and the record check passing on all 17 figures. ``runs/signoff.csv`` is the
file that ``signoff run --record`` writes; it is committed as written.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 18 (s18)
     - Slice run 17r
   * - slack
     - setup +4.6 ps at SS (``cfg_init_start`` to ``init_first[23]``), hold +3.4 ps at FF
       (``u_intake.u_skid.g_slot[0].data[50]`` to the low data SRAM's ``wd_in[50]``), in func and
       shift at SS, TT and FF
     - setup +7.3 ps at SS, hold +3.9 ps at FF
   * - electrical
     - pass: no pin over 320 ps; worst 314.6 ps at SS (``_40508_/A``) and 313.6 ps at FF
     - 7 pins over at SS, worst 323.5 ps
   * - clocks
     - pass: port-register skew 41.5 ps at SS, 45.5 ps at TT and 47.9 ps at FF against 50 (worst
       ``u_memory_issue.g_data_select[14].high``); clock slew 55.4 ps at TT against 60
     - 65.0 ps at SS
   * - ir
     - pass: 0.363% on VSS (2.54 mV, the same node) and 0.353% on VDD, at 37.27 mW on the
       workload
     - 0.40386% on VSS
   * - routing, drc, lvs
     - pass: 0 violations, 0 opens and shorts; the drc deck on 45 of the die's 221 windows
     - pass
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - every other check
     - pass (size, placement, structure, grid, crossings, design, equiv, parasitics, corners,
       power, bench, macros, coverage, rtl, exceptions, constrained, sdc, mutants)
     - pass

``doc/images/slice_routed.png`` is slice run 18's GDS drawn by ``flow/top/gds_picture.py`` with KLayout
(``-rd width=900 -rd height=675``), run by hand on the build folder's ``final.gds``.

Top run r14
-----------

``make`` of the top's final database, GDS and views (flow b7225fa, six threads, 07:15 to 07:56
UTC) on slice run 18's views, from synthesis. The hold stage and the patch stage ran as on r13; the
patch stage put 320 delay cells in and rerouted 633 nets with no router marker left. ``make
top-clock-report`` passes at SS (tap spread 0.4 ps, core insertion 567.5 ps, core skew 60.8 ps, top
registers 11.7 ps and the ledger SRAMs 16.3 ps from the slices' registers, divided insertion
538.1 ps and skew 45.5 ps) and at FF (core skew 48.5 ps, top registers 16.8 ps, ledger SRAMs
16.6 ps). ``doc/images/top_routed.png`` is its GDS, drawn by ``flow/top/gds_picture.py`` at the
script's own size, by hand. ``make own-scan-shift-top`` passes on r14 with slice run 18: 36
chains, 42,705 registers, a 1,316-bit pattern with no bit error and the 10 output valids low in
every test-mode cycle. ``make own-slvt`` reads 7.4% (slice 8.6%, top 0.6%), ``make
own-hold-buffers`` 4.79% (slice 4.43%, top 7.77%), and ``make own-utilization`` passes (slice
53.1%, top 13.5% of the area that the macros leave).

``signoff run signoff/dcc.toml -j 4 --record`` (every check, folder t20, 08:15 to 09:18 UTC, beside the slice's second run) ended
``SIGNOFF FAIL dcc: 27 passed; failed: ir, levels``:

- slack passes in func and shift at SS, TT and FF: setup +3.2 ps at SS in func
  (``u_drain_engine.walk_index[0]`` to ``writeback_busy[0]``), hold +5.8 ps at FF in func (the
  top's ``mem0_rd_data[518]`` into slice 0) and +6.7 ps at FF in shift;
- electrical, clocks, routing, lvs, drc (244 of the die's 1,216 windows, 62 minutes), gatesim (24
  of 24), power (165.3 mW on the workload at TT), mutants, goals and every other check pass;
- **levels** read the slice's first whole run (folder s18, which said FAIL on its three stale
  pending rows) rather than the passing one (s18b). The s18 folder was then taken out of the build
  folder.
- **ir** reads 3.84% on VDD (26.9 mV) and 3.68% on VSS (25.7 mV) against 1.6%, at ``u_slice0``.
  Earlier top runs passed at 0.8% because the slices counted with the power their views state; a
  slice that has passed its own whole run counts with that run's 37.27 mW, so the top's grid now
  carries 149 mW more.

``make own-flat-timing OWN_SLICE_SIGNOFF=build/signoff/s18b OWN_TOP_SIGNOFF=build/signoff/t20`` (two
threads) meets setup and hold in both modes at SS and FF with 5% OCV: setup +3.2 ps at SS in func,
hold +13.7 ps at SS and +2.1 ps at FF in func and in shift (the low data SRAM's write data pins of
slices 0 and 3).

The whole run was made again once the s18 folder was gone (``signoff run signoff/dcc.toml -j 4``,
folder t21, 10:05 to 11:24 UTC, on the same r14 build). It ended ``SIGNOFF FAIL dcc: 28 passed;
failed: levels; open: ir``: levels now read folder s18b and passed on the slice, but the pending
row for levels, read when the run began, still stood, and the check failed on it; the row was
removed while the run went on. ``signoff run signoff/dcc.toml --only levels`` (folder t21l) then
passed (``SIGNOFF PARTIAL``, levels 1 of 1). The record check passed on all 16 figures that t20
wrote. With the row gone and ir on the pending list, the whole run's verdict would be OPEN; that
run has not been made.

Cause of the top's drop
-----------------------

The ir script of folder t20 was run again by hand with one layer's resistance divided (OpenROAD,
one thread, a minute a run, VDD):

.. list-table::
   :header-rows: 1

   * - Change to the layer resistances
     - Worst drop
   * - none
     - 26.9 mV
   * - M5 and M6 divided by 4
     - 14.5 mV
   * - M6 taken as ideal (divided by 100)
     - 7.4 mV
   * - M8 and M9 divided by 4
     - 16.9 mV
   * - M7 divided by 4
     - 24.4 mV
   * - V6, V7 and V8 divided by 4
     - 26.2 mV
   * - M7, M8, M9, V6, V7 and V8 divided by 4
     - 14.1 mV

The solver draws each slice's current at one node on each of the slice's M6 supply pins, the one
nearest the slice's centre, which lies on the tap line. The top's M7 pairs stand midway to either
side of that line, so about 2.2 mA a pin ran 5 um along the 0.288 um pins (19.5 mV of the 26.9 mV
lie in M6), and the single M7 strap beside the line and the M8 straps (1.6 um every 21.6 um) took
most of the rest. Commit 64ec284 changed the top's grid: M8 straps every 4.2 um, and over each slice
the core's M7 pairs plus one VDD strap 1.0 um and one VSS strap 2.2 um from the tap line on each
side, clear of the clock rule's 0.32 um spacing. The same ir scripts on the new floorplan (the top's
standard cells unplaced there, the macros and slices at their power) read 1.15% on VDD and 1.30% on
VSS, against 3.82% on r14's floorplan. That grid did not route in time (next section) and was
taken back.

Top run r15 (withdrawn)
-----------------------

The top flow of commit 64ec284 on slice run 18's views, in a build folder of its own: the
floorplan stage at 09:08 UTC on r14's synthesized netlist, then ``make`` of the final database,
GDS and views from placement with six threads from 09:10. Placement, the H-tree (taps at 219.4 to
219.6 ps, top registers 2.9 ps before the slices' registers), repair and the three hold sessions
(20.0 ps of hold left in func at FF) went as on r14. The detailed route read 5,015, 625, 380 and 29
markers after its first four passes (6.1, 8.1, 1.9 and 1.4 minutes; r14: 4,950, 599, 383 and 11 in
5.1, 5.3, 0.9 and 0.3 minutes). Its fifth pass, on the guides' tiles, ran 18.0 minutes on one thread, up to 14.9 GB, and left 17
markers; the sixth stood at 20% for 10 minutes with 16.3 GB on one thread, and the run was stopped
at 10:05 UTC. On r14 the fifth pass took under a second. With no time left for a routed run and
its sign-off, the grid was taken back (commit 97f7e49), so the flow is again the one that made
r14. Which shapes held the router was not read: the stopped run wrote no marker report. The grid's
floorplan-stage figures above stand as the next step's estimate, not as a result.

CI
--

``make ci`` on a clean clone with an empty HOME gave ``ci: 8 passed, 0 failed``, with the floorplan
check listed as open, on commit fa863a3 in 20 minutes (beside top run r15's route) and on commit
64f689b in 18 minutes (beside no other run).
