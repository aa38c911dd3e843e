Quelimane-DCC integration notes
===============================

The block ``dcc`` connects four HBM channels to the fabric through four slices, with one AXI4-Lite
register port. Your chip carries 24 instances of it, one for each group of four channels. Every
instance is the same hard macro with the same views, and no instance depends on another. These notes
give what you must arrange around one instance. Ports and registers are in the interface description,
and the derivations behind the budgets are in the specification.

Figures name the run that made them. The layout of the frozen RTL (commit b200bba) is slice run 24 and
top run r23 (release run 1.3), the flow of commits 719b6a6 and a39458e, which ``make signoff`` on
commit ff7ebc0 builds from an empty folder into ``build/dcc_slice`` and ``build/dcc`` (signoff run m2,
every figure the same). It is not
signed off: the README lists the items that it misses. Release run 1.0 (``make signoff`` on a clean
checkout of commit d75db13, slice run 18 and top run r19) is the layout of the RTL before the mends; the
figures below that name it were not read again on release run 1.3.

Placing the block
-----------------

The block is one macro of class BLOCK. The slice is hardened inside it and is listed here for the
block's owner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``dcc`` (top run r23)
     - ``dcc_slice`` (slice run 24)
   * - outline (LEF ``SIZE``)
     - 188.136 by 636.12 um (187.758 by 638.28 um in release run 1.0)
     - 168.264 by 125.28 um (167.886 by 125.82 um in release run 1.0)
   * - area
     - 119,677 um2
     - 21,080 um2
   * - signal routing
     - M1 to M7
     - M1 to M6
   * - supply pins
     - M9
     - M6
   * - LEF obstructions
     - M1 to M9 over the whole outline
     - M1 to M6 over the whole outline

The 24 instances take 2.872 mm2 (top run r23; 2.876 mm2 in release run 1.0). The LEF obstructs every metal layer over the outline, so none of
your wires may cross the block. Bring them to the pins on its west and east edges.

Place the block as it is (R0) or mirrored (MX, MY or R180). Never rotate it by 90 degrees, because its
pins are on M4 and M6, which run east-west, and its supply straps are on M9, which runs north-south.
MY and R180 put the fabric pins on the east edge. If you mirror the block, check that its M4 and M6
pins still land on your routing tracks. Inside the block the
mirrored slices needed a 0.012 um shift for this (see the specification, section Top).

Inside, slices 0 and 1 are placed R0 at x 9.936 um and y 509.184 and 374.016 um, and slices 2 and 3 MX
at y 136.920 and 1.752 um. The strip between slices 1 and 2 holds the two ledger SRAMs, the top logic
and the clock root (top run r23).

The GDS of both levels contains empty cells for the 18 SRAMs, because the kit models them
(``fakeram7_64x256``, ``fakeram7_64x28``, ``fakeram7_256x256`` and ``fakeram_256x128``) by LEF and
Liberty only. The slices' layout is in the block's GDS.

Pins
----

Every signal pin is 0.6 um deep at the die edge. M4 pins are 0.024 um wide on every third track, and
M6 pins 0.032 um wide on every second track, clear of the M6 supply straps. The west edge carries 4,652
pins (2,402 on M4, 2,250 on M6) and the east edge 4,832 (2,465 and 2,367). The north and south edges
carry none. Positions are from ``build/views/dcc/dcc.lef`` (top run r17), with y from the block's
south edge.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - Pins
     - Edge
     - Layers
     - y span (um)
   * - ``fab0_*``
     - west
     - M4, M6
     - 512.36 to 634.91
   * - ``fab1_*``
     - west
     - M4, M6
     - 376.66 to 499.15
   * - ``s_axil_*``, ``axil_aclk``, ``axil_aresetn``
     - west
     - M4, M6
     - 321.56 to 363.47
   * - ``clk``
     - west
     - M6
     - 319.12
   * - ``rst_n``
     - west
     - M6
     - 317.14
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - west
     - M4, M6
     - 275.20 to 316.67
   * - ``fab2_*``
     - west
     - M4, M6
     - 139.12 to 261.66
   * - ``fab3_*``
     - west
     - M4, M6
     - 3.32 to 125.72
   * - ``mem0_*``
     - east
     - M4, M6
     - 512.36 to 634.91
   * - ``mem1_*``
     - east
     - M4, M6
     - 376.66 to 499.15
   * - ``mem2_*``
     - east
     - M4, M6
     - 139.12 to 261.66
   * - ``mem3_*``
     - east
     - M4, M6
     - 3.32 to 125.72
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - full height, eight straps of each rail

