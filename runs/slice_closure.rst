Slice hold cells, grid and detailed route
=========================================

Slice runs 9 to 12 are the current RTL (commit c4e2c64, the same logic as a49a3c1) on four
threads up to global route and eight for the detailed route. Run 8 had shown where its layout was
weak: 7,537 hold cells, 4,986 of them on scan inputs, a detailed route that halved its violations
once an hour and left them under the data channel's mouth, a static drop of 2.83% beside the
eastern data SRAM, and an rtl check that failed on 5,649 register next states.

- Run 9 is run 8's placement with the scan chains reordered by clock leaf after the tree.
- Run 10 adds one site of padding on each side of every cell and a 40% density zone under the
  channel's mouth (flow of commit cdbd167).
- Run 11 is run 10 with a reworked power grid whose SRAM grids have no halo.
- Run 12 is the flow of commit b4a726d: run 10 with the grid's SRAM halo at 1 um and the
  synthesis that keeps register arrays as flip-flops. It was routed for two passes on twelve
  threads and taken through fill, GDS, views and a sign-off run.

Scan hops and hold cells
------------------------

The chains are stitched after global placement, in bands from west to east, before the tree
exists. The tree then clusters the registers by its own rule, so about half of the hops ran between
two leaves, whose arrivals differ by up to 56 ps at SS after balancing, and the flow's hold repair
(the SDC leaves ``scan_en`` free) gave those hops a buffer each. The SI pin's own hold time is
negative (-5 to -7 ps at FF), so a hop inside one leaf needs none. After the tree, each chain now
keeps its registers but takes them leaf by leaf, with the leaves from south to north by their
registers' centre. An ordering by falling leaf arrival, which makes every hop between leaves
launch no earlier than it captures, was tried first and dropped: its long hops, timed at the
functional clock because ``scan_en`` is free, took the tree stage's setup from -147 ps to -221 ps
before repair.

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 8
     - Run 9
   * - cells
     - 46,990
     - 42,380
   * - hold cells, on scan inputs
     - 7,537, 4,986
     - 2,871, 318
   * - hold cells' share of cell area
     - 8.1% (after the tree)
     - 3.9%
   * - setup / hold at SS after repair
     - -5.9 / +10.2 ps
     - -1.7 / -55.2 ps

Run 9's hold repair stopped on two registers of the east return register fed straight from
``mem_rd_id[7]`` (``RSZ-0064 Unable to repair all hold checks within margin``). The flow now puts
a delay cell in front of each pin that repair leaves, while its setup slack allows, at global route
and in the eco stage; on run 9's database seven cells took hold to +9.0 ps at SS and +0.3 ps at FF.

Padding and the channel's mouth
-------------------------------

Run 8's detailed route left most violations under the channel's mouth and in dense blocks, and
most were M2 end-of-line and short markers. Run 10 pads every cell by one site in global and
detailed placement and holds a zone under the mouth (20 um deep, 10 um past each channel wall) to
40%, a partial soft blockage that global placement reads. The zone came out at 15 to 30% in 5 um
bins, and the mean bin density stayed at 55% placed and 61% after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 10
   * - placed setup WNS, ideal clock
     - -19.5 ps
     - -29.7 ps
   * - global route
     - 0 overflow, -5.9 ps after repair
     - 0 overflow, -78.5 ps after repair
   * - detailed route, first pass
     - 40,836 violations, 49 minutes
     - 40,056 violations, 23 minutes
   * - detailed route, second pass
     - 20,139 violations, 60 minutes
     - 15,217 violations, 34 minutes

