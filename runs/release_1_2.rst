Release run 1.2
===============

Release run 1.2 is a new layout of both levels of the RTL frozen at commit b200bba (unchanged), with
the slice's clock tree and its closure stages mended: slice run 23 and top run r22. Release run 1.1
(`Release run 1.1 <release_1_1.rst>`_, slice run 22 and top run r21) is the layout before the mend; its
figures stand in that record as the runs before it.

Cause in the layout of release run 1.1
--------------------------------------

A probe of the placed slice of b200bba with the tree stage of release run 1.1 (commit ea50307), on the
tree stage's estimated clock wires at SS, showed three faults of the tree stage itself:

- The tree builder hung 12 buffers of the register tree, across 154 um, on one upper-level net
  (``clknet_2_3__leaf_clk_regs``, BUFx24), whose far sinks saw 176.1 ps of slew. The memory-side data
  selects' leaf (``clkbuf_leaf_14_clk_regs``) hung at its far end and reached its registers 100.8 ps
  after its input.
- That upper-level net also drove one register, so the balancing step counted the net as a leaf. Its
  register was early, so the step put two balancing buffers in front of the net's driver, which
  delayed the whole branch below it by 63 ps. The leaves spread from 280.3 to 396.7 ps before balancing
  and from 335.1 to 446.4 ps after it; the data selects came at 430.1 to 447.7 ps against a mean of
  349.6 ps.
- The index SRAMs' clock buffers were hung from that same net, about a leaf buffer before the
  registers, which is why the patch stage of release run 1.1 had to delay their clocks.

Routed, these gave release run 1.1's port skew (93.5 ps), the paths from ``mem_cmd_ready`` that needed
the late clock, and flat timing's hold miss. The clock slew miss came from the patch stage: it split the
write tracker's staging leaf, whose buffer hangs behind a copy of the staging clock gate (ICGx1), and
the copy then drove both halves across the slice.

The mend
--------

Three commits, each judged at the stage it changes:

- ``f49d15b``, tree stage (``flow/slice/cts.tcl``): every clock net whose far sinks see more than 45 ps
  of slew at SS on the estimated wires is split, up to four rounds; the sinks are cut in two halves
  along the longer side of their spread and the farther half moves to a copy of the driver at its
  centre, with a copy of the clock gate where the net hangs behind one. The balancing step delays the
  registers of a net that also drives tree buffers at their own pins (a BUFx12f in front of more than
  four) instead of the net's driver. The SRAM clock buffers hang beside pure register leaves. The patch
  stage's leaf split copies a clock gate the same way.
- ``da0348f`` and ``6ad8969``, trim stage (``flow/slice/trim.tcl``): a leaf whose register clock pins are still over 56
  ps at SS on the patch stage's extraction is split once more (clock wires read about 5% faster at TT
  than at SS, against sign-off's 60 ps at TT), and a hold miss that no threshold swap reaches gets a
  delay cell under 6 ps of extra hold uncertainty. The stage starts its incremental global route
  before any edit, so that every new net gets guides.
- ``cecd098``: ``make signoff`` runs the top's flow on ten threads.

