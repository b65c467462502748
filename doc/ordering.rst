Memory ordering
===============

A channel keeps up to 16 host lines in flight. Each of them touches two
shared structures besides its own data line: the check-line cache, whose
data entries each hold the check bytes of two data lines (``2k`` and
``2k+1``), and the scheduler link, which carries data reads and writes,
check-line fills and check-line write-backs in one stream. The rules below
keep every line's data and check bytes consistent while requests overlap.
They were checked with two Murphi models before the sequencer was written.

Rules
-----

Admission and release
  A host request is admitted only if no in-flight entry holds the same line.
  Otherwise it stalls and no later request passes it. The match is made per
  data line and never per check entry, so lines ``2k`` and ``2k+1`` proceed
  independently. A read keeps its entry until its data has been returned to
  the host. A write keeps its entry until its check bytes have been written
  into the data macro, and a request to that line can be admitted in the next
  cycle at the earliest.

Write order
  A write hands its data write to the scheduler link before its check-byte
  update enters the read-merge-write pipe. When the entry is released, the
  data write is therefore ahead of any later read of the line on the link,
  and the scheduler's same-address order returns the new data.

Reads and the shared entry
  A read copies the eight check bytes of its own line when it looks up the
  cache and keeps them with its entry until the data returns. A read of line
  ``2k+1`` is not held while a write of line ``2k`` is between its data write
  and its check-byte update. The update rewrites the whole 128-bit entry, but
  the half that belongs to ``2k+1`` is written back with the value it already
  had, so the read gets the right bytes whichever side of the write its
  lookup falls on.

Read-merge-write pipe
  Every check-byte update reads the entry, merges the eight bytes of its line
  and writes the entry back. The base of each merge must be the entry as last
  written. If the pipe overlaps updates (one accepted per cycle), the merge
  takes its base from the write stage when the write stage holds the same
  cache entry, and from the macro otherwise. The data macro has one port and
  the write stage has priority over every read, so a read is never issued in
  the cycle an older update writes, and forwarding from the write stage alone
  is sufficient. A pipe that accepts the next operation only after the
  previous write reads the merged entry from the macro and needs no
  forwarding. The ``pipeline`` model checks the overlapped form. The
  check-line cache as built (:doc:`partition`) takes one operation at a time,
  three cycles on a hit, so it is the second form, which the model does not
  check cycle by cycle.

Fill and eviction
  The cache is write-back and write-allocate. A write whose check line misses
  waits for the fill and then updates the cached copy. A miss may start only
  when the read-merge-write pipe is empty and no in-flight entry still needs
  the victim (a read that has not copied its check bytes, or a write whose
  update is pending or in the pipe). The victim is marked invalid when the
  eviction starts, so no update can enter for it. A dirty victim is read out
  and its write-back is put on the link before the fill read. Because the
  scheduler keeps accesses to one address in order, a check line is never
  dirty in the cache while its own write-back is still queued.

  The cache as built finishes each operation's eviction, write-back, fill and
  replay before it takes the next one, and a read copies its check bytes at
  lookup. An update whose check line was evicted after its lookup therefore
  misses again and refills the line, instead of waiting for the victim to be
  free. This variant is covered by the partition's unit bench (aliasing check
  lines under random traffic) and not by the models.

Scheduler responses
  The sequencer records every read it puts on the scheduler link, in issue
  order, as a data read for a given entry or as a fill. The record has room
  for every read the link can hold plus the response being delivered. A
  response is matched against the oldest record, and a response of the wrong
  kind or address is a protocol error.

Host responses
  Read data is returned in request order. A finished read waits only for
  older reads, because writes are posted.

Properties checked
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Ownership
     - A check line is never dirty in the cache while a write-back of it is
       queued on the scheduler link.
   * - Check bytes at rest
     - For a line with no request in flight and no data write queued, the
       DRAM data equals the latest write in request order. Its check bytes in
       the cache, or in DRAM when the cache does not hold its check line and
       no write-back or fill of it is under way, encode that data.
   * - Data
     - Every read returns the latest write in request order, with byte-mask
       merges applied, and the check bytes it copied encode the data it read.
   * - Order
     - Read responses reach the host in request order, and a response with
       no read outstanding is an error.
   * - Messages
     - A scheduler response that matches no outstanding read is an error.
   * - Progress
     - ``links``: no reachable state without an enabled rule. ``pipeline``:
       from every reachable state, a state with no request in flight can be
       reached.
   * - Pipeline structures
     - ``pipeline`` only. Every staging slot has one owner, the data macro
       is accessed once per cycle, and an update is never written into a
       cache line that does not hold its check line.
   * - Collisions reached
     - Cover properties show that the races the rules are about occur. In
       ``links``: a read of ``2k+1`` holding its check bytes while the
       update of ``2k`` is pending, a write-back still queued while its check
       line is refilled, and a partial write of ``2k`` merging while an
       update of ``2k+1`` is pending. In ``pipeline``: a lookup of ``2k+1``
       while an update of ``2k`` is in the pipe, a merge forwarded from the
       write stage, and a dirty victim written back ahead of the fill. A
       cover that is never reached fails the run.

