Quelimane-DCC specification
===========================

Quelimane-DCC is an HBM cache controller for four HBM channels, built in ASAP7 for 1.0 GHz at the
SS corner (0.63 V, 100 C). The HBM holds a cache of host-attached memory. Regions are write-through
by default, so the cache stays mostly clean, and a ledger puts up to 1,024 regions of 4 KB in
write-back mode, each with a 64-bit mask of modified lines, so a flush is bounded. Four identical
slices, each a hardened partition, serve one channel apiece. A shared top holds the ledger, the drain
engine, the ordering fence and the AXI4-Lite registers.

The ports, encodings and registers that you verify against are in the interface description. This
document gives the design behind them, and derives its sizes and margins.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 13 13

   * - Level
     - Module
     - Contents
     - Cells at synthesis
     - Cells placed
   * - partition
     - ``dcc_slice``
     - intake, write tracker, read tracker, miss table, tag decode and response select, memory-side
       issue and miss path, two ``fakeram7_64x256`` and two ``fakeram7_64x28``
     - 34,343 and 4 SRAMs
     - 45,133
   * - top
     - ``dcc``
     - slice instances ``u_slice0`` to ``u_slice3``, ledger with ``fakeram7_256x256`` and
       ``fakeram_256x128``, drain engine, ordering, AXI4-Lite registers, clock divider and mux,
       reset synchronizers, port buffers
     - 15,292 and 2 SRAMs
     - 30,747, of which 9,474 port buffers

Cells are standard cells without fill, decap and taps. The slice's count at synthesis is that of the
frozen RTL (b200bba). The top's count at synthesis and the placed counts are those of the RTL of
c4e2c64 (slice run 18 and top run r17), since the layout of b200bba is not complete. `Slice size`_ and
`Block size`_ derive them.

Each level has its own sign-off configuration (``signoff/dcc_slice.toml`` and ``signoff/dcc.toml``)
and design file under ``designs/``. Slices are numbered 0 to 3 from north to south, so ``u_slice0``
is the northernmost and ``u_slice3`` the southernmost. The strip that holds the ledger sits between
``u_slice1`` and ``u_slice2``, the second and third slices from the north. A count from 1 at the
north calls the same pair slices 2 and 3.

The sizing parameter is the write-tracker depth ``WT_DEPTH``, a parameter of ``dcc_write_tracker``
and ``dcc_slice``, set by ``WT_DEPTH_DEFAULT`` in ``dcc_pkg``. The range is 16 to 48, the planned value was 32, and the value
chosen is 27, the lowest depth that holds the workload's rate (see `Write-tracker depth`_). The victim pool uses data rows 60 to
63, so the depth can never exceed 60. The read tracker has 64 slots and the miss table 16 entries.

Addresses
---------

Every address at the ports is a 36-bit line address of a 64-byte line.

.. list-table::
   :header-rows: 1
   :widths: 22 18 50

   * - Field
     - Bits
     - Use
   * - slice select
     - ``addr[1:0]``
     - routed by the fabric, checked against the strap ``slice_id``
   * - HBM index
     - ``addr[26:2]``
     - 25 bits, one line of 2 GiB per channel
   * - tag
     - ``addr[35:27]``
     - 9 bits, stored in the tag word
   * - region address
     - ``addr[35:6]``
     - 4 KB region of 64 lines
   * - ledger set
     - ``addr[13:6]``
     - 256 sets
   * - region tag
     - ``addr[35:14]``
     - 22 bits, stored in the ledger way
   * - mask bit
     - ``addr[5:0]``
     - bit ``b`` of a region's mask, owned by slice ``b[1:0]``

Each HBM line travels as a 576-bit beat of 512 data bits and a 64-bit tag word. The tag word holds the
tag, a valid bit and the state bit, protected by a (64,57) SEC-DED code. A state bit of 1 marks a line
of a write-back region whose HBM copy may be newer than the host's. The code is given bit by bit in the
interface description.

Units
-----

Slice units:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Job
     - Storage
   * - intake
     - skid buffer on ``fab_in``, decode of READ, WRITE and FILL, slice-select check
     - registers
   * - write tracker
     - holds writes, fills and drain write-backs until their HBM write and host transfer are done,
       with HBM-index match and full line match
     - ``WT_DEPTH`` entries in registers, data in two ``fakeram7_64x256`` (low and high half of each
       line, accessed together), victim pool in rows 60 to 63
   * - read tracker
     - 64 outstanding reads, indexed by the return ID
     - tag and requester ID in registers, line address in two ``fakeram7_64x28``
   * - miss table
     - HBM index and stale bit of each miss that may write its fill to HBM
     - 16 entries in registers
   * - tag decode
     - SEC-DED correction, tag compare, hit, miss and victim decision, response select at ``fab_out``
     - registers
   * - memory-side issue and miss path
     - command arbitration on ``mem_cmd``, FETCH, fill write, victim write-back, acknowledgment
       counting in two epochs
     - registers
   * - initialization sequencer
     - writes invalid tag words over an index range after each core reset
     - registers

Top units:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Job
     - Storage
   * - ledger
     - 256 sets by 4 ways of regions, QUERY, SET and CLEAR from the slices, fixed latency
     - ``fakeram_256x128`` (four 32-bit ways of tag, valid, draining and age),
       ``fakeram7_256x256`` (four 64-bit masks)
   * - drain engine
     - marks a region draining, asks for the fence, walks its mask into per-slice write-backs, frees
       the way
     - registers
   * - ordering
     - per slice, holds the drain until that slice's writes answered "held" for the region are
       acknowledged
     - registers
   * - AXI4-Lite registers
     - commands, status, initialization ranges, counters
     - registers
   * - clocks and resets
     - divide-by-2, test mux, two reset synchronizers
     - registers

Normal operation
----------------

The slice starts in the state described in `Before initialization`_. Once its initialization
sequencer has covered its index range, it trusts tag words and runs the flows below.

