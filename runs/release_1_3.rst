Release run 1.3
===============

Release run 1.3 is a new layout of both levels of the RTL frozen at commit b200bba (unchanged): slice
run 24 and top run r23. It mends the flat hold miss that release run 1.2 (`Release run 1.2
<release_1_2.rst>`_, slice run 23 and top run r22) left, in two steps: a delay cell in the slice's trim
stage, then, since flat timing of that layout still missed hold on the neighbouring registers, more
hold margin at the slices' input pins in the top's patch stage. Release run 1.2's figures stand in its
record as the runs before the mend.

The top's whole sign-off of release run 1.2's ``make signoff`` (started at 13:26 UTC on top run r22)
did not end: the session stopped while it ran drc, and it was not run again on top run r22. Its
``--release`` run on the same layout had ended (``SIGNOFF FAIL dcc (not signed off): 27 passed; failed:
ir, levels, goals``).

The miss in release run 1.2
---------------------------

Flat timing of slice run 23 and top run r22 missed hold at FF in func by 2.3 ps on four endpoints, from
each ``memN_cmd_ready`` to ``u_sliceN/u_memory_issue.cmd_index[16]``. The slice alone met hold there by
5.1 ps at FF. Its trim stage puts a delay cell in front of a hold miss under 6 ps of extra hold
uncertainty, but asked for 40 ps of setup slack first, and the pin had 39.1 ps.

A probe on slice run 23's final database (the routed parasitics) listed every hold endpoint at FF that
an input port reaches with less than 25 ps of slack (242), with its setup slack at SS: only
``cmd_index[16]`` (5.1 ps of hold) was under 8 ps, and its neighbours ``cmd_id[5]`` and ``cmd_id[6]``
had 8.7 ps of hold but only 17.7 and 16.3 ps of setup. Flat timing of release run 1.2 read them at
1.3 to 2.7 ps.

Attempt 2: the slice's trim (commit 719b6a6)
--------------------------------------------

The trim stage now chooses the delay cell by what it costs the pin's setup, measured with the cell in
place: the slowest of HB4xp67, HB1xp67 (RVT, LVT, SLVT) that leaves the pin 5 ps of setup slack, and
none where no candidate does (the cell is taken out again and the pin keeps its miss, by name). On
slice run 23's final database the probe of the same procedure put an HB1xp67_R in front of
``cmd_index[16]`` (setup 39.0 to 10.3 ps at SS, hold 5.1 to 16.4 ps at FF) and took the cell out again
in front of ``cmd_id[6]`` (2.5 ps of setup with the fastest candidate). ``insert_buffer`` appends a
number to the names that it is given, so the stage finds the new cell from its return value.

Slice run 24
------------

Slice run 24 is slice run 23 from its trim stage: ``make signoff`` on commit 719b6a6 found every earlier
stage's inputs the same by content and ran the trim stage and everything after it, on ten threads,
from 15:25 UTC on 2026-12-27. Every stage's inputs are the same by content as at 719b6a6, so ``make
signoff`` on that commit or a later one rebuilds it from an empty folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - trim
     - 15:48
     - as in slice run 23 (one clock gate moved to LVT, one slew driver enlarged, 5 leaves split, no
       hold swap), and one delay cell: HB1xp67_R in front of ``u_memory_issue.cmd_index[16]`` (setup
       39.1 to 10.4 ps at SS in the stage's own timing); route 0 markers after seven passes (951, 116,
       69, 23, 18, 18, 0); setup +2.8 ps at SS, hold +9.9 ps at SS and +6.1 ps at FF
   * - final, GDS, views
     - 15:52
     - registers' clock arrival from the clock pin 275.1 to 332.5 ps at SS (mean 295.3 ps), 204.7 to
       252.8 ps at TT (mean 220.6 ps), 162.5 to 207.4 ps at FF (mean 178.5 ps)

Slice run 24's sign-off
-----------------------

``make signoff`` on commit 719b6a6 ran the slice's whole sign-off (four jobs) beside the top's flow, from
15:52 to 16:28 UTC:

.. code-block:: text

   SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS 0.000142 ns (at least 0), mem_cmd_ready to u_memory_issue.cmd_index[16]$_DFFE_PP_/D
   pass output_setup/func/SS 0.011711 ns (at least 0), u_memory_issue.g_data_select[7].high$_SDFFE_PN0P_/QN to mem_cmd_data[231]
   pass hold/func/FF 0.006063 ns (at least 0), u_memory_issue.g_data_slot[0].data[458]$_DFF_P_/QN to u_memory_issue.g_data_slot[1].data[462]$_DFF_P_/SI
   pass port_skew/func/SS/clk 0.037114 ns (at most 0.05), u_write_tracker.staging_data[213]$_DFF_P_/CLK at 0.3727, mean 0.3355; 0 of 4710 port registers over
   pass slew/func/TT 46.261 ps (at most 60), u_write_tracker.staging_data[336]$_DFF_P_/CLK; 0 of 10015 pins over
   pass slew/func/SS 0 pins over; worst _39296_/A 0.3144 ns (at most 0.32)
   pass slew/func/FF 0 pins over; worst u_return_path.u_e1_gate.u_icg_leaf0/SE 0.3133 ns (at most 0.32)
   pass drop/VDD 0.33371 % (at most 0.4), drop/VSS 0.32786 % (at most 0.4)

The lines after the verdict are items of its ``report.json``. The delay cell costs ``cmd_index[16]`` most
of its setup: sign-off reads 0.1 ps at SS there, against the stage's 10.4 ps, on the slice's input
budget of 650 ps after the registers' mean clock arrival (flat timing, below, reads the path with the
top's real arrival). Port skew is 32.0 ps at TT and 28.5 ps at FF; hold is +11.5 ps at SS and +10.7 ps
at TT; power on the workload is 46.28 mW at TT (IR is an estimate); drc ran on 45 of the die's 221
windows. Mutants: 29 of 30 caught, the fence-mark mutant of entry 6 (number 24) proved equivalent in
this draw, survivor 14 (an index SRAM enable stuck at 1) as before; control 19 of 20. The only open
item is the die-area goal.

Top run r23
-----------

Top run r23 is the top's flow on slice run 24's views, on ten threads: from synthesis to its views by
``make signoff`` on commit 719b6a6 (from 15:52 UTC), then from its patch stage by ``make TOP_THREADS=10
top-final top-views`` on commit a39458e (from 16:42 UTC), with the commands of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, placement, H-tree, repair, hold
     - 16:01
     - as in top run r22: die 188.136 by 636.120 um (119,677 um2)
   * - route
     - 16:16
     - as in top run r22: 2 M6 markers left after eight passes
   * - patch (commit 719b6a6)
     - 16:23
     - 138 delay cells, 0 markers; FF hold +12.0 ps; views at 16:28
   * - patch (commit a39458e)
     - 16:50
     - 294 delay cells (round 1: 292 misses, round 2: 2), 586 nets changed, 0 markers after four
       passes (120, 4, 2, 0); FF hold +12.0 ps, FF setup +251.4 ps before routing
   * - eco, final, GDS, views
     - 16:53
     - no eco swap

Flat timing after the first patch
---------------------------------

The top's whole sign-off of ``make signoff`` on commit 719b6a6 started at 16:29 on the first patch's
layout. ``make own-flat-timing`` ran by hand beside it, once it had written its parasitics:

.. code-block:: text

   flat timing: func SS setup WNS 7.7 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func SS hold WNS 11.5 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func FF setup WNS 250.3 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func FF hold WNS -2.3 ps, TNS -14.5 ps, 11 violating endpoints
   flat timing: shift SS hold WNS 11.5 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: shift FF hold WNS -0.4 ps, TNS -0.4 ps, 2 violating endpoints

``cmd_index[16]`` had left the list; the misses were now its neighbours ``cmd_id[5]`` and ``cmd_id[6]``
behind each ``memN_cmd_ready`` (-2.3 to -0.8 ps) and ``u_response_select.u_out_queue.full`` behind
``fabN_out_ready`` (-0.7 to 0.0 ps). The same endpoints had read 1.3 to 3.5 ps in release run 1.2. The
top's input delays count from the register nearest the mean clock arrival (``at_mean_arrival``); in
flat timing that register was now one of slice 3's, 3.6 ps earlier at FF than release run 1.2's, and
every path from an input port moved by that much. The top itself, timing each slice by its Liberty
view, read 23.1 ps of hold at ``u_slice0/mem_cmd_ready``, 26.0 ps at ``u_slice0/fab_out_ready`` and
26.3 ps at ``u_slice3/mem_rd_data[561]``, where flat timing read -2.3, -0.7 and 1.1 ps at the registers
behind them: the view reads hold at these inputs about 25 ps better than flat timing. The registers
behind them sit on late clock leaves of the slice (375.1 ps against the slice's mean of about 318 ps at
FF in flat timing); which part of the view's arcs gives the difference was not traced. That whole
sign-off and the top's ``--release`` run on the same layout were stopped.

Attempt 3: the top's patch (commit a39458e)
-------------------------------------------

