Second slice patch, the top patch stage and the drc width markers
=================================================================

This record follows slice run 16p and top run r10 (`Top hold sessions <top_hold_sessions.rst>`_).
Every slice run here starts from slice run 16's eco database (``eco.odb``, flow 93082ed), so only
the patch stage differs between them. Top run r12 is the top flow from synthesis on the views of
slice run 17r.

Causes found on the runs of the earlier record
----------------------------------------------

**Shift hold at the AXI4-Lite configuration registers.** Sign-off read -53.0 ps in shift at SS on
top run r10 from ``u_status_counters.counters[735]`` to ``u_registers.command_region[19]``, where
the capture clock passes the test clock mux and the register block's clock gate. The project's
flat timing read +24.9 ps for shift at SS, and the hold stage's shift session found nothing to
repair there even with 70 ps of extra hold uncertainty. A report to that pin in the flat timing
session gave "No paths found": the kit's Liberty gives the clock gate's CLK to GCLK arcs the
condition ``(ENA) + (!ENA * SE)``, and with SE held at 1 by ``test_mode`` in shift OpenSTA passes no
clock edge through the gate, so every register behind it goes untimed. Sign-off times them. With
the sequential Liberty read without that condition on the combinational arcs
(``flow/common/gate_liberty.tcl``), the same flat timing session on r10's sign-off folders read the
path at -53.0 ps, equal to sign-off. The top flow and the own STA scripts now read the libraries
so. On top run r12 the hold stage's shift session at SS then read -80.9 ps before repair (r10:
-50.7 ps on paths it could see) and repaired to +21.5 ps.

**drc width markers of top run r10.** The 262 M4.W.3 markers lie inside slices 0 and 1, on the
read-tracker SRAMs (``fakeram7_64x28``): they are the M4 pads of pdngen's M4 to M5 vias on the
SRAMs' 0.096 um supply bars, four times M4's minimum width. The SRAMs are black boxes in the GDS,
so each pad stands alone, and the deck's width table allows no even multiple of the minimum. The
slice's final stage now grows those pads to 0.120 um (``flow/common/sram_vias.tcl``, one via rule
changed, ``ENCLOSURE 0 7`` to ``0 19`` in the DEF). The slice's own drc had not read those windows
(45 of 221). The top's ledger SRAMs are joined by vias whose M4 pad is 0.024 um high, and need no
change. The four M6.W.3 markers lie at the clock root, where the H-tree's rule drew M6 at 0.064 um;
the rule is now 0.096 um on M6 and M7 (three times the minimum).

**M6 short beside slice 2.** The detailed router leaves one short on M6 between ``net9590`` and
slice 2's obstruction at (10.014, 214.968) um on every run since r8. The top patch stage takes the
wires off the nets of each router marker and routes them again: a try of the stage on r10's routed
database left no marker, and so did top run r12.

Slice runs 17p, 17q and 17r
---------------------------