Read
~~~~

A READ takes a read-tracker slot, which frees when its READ_DATA or ERROR transfer on ``fab_out`` is
taken. Each slot keeps the request's tag and requester ID in registers and its line address in the two
64x28 SRAMs, which are read only on a miss. A read hit therefore costs one SRAM access (the write at
acceptance), and reads alone can use the slots at one a cycle.

If the full line address matches a valid WRITE or FILL entry of the write tracker, the read is answered
from the newest matching entry's data with READ_DATA, and that entry holds until the response is taken.
DRAIN entries are never matched, because their data rows are not filled from the host. Otherwise the
read issues an HBM read with command ID kind 0 and its slot. On the return:

- an uncorrectable tag word gives an ERROR response,
- a valid tag word with an equal tag is a hit, answered with READ_DATA of the HBM data,
- anything else is a miss, which sends a FETCH with the slot as ID.

A miss also takes a miss-table entry if one is free and no tracker entry is on its index at the miss
decision or was when its HBM read issued. Otherwise an older write could finish between that read and
the FILL, and the FILL would carry the host's older copy into HBM.

Fill
~~~~

The host answers a FETCH with a FILL that carries the FETCH's ID and address. The slice always accepts
it and answers the requester at once with READ_DATA. The fill is written to HBM only if its miss-table
entry exists, is not stale, and a tracker entry is free. Its FILL entry reads the tag first. If the
index now holds the same tag valid, nothing is written. Otherwise the fill is written with the state
bit that the ledger's QUERY answers (1 when the region is held and not draining), evicting a dirty
victim as below. The miss-table entry frees when the fill arrives. A WRITE accepted on an index with a
pending miss-table entry marks that entry stale, so an older host copy never overwrites a newer write.

Write
~~~~~

A WRITE takes a tracker entry and its data goes into the two 64x256 SRAMs at the entry's row. The entry
then reads the tag (command ID kind 1). The outcome depends on the tag word and the ledger:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Tag word
     - Ledger
     - Result
   * - uncorrectable
     - not asked
     - ERROR response, nothing else
   * - hit, state 0
     - not asked
     - WRITE_THROUGH, HBM write with state 0
   * - hit, state 1
     - SET answered held
     - HBM write with state 1, WRITE_DONE
   * - hit, state 1
     - SET answered not held
     - WRITE_THROUGH, HBM write with state 0
   * - miss (invalid or other tag)
     - SET answered held
     - HBM write with state 1, WRITE_DONE (allocating write miss)
   * - miss (invalid or other tag)
     - SET answered not held
     - WRITE_THROUGH, HBM write with state 0

A line cached with state 0 before its region was enabled is not asked about. It stays write-through
until it is reallocated. Writes to it stay correct and only travel to the host as well.

Victim
~~~~~~

When an allocating fill or write finds a valid line with another tag and state 1, the old line is a
dirty victim. The slice sends it with WRITE_BACK and its HBM data, and sends a ledger CLEAR for its mask
bit once the WRITE_BACK has been taken. A CLEAR sent earlier could let a drain walk free the region while
the victim's data is still inside the slice. The new line's HBM write waits until that WRITE_BACK transfer has been taken, so a later FETCH of
the victim line reaches the host after the victim's data. Victim data waits in a victim pool row. When
no pool row is free, the tag read result is dropped and the entry reissues its tag read later.

Ordering on one index
~~~~~~~~~~~~~~~~~~~~~

Every write-tracker entry (WRITE, FILL, DRAIN) sends its tag read only when every older entry on the
same HBM index has issued its HBM write (or decided that none is due) and had its host transfer taken
(WRITE_THROUGH, WRITE_DONE, ERROR or WRITE_BACK), and had its victim's CLEAR accepted by the ledger.
Each operation therefore sees the result of the one before it, the host sees the writes to one line in
the order the slice accepted them, and an old CLEAR never reaches the ledger after a newer SET of the same
line.

Allocating an entry for a line clears the match bit of every older entry for that line, so a read is
forwarded only from the newest entry. An HBM write
also waits for its own victim's WRITE_BACK transfer. Reads are not held by the tracker, because the
memory performs commands to one index in issue order.

An entry frees when its HBM write has issued (or none is due), its host transfer has been taken, and
every read forwarded from it has been answered. One SRAM read of the entry's rows feeds both the HBM
write staging and, when needed, the WRITE_THROUGH staging, so a write costs one SRAM write and one SRAM
read.

Regions and the ledger
~~~~~~~~~~~~~~~~~~~~~~

Software enables a region over AXI4-Lite. The ledger installs it in a free way of its set. When all
four ways are taken, the way installed longest ago that is not draining is drained and freed first.
From then on, fills and write misses in the region are allocated with state 1, and writes to state-1
lines stay in HBM (WRITE_DONE). Each such write sets its mask bit through SET, and each dirty victim
clears its bit through CLEAR.

The ledger accepts at most one request a cycle over the whole block, from the four slices and the drain
engine. SET and CLEAR read and then write the mask SRAM, so at most one of them is accepted every other
cycle, and a bypass covers back-to-back updates to one set. Every accepted request is answered exactly
``LEDGER_LATENCY`` cycles after its acceptance at the slice's port. The value is fixed by the top and is
at most 8.

Drain
~~~~~

The drain engine takes a region from a FLUSH, from FLUSH_ALL (every way in turn), or from a way evicted
for a new region. It runs these steps:

1. Mark the way draining. The mark takes effect with its tag write, 7 cycles after its grant. From
   then on a SET for the region is answered "not held" at once. Requests granted in the two slots after
   the mark's grant can still be answered held, and step 2 waits for their answers.
2. Wait until every answer to a request granted before the mark took effect has reached the slices
   (8 cycles), then send a fence to every slice.
