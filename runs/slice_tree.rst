Slice tree and gate enables
===========================

Run 5 missed setup by 395 ps after the clock tree, because the clock gate enables passed about twenty
levels of logic and the tree stage copies every gate down to the leaves of its own tree. Two runs
followed, each from synthesis, with the same floorplan as run 5 (die 162.378 by 109.620 um, 40 um
data channel without rows) and eight threads (run 6) or four (run 7).

- Run 6 (``base``) is the RTL of commit 876ffc6 with the constraints and tree stage of commit
  133b670: every slice input has a minimum delay of 15 ps, each SRAM clock pin has a buffer of its
  own driven from the level above the nearest leaf, and hold repair may no longer break setup.
- Run 7 (``r7``) is the RTL of commit ffacb7e, in which every clock gate is enabled from registers
  (the clock gating part of the specification describes how), with the flow of run 6. Setup repair
  ran in the tree stage. In run 6 it was left out (``SLICE_SKIP_SETUP_REPAIR=1``), because it again
  stalled for over ten minutes on its first endpoint, the enable of ``u_intake.u_skid.u_skid_gate``.

.. list-table::
   :header-rows: 1

   * - Figure at SS unless named
     - Run 5 (RTL 1fb0ee1)
     - Run 6 (RTL 876ffc6)
     - Run 7 (RTL ffacb7e)
   * - Cells at synthesis
     - 33,903
     - 33,903
     - 34,425
   * - Placed setup WNS / TNS, ideal clock
     - -38.8 ps / -3.2 ns
     - -38.8 ps / -3.2 ns
     - -192.4 ps / -14.4 ns
   * - Worst clock gate enable, placed
     - -28.8 ps
     - -28.8 ps
     - +470.1 ps
   * - Setup WNS after the tree, before repair
     - -
     - -461.0 ps
     - -184.9 ps
   * - Setup WNS / TNS after the tree and repair
     - -395.1 ps / -106.3 ns
     - -395.1 ps / -80.4 ns (no setup repair)
     - -68.7 ps / -19.3 ns
   * - Hold WNS after the tree, SS / FF
     - 22.1 / 7.0 ps
     - 8.4 / 7.2 ps
     - 10.1 / 5.3 ps
   * - Hold buffers in the tree stage
     - 5,685
     - 5,031
     - 6,076
   * - Balancing buffers, leaf range
     - 735, 418.6 to 462.8 ps
     - 727, 419.0 to 462.4 ps
     - 581, 377.7 to 421.2 ps
   * - Mean register arrival, SS / FF
     - 398.9 / 219.7 ps
     - 399.2 / 219.9 ps
     - 360.7 / 197.6 ps
   * - Area over the core after the tree
     - 61%
     - 61%
     - 62%
   * - Global route
     - 0 overflow after 14 iterations
     - 0 overflow after 28 iterations
     - 440 overflow after 50 iterations

With the enables from registers, setup repair after the tree no longer stalls, and the tree stage of
run 7 ends 68.7 ps short instead of 395.1 ps. The worst paths of run 7 after placement are wide
data buses whose select nets fan out to hundreds of multiplexers (the data SRAMs' write data selected
by ``u_return_path.result_store``, the ``fab_out`` queue slots and ``mem_cmd_data`` behind the
``mem_cmd_ready`` hold), which the placer's repair buffers into deep trees. Its tree is 39 ps shorter
than run 6's, with fewer balancing buffers.

The worst paths of run 6 after the tree, with placement parasitics, were still the enables:

.. code-block:: text

   u_intake.u_skid.u_skid_gate.u_icg_leaf2/ENA (ICGx1_ASAP7_75t_R) 1135.35 1521.88 -386.52 (VIOLATED)
   u_intake.u_skid.u_main_gate.u_icg_leaf7/ENA (ICGx1_ASAP7_75t_R) 1145.59 1480.82 -335.23 (VIOLATED)
   u_read_tracker.g_slot[39].u_slot_gate.u_icg_leaf0/ENA (ICGx1_ASAP7_75t_R) 1175.88 1448.38 -272.51 (VIOLATED)
   u_write_tracker.entry_newest[17]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1337.73 1425.68 -87.94 (VIOLATED)
   scan_out[2] (output) 796.97 905.77 -108.80 (VIOLATED)

The worst register path starts at ``u_memory_issue.init_done`` and passes 21 cells before its
register.

Detailed route of run 6
-----------------------

Run 6 reached global route without overflow (SS setup -482.0 ps, hold +13.4 ps; FF hold -9.1 ps,
with only 41 hold buffers added, because the remaining hold misses sit on paths that miss setup).
Its detailed route on eight threads took 48.5 minutes for the first pass and left 51,479 violations:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   1266      0    841      0    165      0
   EOL                  0   2068      0   1112      0    995      0    184      0     29
   Metal Spacing       56   1303      0   2845      0   2025      0    382      0    102
   Short                0   4761    328   2247     62   3111     60    425     28    229
   eolKeepOut           0   8871      0   3634      0   5677      0   1066      0    171