The tree stage was tried three times on slice run 23's placement, each read with the same probe:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers at SS (estimate)
     - Data selects
     - Worst sink slew at SS
   * - stage of release run 1.1
     - 331.6 to 447.7 ps, mean 349.6 ps
     - 430.1 to 447.7 ps
     - 176.1 ps (``clknet_2_3__leaf_clk_regs``)
   * - splits and in-place balancing, no gate copy
     - 343.5 to 451.5 ps, mean 362.4 ps
     - 352.0 to 356.5 ps
     - 287.1 ps (a staging clock gate's copy driving three split buffers)
   * - with gate copies and wide balancing buffers (commit f49d15b)
     - 338.4 to 387.3 ps, mean 353.6 ps
     - 352.0 to 356.5 ps
     - 71.4 ps (an upper net of the register tree, no register on it)

Slice run 23
------------

Slice run 23 is the slice flow on ten threads from synthesis, in an empty build folder. Its stages up to
the eco stage were run with ``make SLICE_THREADS=10`` targets from 07:09 UTC on 2026-12-27 (the stage
scripts as committed in f49d15b); ``make signoff`` on commit cecd098 then ran the patch stage, and ``make
signoff`` on commit 6ad8969 the trim stage and everything after it (after the run on commit da0348f
below). Every stage's inputs are the same by content as at 6ad8969, so ``make signoff`` on that commit
rebuilds it from an empty folder. The
detailed route ran beside a CI run for its first 35 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, placement
     - 07:16
     - 34,347 cells at synthesis; die 168.264 by 125.280 um
   * - tree
     - 07:40
     - 124 clock gates moved to 482 leaf copies; 58, 29, 14 and 12 clock nets split in four rounds; 523
       balancing buffers; leaves 341.8 to 385.8 ps at SS; before repair setup -284.9 ps at SS, hold
       -70.3 ps at SS and -47.4 ps at FF
   * - tree repair
     - 07:43
     - setup +8.1 ps at SS, hold +8.1 ps at SS and +7.8 ps at FF
   * - global route
     - 07:50
     - overflow 0 (worst cut 115% of its free tracks, over the SRAMs); before repair setup -90.9 ps at
       SS; after it -4.4 ps, hold +9.6 ps at SS and +1.0 ps at FF (slice run 21: -133.5 ps and -21.8 ps)
   * - detailed route
     - 09:48
     - 0 violations after 22 passes (32,601, 10,810, 9,062, 1,454, 781, 502, 422, 347, 339, 274, 160,
       125, 98, 32, 5, 5, 2, 2, 2, 1, 1, 0); setup -63.2 ps at SS, hold -1.4 ps at FF (slice run 21:
       -215.8 ps and -6.0 ps)
   * - eco
     - 09:51
     - 1,100 threshold swaps, SLVT 8.0% of cells; setup +5.1 ps at SS, hold -1.4 ps at FF
   * - patch
     - 10:37
     - 3 slew drivers enlarged, 3 repeaters, 2 clock leaves split (one of them the balancing leaf of 36
       response registers at 109.1 ps of slew at SS), no SRAM clock delay, 6 delay cells; 12 cells
       added, 30 nets changed; route: the first session stopped on DRT-1231, the second ended at 0
       markers after six passes; setup +4.9 ps at SS, hold -5.3 ps at FF (a scan shift hop into the
       split leaf)
   * - trim (commit cecd098)
     - stopped at 10:50
     - stopped in its route: the patched database read 70.8 ps of clock slew at SS and 67.4 ps at TT
       on the far half of the split balancing leaf, and no trim step reached the hold miss
   * - trim (commit da0348f)
     - 11:14
     - one clock gate moved to LVT and one slew driver enlarged; 5 leaves split (the worst at 70.8 ps);
       no hold swap or delay cell needed after the splits; route 0 markers after seven passes; setup
       +1.2 ps at SS, hold +9.6 ps at SS and +4.9 ps at FF. The slice's sign-off, started by ``make
       signoff`` on these views, failed lvs: ``2 of 46134 nets open: trim_leaf_net_3 ...,
       trim_leaf_net_0 ...``. The stage started its incremental global route after the splits, and two
       of the five new leaf nets got no guides; the detailed route left them open with no marker.
       ``make signoff`` was stopped, with the top's flow in its detailed route.
   * - trim (commit 6ad8969, incremental global route started before any edit)
     - 12:16
     - the same changes; route 0 markers after six passes (948, 107, 77, 24, 24, 0); setup +5.8 ps at
       SS, hold +10.0 ps at SS and +5.1 ps at FF
   * - final, GDS, views
     - 12:23
     - registers' clock arrival from the clock pin 275.1 to 332.5 ps at SS (mean 295.3 ps), 204.8 to
       252.7 ps at TT (mean 220.6 ps), 162.5 to 207.4 ps at FF (mean 178.5 ps)

Slice run 22 gave 284.3 to 402.4 ps at SS and 163.3 to 269.3 ps at FF. On the patched database of slice
run 23, before the trim, the memory-side data selects came at 357.5 to 369.0 ps against the registers'
mean of 362.5 ps on the probe's own measure, and no pin was over the 320 ps slew limit at SS or FF.

Slice run 23's sign-off
-----------------------

``make signoff`` on commit 6ad8969 ran the slice's whole sign-off (four jobs) beside the top's flow, from
12:24 to 13:27 UTC:

.. code-block:: text

   SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.005752 ns, u_return_path.miss_index[4]$_DFF_P_/QN to u_read_tracker.wait_fill[23]$_SDFF_PN0_/D
   pass output_setup/func/SS: 0.015046 ns, u_memory_issue.g_data_select[7].high$_SDFFE_PN0P_/QN to mem_cmd_data[231]
   pass hold/func/FF: 0.006063 ns, u_memory_issue.g_data_slot[0].data[458]$_DFF_P_/QN to u_memory_issue.g_data_slot[1].data[462]$_DFF_P_/SI
   pass port_skew/func/SS/clk: 0.037082 ns (at most 0.05), u_write_tracker.staging_data[213]$_DFF_P_/CLK at 0.3727, mean 0.3356; 0 of 4710 port registers over
   pass slew/func/TT (clock): 46.301 ps (at most 60), u_write_tracker.staging_data[336]$_DFF_P_/CLK; 0 of 10015 pins over
   pass slew/func/SS: 0 pins over; worst _39452_/A1 0.3145 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst u_return_path.u_e1_gate.u_icg_leaf0/SE 0.3133 ns (at most 0.32)
   pass drop/VDD 0.33371 % (at most 0.4), drop/VSS 0.32786 % (at most 0.4)

The lines after the verdict are items of its ``report.json`` (passed items are not printed in the log).
Port skew is 32.0 ps at TT and 28.5 ps at FF; hold is +11.5 ps at SS and +10.7 ps at TT; power on the
workload is 46.28 mW at TT, with the SRAMs at the specification's powers (IR is an estimate); drc ran on
45 of the die's 221 windows. Mutants: 28 of 30 caught (the fence-mark mutant of entry 6 counted as
surviving), control 19 of 20. The only open item is the die-area goal.