3. Each slice marks its tracker entries whose SET was answered "held" for the region, waits until they
   have issued their HBM writes, flips its acknowledgment epoch, waits until the old epoch's count is
   zero, and pulses ``ord_fence_done``.
4. Walk the mask and send each set bit ``b`` as a drain write-back of line ``{region, b}`` to slice
   ``b[1:0]``.
5. Free the way once every slice has reported completion of every write-back sent to it.

A drain write-back takes a DRAIN entry, ordered like any other entry. If the line is valid with an equal
tag and state 1, the slice sends WRITE_BACK of the HBM data, rewrites the line with state 0 and the same
data, and reports completion once the WRITE_BACK is taken. If the line was evicted or is clean, it
reports completion at once. An uncorrectable tag word gives completion with the error flag and no write.

Return path
~~~~~~~~~~~

A read hit crosses the slice from the east port to the west port in this pipeline:

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Stage
     - Work
   * - E0
     - east skid register of ``mem_rd``, then syndrome, correction and the compare against the slot's
       tag in registers (or the tracker entry's tag)
   * - E1
     - traverse register holding the decision and the line for the east-west wire (about 166 um); a
       miss reads its index from the read tracker's SRAM here and decides on a miss-table entry a
       cycle later
   * - E2
     - west output register driving ``fab_out``, with a spare register behind it, so that
       ``fab_out_ready`` reaches only the two load enables

The READ_DATA or ERROR transfer of a read return comes at most 6 cycles after the ``mem_rd`` transfer
while ``fab_out_ready`` is high, and 3 in the design. A miss's FETCH is not held to this bound.
``fab_out`` takes, in priority order, the return path's FETCH and then its READ_DATA or ERROR, then
the read data and errors of the intake and the write tracker (forwarded reads and fills), then their
other transfers (FETCH before initialization, WRITE_BACK, WRITE_THROUGH and WRITE_DONE). The trackers
learn of a transfer one cycle after it. The return path never waits on tracker space or on a ledger
answer, and ``mem_rd_ready`` falls only when the response buffers cannot take what is in flight.

The memory side has the same structure. ``mem_cmd_*`` come from two command slots, so
``mem_cmd_ready`` reaches only a pointer and the slot selects. Tracker writes come first, then
reads and tag reads in turn, then initialization writes. A tracker write's data stays in the write
tracker until it has reached the output register. An ``ord_fence_valid`` pulse is registered at the
pin, so the fence starts one cycle after it.

Special cases
-------------

Before initialization
~~~~~~~~~~~~~~~~~~~~~

HBM contents are random at power-up, and about one random tag word in eight would decode as a valid
dirty line. After every core reset the slice trusts no tag word until its initialization sequencer has
covered the range that software gave it. Until then:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Request
     - Result
   * - READ
     - answered from the newest matching WRITE entry as in `Read`_, otherwise FETCH at once, no HBM
       read, no miss-table entry
   * - WRITE
     - WRITE_THROUGH through a tracker entry that frees when the transfer is taken, no tag read, no HBM
       write
   * - FILL
     - READ_DATA to the requester only
   * - drain write-back
     - completion at once, error flag 0

The sequencer writes an all-invalid tag word (which encodes as 64 zero bits) with zero data to every
index of the range, using command ID kind 1, slot 63, counted in the acknowledgment epochs. It then
sets ``stat_init_done``.

Errors
~~~~~~

An uncorrectable tag word gives a ``stat_uncorrectable`` pulse and an ERROR response, with no allocation,
no victim and no HBM write. A corrected tag word gives a ``stat_corrected`` pulse and the corrected word
is used. A READ or WRITE whose ``addr[1:0]`` differs from ``slice_id``, and any request with op 3, gets an
ERROR response and a ``stat_misrouted`` pulse, with no other effect. A FILL whose slot is not waiting for
one is dropped with a ``stat_misrouted`` pulse. The top counts each pulse and keeps sticky status bits.

Acknowledgments
~~~~~~~~~~~~~~~

Each write command carries the current acknowledgment epoch in ID bit 6, and the memory returns the ID
once on ``mem_ack``. Two counters hold the outstanding writes of each epoch, initialization writes
included. Because the epoch travels with the command, acknowledgments may return in any order and a
tracker entry may be reused before its earlier write is acknowledged.

Core reset
~~~~~~~~~~

A core reset discards every line's write-back state. The ledger clears itself by sweeping its 256 sets
and accepts no request until the sweep ends. HBM lines with state 1 then belong to no held region, and
their newer data is lost unless software flushed before the reset. The channel's memory controller and
fabric interface share the core reset and drop their in-flight transfers with it, so no return or
acknowledgment from before the reset reaches the slice after it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - slices, ledger, drain, ordering
   * - ``axil_clk``
     - ``clk`` divided by two in the strip, ``clk`` itself when ``test_mode`` is high
     - 2.0 ns
     - AXI4-Lite registers
   * - ``axil_aclk``
     - ``axil_clk`` forwarded on the output port
     - 2.0 ns
     - the AXI4-Lite master outside

The divider is a toggle register behind ``dcc_clock_divider``, held by the core reset. The mux
``dcc_clock_mux`` selects ``clk`` in test mode, so the divided clock is bypassed in test. The two clocks
are synchronous, so paths between them are timed and not synchronized. AXI4-Lite port delays count from
the ``axil_aclk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Domain
     - Effect
   * - ``rst_n``
     - core
     - clears every control register of slices, ledger, drain and ordering, the counters and sticky
       bits, starts the ledger sweep, holds the divider so ``axil_aclk`` stops
   * - ``axil_aresetn``
     - AXI4-Lite
     - clears the AXI4-Lite registers and handshakes only

Both resets are asynchronous at their pins. Each goes through ``dcc_reset_sync`` in its own domain,
whose two registers are cleared at once by the pin and released on the second clock edge after it. Apart
from the channels' reset registers, which clear asynchronously with the core synchronizer, and each
slice's port readies, valids and status pulses, which its own synchronizer holds low directly, logic
uses the synchronized resets synchronously, because no ASAP7 scan register has an asynchronous reset.
The asynchronous clear matters for ``axil_aresetn``: at power-up both resets may be released together,
while ``axil_aclk`` is still stopped by the core reset, and the AXI4-Lite registers must still see two
reset edges once the clock starts.
Each slice receives the core reset on its ``rst_n`` from a register in its channel, which clears with
the synchronizer and releases one cycle after it, and passes it through a ``dcc_reset_sync`` of its own.
Every ready is low while the logic behind its port is in reset.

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

``test_mode`` may change only while the core reset is asserted, because the clock mux could otherwise
glitch. In test mode every output valid is held low, so scan shift sends no transfer to a neighbour.
Each slice has 8 scan chains and the top 4.

Clock gating
~~~~~~~~~~~~

Wide registers sit behind ``dcc_clock_gate``. The slice flow copies each gate down to the leaves of
its own tree, so an enable drives gates all over its registers' area and must come from registers
through a few gates at most. In the slice:

- The write tracker's and the miss table's entries open their gates on the entry's own valid
  register, and the read tracker's slots on the slot's busy register. A free entry or slot loads its
  fields every cycle, and nothing reads them until it is allocated, after which they hold.
- The pending, tag-read, ledger and spare registers load whenever they are empty, and stages E1 and
  E2 of the return path whenever they are free.
- The ``fab_in`` and ``mem_rd`` skid buffers and the ``fab_out`` output stage are two-slot queues.
  The slot at the write pointer loads whenever the input is ready, and a read pointer, copied once for
  every 64 bits, selects the output. Neither a port's valid nor a consumer's ready reaches a gate.
- The memory command data is held in two slots. The link reads the slot named by its select
  registers while the other slot loads every cycle, so ``mem_cmd_ready`` moves only a pointer and
  the selects, and a read's data is sent as zero.

Wide data selects are driven from register copies, one for each 64 bits (32 bits for the memory
command data), so no select net drives more than 64 multiplexers. The copies are kept apart in
synthesis.

Floorplan
---------

Slice
~~~~~

Fabric ports enter the west edge, memory-side links leave the east edge, and the slice-to-top pins
are on the south edge of the slice's LEF, which faces the strip in every placement.

The two 64x256 SRAMs (33.25 by 46.8 um each) sit along the north edge, away from the strip. Their pin
edges face each other across a channel in the middle of the slice that holds the write-tracker data
path. The two 64x28 SRAMs (14.63 by 6.0 um) sit near the east edge beside tag decode. Only M2, M4 and M6
run east-west, and the SRAMs obstruct M1 to M4, so the wide buses that cross the SRAM band use M6. The
clock pin is on M6 at the slice's centre, with rows left free just south of it for the root buffer. SRAM
sizes come from the abstract views, so every macro area and track count derived from them is an
estimate.

The channel between the data SRAMs' pin edges is 40 um wide and holds no rows, so it carries wires
only. With cells in a narrower channel, the write-data multiplexer pulled both 512-bit inputs into it
and global routing overflowed at the pin edges. The 64x28 SRAMs sit 30 um in from the east edge of
the core, which leaves the memory-side ports a column for their registers.

The flow derives the outline from the synthesized netlist after the scan swap. In the netlist of
c4e2c64 (slice runs 14 to 18) the 34,654 standard cells take 6,139 um2 (0.177 um2 on average) and the four SRAMs 3,288 um2, which
makes 9,427 um2. The core area is that sum over the starting utilization. Its height is rounded up
to a whole row pair (0.54 um) and its width to a whole site (0.054 um), and a margin of four rows
(1.08 um) on every side keeps the supply straps clear of the pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Target
     - Built (slice runs 14 to 18)
   * - starting utilization, aspect
     - 53%, 3:2
     - 46%, 1.35:1
   * - core area needed
     - 17,787 um2
     - 20,493 um2
   * - core
     - 163.080 by 109.080 um
     - 165.726 by 123.660 um
   * - die
     - 165.240 by 111.240 um
     - 167.886 by 125.820 um
   * - die area
     - 18,381 um2
     - 21,123 um2
   * - SRAM band (46.8 um SRAMs and 2 um halo)
     - 48.8 um
     - 48.8 um
   * - logic band south of it
     - 60.3 um
     - 74.8 um

The die-area goal is at most 18,470 um2, which leaves one row pair (165.24 by 0.54 um, 89 um2) for
rounding. At 53% and 3:2 no detailed route of the slice converged (slice runs 6 to 13). The flow
therefore sizes the core at 46% and 1.35:1, which adds 14.5 um of rows to the logic band for the
east-west buses and routes clean. The built slice is 2,653 um2 over the goal, and the 53% outline
stays a listed miss in ``signoff/pending`` until a run meets it. With the cells that the flow adds
(45,133 cells in all, see `Slice size`_), cells, taps and SRAMs fill 53.1% of the built core after
routing (slice run 18's sign-off).

Top
~~~

North to south, as placed in top run r17:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Object
     - North-south extent
     - Placement
   * - margin
     - 1.740 um
     - north edge to ``u_slice0``
   * - ``u_slice0``
     - 125.820 um
     - R0
   * - channel
     - 9.924 um
     - branch buffer of the northern slices
   * - ``u_slice1``
     - 125.820 um
     - R0
   * - channel
     - 9.836 um
     - plain
   * - strip
     - 92.000 um
     - ledger SRAMs (84 um tall), ledger pipeline, drain, ordering, AXI4-Lite logic at the west end,
       divider, clock root
   * - channel
     - 9.836 um
     - plain
   * - ``u_slice2``
     - 125.820 um
     - MX
   * - channel
     - 9.924 um
     - branch buffer of the southern slices
   * - ``u_slice3``
     - 125.820 um
     - MX
   * - margin
     - 1.740 um
     - ``u_slice3`` to the south edge

Slices 0 and 1 are placed R0 and slices 2 and 3 MX, so every slice's south LEF edge faces the strip.
The flow sizes the die height from four slices, the 92 um strip, four channels of 10 um and a core
margin of 1.08 um (four rows) at each edge, 637.44 um, rounded up to four rows, 638.280 um. Each
slice origin is then snapped to a 0.192 um grid towards the strip, which puts its edge pins on the
top's tracks and keeps every channel under 10 um. Port buffers stand in a column of 9.936 um on the
west and east edges, so the die is 167.886 + 2 x 9.936 = 187.758 um wide. Signals between slice 0 or 3
and the strip cross the inner slice on M7.

The strip's height is set by the 84 um ledger SRAMs with one row of halo north and south. The SRAMs
stand in the east half of the strip, 3.96 um above its south edge, with their pin edges facing each
other across a 20 um channel that holds the ledger pipeline. The mask SRAM is flush with the slices'
east edge. The west half holds the drain engine, the AXI4-Lite registers at the west end, and the
clock root at the strip's centre.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Die
     - Target
     - Built (top runs r14 to r17)
   * - slice outline
     - 165.240 by 111.240 um
     - 167.886 by 125.820 um
   * - die
     - 185.112 by 579.960 um
     - 187.758 by 638.280 um
   * - die area
     - 107,358 um2
     - 119,842 um2

The die-area goal is at most 107,500 um2. It was set on the 185.274 by 579.960 um die of top run r3
(107,451 um2), whose slice of slice run 8 was 0.162 um wider than the target outline, so four
slices of the target outline fit under it with the present strip, channels and port columns. The
built die, which holds four slices of the 46% outline, is 12,342 um2 over the goal and is also a
listed miss until a run meets it.

The mirrored slices are shifted by 0.012 um so that their M4 pins land on the top's tracks. No shift
puts their M4 and M6 pins on track together, so the M6 tracks south of the strip are moved by
0.040 um onto the mirrored slices' M6 pins, and the floorplan stage stops if any slice pin is off
track.

Layers: the slices route M1 to M6 and carry supply straps up to M6. The top routes up to M7 and carries
power on M7 (landing straps), M8 and M9. Sign-off feeds the top at a bump array of at most 50 um pitch
for each rail, at the straps under each bump.

Clocking
--------

The core clock is a scripted H-tree from a root at the strip's centre. The ``clk`` port enters the west
edge in the strip's span and reaches the root on M6 (about 94 um). From the root, M7 trunks run north
and south 186.6 um to a branch buffer in the channel between slices 0 and 1 and in the channel between
slices 2 and 3. Each branch drives two M7 segments of 67.9 um to the slice-centre taps, so every tap is
254.5 um from the root along equal paths (top run r17). The slices build their own trees below their
tap.

The root also drives a strip branch. It is delayed so that every top-level register in the strip and
the channels, and the ledger SRAM clock pins, arrive within 20 ps of the slices' port registers. The
divider takes its clock from the strip branch at an earlier point, so that the AXI4-Lite registers,
after the divider and mux, arrive with the core registers.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - AXI4-Lite clock
     - 500 MHz, divided and synchronous
   * - scan shift
     - 100 MHz
   * - uncertainty
     - 30 ps setup, 10 ps hold, 5% OCV
   * - setup and hold at each level
     - no violation in the routed, extracted sign-off, in ``func`` and ``shift`` at SS, TT and FF
   * - port delays (fabric, memory side, AXI4-Lite)
     - 400, 500, 900 ps (AXI4-Lite counted from ``axil_aclk``)
   * - return path, east port to west port
     - at most 6 cycles
   * - ledger, acceptance to answer at the slice's port
     - at most 8 cycles
   * - insertion delay, core
     - 595 ps (port to tap about 140 ps, slice tree at most 400 ps)
   * - insertion delay, divided
     - 714 ps
   * - top registers against slice port registers
     - within 20 ps at SS and FF
   * - skew
     - 100 ps per domain, flat
   * - tap arrival spread
     - 15 ps at SS
   * - hold
     - no violation in flat timing at SS or FF, hold buffers under 10% of cell area
   * - SLVT share
     - at most 35% of cells
   * - static IR drop
     - 2% per rail in total (top 1.6%, slice 0.4%)
   * - macro power for IR analysis
     - 3 mW per 64x256, 1 mW per 64x28, 6 mW for the 256x256, 4 mW for the 256x128

Measured figures for every row are in the README's table.

Timing is judged on each routed level with its extracted parasitics. The slice meets it in slice run
18's whole sign-off (folder s18b: setup +4.6 ps at SS, hold +3.4 ps at FF), and the top in top run
r17's (folder t24). Setup after placement with an ideal clock guided the trial netlists before RTL
freeze and is no requirement. It is kept as a run figure in the runs' table (slice run 16: -82.8 ps).

Throughput
----------

Each slice accepts one request a cycle at ``fab_in``. The binding resource is the memory command link,
which carries one command a cycle. A read costs one command (the HBM read) and a write two (tag read and
HBM write), so a 1:1 mix needs 1.5 commands a request and the link binds at exactly 2/3 request a cycle.
The workload figure is the floor of 1000 times requests over cycles, so its goal is 666, and the command
link must never idle in the workload.

At 2/3 request a cycle the other resources run at or below the link:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Resource
     - Use per request (1:1 mix)
     - Load at 2/3 request a cycle
   * - ``mem_cmd``
     - 1.5
     - 1.0 a cycle
   * - ``mem_rd``
     - 1 (read return or tag read return)
     - 0.67 a cycle
   * - ``fab_out``
     - 1 (READ_DATA or WRITE_THROUGH)
     - 0.67 a cycle
   * - write-tracker SRAMs
     - 1 (a write's SRAM write and SRAM read)
     - 0.67 a cycle
   * - read-tracker SRAMs
     - 0.5 (a read's SRAM write)
     - 0.33 a cycle
   * - ``mem_ack``
     - 0.5
     - 0.33 a cycle

Reads alone can reach one a cycle, because a read hit costs one read-tracker SRAM access. Ledger
updates are bound by the mask SRAM at one every other cycle for the block, so the ledger-rate goal is
500 updates per 1,000 cycles, measured in a run of SET updates alone. The measured figures are in the
README's table.

Derived sizes and margins
-------------------------

Write-tracker depth
~~~~~~~~~~~~~~~~~~~

A write-through write in the workload holds its entry for about 2 cycles of intake and SRAM write, 64
cycles of tag-read round trip and 7 cycles of decode, HBM write issue and WRITE_THROUGH, which is 73
cycles, plus queueing at ``mem_cmd`` and ``fab_out`` of about 10 cycles. At 1/3 write a cycle, the
entries in use are 0.335 x 83, about 28, which is the floor. A depth of 32 tolerates 95 cycles a write,
so about 22 cycles of queueing. Fills and drain write-backs take entries that writes free on their own
and are absent from the hit workload.

The writes in the workload return sooner than this estimate, because the command link gives tag reads
priority. The workload run measured the floor, and ORFS synthesis gave the cell count at each depth.
The first five rows come from the RTL before every slice port was registered beside its pin. That
change keeps a write entry one cycle longer, because the host transfer and the HBM write's capture are
registered, so the floor moved from 26 to 27:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``WT_DEPTH``
     - Requests per 1,000 cycles
     - Slice cells
   * - before port registers
     - 24
     - 615 (below 666)
     - not synthesized
   * - before port registers
     - 26
     - 666
     - 30,249
   * - before port registers
     - 28
     - 666
     - 30,922
   * - before port registers
     - 32
     - 667
     - 32,944
   * - before port registers
     - 40
     - 666
     - 35,927
   * - ports registered
     - 26
     - 660 (below 666)
     - 33,386
   * - ports registered (used)
     - 27
     - 667
     - 33,934

The rates at 24 and 40 come from a slice-level harness that is not in the repository, and the others
from ``+test=workload``. The cell counts vary by about 500 from one ORFS synthesis to the next, so
an entry costs about 340 to 510 cells, read from pairs of rows. Depth 27 is the lowest at the
workload's rate, and it is used.

Slice size
~~~~~~~~~~

The slice was planned at about 28,000 cells, an estimate made before the RTL, which left out the
registers at the ports. The frozen netlist has 34,347 cells at synthesis with ``WT_DEPTH`` at 27
(ORFS's count, which includes the four SRAMs, so 34,343 standard cells). The count changed with the
RTL that followed the depth table:

.. list-table::
   :header-rows: 1
   :widths: 60 12 18

   * - RTL
     - ``WT_DEPTH``
     - Cells at synthesis
   * - before port registers
     - 26
     - 30,249
   * - every port registered beside its pin
     - 26
     - 33,386
   * - the same (slice run 5)
     - 27
     - 33,903
   * - ``fab_in``, ``fab_out`` and ``mem_rd`` as two-slot queues, gate enables from registers
       (slice run 7)
     - 27
     - 34,425
   * - selects copied for every 64 bits, command data in two slots (slice run 8)
     - 27
     - 34,934
   * - the same RTL with two register arrays mapped before synthesis (slice runs 12 to 18)
     - 27
     - 34,658
   * - the RTL of b200bba: reset synchronizer and port gating, initialization range and write limit
       (slice run 21)
     - 27
     - 34,347

The registers of slice run 18, counted by instance name in its final database, show what the port
queues, the spare register and the select copies add:

.. list-table::
   :header-rows: 1
   :widths: 70 20

   * - Registers
     - Count
   * - ``fab_in`` queue: two slots of 556 bits, 9 select copies, 4 control
     - 1,125
   * - ``mem_rd`` queue: two slots of 583 bits, 10 select copies, 4 control
     - 1,180
   * - ``fab_out`` queue: two slots of 572 bits, 9 select copies, 4 control
     - 1,157
   * - command data: two slots of 527 bits, 36 select copies, pointer
     - 1,091
   * - spare command register of the memory-side issue
     - 36
   * - select copies of the return path
     - 32
   * - port queues, spare register and copies
     - 4,621
   * - every other register
     - 5,394
   * - slice
     - 10,015

Each of the 2,238 output bits of the four queues also takes a select cell. The queues, the spare
register and the copies therefore come to about 6,900 cells, and the rest of the slice to about
27,800, close to the estimate. The flow keeps 32,818 of the synthesized cells and adds 12,259 (repair
and port buffers, the clock tree, 3,205 hold buffers, eco and patch cells), so slice run 18 holds
45,133 cells with its 56 ties. Sign-off's size check counts 32,399 cells with buffers and ties
aside, within its bar of 84,000 (1.5 times the locked 56,000).

Block size
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 14 10

   * - Level
     - Cells at synthesis
     - Logic cells
     - Cells placed
     - Taps
     - SRAMs
   * - slice, each
     - 34,654
     - 32,399
     - 45,133
     - 2,433
     - 4
   * - top
     - 15,292
     - 13,576
     - 30,747
     - 10,950
     - 2
   * - block
     - 153,908
     - 143,172
     - 211,279
     - 20,682
     - 18

Logic cells leave out buffers and ties, as sign-off's size check counts them (folders s18b and
t24). The plan's 127,000 cells were four slices of 28,000 and the top's 15,000, without the top's
port buffers. The block's 143,172 logic cells are 16,172 above that, while the four slices' port
queues, spare registers and copies alone take about 27,600. The placed cells are those of slice run
18 and top run r17 and include the top's 9,474 port buffers.

Read-tracker slots
~~~~~~~~~~~~~~~~~~

A read holds its slot for about 72 cycles in the workload (64 of round trip and the return path), so
1/3 read a cycle needs about 24 slots. The fabric keeps at most 64 reads outstanding per slice, counted
from acceptance until the READ_DATA or ERROR transfer, and a slot frees no later than that transfer.
There are 64 slots, so no read ever waits for a slot, and fills behind a read at ``fab_in`` are never
blocked.

Pin density and edge length
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Edge
     - Ports
     - Pins
   * - west
     - ``fab_in`` (558), ``fab_out`` (559)
     - 1,117
   * - east
     - ``mem_cmd`` (612), ``mem_rd`` (586), ``mem_ack`` (10)
     - 1,208
   * - south
     - ledger, drain, fence, initialization, status, strap, reset, test and scan
     - 206

Pins are placed on M4 on every third track (0.144 um, 6.9 a micron) and on M6 on every second track
(0.128 um, 7.8 a micron). With the M6 supply straps taking about 14% of M6, the edge holds about 13.6
pins a micron, so the 1,208 east pins need about 89 um and the 1,117 west pins about 82 um. The edge
is 125.8 um long in the built slice and 111.2 um at the target outline. The clock pin is inside the
slice on M6 at its centre.

At the die, the west edge carries 4,652 pins (four fabric ports, AXI4-Lite, clock, reset, test and scan)
and the east edge 4,832. Top run r17 has 9,474 port buffers, 4,642 in the west column and 4,832 in
the east one. A BUFx4 is 0.102 um2, so each column of 9.936 by 638.28 um is about 8% filled.

Slice track budget
~~~~~~~~~~~~~~~~~~

The worst north-south cut of the slice runs through the channel between the SRAM pin edges. It carries
about 1,440 east-west wires:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Bus
     - Wires
   * - return data and decoded tag toward ``fab_out`` (westward)
     - 576
   * - HBM write data and tag word toward ``mem_cmd`` (eastward)
     - 576
   * - request address, IDs, index and control
     - 288
   * - total
     - 1,440

The SRAM band, with its 2 um halo, is 48.8 um high. The logic band south of it is 60.3 um high at
the target outline and 74.8 um in the built slice (see `Slice`_). Track supply per band and layer,
at 0.048 um on M4 and 0.064 um on M6 (M2 is left to cell pins and local wires), for the target and
then the built outline:

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 18 16 12 16

   * - Band
     - Layer
     - Tracks
     - Usable share
     - Usable
     - Assigned
     - Use
   * - logic
     - M4
     - 1,256, 1,559
     - 65% (local wiring)
     - 816, 1,013
     - 464
     - 57%, 46%
   * - logic
     - M6
     - 942, 1,169
     - 86% (straps)
     - 810, 1,005
     - 464
     - 57%, 46%
   * - SRAM
     - M6
     - 763
     - 86% (straps)
     - 656
     - 512
     - 78%
   * - SRAM
     - M2, M4
     - none
     - obstructed
     - 0
     - 0
     -

The 512 data wires of the return path cross the SRAM band on M6. Every cut stays below 80% of its
usable tracks, and the whole cut uses 63% at the target outline and 54% in the built slice. At the
target outline the logic band alone (1,626 usable tracks) would be 89% full with the 1,440 wires,
which is why the return data crosses the SRAM band. The built logic band (2,018 usable tracks)
could carry them at 71%.

Slice run 16's global route, read by ``flow/slice/tracks.tcl`` at the worst cut of each band and
layer, counts every east-west segment, local wires included:

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 14 14 14 12

   * - Band
     - Layer
     - Cut (um)
     - Tracks
     - Free
     - Wires
     - Use
   * - logic
     - M2
     - 93.48
     - 1,940
     - 1,662
     - 775
     - 47%
   * - logic
     - M4
     - 162.45
     - 1,559
     - 1,559
     - 1,204
     - 77%
   * - logic
     - M6
     - 79.80
     - 1,169
     - 1,025
     - 533
     - 52%
   * - SRAM
     - M2
     - 106.59
     - 1,266
     - 52
     - 47
     - 90%
   * - SRAM
     - M4
     - 31.35
     - 1,017
     - 41
     - 46
     - 112%
   * - SRAM
     - M6
     - 104.31
     - 763
     - 671
     - 403
     - 60%

Every cut of the logic band stays under 80%. Over the western data SRAM, 46 wires run on the 41 M4
tracks that its halo leaves free, one cut over its budget, and the route still completes with no
violation (slice runs 16 and 18). The congestion map is in the README's table.

Ledger round trip
~~~~~~~~~~~~~~~~~

The top grants at most one requester a cycle, two cycles ahead of acceptance, and raises that
requester's ``ldg_req_ready`` in the granted cycle. A request therefore never waits after its
acceptance, and contention only delays acceptance. Counted from the cycle of acceptance at the slice's
port:

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - Cycle
     - Work
   * - 0
     - acceptance at the slice's port
   * - 1
     - channel register beside the slice
   * - 2
     - tag and mask SRAM read
   * - 3
     - compare, held, mask update
   * - 4
     - answer register
   * - 5
     - channel register toward the slice, so ``ldg_rsp_valid`` is at the slice's port; this is
       ``LEDGER_LATENCY``, and the tag and mask writes happen in the same cycle
   * - 6 to 8
     - spare

The longest wire is the crossing of slice 1 (or 2) by slice 0 (or 3): about 136 um of M7 over the
125.8 um slice and its channel, with about 1.7 kOhm and 20 fF, which fits in one register stage.
The slice asserts on every answer that it arrives within 8 cycles of the request's acceptance.

Insertion delay split
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Segment
     - Budget
     - Routed, SS (top run r17)
   * - ``clk`` port buffer and M6 to the root
     - 40 ps
     - -
   * - root buffer and M7 trunk to the branch buffer
     - 60 ps
     - -
   * - branch buffer and M7 segment to the tap
     - 40 ps
     - -
   * - port to tap
     - 140 ps
     - 216.0 to 216.5 ps
   * - slice tree, tap to register
     - at most 400 ps
     - 315.6 ps
   * - total
     - at most 540 ps, against 595 ps
     - 531.9 ps at the slices' registers, 585.1 ps at the latest top register

The budgets were set for wires of 85, 161 and 55 um. At the built lengths of 94, 186.6 and 67.9 um
the taps arrive 76 ps later than budgeted, and the slice tree on LVT buffers takes back more than
that.

The core insertion is set by the latest sink, a top register or a slice's latest register at its tap
plus its own tree, and the core skew spans every sink, the slices' earliest and latest registers
included. The strip's tree is LVT and its delay buffers SLVT, so its branches slow from FF to SS as the
slices' trees do and can be balanced to the slices' registers at both corners. Top run r23 (on slice
run 24's views, the layout of the RTL of b200bba) has its taps at 224.2 to 224.6 ps at SS, its top
registers within 5.7 ps (SS) and 8.3 ps (FF) of the slices' mean and its ledger SRAM clocks within 17.6
ps, against 20 ps. Its core insertion is 557.1 ps at SS, against 595 ps, and its core skew 57.8 ps at
SS and 45.3 ps at FF, against 100 ps; the slices' registers spread from 275.1 to 332.5 ps after the tap
at SS, inside the 400 ps budget above for the latest. Top run r19 (release run 1.0) had its latest top
register at 558.1 ps at SS and a skew of 40.5 ps, but its clock report took each slice at its mean
register arrival, so the slices' earliest and latest registers were not judged. Top run r17, on an RVT strip tree, kept
less than 10 ps on three of these figures (585.1 ps; 19.1 ps at FF; 19.9 and 19.6 ps).

The divided clock reaches the AXI4-Lite registers through the strip branch (about 330 ps to the
divider's clock pin), the divider and mux (about 90 ps) and a small tree (about 120 ps), so they
arrive at about 540 ps with the core registers, against the 714 ps limit. The forwarded
``axil_aclk`` pin arrives about 40 ps before these registers, so the AXI4-Lite inputs, whose minimum
delay is 0, may need a delay cell for hold. These figures are estimates before clock tree synthesis.
The routed top run r17 has its AXI4-Lite registers at 492.9 to 539.0 ps at SS.

IR-drop split
~~~~~~~~~~~~~

The drops of the two levels add, so the 2% limit per rail is shared out. A slice fed over its own M6
straps at 5.4 um pitch drops about 0.2%, while the top's drop from the bumps through M9, M8 and the M7
landing straps is most of the total. The split is 1.6% for the top and 0.4% for each slice, which
leaves a slice twice its expected drop. The estimated power density of 1.1 to 1.5 W/mm2 gives the
built block of 0.120 mm2 about 130 to 180 mW, with 8 mW of SRAMs per slice and 10 mW in the strip. The
measured drops are in the README's table.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers on the port paths. At the top, the
registers behind the fabric and memory ports are the slices' own, so each slice budget is the top's
port delay plus what the top puts in the path:

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - Slice ports
     - Top delay
     - Top's part of the path
     - Slice SDC delay
   * - ``fab_in_*``, ``fab_out_*``
     - 400 ps
     - 150 ps
     - 550 ps
   * - ``mem_*``
     - 500 ps
     - 150 ps
     - 650 ps
   * - ``ldg_*``, ``drn_*``, ``ord_*``, ``cfg_*``, ``stat_*``, ``slice_id``
     - register to register
     - 600 ps
     - 600 ps in and out

The top's 150 ps on a fabric or memory port holds the port buffer and the column wire (45 to 60 ps at
SS after the top's H-tree), 5% OCV on the 200 ps from the clock port to the tap (10 ps), and up to
35 ps between the slices' mean register arrival and that of the top registers that set the top's
reference. The rest is margin for the routed views. This leaves the slice 420 ps from a fabric pin
and 320 ps from a memory-side pin to its first register, after 30 ps of uncertainty, so every slice
port is registered next to its pin, with at most a skid multiplexer in between.

The minimum input delay of every slice port is 15 ps. Each slice input passes the top's port buffer
and column wire, or its channel register's clock-to-output, after the top's mean arrival, estimated
at more than 15 ps at FF and checked by flat timing. The slice's hold repair therefore pads its
input registers only beyond those 15 ps, and a top whose path is shorter must pad it on its own
side. Flat timing read hold at the slices' input pins about 25 ps worse than the top did with the
slice's Liberty view (release run 1.3: 23.1 ps in the top against -2.3 ps behind ``mem_cmd_ready``), so
the top's patch stage keeps 20 ps more hold margin at every slice input pin than elsewhere, 32 ps at
FF as the top reads it.

On a slice-to-top port the top's part is its channel register's clock-to-output, a channel wire under
10 um and the 20 ps arrival difference between the strip branch and the slices' registers, or, in the
other direction, the same wire and the channel register's setup time. That is about 150 ps, well
inside 600 ps. The slice keeps 370 ps between the pin and its register on its south edge. Tap arrival
cancels out, because the strip branch is matched to the slices' register arrival rather than to the
taps.

Model checking
--------------

The protocol between slice, ledger, drain, ordering and host is checked with two Murphi models
(``make model``). The protocol model has two lines on one HBM index, a write tracker of two entries and
one region, and checks ownership, data, order and deadlock. The ledger pipeline model follows the
read-modify-write of the mask SRAM cycle by cycle, with the bypass and the every-other-cycle limit. The
rules of `Ordering on one index`_, the victim wait, the fence and the stale miss are the ones the models
hold the design to. Both models pass, and the protocol model's four counterexamples led to the rules
above. The protocol model description gives their sizes, run times and what they leave out.