The slice cannot take a delay cell at ``cmd_id[5]`` and ``cmd_id[6]`` (16.3 and 17.7 ps of setup at
SS), but the top has 115 to 210 ps of setup at SS on those slice pins. The top's patch stage now
counts a slice input pin as a hold miss while its slack at FF is under 20 ps more than the stage's
margin of 12 ps, and puts an HB1xp67 in front of it where its setup at SS is 100 ps or more, as for
any other miss. On the routed top it took 156 more delay cells than before (294 against 138).

Top run r23's sign-off
----------------------

The top's whole sign-off ran by hand with the command of ``make signoff`` (four jobs), from 16:55 UTC:

.. code-block:: text

   SIGNOFF OPEN dcc (not signed off): 26 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS 0.042621 ns (at least 0), u_status_counters.counters[575]$_SDFFE_PN0P_/QN to u_registers.s_axil_rdata[31]$_SDFFCE_PP0P_/D
   pass output_setup/func/SS 0.13055 ns (at least 0), u_slice0/mem_cmd_data[231] to mem0_cmd_data[231]
   pass hold/func/FF 0.012004 ns (at least 0), u_slice1/ldg_req_addr[27] to g_channel[1].u_channel/request_addr[27]$_DFF_P_/D
   fail drop/VDD: 1.6983 % (at most 1.6), 11.9 mV at u_slice3 (95.967, 65.121)
   fail drop/VSS: 1.6959 % (at most 1.6), 11.9 mV at u_slice2 (95.967, 200.641)

It ended at 18:02. The lines after the verdict are items of its ``report.json``; the IR items are open,
since they stand in ``signoff/pending``. Hold is +12.0 ps at FF in func and shift, shift setup +4,965.9
ps at SS, clock slew 30.1 ps at TT, power 212.2 mW on the workload at TT with each slice at 46.28 mW,
drc on 244 of the die's 1,216 windows, mutants 30 of 30 (control 19 of 20). These are top run r22's
figures to the rounding of its record; the 156 more delay cells sit in front of slice inputs whose paths
are not the worst of any of these checks. The top's sign-off wrote ``runs/signoff.csv`` with
``--record``, after the slice's.

The clock report
----------------

``make TOP_THREADS=2 top-clock-report`` on top run r23, by hand from 16:57 beside the top's sign-off:

.. code-block:: text

   clock report: tap arrival spread                      0.4 ps  limit <=   15.0 ps  pass
   clock report: core insertion delay                  557.1 ps  limit <=  595.0 ps  pass
   clock report: core skew                              57.8 ps  limit <=  100.0 ps  pass
   clock report: top registers against slices'           5.7 ps  limit <=   20.0 ps  pass
   clock report: ledger SRAMs against slices'           17.6 ps  limit <=   20.0 ps  pass
   clock report: divided insertion delay               525.3 ps  limit <=  714.0 ps  pass
   clock report: divided skew                           56.3 ps  limit <=  100.0 ps  pass
   clock report: PASS
   clock report: core insertion delay                  357.7 ps  limit <=  595.0 ps  pass
   clock report: core skew                              45.3 ps  limit <=  100.0 ps  pass
   clock report: top registers against slices'           8.3 ps  limit <=   20.0 ps  pass
   clock report: ledger SRAMs against slices'           11.8 ps  limit <=   20.0 ps  pass
   clock report: divided insertion delay               276.5 ps  limit <=  714.0 ps  pass
   clock report: divided skew                           31.4 ps  limit <=  100.0 ps  pass
   clock report: PASS

The first block is at SS, the second at FF. The taps arrive at 224.2 to 224.6 ps at SS and 149.9 to
150.3 ps at FF, as in top run r22.

Own checks and release runs
---------------------------