Each port group faces the slice that serves it. The bits of slices 2 and 3 run from south to north,
the other way from those of slices 0 and 1, because those slices are mirrored.

The slice's pins (slice run 18, ``build/views/dcc_slice/dcc_slice.lef``) face the top's channels:

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 34

   * - Pins
     - Edge
     - Layers
     - Span (um)
   * - ``fab_*`` (1,117 pins)
     - west
     - M4, M6
     - y 1.74 to 124.18
   * - ``mem_*`` (1,208 pins)
     - east
     - M4, M6
     - y 1.74 to 124.18
   * - ``ldg_*``, ``drn_*``, ``ord_*``, ``cfg_init_*``, ``stat_*``, ``slice_id``, ``rst_n``,
       ``test_mode``, ``scan_*`` (206 pins)
     - south
     - M5
     - x 1.74 to 165.42
   * - ``clk``
     - inside
     - M6
     - centre at x 83.943, y 62.928
   * - ``VDD``, ``VSS``
     - top face
     - M6
     - 24 straps of each rail, 0.288 um wide, 5.4 um pitch

Clocks
------

``clk`` enters the west edge on M6 and reaches the H-tree's root at the centre of the strip. M7 trunks
run north and south to a branch buffer in each of the channels between slices 0 and 1 and between
slices 2 and 3, and each branch drives the taps of its two slices. Every tap is a slice's ``clk``
pin, on the tap line at x 94.068 um, and each slice builds its own tree below it. The table gives the
arrival from the block's ``clk`` pin at each tap, after extraction, from ``make top-clock-report`` on
top run r23 (slice run 24's views, the layout of the RTL of b200bba):

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - Tap
     - Position (um)
     - SS
     - FF
   * - ``u_slice0/clk``
     - 94.068, 571.86
     - 224.6 ps
     - 150.3 ps
   * - ``u_slice1/clk``
     - 94.068, 436.69
     - 224.2 ps
     - 149.9 ps
   * - ``u_slice2/clk``
     - 94.068, 199.53
     - 224.3 ps
     - 149.9 ps
   * - ``u_slice3/clk``
     - 94.068, 64.36
     - 224.3 ps
     - 149.9 ps

The registers' arrival, from the same report. Every figure counts from the block's ``clk`` pin; a
slice's registers count from its tap plus their own arrival from the slice's ``clk`` pin, which slice
run 24's views give as 275.1 to 332.5 ps at SS (mean 295.3 ps) and 162.5 to 207.4 ps at FF (mean
178.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 0.4 ps
     - 0.4 ps
     - 15 ps at SS
   * - slices' registers from ``clk``, earliest to latest
     - 499.3 to 557.1 ps
     - 312.4 to 357.7 ps
     -
   * - slices' registers from ``clk``, mean (taps and slice tree)
     - 519.6 ps
     - 328.5 ps
     -
   * - top registers from ``clk``, earliest to latest (mean)
     - 510.7 to 547.1 ps (525.4 ps)
     - 321.3 to 354.9 ps (336.8 ps)
     -
   * - core insertion delay, latest sink
     - 557.1 ps
     - 357.7 ps
     - 595 ps
   * - core skew, every sink
     - 57.8 ps
     - 45.3 ps
     - 100 ps
   * - top registers against the slices' (means)
     - 5.7 ps
     - 8.3 ps
     - 20 ps
   * - ledger SRAMs against the slices'
     - 17.6 ps
     - 11.8 ps
     - 20 ps
   * - divided insertion delay
     - 525.3 ps
     - 276.5 ps
     - 714 ps
   * - divided skew
     - 56.3 ps
     - 31.4 ps
     - 100 ps

The report reads the final database, after the eco stage. It judges the core insertion at the latest
sink and the core skew over every sink of the domain, each slice's registers included. Both the earliest
and the latest sink are slice registers: a slice's own registers spread over 57.4 ps at SS (275.1 to
332.5 ps after its ``clk`` pin) and 44.9 ps at FF. Release run 1.0's figures (558.1 ps and 40.5 ps at
SS) took each slice as one sink at its mean and did not judge the slices' earliest or latest
registers.

