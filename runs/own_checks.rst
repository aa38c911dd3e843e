Own checks
==========

These checks cover what sign-off does not measure: a four-state reset simulation, a scan shift
simulation through every chain, the SLVT share, the hold-buffer area, the utilization, the bump feed
points for the top's static IR, and flat timing across both levels. Each is a make target in
``flow/own.mk`` and prints its progress and its figure as it runs. A check fails when its figure is over
the limit, and also when a tool, an input file or a report section is missing. ``make own-checks`` runs
them all and lists the ones that failed, and ``make own-faults`` shows each one failing on a faulty
input.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Reads
     - Passes when
   * - ``own-reset-sim``
     - each level's synthesized netlist (the top with the slice netlist in its four places)
     - no control output is X or Z in 600 cycles (700 at the top) after reset, nor in 64 cycles of test
       mode
   * - ``own-scan-shift``
     - each level's stitched database, written out as Verilog
     - every scan register is on a chain, the chains of a partition differ by at most one register, a
       random pattern comes out of every chain unchanged, and every output valid stays low in test mode
   * - ``own-slvt``
     - the top's database and the slice's, counted four times
     - at most 35% of the logic cells are SLVT
   * - ``own-hold-buffers``
     - as above
     - the cells that hold repair inserted (``hold*``) take under 10% of the standard-cell area
   * - ``own-utilization``
     - each level's database
     - the slice's cells, taps and macros take at most 60% of its core before the clock tree and 70%
       after it, and the top's cells and taps as much of the core that its slices and SRAMs leave free
   * - ``own-ir-bumps``
     - the top's database
     - every bump stands over a strap of its own rail and each rail's bumps are at most 50 um apart;
       writes the ``[power]`` block of sources to ``build/own/ir_bumps.toml``
   * - ``own-flat-timing``
     - each level's ``layout/final.v`` and ``parasitics/CORNER.spef`` from its sign-off run
     - setup and hold slack are not negative at SS and FF in both modes, with 5% OCV, every cell links
       to a Liberty view or the slice netlist, and every loaded driver has parasitics

Each check reads the routed database of a level once it exists and the placed one until then. You can
point any check elsewhere, for example ``make own-slvt OWN_SLICE_DB=... OWN_TOP_DB=...``, and
``OWN_BUILD`` moves its outputs. ``make own-flat-timing-placed`` runs the flat timing on the placed
databases with parasitics estimated from placement, until both levels are routed.

Reset and scan simulations
--------------------------

Both simulations run in Icarus Verilog on the gate-level netlist. ``scripts/own/cell_models.py`` writes a
model of every ASAP7 cell that the netlist uses from the function, flip-flop, latch and clock-gate
groups of the slow-corner Liberty, into the build folder. The SRAM models in
``verify/models/sram_models.v`` make the read word unknown whenever the enable, the write bit or the
address is unknown, so that no unknown hides behind a memory. Before a netlist is simulated, the same
script fails it if a cell output is wired to an input port. Icarus takes such a port's value from the
bench and hides the clash, so a simulation alone would pass it.

The reset bench leaves every input and register unknown for four cycles, holds reset for 24 cycles with
every valid low and every ready high, and then releases it. Data, addresses and identifiers stay
unknown throughout, because no control output may depend on them while their valid is low. At the top
both resets are released together.

The scan bench holds reset and enters shift mode (``scan_en`` and ``test_mode`` high, ``clk`` at
100 MHz). It flushes the chains with zeros, pushes one marker bit to time each chain, and then shifts a
random pattern of the longest chain's length plus 64 bits through every chain. The SDFH register has
only QN, so a chain of odd length inverts, and the bench checks that each chain's inversion matches its
length. When the flow has written ``scan_chains.txt`` beside a database, each measured length must also
equal the length listed there.

Results
-------