The own checks ran by hand on two threads with the commands of ``make own-checks``: flat timing from
16:57 (once the top's sign-off had written its parasitics), the others from 17:08.

.. code-block:: text

   flat timing: func SS setup WNS 7.7 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func SS hold WNS 11.5 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func FF setup WNS 230.5 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func FF hold WNS 6.1 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: shift SS hold WNS 11.5 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: shift FF hold WNS 6.1 ps, TNS 0.0 ps, 0 violating endpoints
   slvt share: 15484 SLVT of 207977 cells, 7.4% (limit 35%)
   hold buffers: 1252.5 of 33578.3 um2 of standard cells, 3.73% (limit under 10%)
   utilization: dcc_slice: 53.0% of the core, macros included (limit 70%)
   scan shift: 42701 registers on the chains, 42701 scan registers in the netlist, lengths 662 to 1252
   scan shift: pattern of 1316 bits a chain, 0 bit errors
   scan shift: 10 output valids low in every cycle of test mode
   scan shift: top PASS

Flat hold at FF is now met in both modes; its worst endpoints are inside the slices (a scan shift hop
between two memory-side data slots, +6.1 ps, as the slice alone reads) and one slice-to-top path (a
ledger address into a channel register, +6.1 ps).

The slice's ``--release`` run, started by hand at 16:31 on three jobs, ended at 17:19:

.. code-block:: text

   SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--release`` run, started by hand at 16:55 on six jobs, ended at 17:40:

.. code-block:: text

   SIGNOFF FAIL dcc (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

It fails on the two IR items (1.698% and 1.696%), on the slice's open verdict and on the block's
die-area goal (119,677 um2 against 107,500 um2), each of which stands in ``signoff/pending``.

Rebuild: signoff run m2
-----------------------

Signoff run m2 is ``make signoff`` on commit ff7ebc0 in an empty build folder, from 18:51 UTC on
2026-12-27, and ``make release`` on what it built. It rebuilt both levels from synthesis at the pinned
thread counts; no stage's inputs differ by content from slice run 24's and top run r23's.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - slice synthesis, floorplan, placement, tree
     - 19:02
     - tree repair: setup +8.1 ps at SS, hold +8.1 ps at SS and +7.8 ps at FF, as in slice run 23
   * - slice global route
     - 19:09
     - setup -4.4 ps at SS, hold +9.6 ps at SS and +1.0 ps at FF, as in slice run 23
   * - slice detailed route
     - 20:35
     - 0 violations after 22 passes, the same counts pass by pass as slice run 23; setup -63.2 ps at SS
   * - slice eco
     - 20:37
     - 1,100 threshold swaps, SLVT 8.0%; setup +5.1 ps at SS, hold -1.4 ps at FF
   * - slice patch
     - 21:05
     - 12 cells added, 30 nets changed; the first route session stopped on DRT-1231 at one scan pin and
       the second ended at 0 markers, as in slice run 23; setup +4.9 ps at SS, hold -5.3 ps at FF
   * - slice trim
     - 21:31
     - 5 leaves split, 7 cells resized, the delay cell in front of ``cmd_index[16]``; 0 markers; setup
       +2.8 ps at SS, hold +9.9 ps at SS and +6.1 ps at FF, as in slice run 24
   * - slice final, GDS, views
     - 21:38
     - registers' clock arrival 275.1 to 332.5 ps at SS and 204.7 to 252.8 ps at TT, as in slice run 24
   * - slice sign-off (four jobs, beside the top's flow)
     - 22:25
     - ``SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals``
   * - top flow from synthesis
     - 22:24
     - 2 markers after the route's eight passes; patch 294 delay cells, 586 nets changed, 0 markers;
       as in top run r23
   * - ``make release``, started at 22:34 beside the top's sign-off
     - 23:29
     - slice (ended 23:07): ``SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals``;
       top: ``SIGNOFF FAIL dcc (not signed off): 27 passed; failed: ir, levels, goals``
   * - top sign-off (four jobs)
     - 23:40
     - ``SIGNOFF OPEN dcc (not signed off): 26 passed; open: ir, levels, goals``
   * - clock report
     - before 23:43
     - PASS at SS and FF, every figure as in top run r23 (core insertion 557.1 ps, core skew 57.8 ps at
       SS)
   * - own checks
     - 00:18 on 2026-12-28
     - every check passes, with the figures quoted above for the first build (flat hold +6.1 ps at FF
       in both modes, setup +7.7 ps at SS, SLVT 7.4%, hold buffers 3.73%); ``make signoff`` ended
       with no failed step

Every figure that the two sign-offs' ``report.json`` give for slack, port skew, clock slew, slew, IR,
power, drc windows and mutants is the one quoted above for slice run 24 and top run r23, and
``runs/signoff.csv``, which both sign-offs wrote again with ``--record``, came out unchanged. The GDS and
views of the first build were not kept, so no file was compared byte for byte.

CI
--

``make ci`` on a clean checkout of commit ff7ebc0 with an empty HOME, beside signoff run m2's slice
synthesis and tree stages, gave ``ci: 8 passed, 0 failed`` in 15 minutes (slice mutants 29 of 30, top
30 of 30) and listed the floorplan check as open with its four items.

``make ci`` on a clean checkout of commit 020b207 with an empty HOME, beside the top's sign-off and
``--release`` run, gave ``ci: 8 passed, 0 failed`` in 15 minutes and listed the floorplan check as open
with its four items; the slice's mutants were 29 of 30 (the fence-mark mutant proved equivalent).
