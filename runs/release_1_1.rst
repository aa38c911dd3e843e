Release run 1.1
===============

Release run 1.1 is the layout of the RTL frozen at commit b200bba, which mends four faults that tests at
the block's and the slice's ports found in the RTL of release 1.0, and the sign-off of that layout with
three checks made as strict as the requirements ask. It is one new layout of both levels (slice run 21
and top run r20), built by ``make signoff`` from an empty build folder and judged by ``make release``.

The faults and their tests
--------------------------

Each fault has a testbench case that fails on the RTL of release 1.0 (commit e73fb31) and passes on the
mended RTL. The slice's cases are in the slice-level bench ``tb/dcc_slice_tb.sv``, which sign-off runs
as an extra bench of the slice (under coverage and mutants). The block's cases are phases of existing
runs of ``tb/dcc_tb.sv``. The failing runs were built with the sign-off command's own Verilator line,
pointed at the ``rtl/`` of e73fb31, and run with ``+verilator+seed+1`` (and, where named,
``+verilator+rand+reset+1`` for an all-ones start).

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - On the RTL of e73fb31
     - Mend (b200bba)
   * - 1, a second initialization start changes the running range
     - slice: ``+test=init_extend``, ``+test=init_shorten``, ``+test=init_cut``; block:
       ``+test=before_init``, phase "second start while the sequencer runs"
     - ``initialization write of index 1400 outside 1000 to 1399`` (474.5 ns); ``stat_init_done rose
       after 300 of the 600 initialization writes of 2000 to 2599``; block: slice 0 wrote 301 of the
       600 indices, slice 2 wrote 1,712 and never reported done
     - the slice loads the range only at a start that its sequencer takes, and the channel only for the
       first start that reaches an awake slice
   * - 2, a short core reset or one taken with the clock stopped leaves the ports active
     - slice: ``+test=reset_short``, ``+test=reset_long``; block: ``+test=reset_core``, phases
       "power-up with the clock stopped" and "short core reset", and the port check in every run
     - ``high before the ports open (rst_n low from cycle 120 to 120): mem_cmd_valid mem_rd_ready
       mem_ack_ready``; ``high with rst_n low since cycle 267``; block: a WRITE_THROUGH for a dropped
       WRITE after a one-cycle pulse, a READ presented after the pulse taken and never answered, and
       ``slice 0 ready high during the core reset (fab_in 1 mem_rd 1 mem_ack 1)`` at the first edge
       after a reset taken with the clock stopped (cycle 54)
     - the slice's reset enters a synchronizer that clears at once, every port ready and valid is held
       low from it, and the channel's reset register clears with the core synchronizer
   * - 3, the acknowledgment count wraps and a fence completes early
     - slice: ``+test=ack_count``
     - ``ord_fence_done while 253 writes transferred before the fence ... are unacknowledged`` (321
       unacknowledged at the fence)
     - every write waits while 128 of the current epoch are unacknowledged; at most 129 were seen
   * - 4, the ledger-latency assertion fires on an answer that a reset drops
     - slice: ``+test=ledger_reset``
     - ``dcc_ledger_check.sv:39: Assertion failed ... ledger answer later than 8 cycles after its
       request`` (234 ns)
     - the check is cleared by the slice's synchronizer, which clears as ``rst_n`` falls

On the RTL of e73fb31 the ledger run also shows fault 2 at the same edge, so fault 4 is not shown on
its own. Every run of both benches passes on the mended RTL from zero, all-ones and random starts.

What the benches leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The block's ordinary power-up is judged from its second edge. A register whose asynchronous clear
  input starts low in simulation sees no falling edge and clears only at the first clock edge, although
  the level clears it in silicon. The first edge is judged after a second reset taken with the clock
  stopped, once every reset register has left reset.
- From a random start, the register block's command request clears only at the first ``axil_aclk``
  edge, the edge at which the drain engine leaves reset. Whether the drain engine can see a random
  request then was not checked.
- The slice bench reports, and does not fail on, unacknowledged writes that share a command ID, which
  the specification allows (at most 7 on one ID were seen).
- A pulse of ``rst_n`` that covers no rising edge was not run.
- Mutant survivors: at the slice, #14 (an index SRAM enable stuck at 1) and #108 (an uncorrectable
  tag read's state bit) change no output in any run, which a trace of every output bit in every cycle
  showed; at the top, #100 (the reset value of a tracker entry's host operation) changes ``fab_out_op``
  only while ``fab_out_valid`` is low, which the interface leaves free.
- To catch the top's mutant #8, ``+test=reset_core`` switches ``test_mode`` eight times during a core
  reset with the core clock stopped, so that ``axil_aclk`` runs while the core stands still. The
  specification allows this, though a system would rarely do it.