The patch stage keeps run 16p's steps (the slew drivers grow in their flavour, delay cells before
hold misses, only changed nets rerouted) and adds repeaters on long wires, split clock leaves and
6 ps of extra hold margin for the delay cells. Runs 17p and 17q ran the stage in the build folder
and in a folder of their own, run 17r in a folder of its own; each took about 35 minutes on eight
threads. Figures are from the stage's own timing on its extracted routes (``patch.log``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Added cells
     - Router markers
     - Setup SS
     - Hold SS / FF
     - Pins over the slew limit (SS)
   * - 16p
     - slew drivers grown, delay cells at hold misses
     - 1
     - 0
     - +7.3 ps
     - +4.7 / -2.3 ps
     - 17, worst 515.7 ps (sign-off)
   * - 17p
     - 10 repeaters, 5 leaves split (the farther half of each), 23 delay cells with 6 ps margin
     - 38
     - 0
     - -17.8 ps
     - +8.8 / +6.0 ps
     - 10, worst 500.3 ps
   * - 17q
     - 21 repeaters, leaves split along their longer side, a BUFx4 at SRAM pins
     - 64
     - 0
     - -108.3 ps
     - +8.9 / +4.2 ps
     - not read
   * - 17r
     - 21 repeaters, leaves split along their longer side, 26 delay cells (an SRAM pin's in front of its driving buffer)
     - 52
     - 0
     - +7.1 ps
     - +8.7 / +3.9 ps
     - 7, worst 323.5 ps

On run 17p the timer read the grown drivers' wires on the route stage's parasitics below the slew
limit, so only 10 of the long wires got a repeater; after routing, ``_41000_/A`` stood at 500.3 ps.
Run 17q also takes every pin that was over the limit before the drivers grew and lies 60 um or more
from its driver. On run 17p a HB4xp67 before the low data SRAM's ``wd_in[197]`` landed at the data
channel's mouth, 30 um from the pin (the channel has no rows), and took 306 ps on that wire; on run
17q a BUFx4 there took 163 ps and setup fell to -108.3 ps. The stage times the new nets without
wires before routing, so it cannot see either. Run 17r puts an SRAM pin's delay cell in front of
the buffer that drives the pin; two pins whose driver is itself a delay cell
(``wd_in[109]`` and ``wd_in[123]``) kept their miss under the 6 ps margin, and both meet hold after
routing. Run 17r's database was taken into the build folder after its stage's sum was written, and
``make slice-views`` went on from it (final stage, GDS, views).

Top run r12
-----------

``make`` of the top's final database, GDS and views from synthesis on run 17r's views, six threads
(23:25 UTC on 2026-12-24 to 00:16 UTC; a run r11 on run 17p's views reached its views and was
rebuilt, since the top's floorplan depends on the slice's views). The hold stage put 46, 38 and 24
delay cells in its shift SS, shift FF and func FF sessions. The detailed route left the M6 short
beside slice 2, and the clock trim swapped 20 cells.

The top patch stage (``flow/top/patch.tcl``) loads FF alone: with both corners in one session the
divided AXI4-Lite clock takes the slow corner's latency up to its divider at the fast corner too,
and a first try with both on r10's database read -154.9 ps of hold at FF where sign-off read
-9.5 ps. It repairs only paths launched and captured by the core clock, with 6 ps of extra margin,
and puts a delay cell only where FF setup slack is at least 600 ps.
On r12 it read -9.8 ps of hold at FF on the extracted routes, put 13 delay cells in (three rounds),
and left 59 pins under the margin: the slices' ``mem_rd_data`` and ``mem_cmd_ready`` inputs, whose
paths from the top's ports have about 350 ps of setup slack at FF, under the stage's 600 ps rule.
It read -0.7 ps at FF before routing again. The reroute of the 24 changed nets and the marker's net
left no router marker.

Sign-off of slice run 17r and top run r12
-----------------------------------------

``signoff run signoff/dcc_slice.toml`` with ``--only logic,layout,timing`` (four jobs),
``--only decks`` and ``--only gatesim`` (two jobs each), then ``signoff run signoff/dcc.toml`` with
``--only logic,layout,timing`` and ``--only decks`` (four jobs each), on 2026-12-25. The function
group runs in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 17r
     - Top run r12
   * - slack
     - pass: setup +7.3 ps at SS, hold +3.9 ps at FF (run 16p: hold -2.3 ps)
     - setup +26.2 ps at SS; hold in shift passes at every corner (r10: -53.0 ps at SS); hold
       -3.8 ps at FF in func on 17 endpoints (r10: -9.5 ps on 44), the slices' ``mem_cmd_ready``
       and ``mem_rd_data`` pins fed from the top's ports
   * - electrical
     - 7 pins over the slew limit at SS, worst 323.5 ps (run 16p: 17, worst 515.7 ps); TT and FF pass
     - pass
   * - clocks
     - clock slew passes (run 16p: 69.4 ps at TT); port-register skew 65.0 ps at SS against 50 on
       40 registers of the response select's output queue slot 1, behind the copy of their leaf
       buffer, whose input wire and doubled load put them 65 ps after the mean
     - pass
   * - ir
     - VSS 0.4039% against 0.4% at 37.27 mW (run 16p: 0.4026%)
     - pass, 0.773% at 16.19 mW
   * - routing
     - pass
     - pass (r10: one M6 short)
   * - drc
     - pass (45 of 221 windows)
     - pass (244 of 1,216 windows, 50 minutes): no M4.W.3 or M6.W.3 marker (r10: 262 and 4)
   * - lvs, gatesim
     - lvs pass, gatesim 24 of 24
     - lvs pass; gatesim not run
   * - every other check of the groups
     - pass
     - pass

The project's own checks on the same databases: ``make top-clock-report`` on r12 passes at SS
(tap spread 0.5 ps, core insertion 566.7 ps, core skew 59.5 ps, top registers 11.6 ps and the
ledger SRAMs 20.0 ps from the slices' registers) and fails at FF on the ledger SRAMs (23.5 ps
against 20; r10: 25.2 ps). ``make own-flat-timing`` on the two sign-off folders meets setup in every
mode and corner and hold at SS (func +10.3 ps, shift +14.3 ps), and misses hold at FF: -8.7 ps in
func (64 endpoints, the worst each slice's ``u_memory_issue.g_data_select[7].low``, which meets hold
in the slice's own sign-off) and -1.6 ps in shift (12 endpoints). ``make own-slvt`` reads 7.4%,
``make own-hold-buffers`` 4.75% (slice 4.43%, top 7.40%) and ``make own-utilization`` passes (slice
53.1%).

The top's drc read 244 of the die's 1,216 windows, as on r10, and the other windows were not
checked, so the two width fixes are seen to pass only on the windows read. 156,781 markers lie in 19 rules that the kit's stock blocks break too, which
sign-off does not judge.

Slice runs 17s and 17t (withdrawn)
----------------------------------

Two runs tried to close run 17r's three small slice misses in the patch stage, each from run 16's eco
database in a folder of its own on eight threads. Neither was taken: the slice stays run 17r, and
the patch stage stays that of commit 6ff184a.

- **Slew margin.** The seven pins over the slew limit on run 17r stood 0.9 to 2.5 ps under it before
  the stage, on the route stage's parasitics (``_39845_/A1`` 319.1 ps, ``_40109_/A1`` 318.4 ps; five
  of them on nets that SDFHx1 registers of the write tracker drive over 46 to 60 um), and the
  rerouted nets around them moved their coupling. Run 17s read pins within 10 ps of the limit as
  over it (310 ps), which took 49 repeaters and 30 grown drivers against 21 and 21 on run 17r.
- **Port-register skew.** On run 17r the 40 registers of the response queue's slot 1 arrive 65.0 ps
  after the mean of the slice's port registers, both halves of their split leaf alike: the ICGx1 in
  front of the leaf drives two BUFx24 inputs after the split. On run 17r's routed database, ICGx2
  there takes 26 ps off the registers' clock (ICGx3 30 ps). Runs 17s and 17t doubled each ICGx1 in
  front of a split leaf (three gates).
- **VSS drop.** Run 17r's worst VSS node is ``sram_clock_buffer_3`` (2.83 mV, 0.40386%), at the west
  end of a row beside the low data SRAM, 1.9 um along its rail from the nearest M5 ground strap that
  crosses the row (the strap beside it stops 3.4 um below the row); its neighbours 0.5 and 0.8 um along the
  rail read 2.35 and 2.13 mV. Runs 17s and 17t moved it along its row onto that strap.

Run 17s's route stopped at 190 markers, 30 of the 49 repeaters' nets among their nets (69 shorts,
47 spacing markers), after the router had once stopped on a pin without an access point
(``u_write_tracker.staging_data[307]/SE``, DRT-1231) and been run again. The markers' nets, routed
again without their wires in a session of their own, came back to 190 markers within two iterations,
and that run was stopped. Run 17t kept the stage's 320 ps limit (21 repeaters, 21 grown drivers as on
run 17r) with the gate doubling and the buffer move: 51 cells added, 24 resized, 138 nets changed. Its
route met the same DRT-1231 and ended at 8 markers; a second session routed those markers' 4 nets
again and left none. But the changed clock gate's input net, rerouted, gave its sibling gate
``u_response_select.u_out_queue.g_slot[1].u_slot_gate.u_icg_leaf6`` 116.2 ps at FF from its clock
input to its output, where run 17r reads 43.2 ps, so the registers behind it stood 63 ps later at
FF: hold -34.3 ps at FF on scan hops into slot 1, and setup -8.6 ps at SS on ``mem_cmd_data`` outputs,
with 8 pins over the slew limit (worst 326.7 ps). Another slice run and another top run on its views
would not have fitted this session, so both changes were withdrawn from the flow, and the three
misses stay open.

