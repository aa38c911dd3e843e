Quelimane-DCC interface
=======================

The block ``dcc`` serves four HBM channels through four slices ``dcc_slice``. Each slice has a fabric
port on the west edge and a memory-side link on the east edge, and the top adds the AXI4-Lite register
port, the clocks, the resets and scan. This description gives every port of both levels, the
encodings, the rules on each port, the registers, and the outcome wherever two requests meet. You can
verify the block from it.

Handshakes
----------

Every valid/ready port follows the same rules:

- A transfer happens on a rising ``clk`` edge (``axil_aclk`` for AXI4-Lite) at which valid and ready
  are both high.
- Valid never waits for ready. Once high, valid holds with its payload unchanged until the transfer.
- Ready may rise and fall freely while valid is low.
- Every ready and every output valid is low while the logic behind its port is in reset, so no port
  transfers then. Output valids are also low while ``test_mode`` is high.

Ports of dcc
------------

``N`` is the slice number, 0 to 3. Fabric and memory ports are synchronous to ``clk``, and the
AXI4-Lite ports to ``axil_aclk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``test_mode``
     - in
     - 1
     - test mode, changes only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs, slice ``s`` on ``[8s+7:8s]``, top on ``[35:32]``
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs, same numbering
   * - ``axil_aclk``
     - out
     - 1
     - AXI4-Lite clock, ``clk`` divided by two (``clk`` in test mode), stopped in core reset
   * - ``axil_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous at the pin
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes, ignored (every write replaces the whole register)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``fabN_in_valid``, ``fabN_in_ready``
     - in, out
     - 1, 1
     - fabric request handshake of slice N
   * - ``fabN_in_op``
     - in
     - 2
     - request kind (`Fabric encodings`_)
   * - ``fabN_in_addr``
     - in
     - 36
     - line address
   * - ``fabN_in_id``
     - in
     - 6
     - requester ID of a READ or WRITE, read-tracker slot of a FILL
   * - ``fabN_in_data``
     - in
     - 512
     - line data of a WRITE or FILL, ignored on a READ
   * - ``fabN_out_valid``, ``fabN_out_ready``
     - out, in
     - 1, 1
     - fabric output handshake of slice N
   * - ``fabN_out_op``
     - out
     - 3
     - transfer kind (`Fabric encodings`_)
   * - ``fabN_out_addr``
     - out
     - 36
     - line address
   * - ``fabN_out_id``
     - out
     - 6
     - requester ID, read-tracker slot of a FETCH, 0 on a WRITE_BACK
   * - ``fabN_out_data``
     - out
     - 512
     - line data, zero where the table says so
   * - ``memN_cmd_valid``, ``memN_cmd_ready``
     - out, in
     - 1, 1
     - memory command handshake
   * - ``memN_cmd_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``memN_cmd_index``
     - out
     - 25
     - HBM index
   * - ``memN_cmd_id``
     - out
     - 8
     - command ID (`Command ID`_)
   * - ``memN_cmd_data``
     - out
     - 576
     - line data ``[511:0]`` and tag word ``[575:512]`` of a write, zero on a read
   * - ``memN_rd_valid``, ``memN_rd_ready``
     - in, out
     - 1, 1
     - read return handshake
   * - ``memN_rd_id``
     - in
     - 8
     - the read command's ID
   * - ``memN_rd_data``
     - in
     - 576
     - line data ``[511:0]`` and tag word ``[575:512]``
   * - ``memN_ack_valid``, ``memN_ack_ready``
     - in, out
     - 1, 1
     - write acknowledgment handshake
   * - ``memN_ack_id``
     - in
     - 8
     - the write command's ID

Ports of dcc_slice
------------------

