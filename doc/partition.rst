Partition
=========

The partition ``ime_channel`` serves one channel. Host requests enter through
``ime_host_if``, wait in a short request queue, are checked against the lines
already in flight and are then admitted to a 16-entry in-flight table. From
there each line follows its own path through the check-line cache
``ime_ccache``, the scheduler link ``ime_sched_if``, the correction pipeline
``ime_ecc_dec`` and, for encrypted lines, the XTS engine ``ime_xts``. Line data
waits in the staging buffer ``ime_stage`` wherever a path has to wait. The
sequencer ``ime_seq`` holds the tables and makes every choice, and
``ime_channel`` holds the wide data multiplexers around the buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``ime_host_if``, ``ime_sched_if``
     - Registered ports: a landing register and three beats of buffering on
       the host requests, three beats on the host responses and the scheduler
       requests, two on the scheduler responses
   * - ``ime_cfg``
     - Broadcast input register, pending and active keys, regions, carve-out
       base, engine enable, flush request, key commit sequence
   * - ``ime_seq``
     - Request intake, request queue, admission with hazard match, in-flight
       table, staging slots, engine slots, scheduler and buffer arbitration,
       response order, event queue
   * - ``ime_ccache``
     - Check-line cache with its tag and check-byte macros and its miss,
       write-back and flush sequences
   * - ``ime_stage``
     - 32 line slots of four 128-bit entries
   * - ``ime_ecc_dec``, ``ime_ecc_enc``
     - Correction of returning beats, check bytes of outgoing beats
   * - ``ime_xts``
     - Tweak jobs, block encryption and decryption
   * - ``ime_channel``
     - Data multiplexers around the buffer, engine input register, engine
       result queue of ``2R + 2`` entries
   * - ``ime_bist_port``
     - Memory test commands and read compare for the four macros
   * - ``ime_scan_clear``
     - Clear sequence at scan entry and the internal scan enable

Tables and buffers
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Structure
     - Size
     - Use
   * - Request queue
     - 4
     - Line, kind, region, staging slot and mask entry of each accepted
       request, in arrival order
   * - Mask store
     - 4 x 64 bits
     - Byte masks of writes, held past the last beat only for partial writes
   * - In-flight table
     - 16
     - Line, kind, slots, 64 check bits, word or poison bits and progress
       flags of each admitted line
   * - Staging slots 0 to 27
     - 28 lines
     - Host write data, read data waiting for the host, merged lines
   * - Staging slots 28 to 31
     - 4 lines
     - Ciphertext read by an encrypted partial write, one slot for each
       engine slot
   * - Engine slots
     - 4
     - Tweak, source and destination slot, direction and block counts of each
       encrypted line in the engine
   * - Lookup and update queues
     - 16 each
     - Cache operations in admission order
   * - Read issue queue
     - 16
     - Lines whose check bytes are known, in admission order (bypassed when
       empty)
   * - Response order queue
     - 16
     - Staging slot of every admitted read, including carve-out reads
   * - Read tracking queue
     - 32
     - Kind and entry of every read on the scheduler link, in issue order
   * - Event registers
     - 3 and 1
     - Count and latest line of each kind, and the record offered to the
       collection lane

An entry of the staging buffer is ``{slot, beat}``. A primary slot is taken
when the first beat of a request arrives and is given back when the last
beat of a read has gone to the host or the last beat of a write has gone to
the scheduler. A table entry is released when the last beat of a read has
gone to the host, or when the check bytes of a write are in the cache's data
macro, as :doc:`ordering` requires.

Request intake and admission
----------------------------

Every beat that the host port accepts lands in a register with no enable and
passes to a three-beat buffer in the next cycle. ``host_req_ready`` is taken
from the buffer's registered room flags, counting a beat in the landing
register as held, so ``host_req_valid`` reaches one register through one gate.
Intake classifies a request from its first beat. A line at or above the
carve-out base is a carve-out line. A line inside an enabled region with the
encrypt bit set is encrypted. A read takes a staging slot and enters the
request queue at once. A write takes a slot and a mask entry, writes its four
beats into the slot with every byte enabled and stores the four byte masks.
At the last beat it becomes a full write (all 64 mask bits set), a word write
(plaintext, each 64-bit word wholly written or wholly kept) or a partial write
(anything else) and enters the queue. The mask entry of a full or word write
is released at once. The beats of a carve-out write are accepted and
discarded without a slot.

Admission takes the head of the queue in two cycles. In the first cycle the
head's line is compared with the line of every valid table entry and the
result is registered. In the second cycle the head is admitted if there was
no match, the engine is enabled, a table entry is free and, for a read, the
response order queue has room. An encrypted request also waits while a key
commit is pending. A head that matched is compared again, so that an entry
released meanwhile is seen. A head that did not match keeps its result while
it waits for a free entry, because only its own admission can add its line
to the table. Admission is in request order, so a request behind a waiting
one waits too. A carve-out read takes no table entry. It is only placed in
the response order queue.

