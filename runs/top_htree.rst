Top H-tree
==========

``flow/top/htree.tcl`` builds the core clock's H-tree on the placed top (``make top-htree``). The
root buffer (BUFx24) stands at the strip's centre, a branch buffer (BUFx16f) in the channel between
slices 0 and 1 and another between slices 2 and 3, each midway between its two taps, so that every
slice's clock pin lies on one vertical M7 line at the same length from the root. The root also drives
the strip branch (BUFx12f), whose tree the tree builder makes alone. Delay buffers go ahead of the
strip branch until the top's registers arrive with the slices' registers, that is the tap plus the
400 ps that the slice views count for the slice's own tree. All figures are at SS with placement
parasitics (H-tree nets as M7 wires) and the provisional slice views, so they are estimates.

.. code-block:: text

   htree: root at 269.96 um, branches at 431.09 and 108.84 um, taps 486.29 375.89 164.04 53.64 um
   htree: top registers at 406.2 ps, slices' registers at 596.7 ps
   htree: top registers at 602.1 ps, slices' registers at 596.7 ps
   htree: 6 delay buffers ahead of the strip branch
   htree: divider clocked from net10131, AXI4-Lite registers at 688.6 ps, core registers at 631.1 ps
   htree: tap u_slice0 arrives at 195.9 ps
   htree: tap u_slice3 arrives at 195.8 ps
   htree: tap arrival spread 0.1 ps

Two faults were found and fixed on the way. The tree builder's leaf buffers landed in the channel
fences and legalization stopped (``DPL-0036``, 250 buffers), so the same steps as in placement move
them off the slices and into the fence they stand in. The tree builder also skipped the AXI4-Lite
clock (``CTS-0105 Net "net4704" already has clock buffer output4704``) because the mux output drives
the port buffer of ``axil_aclk``. That buffer is now taken off the net while the tree is built and put
back ahead of it.

With the divider clocked from the end of the strip branch, the AXI4-Lite registers arrived at about
1,200 ps against 600 ps for the core, and crossings between the two domains missed setup by 284 ps
and hold by 450 ps. The divider now takes its clock from the node of the strip branch that brings the
AXI4-Lite registers nearest the core registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - tap arrival spread
     - 15 ps
     - 0.1 ps
   * - port to tap
     - about 140 ps
     - 196 ps
   * - top registers against the slices' registers
     - 20 ps
     - 35 ps (602 ps before the delay buffers were legalized)
   * - AXI4-Lite registers against the core registers
     - 20 ps
     - 56 ps
   * - setup WNS, TNS
     - 0
     - -79 ps, -358,572 ps
   * - hold WNS
     - 0
     - -79 ps

Open items
----------

The setup misses are the fabric and memory-side inputs into the slices, every bit by 80 to 110 ps.
Port delays count from the mean arrival of the top's own registers, which is 35 ps after the slices'
registers, and the port buffer, the column wire and 5% of derate on the tap path take more than the
65 ps that the slice's input budget of 470 ps leaves to the top. The hold misses are the core
registers into the AXI4-Lite registers (``u_registers.ar_word``), which are clocked 56 ps late. The
delay of the strip branch is not measured again after legalization, the divider's node is chosen
from six delay buffers only, and no hold repair or routing was run. The tap spread comes from
placement parasitics, not from a routed H-tree.