The same run on slice run 23's views from the trim of commit da0348f, started by ``make signoff`` at
11:22 and stopped at 11:50, had failed lvs on the two open leaf nets (above) and was stopped before its
timing checks ended. A ``--release`` run on those views, started by hand at 11:24, was stopped with it.

Top run r22
-----------

Top run r22 is the top's flow of ``make signoff`` on commit 6ad8969, on slice run 23's views, from
synthesis, on ten threads, started at 12:24 UTC. An earlier start on the views of the trim of commit
da0348f (11:22) was stopped in its detailed route at 11:50 with the rest of that ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - floorplan, placement, H-tree
     - 12:34
     - die 188.136 by 636.120 um (119,677 um2); taps at 232.3 to 232.5 ps at SS placed (spread 0.2 ps)
   * - repair, hold
     - 12:37
     - setup +2.5 ps at SS after repair; hold repaired to +20.0 ps at FF in func and shift
   * - route
     - 13:04
     - 4,730 markers after the first pass, 2 M6 shorts from the sixth pass to the eighth, where the passes
       stop; taps at 224.2 to 224.6 ps at SS after extraction (spread 0.4 ps)
   * - patch
     - 13:19
     - 298 threshold swaps of the clock trim, 138 delay cells, 274 nets routed again with the 2 marked
       nets, 0 markers; FF hold +12.0 ps
   * - eco, final, GDS, views
     - 13:24
     - no eco swap

As in top run r21, the route stage's own figures with both corners loaded (setup -134.0 ps at SS after
its clock trim) are not sign-off's.

The clock report
----------------