Models
------

Both models use the smallest size at which requests collide. Lines ``2k``
and ``2k+1`` share one check entry, and a third line has its check bytes in
a second check line that maps to the same cache index, so any access to it
evicts the first. Two host requests can be in flight. Fields that hold no
value are undefined, so they do not multiply the states.

``links`` works at the level of messages. A line has two words of one bit,
and a check value is modelled as the word pair it was encoded from, so
decoding is a comparison. The host issues reads, full writes, word-masked
writes without a read, and partial writes that read, merge and write the
full line. The scheduler has a queue of two requests, performs writes in any
order that keeps accesses to one address in order, and answers reads in
request order. The host takes responses at any time.

``pipeline`` advances the whole sequencer by one clock cycle per rule, with
the host request and the scheduler's choice to serve as inputs. It contains
the in-flight table with its hazard match, the cache valid, dirty and tag
bits, one data macro entry with one port, the three-stage read-merge-write
pipe with forwarding, the miss sequence (evict, write back, fill) and the
staging slot of each entry. Data values are one bit.

What each model leaves out:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Model
     - Left out
   * - ``links``
     - Cycle timing and beats (a line is one message, an eviction or fill is
       one access). Encryption and bit errors. Partial writes below a word.
       Line ``2k+1`` takes only reads and full writes of all zeros or all
       ones, and the aliasing line only reads and full writes of zero, to
       keep the run within five minutes. The progress check is limited to
       deadlock, because the liveness pass on this state space did not finish
       in five minutes. Livelock between two aliasing misses is therefore not
       checked here.
   * - ``pipeline``
     - Partial and word-masked writes. The scheduler serves strictly in
       request order with a queue of two, and the host takes every response
       at once. One data macro entry per check line, so an eviction and a
       fill are one macro access and one message each. Encryption latency.
       As many staging slots as in-flight entries.

Results
-------

The models are run by ``model/run.sh``, which stops a model at five minutes
and fails unless the verifier reports no error. Each verifier runs on four
threads.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Model
     - States
     - Rules fired
     - Run time
   * - ``links``
     - 17,449,365
     - 54,984,968
     - 194 s to 227 s, with other jobs on the machine
   * - ``pipeline``
     - 773,274
     - 15,465,480
     - 142 s to 146 s, including the liveness pass

The ``links`` run uses most of the five minutes. On a slower machine its
host mix must be cut further, and this section must then say what was
removed.

Counterexamples
---------------

Each counterexample below was found while the models were built, either in
the model as first written or in a copy with one rule removed. Each gives a
testbench scenario.

Merge without forwarding
  With the merge stage always taking the macro output, the trace writes line
  ``2k`` and then line ``2k+1`` one cycle apart. The second update reads the
  entry before the first writes it and restores the old check byte of
  ``2k``, and the property on cached check bytes fails. Testbench: write
  line ``2k`` and line ``2k+1`` back to back on a check-line hit, then read
  line ``2k`` and expect the new data with no error.

Record of scheduler reads one short
  The first version of ``links`` sized the record of outstanding scheduler
  reads to the scheduler queue. A read leaves the queue when it is answered
  but stays in the record until the sequencer takes the response, so two
  reads in the queue and one response waiting overflow it. Testbench: with
  two reads queued at the scheduler, present a response on the link and
  check that every response reaches its own entry.

Eviction with an update in the pipe
  With a miss allowed to start while the read-merge-write pipe holds an
  update for the victim, the trace reads the aliasing line, writes line
  ``2k`` (which evicts and refills), and then reads the aliasing line again.
  The second miss evicts the check line while the update of ``2k`` is in the
  merge stage, and the update is written into a cache line that now belongs
  to the aliasing line. Testbench: write line ``2k`` on a check-line hit,
  read a line whose check line maps to the same cache index on the next
  cycle, then read line ``2k`` and expect the new data with no error.
