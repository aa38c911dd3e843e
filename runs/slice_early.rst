Slice early sign-off and abstract
=================================

The early sign-off run judges the slice's constraints in both modes and every corner, and its taps,
on the placed database:

.. code-block:: text

   signoff run signoff/dcc_slice.toml --early build/dcc_slice/placed.odb

It was run on the placed database of floorplan run 2 (56,805-cell RTL snapshot), after the port
budgets of both SDCs were set to the specification's slice port budgets (425 ps fabric, 525 ps memory
side, 700 ps slice-to-top, test and scan) and the test controls got an input delay:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 17 s
   PASS  exceptions   3 of 3 items passed, 153 s
   PASS  constrained  19 of 19 items passed, 154 s
   PASS  sdc          20 of 20 items passed, 158 s
   figures: timed_endpoints=46876 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL dcc_slice (not signed off): 5 passed; not run: design, bench, ...

It showed no constraint or configuration fault, so nothing was changed on its account. The earlier
budgets (470, 570 and 500 ps) were replaced because the specification derives 425, 525 and 700 ps.
The four exceptions are the case analysis on ``scan_en`` and ``test_mode`` in each mode.

Abstract
--------

``make slice-abstract`` writes the views that the top places and times the slices with:

.. list-table::
   :header-rows: 1

   * - View
     - How it is written
   * - ``dcc_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` from the placed database, M1 to M6 obstructed,
       supply pins on the M6 straps
   * - ``dcc_slice_SS.lib``, ``dcc_slice_TT.lib``, ``dcc_slice_FF.lib``
     - ``write_timing_model``, one openroad session for each corner with only that corner's libraries
       loaded, from a copy of the functional SDC without ``set_driving_cell``

The views come from a placed database before clock tree synthesis, so the clock is ideal (no latency)
and the arcs rest on placement parasitics. Every figure from them is an estimate until the views are
written from the routed slice.