Run 10's global route repaired setup to -8.4 ps, and hold repair's legalization, which must now
keep a site free beside each cell, moved cells up to 19 um and took it back to -78.5 ps. The
first pass's markers hardly changed, so the mouth zone and the padding do not remove what the
router finds. The third pass (31 minutes) left 14,735, almost as many as the second, and the
fourth stood at 11,830 at half way after another 20 minutes, when the run was stopped: at that
rate it could not end in the session, and it writes nothing until it ends. The markers of the
first pass, by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    892      0    591      0    158      0
   EOL                  0   1594      0    794      0    734      0    109      0     17
   Metal Spacing      153   1005      0   2421      0   1878      0    312      0     89
   Recheck              8   3106      0   2278      0    788      0    227      0     38
   Short                0   3579    250   1710     49   2553     50    242     27    192
   eolKeepOut           0   7032      0   2651      0   3891      0    556      0     81

The congestion map of run 12's global route (``doc/images/slice_congestion.png``) shows why: the
usage is high over the whole logic area, not in a few spots that placement could thin out. The
worst cuts of the track budget are 53% on M2, 84% on M4 and 68% on M6 in the logic band, and 137%
on the obstructed M4 over the SRAMs. With three attempts at the detailed route missed (runs 6, 8
and 10, each after a different fix), the remaining lever is the plan's starting utilization of
53%: a larger slice core, which also moves the top's floorplan.

Power grid
----------