The second pass stood at 43,719 violations at 30% after another 17 minutes, and the run was stopped,
since it could not finish in time for the views and sign-off and its RTL is superseded. Most of the
violations are on M2 and M4, where global route is allowed 75% and 100% of the tracks. A global
route of run 7's tree with more tracks kept back (0.40 on every layer, M2 0.50, M4 0.20, M6 0.20)
left 11,234 congested gcells after 10 iterations and was stopped.

Run 8 through global route and detailed route
---------------------------------------------

Run 8 is the RTL of commit a49a3c1, where the wide data selects are copied per 64 bits and the memory
command data sits in two slots, on the flow of run 7 and four threads. Its tree stage left -9.1 ps of
setup and -38.9 ps of hold at SS. The repair's own summary, "Inserted 4 hold buffers", undercounts: its
table took hold TNS from -140,411 ps to -75.3 ps for 7.2% more area, and the database after global
route holds 7,537 hold cells, of which 4,986 end on a scan register's SI pin and 1,188 on its D pin.
The SI paths are the scan chain's hops between leaves, which the flow repairs because the SDC leaves
``scan_en`` free.

Global route ran without overflow after 17 extra iterations (6.5 minutes), where run 7 had 440 at the
fabric edge, so the copied selects also removed the bus that ran into the ``fab_out`` queue twice:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              365222        172775           47.31%             0 /  0 /  0
   M3              523986        272329           51.97%             0 /  0 /  0
   M4              540717        271274           50.17%             0 /  0 /  0
   M5              415793        138936           33.41%             0 /  0 /  0
   M6              385083        175569           45.59%             0 /  0 /  0
   Total          2230801       1030883           46.21%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run 8
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - after the tree and its repair
     - -9.1 ps
     - -38.9 ps
     - -13.5 ps
   * - global route, before repair
     - -228.1 ps
     - -58.4 ps
     - -28.8 ps
   * - global route, after repair (46,990 cells, 62% of the core)
     - -5.9 ps
     - +10.2 ps
     - -2.0 ps

The worst cuts of the track budget are 49% (M2), 82% (M4) and 68% (M6) in the logic band, and 59% on
M6 over the SRAMs. The obstructed M2 and M4 cuts over the SRAMs (52 and 41 free tracks) read 94% and
134%, as on the earlier floorplans. ``doc/images/slice_congestion.png`` is this route's congestion map.
A trial from the same tree with more tracks kept back (M2 0.45, M3 0.35, M4 and M5 0.10) ended its 50
iterations with 248 overflow and -775.9 ps before repair, so the slice has little routing to spare.

The detailed route on eight threads took 49 minutes for its first pass and 61 for its second:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    629      0    447      0    153      0
   EOL                  0    746      0    527      0    546      0    121      0     55
   Metal Spacing       89    469      0   1625      0    856      0    187      0     83
   Recheck              3    413      0    267      0     27      0      0      0      0
   Short                0   1593    104    887     22   1304     25    205     12     84
   eolKeepOut           0   3048      0   1677      0   3020      0    690      0    225

The passes left 40,836 and then 20,139 violations. At half the violations a pass and an hour a pass,
the router could not finish in the session, and it writes nothing until it ends, so that run was
stopped in its third pass. The route was then run again from the same global route on ten threads with
``SLICE_ROUTE_ITERATIONS=1``, which ends after the same two passes (49 and 59 minutes) with the same
20,139 violations, so that the final stage, the GDS, the views and sign-off could read a first layout.
The eco stage was left out, because its detailed route would again work on every violation, and
``route.odb`` was copied to ``eco.odb``. On the route's extracted parasitics:

.. code-block:: text

   route: 20139 violations left
   route: SS setup WNS -64.2 ps, hold WNS 5.1 ps
   route: FF setup WNS 122.7 ps, hold WNS 1.7 ps
   tns max -15100.75

Counted in 10 um bins of ``route_drc.rpt``, the violations gather in two places. Most lie under the
mouth of the data channel between the 64x256 SRAMs (x 50 to 110 um, y 20 to 60 um, 1,185 and 1,607 in
the worst bins), where the channel's wires turn into the logic below, and the rest in the dense block
near the south-west corner (x 30 to 60 um, y 0 to 20 um, up to 723 in a bin). The pin columns on the
west and east edges hold few. Keeping cells out of the logic under the channel's mouth and lowering
the density of the south-west block are the changes that these counts point to, and neither has been
tried.

The first final stage stopped on ``[ERROR DPL-0050] No fillers found for LVTN``, because the filler
list named only the regular flavour while repair places LVT and SLVT cells. The list now holds the
fillers of all three flavours.
The cells fill about 65% of the logic area in 5 um bins, and 90% or more in 23 bins, most of them
beside the west pins and in a block near the south-west corner.

Sign-off of run 8's first layout
--------------------------------

