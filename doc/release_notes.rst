Release notes
=============

After release 1.0
-----------------

The RTL is frozen at commit b200bba, which mends four faults of release 1.0's RTL at the block's and the
slice's ports: a second initialization start changed the running range, a short core reset or one taken
with the clock stopped left the slices' ports active, a fence could complete with writes of its epoch
unacknowledged once 256 were outstanding, and the slice's ledger-latency assertion fired on an answer
that a reset drops. The interface describes the mended behaviour.

Release run 1.3 built a new layout of that RTL (slice run 24, top run r23) with ``make signoff`` on
commit 719b6a6 and, from the top's patch stage, the same commands on commit a39458e, after the slice's
clock tree and closure stages and the top's patch stage were mended, and judged it with the commands of
``make release``. ``make signoff`` and ``make release`` on commit ff7ebc0 in an empty build folder
(signoff run m2) built the same layout from synthesis and gave the verdicts below again. It is not a
release: the slice fails only its die-area goal, and the top its IR limit (1.698% against 1.6%,
estimate), the slice's open goal and its own die-area goal.

.. code-block:: text

   SIGNOFF OPEN dcc_slice (not signed off): 27 passed; open: goals
   SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals (--release)
   SIGNOFF OPEN dcc (not signed off): 26 passed; open: ir, levels, goals
   SIGNOFF FAIL dcc (not signed off): 27 passed; failed: ir, levels, goals (--release)

The slice meets setup (+0.1 ps at SS), hold (+6.1 ps at FF), port skew (37.1 ps), clock slew (46.3 ps
at TT) and slew (314.4 ps at most), the block's clock meets core insertion (557.1 ps at SS) and core
skew (57.8 ps at SS, 45.3 ps at FF), and flat timing of both levels meets setup (+7.7 ps at SS) and
hold (+6.1 ps at FF in both modes). Release run 1.1 (slice run 22, top run r21) had missed each of
these, and release run 1.2 (slice run 23, top run r22) flat hold at FF (-2.3 ps on four endpoints);
their records keep those figures.

So release 1.0 remains the last release, with the faults above.

Release 1.0
-----------

Release 1.0 is commit d75db13 (tag ``v1.0``), as built by ``make signoff`` on a clean checkout with an empty build
folder and judged by ``make release`` (release run 1.0, recorded in the runs folder as ``release_1_0``).
The RTL is frozen at commit c4e2c64. The commits after d75db13 change documents and records, and the
patch stage's reroute of the route stage's marker nets, which acts only on a route that ends with
markers (none at the outline that make builds).

**The release runs fail, so release 1.0 is not signed off.** Each level fails on one item, which stands
in ``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL dcc_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dcc (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

What is met
~~~~~~~~~~~

Every check of the sign-off command but the die-area goals (and, at the top, the levels check, which
follows the slice's verdict) passes at both levels on the release run, and so does every own check. The
figures, at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup and 10 ps hold uncertainty unless named:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release run 1.0
   * - slice timing
     - no violation
     - setup +4.6 ps, hold +3.4 ps at FF (estimate)
   * - top timing, func and shift
     - no violation
     - setup +14.6 ps, hold +12.0 ps at FF (estimate)
   * - flat timing across both levels
     - no violation
     - setup +8.3 ps at SS, hold +1.5 ps at FF (estimate)
   * - tap arrival spread at SS
     - at most 15 ps
     - 0.3 ps
   * - insertion delay at SS
     - 595 ps core, 714 ps divided
     - 558.1 ps and 520.8 ps, with each slice at its mean register arrival, so the slices' latest
       registers were not judged (estimate; After release 1.0 gives the layout of b200bba judged over
       every sink)
   * - skew per domain
     - 100 ps
     - 40.5 ps core, 51.0 ps divided at SS, with each slice as one sink at its mean, so the spread of
       the slices' own trees was not judged (estimate)
   * - top registers and ledger SRAMs against the slices' registers
     - within 20 ps
     - 0.2 and 2.1 ps; 2.3 and 2.0 ps at SS and FF (estimate)
   * - hold buffers
     - under 10% of cell area
     - 4.73% (slice 4.43%, top 7.23%)
   * - SLVT share
     - at most 35% of cells
     - 7.5% (slice 8.6%, top 0.8%)
   * - static IR drop
     - 0.4% slice, 1.6% top
     - 0.363% slice; 1.368% top (estimate)
   * - power on the workload
     - -
     - 37.27 mW a slice, 165.6 mW the block (estimate)
   * - routing and drc
     - no violation
     - 0 at both levels; drc on the drawn windows only (45 of 221, 244 of 1,216)

A figure marked estimate rests on the fakeram SRAM abstracts and their typical-only Liberty.

What stays open
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slice die area
     - 21,123 um2 (167.886 by 125.820 um) against 18,470 um2
     - The slice is built at 46% starting utilization and 1.35:1. At the specification's 53%, slice runs
       19 and 20 (147.906 by 124.200 um, 18,370 um2) routed globally with no overflow, and the detailed
       route stopped at 4 markers (run 19) and 2 (run 20: M3 shorts at the power grid's via-stack pads
       beside the read tracker's packed slot clock gates). After slice run 20's patch stage, setup was
       28.3 ps and hold 26.8 ps short. No third attempt is made.
   * - block die area
     - 119,842 um2 (187.758 by 638.280 um) against 107,500 um2
     - The die holds four slices of the 46% outline. With the 53% slice, the top floorplan gives 106,002
       um2.
   * - floorplan check
     - 46% at 1.35:1 against 53% at 3:2
     - the same outline; CI lists the check as open
   * - drc coverage
     - 45 of 221 slice windows, 244 of 1,216 top windows
     - The command checks only the windows that it draws.

Hand-off
~~~~~~~~

``make views`` writes both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and
SDC for each mode into ``build/views``. The integration notes list each file, the clock taps and their
arrival, the partition budgets, power, reset, test mode and the scan chains.