The slice's fabric and memory ports have the top's names without the slice number (``fab_in_*``,
``fab_out_*``, ``mem_cmd_*``, ``mem_rd_*``, ``mem_ack_*``) and the same widths and rules. Its other ports
face the top:

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock from the slice's tap
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the slice
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the slice's 8 scan chains
   * - ``slice_id``
     - in
     - 2
     - strap, constant per instance
   * - ``ldg_req_valid``, ``ldg_req_ready``
     - out, in
     - 1, 1
     - ledger request handshake
   * - ``ldg_req_op``
     - out
     - 2
     - 0 QUERY, 1 SET, 2 CLEAR
   * - ``ldg_req_addr``
     - out
     - 36
     - line address
   * - ``ldg_req_tag``
     - out
     - 6
     - tracker entry of a QUERY or SET, 63 on a CLEAR, returned with the answer
   * - ``ldg_rsp_valid``
     - in
     - 1
     - answer, always taken, ``LEDGER_LATENCY`` cycles after acceptance
   * - ``ldg_rsp_tag``
     - in
     - 6
     - the request's tag
   * - ``ldg_rsp_held``
     - in
     - 1
     - region held and not draining (for SET, the bit is now set)
   * - ``drn_req_valid``, ``drn_req_ready``
     - in, out
     - 1, 1
     - drain write-back handshake
   * - ``drn_req_addr``
     - in
     - 36
     - line address, ``addr[1:0]`` equal to ``slice_id``
   * - ``drn_done_valid``
     - out
     - 1
     - one pulse for each accepted drain write-back, in any order
   * - ``drn_done_error``
     - out
     - 1
     - with ``drn_done_valid``, an uncorrectable tag word was met
   * - ``ord_fence_valid``
     - in
     - 1
     - one-cycle pulse, start a fence for ``ord_fence_region``
   * - ``ord_fence_region``
     - in
     - 30
     - region address ``[35:6]``, held until ``ord_fence_done``
   * - ``ord_fence_done``
     - out
     - 1
     - one-cycle pulse when the fence completes
   * - ``cfg_init_start``
     - in
     - 1
     - one-cycle pulse, initialize ``cfg_init_first`` to ``cfg_init_last``
   * - ``cfg_init_first``, ``cfg_init_last``
     - in
     - 25, 25
     - index range, sampled with ``cfg_init_start``
   * - ``stat_init_done``
     - out
     - 1
     - level, the slice trusts tag words, cleared by the core reset
   * - ``stat_corrected``, ``stat_uncorrectable``, ``stat_misrouted``
     - out
     - 1 each
     - one-cycle pulses, one per event
   * - ``stat_read_hit``, ``stat_read_miss``, ``stat_write``, ``stat_writeback``
     - out
     - 1 each
     - one-cycle pulses, one per event

``stat_read_hit`` and ``stat_read_miss`` count the HBM read returns of READs (command ID kind 0) that
hit or miss. Tag reads and uncorrectable returns are not counted. ``stat_write`` counts accepted WRITE
requests and ``stat_writeback`` counts WRITE_BACK transfers taken. A pulse comes when the slice acts on
its event, which may be many cycles after the port transfer. The counts are exact, and the timing is
free.

The slice's ``rst_n`` enters a two-register reset synchronizer, which clears as soon as ``rst_n`` falls
and releases on the second ``clk`` edge after ``rst_n`` rises. Every ready and valid that the slice
drives (``fab_in_ready``, ``fab_out_valid``, ``mem_cmd_valid``, ``mem_rd_ready``, ``mem_ack_ready``,
``ldg_req_valid``, ``drn_req_ready``, ``drn_done_valid``, ``ord_fence_done`` and the seven status
pulses) is low from the moment ``rst_n`` falls until that release. The slice therefore shows no
activity after ``rst_n`` falls, and nothing from before a reset leaves it after the reset. It takes
``cfg_init_start`` and ``ord_fence_valid`` from the third cycle after ``rst_n`` rises (at the third
``clk`` edge and later), and a pulse in either of the first two cycles is lost.

Fabric encodings
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - ``fab_in_op``
     - Name
     - Meaning
   * - 0
     - READ
     - read the line, answered by READ_DATA or ERROR with the request's ID
   * - 1
     - WRITE
     - write the line, answered by WRITE_DONE, WRITE_THROUGH or ERROR with the request's ID
   * - 2
     - FILL
     - answer to a FETCH, with the FETCH's ID and address and the host's line data
   * - 3
     - reserved
     - answered with ERROR and the request's ID, like a misrouted request