Your clock tree sees each instance's ``clk`` pin as one sink. The top's registers take the edge 510.7
to 547.1 ps after that pin at SS (321.3 to 354.9 ps at FF), and the slices' registers 519.6 ps after it
on average (328.5 ps at FF). The top registers' mean is the reference of the block's port budgets
below; the figures that ``make views`` read in release run 1.0 (534.2 ps at SS and 339.0 ps at FF in
``func``, 550.9 and 346.8 ps in ``shift``) were not read again on top run r23. Balance your tree so that
your registers on the block's ports are clocked together with the block's registers, or take the
difference into your budgets. Note that the clock tree path attributes of the block's Liberty views
end at the divider's register and at the slices' clock pins, well before the other registers (152.6
to 230.8 ps at SS, 89.2 to 156.1 ps at FF, release run 1.0). Take the insertion from the tables above.

Resets and test mode
--------------------

The core reset ``rst_n`` must be shared with the channel's memory controller and the fabric interface.
Both must drop their in-flight transfers with it, so no read return, acknowledgment or FILL from before
the reset reaches a slice after it. ``axil_aresetn`` resets the AXI4-Lite registers alone and may be
asserted at any time. Both resets are asynchronous at their pins and enter a two-register synchronizer
inside the block, so only the wire to the synchronizer is timed (at most 1000 ps for ``rst_n`` and
2000 ps for ``axil_aresetn`` in ``func``).

``test_mode`` may change only while ``rst_n`` is asserted, because the AXI4-Lite clock mux could
otherwise glitch. While the core reset is asserted, the clock divider is held and ``axil_aclk`` stops.
Your AXI4-Lite master must run from ``axil_aclk`` and start no transfer while it is stopped. The
AXI4-Lite port delays count from the ``axil_aclk`` pin.

The block is timed in two modes:

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 GHz, ``axil_clk`` at 500 MHz
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 100 MHz on every register

A capture cycle, with ``scan_en`` low and ``test_mode`` high, is not one of these modes, so its timing
was not checked.

Timing budgets
--------------

The block was closed against these port budgets. Every delay counts from the mean clock arrival at the
top's own registers, except on the AXI4-Lite ports, which count from the ``axil_aclk`` pin. The
constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Max delay
     - Min delay
     - Clock
   * - ``fab*``
     - 400 ps
     - 0
     - ``clk``
   * - ``mem*``
     - 500 ps
     - 0
     - ``clk``
   * - ``s_axil_*``
     - 900 ps
     - 0
     - ``axil_aclk``
   * - ``scan_in``, ``scan_out``
     - 50 ps in ``func``, 400 ps in ``shift``
     - 0
     - ``clk``
   * - ``rst_n``, ``axil_aresetn``
     - path delay 1000 and 2000 ps in ``func``, 5000 ps in ``shift``
     - not checked
     - none
   * - ``test_mode``, ``scan_en``
     - held by case analysis
     -
     -

An input delay of 400 ps means that your data must reach the pin within 400 ps of the edge at the
top's registers, and the block keeps the other 570 ps of the cycle, after 30 ps of uncertainty. An
output delay of 400 ps leaves your logic 400 ps from the pin to your register. The minimum delays are
0, so hold across the boundary is yours to check at FF. Time your chip with the block's Liberty views,
whose arcs hold the block's own clock tree. Use the netlist, SPEF and SDC views to time the block
alone.

Partition budgets
~~~~~~~~~~~~~~~~~

Inside the block, each slice was closed against the top's port delay plus what the top puts in the
path (see the specification, section Slice port budgets):

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - Slice ports
     - Top delay
     - Top's part
     - Slice delay
     - Slice keeps
   * - ``fab_in_*``, ``fab_out_*``
     - 400 ps
     - 150 ps
     - 550 ps
     - 420 ps
   * - ``mem_*``
     - 500 ps
     - 150 ps
     - 650 ps
     - 320 ps
   * - ``ldg_*``, ``drn_*``, ``ord_*``, ``cfg_init_*``, ``stat_*``, ``slice_id``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_*``
     - register to register
     - 600 ps
     - 600 ps
     - 370 ps

