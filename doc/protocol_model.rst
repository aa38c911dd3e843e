Protocol model
==============

The messages between a slice, the ledger, the drain engine, the ordering fence and the host are
model-checked in Murphi before the RTL is written. The model is ``model/murphi/dcc_protocol.m``.
You run it with ``make model`` (or ``scripts/run_models.sh``), which builds the verifier with rumur,
compiles it with ``cc -O2 -mcx16`` and prints one PASS or FAIL line per model. A model that runs
longer than five minutes fails.

What the model covers
---------------------

Two lines, A and B, share one HBM index of one slice. Line A lies in the single ledger region, and
line B lies in a region that is never enabled. The model follows the rules of the design contract
for the slice flows, the ledger answers and the drain engine:

* reads with forwarding from the write tracker, HBM reads, misses with FETCH and FILL, and the
  miss table with its stale bit,
* writes with tag read, ledger SET, HBM write, WRITE_THROUGH or WRITE_DONE,
* fill allocation with ledger QUERY and drain write-backs with their HBM rewrite,
* dirty victims with WRITE_BACK and ledger CLEAR, and the HBM write held until the WRITE_BACK is
  taken,
* the ordering rule on one index (a tag read waits until every older entry has issued its HBM
  write and had its host transfer taken), with drain entries left out of the read line match,
* the ledger answering SET for a draining region "not held", the top sending the fence only after
  every answer from before the drain has reached the slice, and the fence marking held entries,
  waiting until they issue, flipping the epoch and waiting for the old epoch to drain,
* acknowledgments returned in any order, and every fab_out transfer taken in any order, so a
  WRITE_THROUGH can wait behind any other transfer.

A message that the receiving state does not expect is an error (a tag word, a ledger answer, a FILL
or a drain completion that nobody waits for, or a held answer during a fence).

The checked properties are listed below.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - every READ_DATA carries at least the version of the newest write accepted before the read
   * - order
     - every WRITE_THROUGH and WRITE_BACK reaching the host is at least as new as the host copy, and
       no HBM write replaces a line with older data
   * - ownership
     - a dirty HBM line newer than the host copy is covered by its mask bit, by a pending victim
       WRITE_BACK or by a pending drain WRITE_BACK
   * - flush
     - when the way is freed, the host holds every write that was answered WRITE_DONE before the
       FLUSH command
   * - quiescent state
     - with nothing in flight, a resident line holds the newest data, and it differs from the host
       copy only when it is dirty and its mask bit is set, and every line is clean at the host once
       the region is free
   * - deadlock
     - rumur's stuttering check, so every reachable state has a move that changes the state

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - tracker entries
     - 2
   * - read-tracker slots
     - 2
   * - miss-table entries
     - 1
   * - writes to line A, line B
     - 2, 1
   * - region commands (ENABLE, FLUSH)
     - 2
   * - outstanding HBM writes per epoch
     - 1
   * - memory return queue, ledger answer queue
     - 3, 2

Reads are not limited in number. Tracker entries and slots are scalarsets, so rumur folds their
permutations.

Decisions made in the model
---------------------------

The memory performs a command at the moment it is issued and returns tag words in issue order,
which is what the memory side guarantees for one index. The ledger decides each answer at
acceptance, and answers come back in acceptance order. The host answers a FETCH with the host copy
at the time it sends the FILL. Ledger answers to CLEAR are not modelled, because the slice ignores
them. A tracker entry frees only after its CLEAR has been accepted.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (4 threads)
     - result
   * - dcc_protocol
     - 26,982,543
     - 131,644,205
     - 197 s
     - no error found

With three region commands and two outstanding writes per epoch, the model did not finish within
five minutes (more than 44 million states), so those sizes were cut. A run of that larger model
found no error in the 44.7 million states that it reached. A liveness check that every state can
return to the quiescent state did not finish in 30 minutes, so it was removed.

Counterexamples and fixes
-------------------------

Each counterexample below broke one of the contract's rules as first written. The model contains
the fix, and each one needs a directed testbench case.

**Read forwarded from a superseded entry.** Two writes to line A take both tracker entries. The
newer write finishes and frees its entry first, while the older one is still valid. A read of A
then matches only the older entry and returns the older data. Fix: allocating an entry for a line
clears the match bit of every older entry for that line, so a read matches only the newest entry.

**Stale fill after a write that finished during the read.** A read of A is accepted, and a write
of A to a held region follows it. The write sends its tag read first, then the read's HBM read is
issued and sees no line, then the write issues its HBM write and frees its entry. When the read
returns a miss, no tracker entry is on the index, so it takes a miss-table entry that no write has
marked stale. The FILL carries the host's older copy, and its fill entry forwards that copy to a
later read (after an eviction it could also write it to HBM). Fix: a read whose HBM read is issued
while a tracker entry is on its index takes no miss-table entry on a miss.

**Flush finished before the victim reached the host.** Line A is dirty and its mask bit is set. A
FLUSH starts, and a write of B evicts A. The CLEAR for A is accepted before the victim WRITE_BACK is
taken, so the drain walk finds the bit clear and frees the way while the data is still in the
slice. Fix: a victim's CLEAR is sent only after its WRITE_BACK has been taken.

**CLEAR overtook a newer SET.** A write of B evicts dirty line A, and its CLEAR waits. The write of
B issues its HBM write and its WRITE_THROUGH is taken, so the next write of A sends its tag read,
misses, and its SET is answered held. The old CLEAR then clears the bit, and the new dirty copy of A
is never drained. Fix: an entry holds back younger entries on its index until its CLEAR has been
accepted by the ledger, because the ledger handles requests in acceptance order.

What the model leaves out
-------------------------

* More than one slice, more than one HBM index and more than one region. Line B is always written
  through.
* The victim pool. With one operation between tag read and HBM write on an index, a victim never
  finds the pool full, so the dropped tag read and its reissue are not exercised.
* Tag words that are uncorrectable or corrected, misrouted requests and traffic before the
  initialization sequencer finishes.
* Resets, the ledger sweep, ENABLE of a region whose set is full and FLUSH_ALL.
* The priority at fab_out (every order is allowed, which includes the real one) and the cycle
  timing of every port.

The ledger's mask read-modify-write pipeline has no cycle model yet.
