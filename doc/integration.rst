Quelimane-DCC integration notes
===============================

The block ``dcc`` connects four HBM channels to the fabric through four slices, with one AXI4-Lite
register port. These notes give what you must arrange around it. Ports and registers are in the
interface description.

Resets and clocks
-----------------

The core reset ``rst_n`` must be shared with the channel's memory controller and the fabric interface.
Both must drop their in-flight transfers with it, so no read return, acknowledgment or FILL from before
the reset reaches a slice after it. ``axil_aresetn`` resets the AXI4-Lite registers alone and may be
asserted at any time.

``test_mode`` may change only while ``rst_n`` is asserted, because the AXI4-Lite clock mux could
otherwise glitch. While the core reset is asserted, the clock divider is held and ``axil_aclk`` stops.
Your AXI4-Lite master must run from ``axil_aclk`` and start no transfer while it is stopped. The
AXI4-Lite port delays count from the ``axil_aclk`` pin.

Before a core reset
-------------------

A core reset discards every line's write-back state. Lines of write-back regions that are newer in HBM
than in host memory are then lost. To keep that data, write FLUSH_ALL to REGION_CMD and wait until
STATUS ``[4]`` (drain busy) is low before you assert ``rst_n``.

After a core reset
------------------

1. Wait until STATUS ``[5]`` (ledger ready) is high. Region commands return SLVERR before it.
2. For each slice, write INIT_FIRST and INIT_LAST, then write 1 to INIT_CONTROL.
3. Wait until STATUS ``[3:0]`` shows every slice done.
4. Enable the write-back regions with REGION_ADDR and REGION_CMD.

Traffic may run during steps 1 to 3. Until its initialization is done, a slice fetches every read from
the host and writes every write through, and caches nothing.

The initialization range
------------------------

Once its sequencer is done, a slice trusts the tag word of every index, inside the range or not. The
range must therefore cover every index that the fabric can send to that slice. For a full channel this is
0 to 33,554,431, which takes about 34 ms at one write a cycle. The sequencer runs once after each core
reset, so a second start is ignored until the next core reset.

Fabric rules
------------

The fabric must keep at most 64 reads outstanding per slice, counted from a READ's acceptance until its
READ_DATA or ERROR transfer. With this rule no read waits for a read-tracker slot, so a FILL behind a
read on ``fab_in`` is never blocked. The fabric must also take ``fab_out`` eventually, return each FILL
with its FETCH's ID and address, and let the host act on ``fab_out`` transfers for one line in the order
they leave.

Scan
----

Every register is on a scan chain. Chains are stitched by the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Ports
     - Clock
   * - slice ``s``, 8 chains
     - ``scan_in[8s+7:8s]``, ``scan_out[8s+7:8s]``
     - ``clk`` at 100 MHz
   * - top, 4 chains
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``clk`` at 100 MHz

For shift, hold ``scan_en`` and ``test_mode`` high. In test mode the AXI4-Lite domain runs on ``clk``
and every output valid is held low, so shifting sends no transfer to the fabric or the memory side.

Power grid
----------

The top's supply pins are its M9 straps (1.6 um wide, VDD and VSS 3.2 um apart, a pair every 25 um),
which cross M8 straps every 4.2 um. Sign-off judges the static drop with each rail's bumps 50 um
apart on those straps, VSS offset by half a pitch, each bump feeding its strap at three points under
its 16 um pad; the feed points are listed in ``signoff/dcc.toml`` and written by ``make
own-ir-bumps``. A package whose bumps stand further apart, or reach fewer straps, gives a larger
drop than the 1.37% (VDD) of top run r17's sign-off. The slices' supply pins are M6 straps, which
the top joins from M7; beside each slice's tap line stand one extra VDD and one extra VSS strap.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels, ``dcc_slice`` and ``dcc``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - final layout
   * - LEF
     - abstract with pins and obstructions
   * - Liberty
     - timing model at SS, TT and FF, each written in a session of its own
   * - netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of each mode (``func`` and ``shift``)

The SRAMs are the kit's abstract views, so figures that rest on them (area, power, IR drop and SRAM
timing) are estimates.

RTL freeze
----------

The RTL is frozen at commit c4e2c64 (``rtl/`` has not changed since). The misses that remain are
physical: the slice's starting utilization and aspect, its size and its placed timing, and none of
the runs that show them has called for a change of logic. A change to ``rtl/`` after the freeze is made only for a
fault that a test or a sign-off run finds, and the README names it with its commit.