"Slice keeps" is the time between the pin and the slice's register, after 30 ps of uncertainty. On a
fabric or memory port the top's 150 ps hold its port buffer and column wire (the specification's
estimate is 45 to 60 ps at SS), 5% OCV on the clock path to the tap (10.9 ps on top run r19's
218.7 ps), and up to 35 ps between the slices' mean register arrival and the top's (0.2 ps at SS and
2.1 ps at FF on top run r19). The rest is margin. On a slice-to-top port the top's part is its
channel register's clock-to-output, a channel wire under 10 um and the arrival difference between the
strip branch and the slices' registers, about 150 ps of its 600 ps. Tap arrival cancels out there,
because the strip branch is matched to the slices' registers rather than to the taps. Every slice
input has a minimum delay of 15 ps, which the top's port buffer and wire, or its channel register,
exceed at FF. A top with a shorter path must pad it on its own side. The block's own top pads more:
its patch stage keeps at least 32 ps of hold at FF, as the top reads it with the slice's Liberty view,
at every slice input pin, since flat timing of both netlists read hold at those inputs about 25 ps worse
than that view did (23.1 against -2.3 ps behind ``mem_cmd_ready``, release run 1.3). The block's own
Liberty views are written from the top with the slices' views inside, so they may read hold at the
block's memory and fabric inputs better than flat timing in the same way; this was not measured. Keep
the minimum input delays of the interface rather than a smaller figure read from the views.

Timing results
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 22 20

   * - Level
     - Mode
     - Worst setup
     - Worst hold
     - Run
   * - ``dcc_slice``
     - ``func``
     - +0.1 ps at SS
     - +6.1 ps at FF
     - slice run 24
   * - ``dcc_slice``
     - ``shift``
     - +9,005.5 ps at SS
     - +6.1 ps at FF
     - slice run 24
   * - ``dcc``
     - ``func``
     - +42.6 ps at SS
     - +12.0 ps at FF
     - top run r23
   * - ``dcc``
     - ``shift``
     - +4,965.9 ps at SS
     - +12.0 ps at FF
     - top run r23
   * - both levels flat, 5% OCV
     - both
     - +7.7 ps at SS
     - +6.1 ps at FF
     - ``make own-flat-timing`` on slice run 24 and top run r23

Sign-off timed SS, TT and FF in each mode with extracted parasitics and 5% OCV (10% on the SRAMs).

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with its supply pins on M9. Sign-off judged the
static drop at 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - ``dcc``
     - ``dcc_slice``
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - straps 0.12 um wide, 5.4 um pitch, in the columns, channels and strip
     - straps 0.12 um wide, 2.7 um pitch
   * - M6
     - straps 0.288 um wide, 5.4 um pitch
     - straps 0.288 um wide, 5.4 um pitch, which are the slice's supply pins
   * - M7
     - landing straps 0.544 um wide in pairs every 10.8 um, and one more VDD strap 1.3 um west and
       one VSS strap 1.6 um east of the tap line
     -
   * - M8
     - straps 1.6 um wide, 4.2 um pitch
     -
   * - M9
     - straps 1.6 um wide, VDD and VSS 3.2 um apart, a pair every 25 um, which are the block's
       supply pins
     -

Sign-off fed the block from a bump array in which each rail's bumps stand 50 um apart in both
directions on its own M9 straps, VSS offset by half a pitch, and each bump feeds its strap at three
points 6 um apart under its 16 um pad. That is 48 VDD and 39 VSS bumps, 144 and 117 feed points, listed
in ``signoff/dcc.toml`` and written by ``make own-ir-bumps``. A package whose bumps stand further
apart, or reach fewer straps, gives a larger drop than these figures.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Figure
     - Run
   * - one slice, on the workload at TT, with its SRAMs at the specification's powers
     - 46.28 mW
     - slice run 24
   * - the block, each slice at 46.28 mW
     - 212.2 mW
     - top run r23
   * - 24 blocks
     - about 5.09 W
     - from top run r23

The IR-drop limit of 2% per rail is shared out between the levels, because their drops add. The top
takes 1.6% and each slice 0.4%.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Top (limit 1.6%), top run r23
     - Slice (limit 0.4%), slice run 24
     - Sum (limit 2%)
   * - VDD
     - 1.698% (11.9 mV), over the limit
     - 0.334% (2.34 mV)
     - 2.03%, over the limit
   * - VSS
     - 1.696% (11.9 mV), over the limit
     - 0.328% (2.30 mV)
     - 2.02%, over the limit