A probe of threshold swaps, which keep every footprint and wire, on run 17r's final database and
parasitics (OpenSTA at SS and FF, not a flow stage and not signed off): SLVT for the response queue's
``u_icg_leaf2`` takes 35.2 ps off its registers' clock at SS (SLVT leaves 6.0 ps more), which would
bring the port-register skew from 65.0 to about 30 ps; SLVT for the three write-tracker registers
that drive five of the seven slew pins takes those pins to 224 to 230 ps; worst setup at SS and hold
at FF stay +7.1 and +3.9 ps. ``_45646_/A2`` stays at 320.02 ps whatever the flavour of its own cell
or of its driver's driver, and RVT for ``sram_clock_buffer_3``, which takes 10% off its power at SS,
costs 5.7 ps of hold at FF (-1.8 ps). Such swaps would change the slice's views, and with them the
top's sign-off, which did not fit this session.

Top run r13
-----------

``make`` of the top's final database, GDS and views on run 17r's views with the flow of commit
b7225fa, six threads, 03:14 to 03:57 UTC on 2026-12-25. Synthesis, floorplan and placement were
those of r12 (their inputs had not changed), so make went on from the H-tree stage. Two changes:

- **SRAM clock chains in SLVT.** The H-tree stage puts SLVT buffers in front of each ledger SRAM's
  clock pin, where r12 had LVT ones. On r12 the tag SRAM's chain grew 2.03 times from FF to SS (an
  RVT BUFx4 in front of the pin, after the clock trim's swap, took 77.2 ps at SS and 35.5 ps at
  FF), where the slices' trees grow 1.65 times, and a swap moves both corners the same way, so the
  trim could bring the SRAM no closer than +20.0 ps at SS and -23.5 ps at FF. SLVT BUFx4 grew 1.55
  times on r12's mask SRAM chain. On r13 the trim left the tag SRAM at +16.0 ps at SS and -16.8 ps
  at FF and the mask SRAM at +11.3 and -13.4 ps.