The final stage filled the routed database and wrote the netlist and SPEF, the GDS was streamed, and
the LEF and one Liberty view a corner were written, each corner in a session of its own, from that
layout. ``signoff run signoff/dcc_slice.toml -D slice_build=<run 8 build>`` then ran on it in two
parts: ``--only logic,layout,timing`` on four threads and ``--only decks`` on two. The function
checks ran in CI instead, and gatesim and the project checks were left out.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 8
   * - placement, size, grid, crossings, equiv, parasitics, corners, macros, power, sdc, constrained,
       exceptions
     - pass
   * - structure
     - 48 constant outputs and 40 unread inputs were not listed; with the list of commit 54c7dda it passes
   * - slack
     - setup -64.2 ps at SS (560 of 21,104 endpoints), fab_out_data output setup -8.6 ps; hold passes
   * - electrical
     - 636 pins over the 320 ps slew limit at SS (worst 912 ps), 236 at TT, 253 at FF
   * - routing
     - 29 of 33 rule items fail (18,616 lines in the violations list)
   * - ir
     - 2.83% on VDD and 0.92% on VSS against 0.4%
   * - rtl
     - 5,649 of 9,817 register next states, 592 SRAM inputs and ``ldg_req_op[1]`` differ; 435 RTL and 425
       netlist registers have no partner
   * - clocks
     - clock slew up to 138.3 ps at TT against 60 ps on 96 of 10,020 clock pins
   * - lvs
     - 747 shorts
   * - drc
     - 3 of 14 items pass; M4.S.2 (399), M4.AUX.3 (264), M4.S.1 (252), M5.S.2 (96), V4 (87), V5 (52)

The route's shorts explain lvs, drc, routing and much of the slew. The drop's worst point on VDD lies
beside the eastern data SRAM (117.8, 61.3 um), with the rails fed only at their 21 M6 pin shapes, so
the slice's grid must be reworked as well as its route. The rtl check's mismatch has not been traced.
Equiv passes between the synthesized and the final netlist, so the mismatch arises between the RTL
and the synthesized netlist or in how its registers are paired, and gatesim, which would show whether
the netlist's behaviour differs, was not run.

The top's slack check ran on top run r3 with these routed views (``--only slack``): setup is met at
every corner (+34.7 ps at SS), and the worst hold is -26.7 ps at SS, -25.5 ps at TT and -27.7 ps at FF
in func and -40.1 ps at SS in shift, all inside the top, where the views of run 8's global route had
shown -67.4 ps at FF at the slices' data pins.

Global route of run 7
---------------------

Run 7's global route, with the settings of run 6, ended after all 50 rip-up iterations with 440
overflow (70 minutes from synthesis on four threads), so the stage stopped before its repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              357096        182618           51.14%             4 /  0 / 35
   M3              509605        318620           62.52%             0 /  5 / 117
   M4              525109        292006           55.61%             7 /  0 / 55
   M5              406104        151568           37.32%             0 /  6 / 162
   M6              377356        171087           45.34%             3 /  0 / 71
   Total          2175270       1115899           51.30%            14 / 11 / 440

Of the 212 congested gcells, 172 lie within 40 um of the west edge between 40 and 80 um up, where
the fabric pins are. Run 7's RTL made the ``fab_in`` skid buffer and the ``fab_out`` stage two-slot
queues of about 600 bits each, with a read multiplexer behind the slots, and both sit beside the
fabric pins. Run 6, whose fabric stages are a register with a skid register, routed there without
overflow after 28 iterations. In the congestion report of those 172 gcells, the named nets are
mostly the response data on its way into the ``fab_out`` queue (``u_response_select.pick_data``, 711
entries, and ``fab_out_data``, 114), ahead of the queues' slot clocks (about 50). Each ``pick_data``
bit fans out to both slots beside the pins, so the 512-bit bus is brought into that corner
twice. Moving the queue's second slot off the corner, or loading it from the first, has not been
tried.

What failed or stays open
-------------------------

- No slice has a clean detailed route. Run 8's two passes leave 20,139 violations, and its GDS, views
  and sign-off run are of that unfinished layout.
- Run 7 overflowed global route at the fabric edge (440 after 50 iterations); run 8 of the current RTL
  has no overflow.
- Run 7 misses placed setup by 192.4 ps (the wide select trees above), against the limit of -50 ps.
  Commit a49a3c1 copies those selects per 64 bits and holds the memory command data in two slots.
  A placement of it on two threads gave -19.5 ps (TNS -1.28 ns, 34,934 cells at synthesis, worst
  enable +386.7 ps). Slice run 8 took it through the tree on four threads: -19.48 ps placed, mean
  register arrival 370.7 ps at SS and 203.9 ps at FF, leaves from 392.4 to 447.9 ps after 314
  balancing buffers, -147.0 ps before repair and -9.1 ps at SS after it. Hold repair then inserted
  only 4 buffers for 7,910 endpoints (RSZ-0064) and left -38.9 ps at SS and -13.5 ps at FF. That
  count undercounts, as the section on run 8 shows, and global route's repair brought hold to +10.2 ps
  at SS and -2.0 ps at FF.
- Run 6's detailed route was stopped after one and a third passes and run 8's after two. Run 8's
  violations gather under the data channel's mouth and in the south-west block, and no change against
  that has been tried.
- Top runs r2 and r3 were built on views of slice runs 6 and 8 before detailed routing (one corner a
  session, SDC without ``set_driving_cell``). Only the top's slack check has read the routed views of
  run 8, and no top has been repaired against them.