The runs below use the frozen slice RTL (WT_DEPTH 27), synthesized and placed by the slice flow, and the
top as synthesized and placed at that time. The top's RTL is unchanged since its synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Input
     - Result
   * - reset, slice
     - slice netlist of the frozen RTL
     - pass, 19 control outputs known in all 664 cycles
   * - reset, top
     - top netlist (00:48) with that slice netlist in its four places
     - pass, 28 control outputs known in all 764 cycles
   * - scan shift, slice
     - placed slice of the frozen RTL
     - pass, 8 chains of 1,174 and 1,175 registers, all 9,393 scan registers on them and each as long
       as the flow's ``scan_chains.txt`` lists, 0 bit errors in a 1,239-bit pattern, 5 output valids low
   * - scan shift, slice after repair
     - the slice after its clock tree and 5,685 hold buffers
     - pass, the same chains and lengths, 0 bit errors, 5 output valids low
   * - scan shift, top
     - placed top (02:02) with that placed slice
     - **fail** before simulation: ``scan_in32_buffer/Y drives input port scan_in[32]``, and the same
       for ports 33 to 35
   * - SLVT share
     - placed top (02:02) and placed slice
     - pass, 12,776 of 168,558 cells (7.6%); slice 8.9%, top 0%
   * - hold buffers
     - as above
     - pass, 0 of 27,656 um2; neither database has been through hold repair
   * - hold buffers, after repair
     - the slice after its clock tree and hold repair, and the top after its repair
     - pass, 2,562.3 of 32,467.2 um2 (7.89%); slice 5,685 buffers (8.10% of its cells), top 3,319
       (6.35%)
   * - SLVT share, after repair
     - as above
     - pass, 14,688 of 203,500 cells (7.2%); slice 7.5%, top 5.8%
   * - utilization
     - placed top (02:02) and placed slice
     - pass, slice 54.9% of its core, top 12.9% of the 27,229 um2 that its macros leave free
   * - utilization, after repair
     - as above
     - pass, slice 61.0% of its core (limit 70% with the tree), top 15.0% of its free core; the slice's
       tree and 5,685 hold buffers added 1,054 um2 of cells
   * - IR bumps
     - placed top (01:38), die 180.846 by 569.160 um
     - 44 VDD and 36 VSS bumps of 16 um at 50 um a rail, 132 and 108 feed points on the M9 straps,
       the same points as the ``[power]`` block in ``signoff/dcc.toml``
   * - flat timing
     - placed top (02:02) and placed slice, placement parasitics, ideal clocks
     - **fail**: see below

Placement may take the slice from its 53% start up to 60%, the limit that its floorplan check also
applies. The tree and repair add up to 10 points to that, and a denser slice leaves the SRAM band's
channel no room for the repair buffers, so a database that holds a clock tree (``clkbuf_*`` cells) is
held to 70%. The first run after the tree was judged against 60% and failed at 61.0%.

An earlier repair of the top (01:48) had 5,809 hold buffers, 10.67% of the top's own cell area, which
would have failed the limit had the top been judged alone. The check counts the whole design, each
slice four times.

``make own-checks`` on these inputs ended with ``own checks: failed: own-scan-shift own-flat-timing``: the
top's scan run stops on the port clash below, and flat timing finds no sign-off netlist yet
(``flat timing: FAIL no file build/signoff/dcc/layout/final.v``).

Earlier runs on the 00:20 slice snapshot found a real fault. ``drn_done_valid`` was a register output
with the ``!test_mode`` term at that register's D input. The register is a scan register, so in shift it
carried chain data to the port:

.. code-block:: text

   scan shift: 8165 registers on the chains, 8165 scan registers in the netlist, lengths 1020 to 1021
   scan shift: pattern of 1085 bits a chain, 0 bit errors
   scan shift: MISS drn_done_valid high in 3497 and unknown in 285 cycles of test mode
   scan shift: FAIL

The frozen RTL gates the valid after its register, as ``ord_fence_done`` and ``mem_cmd_valid`` already
were, and the scan run above passes.

The top's scan ports 32 to 35 are buffered by the top's placement step, which moves each port to a new
net and leaves the old net with the port bit's name. In a Verilog netlist written from the database the
buffer's output is then the input port itself and the buffer's input is left open:

.. code-block:: text

   BUFx4_ASAP7_75t_R scan_in32_buffer (.A(scan_in32_port),
       .Y(scan_in[32]));

Icarus takes an input port's value from the bench even when a cell drives it inside, so the first top
simulation on such a netlist passed (36 chains, 32 of 1,068 and 1,069 registers and 4 of 661 and 662,
0 bit errors). The cell-model step now fails any netlist in which a cell output drives an input port.
The top's flow must rename the old net.

Flat timing on placed databases
-------------------------------

Flat timing reads the top's netlist and the slice's netlist in OpenSTA, links each ``dcc_slice``
instance to the slice's netlist, and reads the top's SPEF and then the slice's SPEF once for each
instance with ``read_spef -path``. It then reads the mode's SDC, sets 5% derates early and late (10% on
the SRAMs' cells), and reports setup and hold. Until both levels are routed it runs on parasitics
estimated from placement, before either level has its clock tree, so clocks are ideal and hold is of
little meaning.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold endpoints
   * - func SS
     - -69.8
     - -13,101
     - -0.6
     - 1
   * - func FF
     - 147.9
     - 0
     - -5.4
     - 12
   * - shift SS
     - 4,949.6
     - 0
     - -0.6
     - 1
   * - shift FF
     - 4,971.2
     - 0
     - 5.4
     - 0