- **Setup at SS for the patch stage.** A session with SS alone (``flow/top/patch_setup.tcl``) writes
  the setup slack of every input pin of the registers, the slices and the SRAMs on the routed copy
  (13,357 pins), and the FF session puts a delay cell only where that slack is at least 100 ps, at
  a hold margin of 12 ps. On r12 the slices' ``mem_cmd_ready`` inputs had 296 ps of setup slack at FF
  and 117 ps at SS, ``mem_rd_data`` about 450 and 188 ps. On r12's routed copy the stage put in 72
  delay cells at 6 ps of margin and 358 at 12 ps; the flat timing's 5% OCV had read the top-port
  paths into the slices 4.9 ps worse than sign-off.

The hold stage put 46, 40 and 24 delay cells in its shift SS, shift FF and func FF sessions. The
patch stage read -9.6 ps of hold at FF on the extracted routes, put 318 delay cells in (two rounds),
read +12.0 ps at FF with the margin before routing, and rerouted 630 changed nets with no router
marker.

Sign-off of top run r13
-----------------------

``signoff run signoff/dcc.toml`` with ``--only logic,layout,timing`` (four jobs, folder t19a),
``--only decks`` (four jobs, t19b) and ``--only gatesim`` (two jobs, t19c), on 2026-12-25, with
slice run 17r as the slice.

.. list-table::
   :header-rows: 1

   * - Check
     - Top run r13
   * - slack
     - setup +1.9 ps at SS in func (``u_drain_engine.walk_index[0]`` to ``writeback_busy[0]``; r12:
       +26.2 ps); hold met in every mode and corner, worst +7.3 ps at FF (r12: -3.8 ps at FF in func)
   * - electrical, clocks, routing, power, ir
     - pass; ir 0.799% on VDD and 0.768% on VSS at 16.2 mW
   * - gatesim
     - 24 of 24 (378 s)
   * - lvs
     - pass
   * - drc
     - pass on 244 of the die's 1,216 windows (52 minutes); 156,393 markers lie in 18 rules that the
       kit's stock blocks break too, which sign-off does not judge
   * - every other check of the groups
     - pass (the logic, layout and timing groups ran again as folder t19d once the pending rows for
       the top's slack, clock report and flat timing had gone: 19 passed)

The project's own checks on r13 with slice run 17r: ``make top-clock-report`` passes at SS (tap
spread 0.4 ps, core insertion 566.9 ps, core skew 59.8 ps, top registers 11.6 ps and the ledger
SRAMs 16.0 ps from the slices' registers, divided insertion 538.6 ps and skew 45.9 ps) and at FF
(core skew 47.1 ps, top registers 16.9 ps, ledger SRAMs 16.8 ps). ``make own-flat-timing`` on the
sign-off folders s17a and t19a meets setup and hold in every mode and corner: setup +1.9 ps at SS
in func, hold +14.3 ps at SS and +3.9 ps at FF in func and in shift (r12: -8.7 ps at FF in func, on
paths from the top's ports into the slices). ``make own-slvt`` reads 7.4%, ``make own-hold-buffers``
4.79% (slice 4.43%, top 7.77%), ``make own-utilization`` passes (slice 53.1%, top 13.5% of the area
that the macros leave), and ``make own-scan-shift-top`` passes: 36 chains, 42,705 registers, a
1,316-bit pattern with no bit error and the 10 output valids low in every test-mode cycle.

``doc/images/top_routed.png`` was top run r13's GDS (it now shows top run r14), with slice run 17r's layout in each slice, drawn by
``make top-picture`` (``flow/top/gds_picture.py``).

``make ci`` on a clean clone of commit 4fcb769 with an empty HOME gave ``ci: 8 passed, 0 failed``, with the
floorplan check listed as open, in 18 minutes beside the top's sign-off runs, and again on commit
6348693 in 16 minutes.
