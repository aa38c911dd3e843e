Top H-tree
==========

``flow/top/htree.tcl`` builds the core clock's tree on the placed top (``make top-htree``). The root
buffer (BUFx24) stands at the strip's centre on the vertical line through the slices' clock pins. M7
trunks run to a branch buffer (BUFx16f) in the channel between slices 0 and 1 and another between
slices 2 and 3, each midway between its two taps, so every tap is the same M7 length from the root.
The floorplan offsets the M7 straps so that this line runs midway between two strap pairs. The root
also drives a strip branch (BUFx12f) beside it and one branch (BUFx12f) for each channel, 6 um east of
the channel's centre. The tree builder makes the trees below the strip and channel branches, below
every clock gate and below the test clock mux, and nothing else.

The slices' port registers are clocked ``SLICE_INSERTION`` after their tap, the slice's own tree, which
its views count into their arcs. The script takes the latest of the branches' registers and the
AXI4-Lite registers, and while that is later than the slices' registers it puts one delay buffer
ahead of each H-tree branch. It then puts delay buffers ahead of every strip or channel branch that is
early, and ahead of every clock gate whose registers are early against their clock's mean. All
arrivals are taken midway between early and late, as sign-off takes the registers' mean. The divider
is clocked from the clock port, because the divider, the test clock mux and the AXI4-Lite tree take
about 430 ps at SS, and the core registers are matched to the AXI4-Lite registers instead.

The figures below are at SS with placement parasitics, H-tree nets as M7 wires, and the views of the
placed slice (ideal clock, so ``SLICE_INSERTION`` is 0 and the slices' registers are at their taps).
Those views give the slice's clock pin 1 pF, the unbuffered register pins, so the run uses a copy with
2.2 fF there, the input of a root buffer.

.. code-block:: text

   htree: 4 delay buffers of the tree builder removed
   htree: latest branch at 472.1 ps, slices' registers at 242.8 ps
   htree: latest branch at 472.1 ps, slices' registers at 468.6 ps
   htree: 7 delay buffers ahead of each H-tree branch
   htree: strip, 1573 registers, 7.5 ps before the target after 3 delay buffers
   htree: channel0, 185 registers, -8.2 ps before the target after 4 delay buffers
   htree: u_ledger.u_tag_gate.u_icg, 128 registers, -52.1 ps before the target after 0 delay buffers
   htree: divider clocked from clk, AXI4-Lite registers at 472.1 ps, core registers at 461.0 ps
   htree: tap arrival spread 0.5 ps
   htree: top registers at 461.0 ps, slices' registers at 462.8 ps, AXI4-Lite registers at 472.1 ps

Faults found on the way
-----------------------

The tree builder did not find the channels' gated clock nets (``CTS-0056 Error when finding -clk_nets
in DB``), whose names hold escaped brackets, so those nets are renamed first. It put four BUFx12f delay
buffers (130 ps) between the clock mux and the AXI4-Lite tree, which the script removes. Placed after
an edit, the path iterator returned no arrival at all, so the delay loop read every tap at 0 ps and
kept adding buffers; each measurement now brings timing up to date first. The first matching loop
compared the taps' late arrival with the registers' mean arrival, and left the top's registers 30.8 ps
after the slices' registers at SS, against 20 ps; both are now taken midway. A divider clocked from the
strip branch put the AXI4-Lite registers 120 ps after the core registers, and a scan hop from the
divider's register, clocked at the port, needed 250 ps of hold buffers; the register now stays off the
chains, and the x1 divider register, inverter and clock mux are swapped for x2, x3 and x2 cells.

Clock report
------------

