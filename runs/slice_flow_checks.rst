Slice placement checks
======================

The slice's placement step (``make slice-place``) now stops with a non-zero exit when the placed
database breaks one of these rules:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - How it is checked
   * - every constraint matches an object
     - the SDC is read with its messages captured, and any ``STA`` warning (such as STA-0366, a port
       not found) is an error
   * - every endpoint is constrained
     - ``check_setup -unconstrained_endpoints`` (with loops, missing and multiple clocks) must print
       no warning, once with the test controls free as the flow times them and once held as in
       ``func``
   * - the SRAMs are placed legally
     - each SRAM is fixed, inside the core, clear of the other SRAMs and of every standard cell, with
       its M4 pins on the M4 tracks
   * - the standard cells are placed legally
     - ``check_placement``
   * - every supply is connected
     - every power and ground pin is on ``VDD`` or ``VSS``, and ``check_power_grid`` finds both grids
       connected

A failing database is written as ``placed_rejected.odb`` next to the build, so that you can open it,
and ``placed.odb`` is not written.

First run
---------

The first run on the new floorplan (snapshot of the 56,805-cell RTL) failed three of the rules, each
on a real fault:

.. code-block:: text

   place: FAIL u_write_tracker.u_data_high.u_macro lies outside the core
   place: FAIL u_write_tracker.u_data_low.u_macro lies outside the core
   place: FAIL 18892 supply pins are not connected
   place: FAIL test controls free: Warning: There are 10837 unconstrained endpoints.
   Error: place.tcl, 151 place: 4 checks failed, database kept as placed_rejected.odb

``place_macro`` snaps an SRAM so that its M4 pins sit on the nearest track. The SRAMs were asked to
sit flush with the core's top, and the snap moved them 36 nm up, past it. The floorplan now rounds the
SRAMs' height down to the M4 pitch, so they sit 12 nm below the core's top with their pins on the
tracks.

The buffers that timing-driven global placement and ``repair_design`` insert had no supply
connection (``place10817/VDD`` and 9,445 more cells). The step now runs ``global_connect`` after
legalization.

The flow frees ``scan_en`` and ``test_mode`` from case analysis so that their fanout is repaired,
but the SDC gave them no input delay, which left the scan-enable pin of all 10,826 scan registers and
of the 11 clock gates unconstrained. Both SDCs now give the test controls the slice-to-top budget of
700 ps. Timed from 700 ps in one functional cycle, the scan-enable tree then set the worst slack
(-2,071 ps), so the flow gives paths from the test controls ten cycles, which is the shift mode's
period. Sign-off holds them by case analysis in ``func`` and times them at 100 MHz in ``shift``.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs in the core
     - Unconnected supply pins
     - Unconstrained endpoints
     - WNS (ps)
     - Verdict
   * - first
     - 2 of 4 outside
     - 18,892
     - 10,837
     - -611
     - failed
   * - test controls at 700 ps, one cycle
     - 4 of 4
     - 0
     - 0
     - -2,071
     - passed, slack dominated by the scan-enable tree
   * - test controls over ten cycles
     - 4 of 4
     - 0
     - 0
     - -623
     - passed

The rule on unmatched constraints has not been seen to fail in a flow run, because the SDC has no
unmatched name. On a two-cell test design, an SDC with ``set_input_delay`` on a port pattern that
matches nothing stopped the read as intended:

.. code-block:: text

   [WARNING STA-0366] port 'fab_in_data*' not found.
   Error: test.tcl, 8 sdc: bad.sdc gave 1 warnings, shown above