pdngen cut the core grid back by the SRAM grid's 2 um halo, so the core's M5 straps stopped at
y = 61.308 um, just short of the via stacks on the VDD rail at 61.285 um on top of the row below
each data SRAM, and it dropped those stacks (``PDN-0195``, 18 of them). That rail was fed only from
the ends of its row, and the worst drop lay there (sign-off's 2.83% at 117.8, 61.3 um). The VSS rail
of that row keeps its stacks, which is why VDD read three times VSS. With the specification's
3 mW for each 64x256 SRAM and 1 mW for each 64x28 SRAM, the 6 um read-tracker SRAMs, which each lie
under one pair of M6 straps, were the worst VSS points. OpenROAD's static analysis on run 10's
placement (TT, default activity plus those SRAM powers, fed on the M6 straps):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Global route
   * - run 8's grid
     - 1.39%
     - 1.08%
     - 0 overflow (run 10)
   * - SRAM grids without halo, tracker SRAMs with 0.216 um M5 at 1.35 um (run 11)
     - not measured on run 10
     - not measured on run 10
     - 95 overflow, at the data SRAMs' bottom corners
   * - SRAM grids with a 1 um halo, same tracker grid, no core M5 in the channel (commit b4a726d)
     - 1.09%
     - 1.00%
     - 0 overflow after 40 iterations (run 12)

The remaining drop sits in busy clusters between M5 straps 5.4 um apart. M5 at 2.7 um read 0.49%
and 0.47% on run 9's placement, but takes 17% of the M5 tracks over the logic instead of 8% and
doubles the via stacks through M3 and M4, which the route cannot spare, so it was not taken.

RTL check
---------

The rtl check failed in the same way on run 8's synthesized netlist alone, while gatesim passed 24
of 24 runs on it, so the netlist behaved like the RTL and the registers were misnamed. Synthesis
had widened ``u_write_tracker.entry_forwards`` and ``entry_host_op``, each written in full by one
loop, to single-word memories, so their 135 registers lost their element numbers, and the check
could not pair them or anything they feed. ``flow/slice/canonicalize.tcl`` runs ``memory_collect``
and ``memory_map`` before synthesis and keeps ``ledger_op``, which synthesis merged into
``ledger_tag[5]`` (both load ``clear_load``), because the check then paired it with
``ledger_is_clear`` and failed ``ldg_req_op[1]``. With both, the check passed on the synthesized,
floorplanned and placed slice of that netlist (34,658 cells against 34,934). Run 12 is
synthesized this way.

Run 12 and the reorder's fault
------------------------------

Run 12's global route had no overflow after 40 iterations, with -513.3 ps of setup before repair
and -150.3 ps after it (ten endpoints, behind a BUFx2 that drives 62 fF at a 396 ps slew after
hold repair's legalization). Its two detailed-route passes took 16 and 35 minutes on twelve threads
and left 40,972 and then 16,911 violations. Setup on the route's extraction was -218.9 ps at SS,
hold +21.1 ps at SS and -7.9 ps at FF. The final stage, GDS and views followed without the eco
stage, and ``signoff run signoff/dcc_slice.toml`` ran in three parts: ``--only
logic,layout,timing`` on four threads, ``--only decks`` and ``--only gatesim`` on two each.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 12
   * - placement, size, structure, grid, crossings, parasitics, corners, macros, exceptions,
       constrained, sdc
     - pass
   * - equiv
     - 4 registers, 2 outputs (``fab_out_data[21]``, ``mem_cmd_data[24]``) and
       ``u_write_tracker.u_data_low.u_macro/wd_in[20]`` differ from the synthesized netlist
   * - rtl
     - the same 4 registers, 2 outputs and SRAM input, and nothing else (run 8: 5,649 registers)
   * - gatesim
     - 12 of 24: every run passes on the synthesized netlist and fails on the final one
   * - slack
     - setup -218.9 ps at SS (326 of 21,099 endpoints), output setup -24.6 ps, hold -10.8 ps at FF
       (20 endpoints, ``mem_rd_data`` inputs)
   * - electrical
     - 642 pins over the slew limit at SS (worst 1.088 ns), 272 ports without a buffer
   * - clocks
     - clock slew 83.3 ps at TT against 60 on 205 of 10,015 pins
   * - routing, lvs, drc
     - 15,385 router markers, 701 shorts, 11 of 14 drc rules (M4.S.2 321, M4.AUX.3 172, M4.S.1 154)
   * - ir
     - not measured: the workload fails on the final netlist

Equiv passes on run 12's placed database and fails from the tree stage on, and the tree stage's
only new step is the scan reorder. It had moved scan_out by reconnecting the input of the placer's
buffer between the old last register and the port, and that buffer also drove functional loads,
which then read the new last register. Moving the port alone, behind a buffer of its own, and
reordering run 12's placed database again still failed equiv on 3 outputs and 2 registers
(``g_data_slot[*].data[390]``), and gatesim failed on that database as on run 12's final netlist,
so the fault is real and has not been traced. The reorder is therefore off
(``scan_reorder 0``), and the chains stay as stitched after placement. Run 12's layout, its views
and every function figure above rest on the faulty netlist.

``doc/images/slice_routed.png`` is run 12's GDS drawn by ``flow/top/gds_picture.py`` (``-rd width=900
-rd height=610``), and ``doc/images/slice_congestion.png`` its global route drawn by
``make slice-picture``. The reordered chains of run 12's global route did shift a pattern: ``make own-scan-shift-slice``
on ``groute.odb`` passed, eight chains of 1,251 or 1,252 registers, no bit error, valids low.

What failed or was not run
--------------------------

- No slice has a clean detailed route. Run 10 stalled at 14,735 violations after three passes and
  was stopped in its fourth; run 12 was bounded to two passes and left 16,911.
- The scan reorder breaks equiv and is off. With it off, the hold cells on scan inputs return
  (4,986 on run 8).
- The padding costs setup at hold repair's legalization (run 10: -8.4 to -78.5 ps) and was not
  shown to help the detailed route.
- Run 12's eco stage was skipped, so its setup and hold are not repaired on the route.
- IR was not measured by sign-off on the reworked grid, because the workload failed.
- The slice tree of runs 11 and 12 is 24 to 34 ps longer (mean 395.0 and 404.2 ps at SS) than run
  8's 370.7 ps, which the top's H-tree was balanced to. The cause has not been traced.

Later runs traced the reorder's fault (a functional net that kept the ``scan_out`` port's name and
was written as the port bit), turned the reorder on again, resized the gated clock branches, put
the tree on LVT buffers and routed the slice clean at 46% starting utilization: see `Slice gated
branches, core size and the first clean route <slice_clean_route.rst>`_.