``scripts/clock_tree_report.tcl`` judges the built tree at one corner in a session of its own
(``make top-clock-report`` runs it at SS and FF on the routed top with the extracted SPEF): tap arrival
spread (15 ps, at SS), insertion delay (595 ps core, 714 ps divided), skew in each domain (100 ps, with
the slices' registers at tap plus ``SLICE_INSERTION``) and the top's registers against the slices'
(20 ps at SS and FF). The divider's register is a clock source and is left out. Any section that cannot
be measured fails the report, as does an error. It was seen to fail on a database of the earlier
repair run:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - spread limit doctored to 0.2 ps
     - ``tap arrival spread 0.4 ps limit <= 0.2 ps FAIL``
   * - north branch buffer moved 60 um north
     - ``tap arrival spread 54.6 ps limit <= 15.0 ps FAIL``
   * - clock mux output cut from the AXI4-Lite tree
     - ``ERROR no register is clocked by axil_clk``, both divided sections missing, FAIL
   * - strip tree of that run, far channels at its end
     - ``core skew 124.9 ps limit <= 100.0 ps FAIL``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - Target
     - Last run (470/570 ps slice budgets)
     - This run
   * - tap arrival spread
     - 15 ps
     - 0.1 ps
     - 0.5 ps
   * - top registers against the slices' registers
     - 20 ps
     - 35 ps
     - 1.8 ps
   * - AXI4-Lite registers against the core registers
     - 20 ps
     - 56 ps
     - 11.1 ps
   * - setup WNS before repair
     - 0
     - -79 ps
     - -134.7 ps
   * - hold WNS before repair
     - 0
     - -79 ps
     - -51.5 ps

The setup misses before repair are the fabric and memory-side inputs into the slices; the worst,
``fab_out_ready``, has a setup arc of 554 ps in the view of the placed slice, against the 420 ps that
the slice keeps under its 550 ps budget. Timing after repair and routing is in the top routing record.

Reworked H-tree (top run r2)
----------------------------

Top run r2 is the top flow of commit 081017e on views written from the tree of slice run 6 (one
corner a session, mean register arrival 399.2 ps at SS). The clock port now drives the H-tree
through a buffer, the root drives only the two trunks, the trunks are double width, the divider has
a buffer of its own and the ledger SRAM clocks are delayed to the slices' register arrival. The
clock report after the H-tree reads:

.. code-block:: text

   clock report: tap arrival spread                      0.1 ps  limit <=   15.0 ps  pass
   clock report: core insertion delay                  635.1 ps  limit <=  595.0 ps  FAIL
   clock report: core skew                              48.8 ps  limit <=  100.0 ps  pass
   clock report: top registers against slices'           2.2 ps  limit <=   20.0 ps  pass
   clock report: ledger SRAMs against slices'           16.1 ps  limit <=   20.0 ps  pass
   clock report: divided insertion delay               646.3 ps  limit <=  714.0 ps  pass
   clock report: divided skew                           85.7 ps  limit <=  100.0 ps  pass

The core insertion, 207.0 ps to the taps plus the slice tree's 399.2 ps and the top registers' spread,
is 40 ps over its limit. The slice tree of run 7 is 38.5 ps shorter (360.7 ps), which would bring the
core insertion to about 597 ps, but the top has not been run on its views. The views of the slice's
tree ask up to 305 ps of hold at the slices' fabric and memory pins, which stopped the top's hold
repair at 7,214 buffers, so run r2 leaves those pins' hold to the routed slice views
(``TOP_SLICE_PIN_HOLD=0``). Its detailed route left 850 violations, against 18,463 before the M6
tracks were moved onto the mirrored slices' pins. The top's four scan chains shift in
``make own-scan-shift-top`` on this run, each at its listed length. After repair, with SS and FF loaded
together, setup was -105.6 ps at SS and +213.4 ps at FF. At global route there was no overflow, with
setup -158.0 ps and hold -19.2 ps at SS. Its final stage, views and routed clock report followed
later (see the table under top run r3). On an earlier scratch top routed and extracted with the same
H-tree (views of slice run 6's floorplan, structure only), the taps arrived at 202.9, 204.2, 196.8
and 196.1 ps, a spread of 8.1 ps. The mirrored slices' M4 and M6 pins cannot both sit on the kit's
tracks (they differ by 0.008 um modulo 0.016 um), so the floorplan keeps the mirrored origins on the
M4 tracks and moves the M6 tracks south of the strip by 0.056 um onto their pins. Each of the top's
208 tie cells drives one load.

Top run r3
----------

Top run r3 is the top flow of commit 46c9d41 on the RTL of c4e2c64, read from a snapshot through
``TOP_SOURCE``. Its slice views were written one corner a session from the global-routed database of
slice run 8, with ``SLICE_INSERTION`` of 370.7 ps at SS and 203.9 ps at FF. The slice is now 165.402 by
111.24 um, so the die is 185.274 by 579.960 um.

A clock gate hangs at a leaf of the strip's tree and adds its own tree below it, so in run r2 the
ledger's tag registers arrived 55 ps after the top's mean, which delay buffers cannot take back. The
H-tree script now moves a late gate's clock pin up the feeding tree, one buffer at a time, while its
registers are more than 15 ps late. After the H-tree every gated group was within 9 ps of its clock's
mean, the taps arrived at 205.5 ps and the top registers at 570.7 ps against the slices' 576.2 ps.

Global route had no overflow, with -14.9 ps of setup at SS (r2: -158.0 ps). The detailed route (six
passes, three threads) left 47 violations, against 850 in r2: 45 Rect Only markers on the H-tree's
double-width nets at the branch buffers and 2 at a pin of ``u_slice2``. Setup is met at every corner
after extraction. The routed clock report of both runs reads:

.. list-table::
   :header-rows: 1

   * - Figure at SS, routed
     - Limit
     - r2
     - r3
   * - tap arrival spread
     - 15 ps
     - 15.3 ps
     - 21.7 ps
   * - core insertion delay
     - 595 ps
     - 685.7 ps
     - 630.2 ps
   * - core skew
     - 100 ps
     - 95.0 ps
     - 74.1 ps
   * - top registers against the slices'
     - 20 ps
     - 15.1 ps
     - 0.8 ps
   * - ledger SRAMs against the slices' (SS / FF)
     - 20 ps
     - 9.0 / 26.7 ps
     - 22.5 / 43.9 ps
   * - divided insertion and skew
     - 714 / 100 ps
     - 614.8 / 90.0 ps
     - 580.3 / 43.1 ps
   * - setup at SS / TT / FF, extracted
     - 0
     - -116.3 / +85.2 / +196.7 ps
     - +34.7 / +133.1 / +180.8 ps
   * - hold at SS / TT / FF, extracted
     - 0
     - -31.3 / -39.2 / -76.7 ps
     - -35.7 / -53.9 / -75.7 ps

The detailed router put 60.6 um of the south trunk on M3, which made the south taps (222.8 and
221.5 ps) about 21 ps later than the north ones (201.2 and 201.7 ps), although the global route's
parasitics read a spread of 0.1 ps. Channel 0's range-gated registers came out 47 ps after the mean,
against 8 ps at placement, and set the core insertion. The worst hold at FF is at
``u_slice2/mem_cmd_ready``, a slice data pin whose hold is left to routed slice views. The top's scan
shift (``scripts/own/scan_shift.sh top`` on r3's final database with slice run 8's global route)
passes with 42,725 registers and no bit error.

``signoff run signoff/dcc.toml`` ran on both tops with every check except the function checks,
gatesim, drc and lvs (about 95 minutes each). On r3 lock, size, structure, crossings, placement,
equiv, grid, rtl, parasitics, corners, macros, exceptions, constrained and sdc pass. Slack fails on
hold only (-26.7 ps at SS at a scan input, -67.4 ps at FF at ``u_slice2/mem_cmd_ready``), electrical on
one port buffer's input slew (327 ps against 320), and routing on the 47 markers. Every item of the
clocks check passes (port skew 46.8 ps at SS against 50, clock slew 25.4 ps), so the check fails only
because its pending row had nothing under it. Power, ir and levels need a slice GDS at
``build/dcc_slice/final.gds``, goals need the bench in the run, and record needs a row in
``runs/signoff.csv``, so those did not run to a result.

Not tried yet: the double-width rule on M6 and M7 only, trunks kept off M3, and the range gates of
the channels brought in earlier after routing. The slices' registers already arrive at 582.5 ps
against the core insertion limit of 595 ps, so the H-tree has little room.

Top runs r4 and r5
------------------

Both are the top flow of commit dbccde2 on the current RTL, with the views of slice run 9's
placement (one corner a session) in a copy whose clock pin has the 2.2 fF of a root buffer and whose
clock arcs carry the slice tree of run 8 (+370.7 ps at SS, +270 ps at TT, an estimate, and
+203.9 ps at FF). The figures are therefore estimates.

- The H-tree's double-width rule is on M6 and M7 only, its three nets are guided along an M7 spine,
  and they keep five tracks of spacing on M7. On r4, 19.6 fF of the trunk's 41.8 fF was coupling,
  and the north taps came out 17 ps late.
- Every clock group is matched to the slices' registers, not to the top's mean. The delay buffers
  are LVT BUFx4, so a group can be made slower as well as faster.
- After the detailed route, the route stage extracts the top, reads the parasitics at SS and FF,
  and trims each clock group by swapping threshold flavours of its tree cells. Every footprint is
  kept, so no wire moves. Run r4 trimmed on the global routes instead, whose estimate put every
  group 60 to 130 ps late, and its clock report failed: tap spread 18.1 ps, top registers 67.3 ps
  before the slices', ledger SRAMs 70.7 ps, core skew 129.4 ps.

Run r5's detailed route left no violation (r3: 47, of which 45 were Rect Only on the double-width
nets). The trunk runs 341.3 of its 347.9 um on M7, and each tap net 121.15 of 121.2 um.

.. list-table::
   :header-rows: 1

   * - Clock report, routed and extracted (r5)
     - Limit
     - SS
     - FF
   * - tap arrival spread
     - 15 ps at SS
     - 0.0 ps (every tap at 183.3 to 183.4 ps)
     - 0.0 ps
   * - core insertion delay
     - 595 ps
     - 574.5 ps
     - 360.7 ps
   * - core skew
     - 100 ps
     - 42.7 ps
     - 51.2 ps
   * - top registers against the slices'
     - 20 ps
     - 0.2 ps
     - 8.8 ps
   * - ledger SRAMs against the slices'
     - 20 ps
     - 1.4 ps
     - 2.3 ps
   * - divided insertion and skew
     - 714 / 100 ps
     - 572.3 / 42.1 ps
     - 302.2 / 26.7 ps

.. list-table::
   :header-rows: 1

   * - r5, extracted, one corner a session
     - SS
     - TT
     - FF
   * - func setup
     - +60.8 ps
     - +210.4 ps
     - +263.9 ps
   * - func hold inside the top
     - +18.0 ps
     - -16.9 ps
     - -23.2 ps
   * - shift hold inside the top
     - +39.6 ps
     - +9.5 ps
     - -7.3 ps
   * - hold at the slices' ``fab_in`` pins
     - -7.6 ps
     - -33.2 ps
     - -20.1 ps

Six scan hops miss hold at FF in func (-23.2 ps to -1.0 ps). The worst, from ``scan_in[32]`` to
``g_channel[3].u_channel/cfg_init_last[3]``, ends on channel 3's range-gated group, which the trim
left 21.8 ps late at FF. A hold repair on the routed top added 18 buffers, but its detailed route
then started again on the whole top (about 595,000 markers) and was stopped, so those misses stay.
A two-corner shift repair added 1,109 buffers against misses that one corner at a time does not
show, and cost 100 ps of AXI4-Lite output setup, so it was not kept. The misses at the slices'
``fab_in`` pins come from the placed views, whose hold the slice's own repair has not fixed yet.

The double-width M6 and M7 can break the kit's V6.M7.AUX.2 (seen on a small test layout), which
sign-off does not judge, and M7.W.3, which it does; drc has not run on r4 or r5. The slice tree of
slice run 12 (mean 404.2 ps at SS) is 33.5 ps longer than the one that these views assume, which
would put the core insertion at about 608 ps.
