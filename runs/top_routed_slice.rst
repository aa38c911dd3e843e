Top on the routed slice's views
===============================

Top runs r6 to r8 are the top flow on the views of slice run 14n (routed with no violation, without
the eco stage; see the slice's record). The slice's views give the registers' mean clock arrival
from the clock pin as 284.7 ps at SS and 170.3 ps at FF, which the top's make now reads from the
views' folder. The die follows the taller slice: 187.758 by 638.280 um against 185.274 by 579.960
um, with every channel under 10 um (9.836 to 9.924 um). ``make own-ir-bumps`` on its floorplan
wrote the new bump list for ``signoff/dcc.toml``: 48 VDD and 39 VSS bumps, 144 and 117 feed points.

Run r6: hold at the slices' pins in the repair stage
----------------------------------------------------

Run r6 (commit 579ef48) timed the slices' data pins for hold in the repair stage, as the flow did
by default once a routed slice's views existed. The H-tree stage had balanced the top's registers
to the slices' at SS (504.0 against 503.7 ps), but at FF, before the route stage's trim, the top's
registers arrived about 70 ps before the slices'. The repair session's worst FF path into a slice
pin:

.. code-block:: text

   Startpoint: mem0_rd_data[535] (input port clocked by clk)
   Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
   255.8325  255.8325   clock network delay (propagated)      # the top registers' mean
     0.0000  255.8325 v input external delay
   ...       275.4727   data arrival time
   156.3025  156.3025   clock network delay (propagated)      # u_slice0/clk
   129.5571  295.8596   library hold time                     # the view's arc
             -20.3869   slack (VIOLATED)

Hold repair found 5,667 endpoints and stopped at 7,454 buffers (``[ERROR RSZ-0060] Max buffer count
reached``). The repair stage now leaves those pins untimed for hold unless ``TOP_SLICE_PIN_HOLD=1``
(commit c94ae9e), and sign-off's slack judges them.

Run r7: routed, and its sign-off
--------------------------------

Run r7 is r6's H-tree database with the repair of that commit. Repair: setup -132.6 to -4.1 ps and
hold -271.3 to +4.9 ps at SS; -156.0 ps of hold stayed at FF inside the two-corner session. The
extracted route before and after the route stage's Vt-swap trim:

.. code-block:: text

   route: extracted: slow taps at 206.4 206.5 206.4 206.4 ps, spread 0.1 ps
   route: extracted: slow setup worst slack -34.6 ps
   route: extracted: slow hold worst slack -72.5 ps
   route: after the clock trim: slow setup worst slack -18.5 ps
   route: after the clock trim: slow hold worst slack -25.8 ps
   trim: channel3, 135 clock pins, slow +54.1 ps, fast +43.8 ps from the target after 6 swaps (was +87.8, +54.2)
   route: 1 router violations left

``make top-clock-report`` on the routed top passes at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 0.1 ps
     - judged at SS
     - 15 ps
   * - core insertion
     - 547.8 ps
     - 353.8 ps
     - 595 ps
   * - core skew
     - 68.2 ps
     - 76.8 ps
     - 100 ps
   * - top registers against the slices'
     - 12.3 ps
     - 5.2 ps
     - 20 ps
   * - ledger SRAM clocks against the slices'
     - 6.0 ps
     - 19.5 ps
     - 20 ps
   * - divided insertion, skew
     - 506.6 ps, 43.3 ps
     - 255.4 ps, 25.9 ps
     - 714 ps, 100 ps

``signoff run signoff/dcc.toml --only logic,layout,timing`` (six threads) and ``--only gatesim``
(three) on run r7 with run 14n's views: size, equiv, structure, rtl, crossings, placement, grid,
macros, parasitics, corners, electrical, power (16.08 mW for the top's own cells), ir, clocks,
exceptions, constrained, sdc and gatesim (24 of 24) pass; electrical, power, ir and clocks failed
only on their old pending rows, now dropped. Setup is met at every corner (+24.8 ps worst). Hold misses at every
corner, from slice 3's ``ldg_req_addr`` pins to the channel 3 registers, whose branch the trim left
54 ps late at SS:

.. code-block:: text

   fail hold/func/SS: -0.014746 ns, u_slice3/ldg_req_addr[28] to g_channel[3].u_channel/request_addr[28]$_DFF_P_/D; 34 of 10704 endpoints
   fail hold/func/TT: -0.029439 ns, the same path; 68 endpoints
   fail hold/func/FF: -0.038655 ns, u_slice3/ldg_req_addr[35] to g_channel[3].u_channel/request_addr[35]$_DFF_P_/D; 100 endpoints

The routing check failed on 12,963 M2 minimum-area markers and a few spacing markers, and lvs found
seven M2 wires of the database missing from the GDS. The route stage wrote ``routed.odb`` again
after extracting for the trim, and extraction drops the router's patches. The route stage now keeps
a copy written before extraction, and the final stage takes the trim's swaps onto it.

Run r8: the router's patches kept
---------------------------------

Run r8 (commit c2ac8c4) reran r7's route stage from its repaired database; the route and the
trim came out as in r7 (42 threshold swaps, one router marker), and the final stage took the swaps
onto the copy written before extraction. Its clock report and sign-off timing equal r7's. Its
sign-off (``--only logic,layout,timing`` on six threads, ``--only decks`` on three):

- routing: one marker, ``rules/Short/M6``, between ``net10270`` and slice 2's obstruction at
  10.014, 174.392 um, the marker that the top's detailed route left; the 12,963 minimum-area
  markers are gone.
- lvs: pass. ir: pass. electrical, power, clocks and the rest of the logic and timing groups: pass.
- slack: hold as r7.
- drc: started with the decks group at 08:24 UTC and had read 12 of its 244 windows at 08:34; it had not ended when this record was written, and its verdict is not recorded here.

Flat timing (``scripts/own/flat_timing.tcl``, 5% OCV, both routed levels, on r7's final netlist and
SPEF, which r8 repeats but for the patches):

.. code-block:: text

   flat timing: func SS setup WNS -80.8 ps, TNS -10759.6 ps, 1016 violating endpoints
   flat timing: func SS hold WNS -26.0 ps, TNS -741.2 ps, 62 violating endpoints
   flat timing: func FF setup WNS 224.1 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: func FF hold WNS -43.4 ps, TNS -4464.3 ps, 458 violating endpoints
   flat timing: shift SS hold WNS 23.0 ps, TNS 0.0 ps, 0 violating endpoints
   flat timing: shift FF hold WNS -13.1 ps, TNS -83.0 ps, 11 violating endpoints

The setup misses are the slice's own (no eco stage). The hold misses end at channel 3's registers,
fed from slice 3's ``ldg_req`` and ``ldg_rsp`` pins. ``make own-flat-timing`` itself stops on the
top, because the top's sign-off folder holds no SPEF; the run above gave the top's
``final.spef`` for both corners.

What stays open
---------------

- Hold at channel 3: the trim left that channel's branch 54 ps late at SS after six swaps, and the
  repair stage leaves the slices' pins untimed for hold. A hold repair after the trim, on the
  extracted route, has not been written.
- The M6 short beside slice 2's west edge.
- The slice is not signed off, so ``levels`` fails at the top.