The worst setup paths end at ``scan_out[0]`` (-69.8 ps, through the top's 50 ps output delay) and at
the slices' write-tracker registers (-38.8 ps). The worst hold paths at FF end at the ledger tag SRAM's
write data (-5.4 ps), which the top has not yet repaired.

Every run also failed on four loaded drivers without parasitics, ``scan_in[32]`` to ``scan_in[35]``,
which is the same net-name clash seen from the parasitics.

Flat timing with both clock trees
---------------------------------

The slice after its clock tree and hold repair, placed four times under the top after its H-tree and
repair, was also timed flat with propagated clocks (``make own-flat-timing-placed
OWN_PLACED_PROPAGATED=1``). Parasitics are still placement estimates.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold endpoints
   * - func SS
     - -391.5
     - -360.3
     - -132,187
     - 1,706
   * - func FF
     - 37.8
     - -261.2
     - -255,354
     - 8,768
   * - shift SS
     - 4,955.9
     - -284.2
     - -7,726
     - 32
   * - shift FF
     - 4,975.6
     - -222.4
     - -7,637
     - 135

The setup misses are the slice's own clock-gate enable paths, which miss by the same amount in the slice
alone. The hold misses come from the boundary between the levels. On the worst path the channel
register's clock arrives at 477.6 ps and the slice register's at 1,067.4 ps:

.. code-block:: text

   477.6 ^ g_channel[1].u_channel/drn_req_addr[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   591.9 ^ clock_branch_north/Y (BUFx16f_ASAP7_75t_R)
   691.4 ^ u_slice1/delaybuf_28_clk/Y (BUFx24_ASAP7_75t_R)
  1067.4 ^ u_slice1/u_intake.drain_held_address[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  -360.3   slack (VIOLATED)

The top delays its taps to match slice views that count 400 ps inside the slice, while the slice's tree
now adds a delay chain of its own at its root, so the slice's registers arrive about 590 ps after the
strip's. The two levels must agree on one figure for the slice's insertion, and the run must be repeated
on the routed levels.

Faulty inputs
-------------

``make own-faults`` builds one faulty input for each check and passes only if the check rejects it. Its
run on the frozen slice gave the rows below, except the chain list and the black boxes, which were run
by hand. The check on cell outputs at input ports was seen to fail on the
top's real netlist above.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Faulty input
     - What the check printed
   * - reset
     - the register behind ``fab_out_valid`` loads its own output (``tests/cases/faults/drop_reset.py``)
     - ``MISS fab_out_valid unknown in 600 of 664 cycles``
   * - scan shift
     - register 100 of chain 0 shifts from ``scan_in[0]`` (``tests/cases/faults/break_chain.py``)
     - ``MISS 100 scan registers are not on a chain``
   * - scan shift
     - ``scan_chains.txt`` beside the placed slice of the frozen RTL, chain 3 listed as 1,180 registers
     - ``FAIL chain 3 is 1174 registers long, .../scan_chains.txt lists 1180``
   * - flat timing
     - the SRAMs' Liberty left out, so that they link as black boxes
     - ``FAIL 2 instances have no Liberty or netlist and would be black boxes``
   * - SLVT share
     - RVT cells swapped to SLVT (``tests/cases/faults/slvt_swap.py``)
     - ``FAIL 51.1% is over 35%``
   * - hold buffers
     - four cells after hold repair with a 100 ps hold uncertainty (``tests/cases/faults/hold_design.tcl``)
     - ``FAIL 53.85% is not under 10%``
   * - utilization
     - the slice's core cut to 60% of its height (``tests/cases/faults/shrink_core.py``)
     - ``dcc_slice: 91.5% is over 60%``
   * - IR bumps
     - the slice's database, which has no M9 straps
     - ``FAIL VDD has no straps on M9``
   * - flat timing
     - a missing SPEF
     - ``FAIL no file .../missing.spef (OWN_TOP_SPEF)``

Each script was also run with ``iverilog`` off the path and with a missing netlist or database, and
failed with ``iverilog is not installed``, ``no netlist`` and ``no database``.

Not run
-------

Flat timing with extracted parasitics has not been run, because neither level has been routed; ``own-flat-timing`` fails until both sign-off runs have written their netlists and SPEF. The
top's scan shift simulation has not passed on a netlist without the port clash. The hold-buffer figure
of the whole design counts the top after its hold repair but no slice that has been through one. The
reset simulation ran on synthesized netlists, whose ``scan_out`` ports are tied low, so it judges
``scan_out`` only in the scan run. The bump array matches the sources that the top's sign-off
configuration already lists, and must be written again from the final top if its die or grid changes.