These are estimates: each slice counts with 46.28 mW, of which 19.40 mW are its SRAMs at the
specification's powers, and the top's grid was not widened for that power (release run 1.0, with the
SRAMs' Liberty figures, read 1.37% and 0.353%). The top's figures stand among the README's open items.
The sum adds each level's worst point, which need not lie at the same place, so it bounds the drop
from above. Each slice's current enters the top's grid where its M6 pins meet the top's M7 straps,
which is why the two extra M7 straps stand beside the tap line.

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

Every register of the block is on one of 36 scan chains, stitched by the flow, except the registers
of the reset synchronizers (the core's, the AXI4-Lite domain's and one in each slice, two registers
each), the four channels' reset registers and the clock divider's register. For shift, hold ``scan_en``
and ``test_mode`` high. In test mode the AXI4-Lite domain runs on ``clk`` and every output valid is
held low, so shifting sends no transfer to the fabric or the memory side.

.. list-table::
   :header-rows: 1
   :widths: 28 30 24 18

   * - Chains
     - Ports
     - Registers a chain
     - Clock
   * - slice ``s``, 8 chains
     - ``scan_in[8s+7:8s]``, ``scan_out[8s+7:8s]``
     - 1,251 on ``[8s]``, 1,252 on the others
     - ``clk`` at 100 MHz
   * - top, 4 chains
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 661, 661, 661 and 662
     - ``clk`` at 100 MHz

The chains hold 42,705 registers (10,015 in each slice and 2,645 in the top), and the longest takes
1,252 shift cycles, 12.5 us at 100 MHz. The lengths are those stitched in slice run 18 and top run
r17 (r19 keeps r17's placement and chains), and ``make own-scan-shift`` in release run 1.0 shifted a
1,316-bit pattern through every chain of the block and found each at its listed length with no bit
error.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases into ``build/views``. It
copies what the flow wrote and writes what the flow does not, and it runs none of the flow's stages.
The inputs are ``VIEWS_SLICE_FINAL`` and ``VIEWS_TOP_FINAL`` (``build/dcc_slice`` and ``build/dcc``
unless you name others). The target stops with the names of any input that is missing or older than
its level's ``final.odb``, and a level's folder is replaced only once all eleven of its views are
written and checked. On slice run 18 and top run r17 it took 4.5 to 5.5 minutes on two threads.

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - File in ``build/views``
     - Written by
     - Taken from
   * - ``dcc_slice/dcc_slice.gds``
     - KLayout's ``def2stream.py`` (``make slice-gds``)
     - ``build/dcc_slice/final.gds``, copied
   * - ``dcc_slice/dcc_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/slice/abstract.tcl``
       (``make slice-abstract``)
     - ``build/dcc_slice/dcc_slice.lef``, copied
   * - ``dcc_slice/dcc_slice_SS.lib``, ``dcc_slice_TT.lib``, ``dcc_slice_FF.lib``
     - ``write_timing_model`` in ``flow/slice/abstract.tcl``, one session a corner
       (``make slice-abstract``)
     - ``build/dcc_slice``, copied
   * - ``dcc_slice/dcc_slice.v``
     - ``write_verilog -remove_cells`` in ``flow/slice/final.tcl`` (``make slice-final``)
     - ``build/dcc_slice/dcc_slice.v``, copied
   * - ``dcc_slice/dcc_slice_SS.spef``, ``dcc_slice_TT.spef``, ``dcc_slice_FF.spef``
     - ``extract_parasitics`` and ``write_spef`` in ``flow/slice/final.tcl`` (``make slice-final``)
     - ``build/dcc_slice/dcc_slice.spef``, copied three times
   * - ``dcc_slice/dcc_slice_func.sdc``, ``dcc_slice_shift.sdc``
     - ``write_sdc`` in ``flow/views/constraints.tcl`` (``make views``)
     - ``constraints/dcc_slice_func.sdc`` and ``dcc_slice_shift.sdc`` on ``final.odb``
   * - ``dcc/dcc.gds``
     - KLayout's ``def2stream.py`` with the slice's GDS (``make top-final``)
     - ``build/dcc/final.gds``, copied
   * - ``dcc/dcc.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/top/views.tcl`` (``make top-views``)
     - ``build/dcc/views/dcc.lef``, copied
   * - ``dcc/dcc_SS.lib``, ``dcc_TT.lib``, ``dcc_FF.lib``
     - ``write_timing_model`` in ``flow/top/views.tcl``, one session a corner (``make top-views``)
     - ``build/dcc/views``, copied
   * - ``dcc/dcc.v``
     - ``write_verilog -remove_cells`` in ``scripts/own/write_netlist.tcl`` (``make views``)
     - ``build/dcc/final.odb``
   * - ``dcc/dcc_SS.spef``, ``dcc_TT.spef``, ``dcc_FF.spef``
     - ``extract_parasitics`` and ``write_spef`` in ``flow/top/finish.tcl`` (``make top-final``)
     - ``build/dcc/final.spef``, copied three times
   * - ``dcc/dcc_func.sdc``, ``dcc_shift.sdc``
     - ``write_sdc`` in ``flow/views/constraints.tcl`` (``make views``)
     - ``constraints/dcc_func.sdc`` and ``dcc_shift.sdc`` on ``final.odb``

The top's netlist is written again because the flow's ``final.v`` also holds the 758,825 fillers and
taps, which no Liberty file models. The block's netlist instantiates ``dcc_slice``, so read
``dcc_slice.v`` with it for a flat netlist, or ``dcc_slice_*.lib`` to time it by level.

The kit has one set of extraction rules (``rcx_patterns.rules``), and no corner-specific deck. The
three SPEF files of a level are therefore the same extraction, and only the Liberty views differ by
corner. Sign-off reads the one set too (t24 gives 45.58 pF of wire capacitance at SS, TT and FF).

The project's constraints take the registers' mean clock arrival from a procedure of the sign-off
installation (``at_mean_arrival``, which they read with ``source /opt/signoff/sdc.tcl``). The hand-off
SDC needs none of it. ``flow/views/constraints.tcl`` reads the project's SDC on the final database with
the extracted parasitics at SS and FF, then writes what the timer holds with ``write_sdc``. Each port
delay then names its reference as a register's clock pin (``-reference_pin``), the register nearest the
mean at both corners, so that one file serves every corner. The means were 545.7 ps at SS and 315.9 ps
at FF for the top in ``func`` (562.9 and 323.2 ps in ``shift``) and 342.0 and 202.5 ps for the slice,
the figures that t24 and s18b read. Times are in ps and capacitances in fF, the units of the kit's
Liberty. The written files carry no comments, so the reasons for their exceptions are in the project's
constraints.

``flow/views/check_sdc.tcl`` reads each SDC back in a fresh OpenSTA session with the level's netlist,
Liberty and SS parasitics. It fails on anything but an SDC command, on a name of the sign-off
installation, on any warning while linking or reading (an object that matches nothing is only a
warning), and on any command that the timer does not hold as written. On slice run 18 and top run r17
every file read back with no warning, and the timer held 7,607 of 7,607 distinct commands of each
slice file, 28,470 of the top's ``func`` file and 28,461 of its ``shift`` file. ``make views-fault``
runs the check on ``tests/cases/views/dcc_slice_func_faulty.sdc``, which sources that file and names
a port that the slice does not have, and passes only if the check fails on both.

Estimates
---------

The SRAMs are the kit's abstract views, with one typical Liberty view for every corner. These figures
rest on them and are estimates:

- the SRAMs' area, and every size and track count derived from it
- the timing of every path into or out of an SRAM at SS and FF, which the constraints derate by 10%
  where the cells take 5% (the flat hold of +2.0 ps at FF ends on the write data pins of an SRAM in
  slices 1 and 3)
- the power of both levels, and the IR drops that rest on it
- the Liberty views of both levels at SS and FF, whose arcs through the SRAMs use the typical view
- DRC and LVS of the SRAMs themselves, whose GDS cells are empty

The top's own figures also rest on the slice's LEF and Liberty views, except flat timing, which reads
both netlists with their parasitics.

RTL freeze
----------

The RTL is frozen at commit b200bba. A change to ``rtl/`` after the freeze is made only for a fault that a test
or a sign-off run finds, and the README names it with its commit. The layouts of release 1.0 (slice
run 18, top run r19) are of the RTL of c4e2c64. The layout of b200bba is slice run 24 and top run r23
(release run 1.3), which is not signed off (see the README's open items).