.. list-table::
   :header-rows: 1
   :widths: 10 20 24 14 32

   * - ``fab_out_op``
     - Name
     - ``id``
     - ``addr``
     - ``data``
   * - 0
     - READ_DATA
     - requester
     - zero
     - line data
   * - 1
     - WRITE_DONE
     - requester
     - line
     - zero
   * - 2
     - ERROR
     - requester
     - zero
     - zero
   * - 3
     - FETCH
     - read-tracker slot
     - line
     - zero
   * - 4
     - WRITE_THROUGH
     - requester
     - line
     - write data (the host writes it and completes the write)
   * - 5
     - WRITE_BACK
     - 0
     - line
     - victim or drain data (the host writes it and sends nothing back)

Codes 6 and 7 are never sent. The fabric matches READ_DATA and ERROR to their requests by ID alone, so
their ``addr`` is zero. The read tracker then needs a slot's line address only to build a FETCH. A WRITE is complete for the requester at WRITE_DONE, or when the host has
performed its WRITE_THROUGH. ``fab_out`` takes, in priority order, a read miss's FETCH and the READ_DATA or ERROR of an HBM read
return, then forwarded READ_DATA and fills' READ_DATA and ERROR, then the other transfers (FETCH before
initialization, WRITE_BACK, WRITE_THROUGH and WRITE_DONE). Transfers of one kind leave in the order
they became ready.

Fabric rules
------------

The block relies on these rules from the fabric and the host:

- At most 64 reads are outstanding per slice, counted from the READ's acceptance until its READ_DATA or
  ERROR transfer.
- The fabric always eventually takes ``fab_out``.
- A FILL carries the FETCH's ID and address. The slice matches a FILL by its ID alone.
- The host performs WRITE_THROUGH and WRITE_BACK transfers, and answers FETCH transfers, in the order in
  which they leave ``fab_out`` for one line.
- Requests reach the slice that ``addr[1:0]`` names. Any other request is answered with ERROR.

With every tracker entry busy, the intake takes up to two more WRITEs, then holds ``fab_in_ready`` low
until an entry frees. Requests behind them wait.

Memory-side link
----------------

The memory side performs commands to one index in issue order. Reads to different indices and all
acknowledgments may return in any order. Every read returns its ID once on ``mem_rd`` with data
``[511:0]`` and tag word ``[575:512]``, and every write returns its ID once on ``mem_ack``. The round
trip is about 64 cycles. ``mem_rd_ready`` falls only when the slice's response buffers cannot take what
is in flight. This can happen with ``fab_out_ready`` held high, while misses return back to back.
``mem_ack_ready`` is high whenever the slice is out of reset.

A read costs one command. A write first reads the tag of its line (a read command with kind 1) and then
writes data and tag word. The initialization sequencer writes zero data and the all-zero tag word.

Every write the slice issues (tracker writes for WRITEs, fills and drain write-backs, and
initialization writes) waits while the slice counts 128 or more unacknowledged writes of its current
acknowledgment epoch. The count takes in a write one cycle after its ``mem_cmd`` transfer, and the
output stage holds up to two more writes, so at most 130 writes of one epoch, and 260 over both
epochs, are unacknowledged at any time.

Command ID
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - ``[7]``
     - kind
     - 0 read-tracker read, 1 write-tracker command or initialization write
   * - ``[6]``
     - epoch
     - acknowledgment epoch of a write, 0 on reads
   * - ``[5:0]``
     - slot
     - read-tracker slot 0 to 63, or write-tracker entry 0 to ``WT_DEPTH-1``, or 63 with kind 1 for
       the initialization sequencer

Tag word and SEC-DED code
-------------------------

The tag word is ``mem_*_data[575:512]``. Its payload ``p[56:0]`` is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``p[8:0]``
     - tag, ``addr[35:27]``
   * - ``p[9]``
     - valid
   * - ``p[10]``
     - state, 1 for a line of a write-back region whose HBM copy may be newer than the host's
   * - ``p[56:11]``
     - zero

