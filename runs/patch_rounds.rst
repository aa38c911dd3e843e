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