Request paths
-------------

Plaintext read
  The line goes to the cache at admission when no other operation waits,
  otherwise through the lookup queue. The 64 check bits come back into the
  entry, and the data read is sent in the same cycle if the link is free.
  Each returning beat is corrected with its 16 check bits and goes straight
  to the host port if it is the next beat owed to the host, or into its
  staging slot otherwise.

Encrypted read
  The entry also joins the engine queue, and its tweak job starts when one of
  the four engine slots is free. The data read does not wait for the engine
  slot. Corrected ciphertext is written into the primary slot and counted in
  the entry, blocks are fed to the engine from there once the tweak is
  ready, and the plaintext is written back into the same entries, from where
  the host response reads it.

Full write
  A plaintext full write is ready for the scheduler when admitted. An
  encrypted one first passes its four blocks through the engine, and the
  ciphertext replaces the plaintext in its slot. The four beats are read from
  the slot, encoded on the way out and written with a full mask. The eight
  new check bytes are collected into the entry and written into the cache by
  an update operation, after which the entry is freed.

Word write
  As a plaintext full write, but the scheduler write carries the host's mask
  and the update operation replaces only the check bytes of written words.

Partial write
  The line's check bits are looked up and the line is read. For a plaintext
  line each corrected beat is written into the slot under the inverse of the
  host's mask, so the host's bytes stay. For an encrypted line the corrected
  ciphertext goes to the engine slot's own staging slot, is deciphered, and
  the plaintext is merged into the primary slot in the same way. The merged
  line is then enciphered in place. The data read of an encrypted partial
  write waits for its engine slot, because the ciphertext goes to that
  slot's staging slot. The line is written with a full mask and all eight
  check bytes are updated.

Carve-out access
  A read is answered in order with four zero beats with the error flag set. A
  write is dropped. Neither reaches the scheduler, and both log a carve-out
  event.