The codeword is ``c[56:0] = p``, ``c[62:57] = h[5:0]`` and ``c[63]`` the overall parity. Data bit ``i``
(0 to 56) has the Hamming position ``pos(i)``, the (i+1)-th integer from 1 to 63 that is not a power of
two, so ``pos(0) = 3``, ``pos(1) = 5``, ``pos(2) = 6``, ``pos(3) = 7`` and ``pos(4) = 9``. Check bit
``h[j]`` is the XOR of every ``p[i]`` whose ``pos(i)`` has bit ``j`` set, and ``c[63]`` is the XOR of
``c[62:0]``.

To decode, recompute the check bits. The syndrome ``s[j]`` is ``h[j]`` XOR the recomputed bit, and ``o``
is the XOR of ``c[63:0]``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Syndrome
     - Result
   * - ``s = 0``, ``o = 0``
     - clean
   * - ``o = 1``
     - single error, corrected: the parity bit when ``s = 0``, ``h[j]`` when ``s = 2^j``, otherwise
       the data bit with ``pos(i) = s``
   * - ``s != 0``, ``o = 0``
     - double error, uncorrectable

Every value of ``s`` from 1 to 63 names one position, so ``o = 1`` is always a single error. Examples:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Payload
     - Codeword
   * - invalid (``p = 0``), written by initialization
     - ``64'h0000000000000000``
   * - tag 0, valid, state 0 (``p = 57'h200``)
     - ``64'h1C00000000000200``
   * - tag ``9'h1A5``, valid, state 1 (``p = 57'h7A5``)
     - ``64'h9E000000000007A5``

Ledger port
-----------

The slice sends QUERY for an allocating fill, SET for a write to a state-1 line or an allocating write
miss, and CLEAR for a dirty victim. The top accepts at most one request a cycle over the whole block,
and at most one SET or CLEAR every other cycle. Every accepted request is answered with its tag exactly
``LEDGER_LATENCY`` cycles after the cycle of acceptance at the slice's port, and ``LEDGER_LATENCY`` is
at most 8. The slice asserts this bound on every answer. ``ldg_rsp_held`` is 1 when the region is held
and not draining. For a SET it also means the mask bit is now set. A CLEAR's answer carries no meaning
beyond its arrival.

Drain and fence ports
---------------------

The top sends a fence only after every ledger answer accepted before the region was marked draining has
reached the slices, and sends at most one fence at a time. The slice marks its entries whose SET was
answered held for that region, waits until they have issued their HBM writes, flips its acknowledgment
epoch, waits until the old epoch's count is zero, and pulses ``ord_fence_done``. A slice with no such
entry still completes the fence.

Each accepted ``drn_req`` gives exactly one ``drn_done_valid`` pulse. Completions may come in any
order. ``drn_done_error`` is 1 only when the line's tag word was uncorrectable.

Initialization
--------------