``make top-clock-report`` on top run r22 (slice run 23's insertion and range files), started by hand
at 13:28 beside the top's sign-off:

.. code-block:: text

   clock report: final at SS, parasitics /work/main/build/dcc/final.spef, slice tree 295.3 ps
   clock report: slice registers from 275.1 to 332.5 ps after the slice's clock pin
   clock report: tap arrival spread                      0.4 ps  limit <=   15.0 ps  pass
   clock report: 2321 top registers on clk from 510.7 to 547.1 ps, mean 525.4 ps
   clock report: slices' registers at 519.7 ps on average (taps 224.4 ps plus 295.3 ps)
   clock report: earliest sink u_slice1 earliest register at 499.3 ps, latest u_slice0 latest register at 557.1 ps
   clock report: core insertion delay                  557.1 ps  limit <=  595.0 ps  pass
   clock report: core skew                              57.8 ps  limit <=  100.0 ps  pass
   clock report: top registers against slices'           5.7 ps  limit <=   20.0 ps  pass
   clock report: ledger SRAMs against slices'           17.5 ps  limit <=   20.0 ps  pass
   clock report: divided insertion delay               525.3 ps  limit <=  714.0 ps  pass
   clock report: divided skew                           56.3 ps  limit <=  100.0 ps  pass
   clock report: PASS
   clock report: final at FF, parasitics /work/main/build/dcc/final.spef, slice tree 178.5 ps
   clock report: core insertion delay                  357.7 ps  limit <=  595.0 ps  pass
   clock report: core skew                              45.3 ps  limit <=  100.0 ps  pass
   clock report: top registers against slices'           8.3 ps  limit <=   20.0 ps  pass
   clock report: ledger SRAMs against slices'           11.7 ps  limit <=   20.0 ps  pass
   clock report: divided insertion delay               276.5 ps  limit <=  714.0 ps  pass
   clock report: divided skew                           31.4 ps  limit <=  100.0 ps  pass
   clock report: PASS

Both items that top run r21 missed (623.1 ps and 125.4 ps at SS) are met; their rows are out of
``signoff/pending``.

Own checks and release runs
---------------------------

The own checks ran by hand on two threads beside the top's sign-off, with the commands of ``make
own-checks`` split into three calls: the reset and scan shift simulations from 13:28, flat timing from
13:30 (once the top's sign-off had written its parasitics), and the SLVT share, hold buffers,
utilization and IR bumps at 13:52. Every check passes but flat timing (the scan shift simulation ended
at 14:12).

.. code-block:: text

   flat timing: func SS setup WNS 8.0 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func SS hold WNS 11.5 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func FF setup WNS 257.0 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func FF hold WNS -2.3 ps, TNS -6.5 ps, 4 violating endpoints
   flat timing: shift SS hold WNS 11.5 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: shift FF hold WNS 0.4 ps, TNS 0.0 ps, 0 violating endpoints
   slvt share: 15484 SLVT of 207817 cells, 7.5% (limit 35%)
   hold buffers: 1243.2 of 33569.0 um2 of standard cells, 3.70% (limit under 10%)
   utilization: dcc_slice: 53.0% of the core, macros included (limit 70%)
   own checks: own-reset-sim passed
   scan shift: 42701 registers on the chains, 42701 scan registers in the netlist, lengths 662 to 1252
   scan shift: pattern of 1316 bits a chain, 0 bit errors
   scan shift: 10 output valids low in every cycle of test mode
   scan shift: top PASS

The four flat hold misses run from each ``memN_cmd_ready`` through the top's input buffer and the
slice's into ``u_sliceN/u_memory_issue.cmd_index[16]``, whose clock comes through the memory issue's
output clock gate and two balancing buffers. The slice alone meets hold there by 5.1 ps at FF (trim
stage), and the trim's delay-cell mend, run under 6 ps of extra hold uncertainty, left the pin because
its setup slack at SS (39.1 ps) is under the 40 ps that the mend asks before it adds a delay cell. In
release run 1.1 the miss was -8.2 ps on 49 endpoints, all on the memory-side data selects, which now
pass.

The slice's ``--release`` run, started by hand at 12:26 on three jobs, ended at 13:51:

.. code-block:: text

   SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ``--release`` run, started by hand at 13:27 on six jobs, ended at 14:39:

.. code-block:: text

   SIGNOFF FAIL dcc (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults
   fail drop/VDD: 1.6983 % (at most 1.6), 11.9 mV at u_slice3 (95.967, 65.121)
   fail drop/VSS: 1.6959 % (at most 1.6), 11.9 mV at u_slice2 (95.967, 200.641)
   fail dcc_slice: build/signoff/dcc_slice/report.json says OPEN
   fail die_area_um2: 1.1968e+05 (at most 1.075e+05)

Its ``report.json`` gives setup +42.6 ps at SS in func (the AXI4-Lite read data), output setup +130.5
ps, hold +12.0 ps at FF in func and shift, port skew 12.5 ps on ``clk``, clock slew 30.1 ps at TT,
power 212.2 mW on the workload at TT with each slice at 46.28 mW, drc on 244 of the die's 1,216
windows, and mutants 30 of 30 (control 19 of 20). The IR limit fails as in top run r21 (1.686% and
1.683%); it stands in ``signoff/pending``, so the whole sign-off lists it as open.