Poison
  A word of a plaintext partial write that the read found uncorrectable gets
  the poisoned check byte (encoded byte XOR ``8'h03``) if its mask keeps at
  least one old byte. In an encrypted line the poison bits are set for both
  words of a block when the block held an uncorrectable word and its mask
  keeps an old byte. The bits are kept in the entry until the write beats
  are encoded.

Check-line cache
----------------

The check line of data line ``n`` is ``carve_base + (n >> 3)``. Its cache
index is the check line's bits 5:0 XOR bits 11:6, the tag is the full 28-bit
check line, and data line ``n`` uses macro entry ``{index, n[2:1]}``, half
``n[0]``.

Every operation is a lookup (return 64 check bits) or an update (merge 8
check bytes under a byte mask). Operations are served one at a time:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - 0
     - Operation accepted, check line and index formed, tag and entry read
   * - 1
     - Tag compared with the macro's output, hit, victim tag and entry
       registered
   * - 2
     - Hit: an update writes the merged entry and sets the dirty bit, a
       lookup returns its half, and the sequencer is told. Miss: write-back
       or fill starts.
   * - 3
     - Next operation accepted

The pipe holds one operation at a time, miss included. The next operation
reads the macro one cycle after the previous one wrote it, so the merged
entry always comes from the macro itself, no forwarding path is needed, and
lines ``2k`` and ``2k+1`` never lose each other's bytes. Because a miss is
finished (write-back, fill, replay) before any other operation starts, an
eviction can never fall between the read and the write of an update, and a
line evicted while a later operation still needs it is simply filled again
by that operation. Lookups and updates share the pipe and take turns while
both queues wait, so a lookup waits behind at most one update for each
lookup ahead of it, however long a stream of writes goes on. One operation
takes three cycles on a hit, which covers one line every four cycles.

On a miss a dirty victim is written back (four beats to the victim's check
line), then the new check line is read, its four beats are written into the
macro, and the operation is replayed. The cache holds no other operation
during a miss. Write-back and fill are in the same order on the scheduler
link, which keeps accesses to one address in order, so a fill of a line just
written back returns the written-back bytes.

Scheduler link
--------------

One request is chosen each cycle and sent in the next cycle, when the data
of a write beat has come out of the staging buffer or the cache macro. The
choice is made only if ``ime_sched_if`` is certain to accept the beat then,
so a read data beat is never held. The order is: the rest of a write burst
that has started, the cache (write-back beats and fills), the first beat of
a data write, a data read. A burst of four write beats is never split, and
the next ready write is taken up as the last beat of the previous one is
chosen, so write bursts follow each other without a gap. Each
read is recorded in the read tracking queue, which tells for every
returning beat whether it is check-line or line data and for which entry.

The port buffers of the scheduler requests and the host responses hold
three beats, and the oldest beat drives the port through a multiplexer with a
registered one-hot select. Each buffer reports from registers whether one and
whether two entries are free. A beat may be chosen when one entry is free and
no beat enters the buffer in the same cycle, or when two are free. The port's
ready therefore reaches only the buffer's pointers and counts, and never the
sequencer's choice or a whole data register, which leaves the top a timing
window at these pins (review finding P1). With ready held high the buffer
holds one beat and a beat can be chosen every cycle.

Host response
-------------

The response order queue gives the entry and slot whose beats go next. A
beat that is in the buffer is read out and sent in the next cycle. A
plaintext beat that arrives from correction exactly when it is owed goes to
the port directly. A carve-out read sends zero beats. As on the scheduler side a beat is sent
only when the port is certain to accept it.

The plaintext read latency on a check-line hit is four cycles from a beat at
the scheduler port to the same beat at the host port: the scheduler port
register, the syndrome, the correction and the host port register. The
corrected beat enters the host port buffer directly.

Events
------

One corrected record and one uncorrectable record at most are logged for
each line read, including the read of a partial write, when its fourth beat
has been corrected. An uncorrectable beat of a read is returned with
``host_rsp_error`` set. A carve-out read or write logs one carve-out record.
Each kind has a waiting register that counts its events and keeps the line
of the latest. An output register takes the waiting kinds in turn and offers
one record (``evt_kind``, with the count in ``evt_data[31:28]`` and the line
in ``evt_data[27:0]``) to the spine station, which holds one record and
sends it in the channel's own slot of the collection lane, one cycle in
eight. A waiting kind is therefore loaded within 17 cycles. A corrected or uncorrectable event comes at most once in
four cycles, and a carve-out request waits at the host port while its kind
holds a count of 12 or more, so no count passes 15 and every event reaches
the register block.

Rates and stalls
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Admission
     - one request every two cycles
   * - Cache operation on a hit
     - three cycles
   * - Table entry of a plaintext read on a hit
     - about ``L + 12`` cycles from admission to release
   * - Plaintext read, check-line hit
     - one line every four cycles while ``L + 12 <= 64``, otherwise 16 lines
       every ``L + 12`` cycles
   * - Plaintext full or word write
     - one line every four cycles
   * - Encrypted line
     - ``50 / R`` cycles, at ``R = 3`` as in Interface, Throughput and latency
   * - Encrypted partial write
     - ``90 / R`` cycles, within the limits in Interface, Throughput and
       latency

The scheduler latency ``L`` counts from the request beat at the port to the
first response beat at the port.

A request stalls at intake when no staging slot, mask entry or queue place
is free. It stalls at admission on a hazard, a full table, a full response
order queue, a disabled engine or a pending key commit (encrypted requests
only). A flush or memory test entry admits the requests already accepted
even with the engine disabled, so that the drain can finish. An encrypted line waits for one of four engine slots. Blocks are fed
to the engine only while the engine's results are certain to find room in
the result queue, because results cannot be held back. The engine slots are
served in turn, so that a line is not starved by newer ones. Correction has
the first claim on the buffer's write port, engine results the second and
host write beats the third.

An encrypted partial write holds its engine slot from its data read to its
last result, about ``L + 160`` cycles at ``R = 1``, so the four slots, not the
ring, can set the rate of encrypted lines: at ``R = 3``, and for partial
writes at ``R = 1`` once ``L`` is above about 190. Interface, Throughput and
latency gives the figures.

Key commit, flush and memory test
---------------------------------

Key commit
  ``key_pending`` rises and encrypted requests are no longer admitted. Since
  admission is in order, a plaintext request behind a waiting encrypted one
  waits with it. When
  no encrypted entry, engine slot, engine block or result is left, the
  pending keys are copied to the active keys and the engine derives the new
  decryption start key. ``key_pending`` falls when the engine reports its key
  ready.

Flush
  The host port closes at the next line boundary. Every accepted request is
  admitted and completed, every slot is given back, and the cache then walks
  its 64 lines and writes back every dirty one. ``flush_done`` rises once the
  scheduler request buffer is empty as well, and the port stays closed until
  reset.

Memory test
  ENTER drains the partition as a flush does. ``bist_quiesced`` then rises and
  the memory test port takes the four macros. EXIT clears the cache's valid
  and dirty bits and reopens the port.

Scan entry and reset
--------------------

When ``test_mode`` rises, ``ime_scan_clear`` holds ``clear`` for eight cycles
and then raises its done flag. ``clear`` resets every register of the
partition that can hold a key, a tweak, plaintext or ciphertext: all unit
registers, the engine's ring, tweak store and decryption key, and the
broadcast input register. The active and pending keys clear at once on
``test_mode`` and are not scanned. The internal scan enable
``scan_shift_en`` is ``scan_en``, ``test_mode`` and the done flag.

``rst_n`` resets every other register synchronously. The link ports accept
their first beat on the cycle after reset ends. Dirty check bytes in the
cache are lost on reset.