A ``cfg_init_start`` pulse starts the slice's sequencer over ``cfg_init_first`` to ``cfg_init_last``
inclusive. It issues a write for every index of the range once and then raises ``stat_init_done``,
which stays high until the next core reset. The last writes can still wait at ``mem_cmd`` when it rises,
and commands leave in order, so every later command follows them. When ``cfg_init_first`` is above
``cfg_init_last`` nothing is written and ``stat_init_done`` rises at once. Until ``stat_init_done`` is
high, the slice caches nothing (see the specification's section "Before initialization").

A start while the sequencer runs, or after ``stat_init_done`` is high, is ignored and its range is not
taken, so the sequencer runs over the range sampled with the start that it took. At the top, each
slice's channel holds the range of the first start that reaches the slice after its reset. A running
initialization therefore runs to its end over the range it was started with, whatever you write to
INIT_FIRST, INIT_LAST and INIT_CONTROL meanwhile.

Registers
---------

The registers are on AXI4-Lite with a 12-bit byte address and 32-bit data, decoded on ``addr[11:2]``.
AW and W may arrive in either order or together, and the write takes effect once both have been taken.
The block takes one write and one read at a time: after AW and W, it takes no further AW or W until the
B transfer, and after AR, no further AR until the R transfer. A read and a write may be in progress
together.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 40 12

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x000``
     - REGION_ADDR
     - RW
     - ``[29:0]`` region address (line address ``[35:6]``) for REGION_CMD
     - 0
   * - ``0x004``
     - REGION_CMD
     - WO
     - ``[1:0]`` 1 ENABLE, 2 FLUSH, 3 FLUSH_ALL, 0 no command
     - none
   * - ``0x008``
     - STATUS
     - RO, W1C on ``[15:8]``
     - ``[3:0]`` initialization done per slice, ``[4]`` drain busy, ``[5]`` ledger ready (sweep
       finished), ``[11:8]`` sticky uncorrectable per slice, ``[15:12]`` sticky misrouted per slice
     - 0
   * - ``0x00C``
     - OCCUPANCY
     - RO
     - ``[10:0]`` ledger ways held, 0 to 1,024
     - 0
   * - ``0x010 + 0x10*s``
     - INIT_FIRST[s]
     - RW
     - ``[24:0]`` first index
     - 0
   * - ``0x014 + 0x10*s``
     - INIT_LAST[s]
     - RW
     - ``[24:0]`` last index
     - 0
   * - ``0x018 + 0x10*s``
     - INIT_CONTROL[s]
     - W ``[0]`` = 1 starts, R ``[0]`` done
     - read ``[0]`` equals STATUS ``[s]``
     - 0
   * - ``0x050 + 4*s``
     - CORRECTED_COUNT[s]
     - RO
     - corrected tag words
     - 0
   * - ``0x060 + 4*s``
     - UNCORRECTABLE_COUNT[s]
     - RO
     - uncorrectable tag words
     - 0
   * - ``0x070 + 4*s``
     - READ_HIT_COUNT[s]
     - RO
     - ``stat_read_hit`` pulses
     - 0
   * - ``0x080 + 4*s``
     - READ_MISS_COUNT[s]
     - RO
     - ``stat_read_miss`` pulses
     - 0
   * - ``0x090 + 4*s``
     - WRITE_COUNT[s]
     - RO
     - ``stat_write`` pulses
     - 0
   * - ``0x0A0 + 4*s``
     - WRITEBACK_COUNT[s]
     - RO
     - ``stat_writeback`` pulses
     - 0

Unlisted bits read 0 and ignore writes. Counters are 32 bits and wrap. A pulse in the same cycle as a
W1C write to its sticky bit leaves the bit set. Any other address, a write to a read-only register
other than STATUS, and a read of REGION_CMD return SLVERR, read data 0, and change nothing. A write to
STATUS returns OKAY whatever its data, and only its 1 bits in ``[15:8]`` act.

REGION_CMD
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Command
     - Effect
     - Response
   * - ENABLE
     - installs REGION_ADDR in the ledger, so the region becomes write-back. When its set's four ways
       are taken, the way installed longest ago that is not draining is drained and freed first.
       Writes, and further ENABLEs of a held region, leave that order unchanged.
     - OKAY. OKAY and nothing done when the region is already held.
   * - FLUSH
     - drains the region's lines and frees its way, so the region returns to write-through.
     - OKAY. OKAY and nothing done when the region is not held.
   * - FLUSH_ALL
     - drains and frees every way in turn. It always looks through all 256 sets with STATUS ``[4]``
       high, even when no way is held, so a region command in that time returns SLVERR.
     - OKAY
   * - 0
     - nothing
     - OKAY

STATUS ``[4]`` is high from an accepted command that does anything until that command has finished.

Register commands in special states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - State
     - REGION_CMD
     - Other registers
   * - drain busy (STATUS ``[4]``)
     - SLVERR, nothing done
     - as usual
   * - ledger sweep (STATUS ``[5]`` low)
     - SLVERR, nothing done
     - as usual
   * - every way of the set draining
     - ENABLE returns SLVERR, nothing done
     - as usual
   * - core reset asserted
     - no transfer possible, because ``axil_aclk`` is stopped
     - no transfer possible
   * - AXI4-Lite reset asserted
     - no transfer, every AXI4-Lite ready and valid is low
     - no transfer

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone (``rst_n``)
     - AXI4-Lite reset alone (``axil_aresetn``)
   * - slices, ledger, drain, ordering
     - cleared, in-flight operations dropped. Every ready and valid of the fabric and memory ports is
       low from the assertion at the pin, also when the reset is taken while ``clk`` is stopped.
     - run on unchanged
   * - write-back state
     - discarded, the ledger sweeps its 256 sets and accepts nothing until STATUS ``[5]`` rises
     - kept
   * - HBM tag words
     - not trusted until the initialization sequencer runs again
     - trusted as before
   * - counters, sticky bits, STATUS ``[3:0]``
     - cleared
     - kept
   * - REGION_ADDR, INIT_FIRST, INIT_LAST
     - kept
     - cleared to 0
   * - ``axil_aclk``
     - stopped while asserted, restarts with the first edge after release
     - runs
   * - a running initialization
     - stopped, ``stat_init_done`` low
     - runs to the end over the range it was started with
   * - a command in progress
     - dropped
     - runs to the end, its B response is not sent
   * - an AXI4-Lite transfer in progress
     - cannot occur (clock stopped), the master must not start one
     - dropped

The memory controller and the fabric interface share the core reset and drop their in-flight transfers
with it. A request may be presented in the first cycle after either reset ends, and it is accepted as
soon as ready rises. After a core reset, the fabric port accepts requests before the sweep ends, and
region commands return SLVERR until it does.

Requests that meet
------------------

Within one slice, the rules below hold. Requests at different slices never meet, except at the ledger.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - two writes to one line
     - The host transfers (WRITE_THROUGH, WRITE_DONE, ERROR) leave in acceptance order, and HBM ends
       with the later data. The later write's tag read waits until the earlier one has issued its HBM
       write and had its host transfer taken.
   * - read after write to one line
     - A read accepted after a write returns that write's data, or a later write's. While the write's
       entry is in the tracker the read is answered from the newest matching entry, even when that
       write ends in ERROR. After the entry frees, the HBM write has been issued before the read's
       HBM read.
   * - write after read to one line
     - The order is free. The read returns the data from before the write or the write's data.
   * - read and write on one index, different lines
     - The order is free for the read, which sees the line the index holds at its HBM read. When the
       write evicts the read's line as a dirty victim, its WRITE_BACK leaves before the write's HBM
       write, so a FETCH of that line follows the WRITE_BACK on ``fab_out``.
   * - two operations on one index, different lines
     - Each tag read waits until every older entry on the index has issued its HBM write and had its
       host transfer taken, so each sees the result of the one before.
   * - fill racing a write on its index
     - A WRITE accepted while the miss-table entry is pending marks it stale, so the fill answers the
       requester and is not written to HBM. When a tracker entry is on the index at the miss decision,
       or was when the read's HBM read issued, the miss takes no miss-table entry, with the same
       result. A write accepted after the fill's tracker entry waits for that entry like any other.
   * - fill finding its line already cached
     - nothing is written, the requester gets the fill's data
   * - drain write-back racing a write
     - Both are ordered by index. A write accepted first completes first and the drain then finds the
       line it left. A write accepted later waits until the WRITE_BACK is taken and the line is
       rewritten with state 0, so it is written through.
   * - drain write-back racing a read
     - Reads are never matched to DRAIN entries. The read returns the line's HBM data, which the drain
       does not change.
   * - drain write-back of a line evicted meanwhile
     - completion at once, error flag 0
   * - SET during a drain of its region
     - answered not held at once, the write is written through with state 0
   * - two slices asking the ledger in one cycle
     - one is accepted and the other's valid holds. Which one is first is free. Each answer comes
       ``LEDGER_LATENCY`` cycles after its own acceptance.
   * - AW before W, or W before AW
     - the write takes effect once both are taken, the order is free
   * - read and write of one register at once
     - the order is free, the read returns the old or the new value
   * - a region command during the sweep
     - SLVERR, nothing done
   * - a region command during a drain
     - SLVERR, nothing done
   * - FILL for a slot that is not waiting
     - dropped, ``stat_misrouted`` pulse
   * - more than 64 reads outstanding
     - a breach of the fabric rules, the outcome is undefined
