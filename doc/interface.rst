Interface
=========

The engine sits between the fabric's memory ports and the DRAM controller's
schedulers. Each of the eight channels has a host link (north edge) and a
scheduler link (south edge). The register port, the TAP and the test pins are
on the west edge. This chapter gives what is seen at the ports and registers,
in enough detail to build a checking testbench from it.

Conventions
-----------

Byte ``k`` of a 128-bit beat or block is bits ``[8k+7:8k]``, and mask bit
``k`` covers byte ``k``. Word ``w`` of a beat is bits ``[64w+63:64w]``. A line
is 64 bytes, four beats. The line number of a byte address is address bits
``[33:6]`` and the beat index is bits ``[5:4]``. Channel ``c`` of a packed top
port occupies slice ``c`` (``host_req_addr[34c+33:34c]``, ``host_req_data[128c+127:128c]``
and so on).

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz (100 MHz in shift mode)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     -
     - Register port clock, 200 MHz (100 MHz in shift mode)
   * - ``reg_rst_n``
     - in
     - async
     - Register port reset, active low
   * - ``tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in/out
     - ``tck``
     - IEEE 1149.1 test access port, 50 MHz
   * - ``test_mode``
     - in
     - static
     - Test mode (scan shift and capture)
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - ``clk``
     - Scan chain ends
   * - ``csr_req``, ``csr_write``, ``csr_addr[11:0]``, ``csr_wdata[31:0]``
     - in
     - ``reg_clk``
     - Register request
   * - ``csr_ack``, ``csr_rdata[31:0]``, ``csr_error``
     - out
     - ``reg_clk``
     - Register acknowledge
   * - ``host_req_valid[c]``, ``host_req_ready[c]``
     - in/out
     - ``clk``
     - Host request handshake
   * - ``host_req_write[c]``, ``host_req_addr``, ``host_req_data``, ``host_req_mask``
     - in
     - ``clk``
     - Host request beat (34-bit byte address, 128-bit data, 16-bit byte mask)
   * - ``host_rsp_valid[c]``, ``host_rsp_ready[c]``
     - out/in
     - ``clk``
     - Host response handshake
   * - ``host_rsp_data``, ``host_rsp_error[c]``
     - out
     - ``clk``
     - Host response beat
   * - ``sched_req_valid[c]``, ``sched_req_ready[c]``
     - out/in
     - ``clk``
     - Scheduler request handshake
   * - ``sched_req_write[c]``, ``sched_req_addr``, ``sched_req_data``, ``sched_req_mask``
     - out
     - ``clk``
     - Scheduler request beat
   * - ``sched_rsp_valid[c]``, ``sched_rsp_ready[c]``
     - in/out
     - ``clk``
     - Scheduler response handshake
   * - ``sched_rsp_data``
     - in
     - ``clk``
     - Scheduler response beat

A beat is transferred on a rising edge of ``clk`` where valid and ready are
both high. Valid must not depend on ready. Once valid is high, the beat must
stay unchanged until it is transferred, except across a reset.

Host link
---------

A read request is one beat with ``host_req_write`` low and a line-aligned
address (address bits ``[5:0]`` are ignored, data and mask are don't care).
It is answered by exactly four response beats in address order (beat 0 first),
each with ``host_rsp_data`` and ``host_rsp_error``.

A write request is four beats with ``host_req_write`` high, all of one line,
beat ``k`` carrying address bits ``[5:4]`` equal to ``k``. Each beat carries
its own byte mask. Writes are posted and get no response. A write whose beats
break these rules has an undefined effect on its own line only. No other
request may come between the four beats of a write, though idle cycles may.

Read responses come back in request order on each channel, whatever the
region or the cache state of each line. The host must accept response beats
at some point; ``host_rsp_ready`` may be held low for any time, which stalls
the channel once its buffers are full.

Scheduler link
--------------

The engine issues data reads, data writes, check-line reads and check-line
write-backs on one link.

* A read is one beat with ``sched_req_write`` low, a line-aligned address, and
  zero data and mask.
* A write is four beats of one line in beat order with ``sched_req_write``
  high, and beat ``k`` carries address bits ``[5:4]`` equal to ``k``. Bytes
  whose mask bit is low must not be written to DRAM.
* The scheduler returns four beats for each read, in request order. The
  engine keeps ``sched_rsp_ready`` high except while ``rst_n`` is low and
  for up to four cycles after it rises, because space for every read's data
  is reserved when the read is issued.
* The scheduler keeps accesses to one address in order. A read issued after a
  write to the same line returns the written data.

The read latency ``L`` is the time from the read request beat to its first
response beat. With 16 lines in flight a channel sustains one plaintext line
every four cycles for ``L`` up to 52 cycles. Beyond that the rate is 16 lines
every ``L + 12`` cycles, because a read holds its in-flight entry from
admission to its last host beat. The testbench uses ``L = 48``.

Memory layout and protection
----------------------------

Regions
  Line ``n`` is encrypted if some region register ``r`` has enable and encrypt
  set and ``base_r <= n < limit_r``. Otherwise it is plaintext. Regions may
  overlap, which has the same effect as their union.

Carve-out
  Lines at or above ``CARVE_BASE`` hold check bytes and are not visible to the
  host. The check bytes of data line ``n`` are the eight bytes at offset
  ``8 * (n mod 8)`` of check line ``CARVE_BASE + floor(n / 8)`` (28-bit
  addition, modulo 2^28). Check byte ``w`` belongs to 64-bit word ``w`` of the
  line (beat ``floor(w / 2)``, word ``w mod 2``). Software places
  ``CARVE_BASE`` at eight ninths of the channel.

SEC-DED code
  Each 64-bit word has one check byte of a Hsiao (72,64) code. The column of
  data bit ``i`` is the ``i``-th 8-bit value in ascending order among the 56
  values with three bits set (``i`` = 0 to 55), followed by the first eight
  values in ascending order with five bits set (``i`` = 56 to 63). The column
  of check bit ``j`` is ``1 << j``. Check bit ``j`` is the XOR of the data
  bits whose column has bit ``j`` set. The syndrome is the recomputed check
  byte XOR the stored one. A zero syndrome means no error, a syndrome equal to
  a column means a single-bit error in that bit, and any other syndrome is an
  uncorrectable error. A poisoned check byte is the encoded byte XOR ``8'h03``,
  which always decodes as uncorrectable.

Encryption
  Encrypted lines use XTS-AES-128 as defined by IEEE Std 1619 (XTS-AES),
  with a 64-byte data unit and the data unit sequence number
  ``{channel[2:0], line[27:0]}``. The tweak block is that 31-bit value,
  zero-extended and little-endian (byte 0 holds bits ``[7:0]``), enciphered
  with AES-128 under the tweak key. Block ``j`` of the line (beat ``j``) uses
  the tweak multiplied by alpha to the power ``j``. AES input byte ``n`` of
  FIPS-197 (Advanced Encryption Standard) is byte ``n`` of the beat, and AES
  key byte ``n`` is bits ``[8n+7:8n]`` of the 128-bit key that the staging
  words form. Data
  are encrypted first and then protected, so check bytes cover ciphertext.

Request outcomes
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Request
     - Outcome
   * - Read of a data line
     - Check bytes come from the check-line cache (filled on a miss). Each
       word is corrected, the line is decrypted if encrypted, and four beats
       are returned. A beat with an uncorrectable word has
       ``host_rsp_error`` set, and its data is the uncorrected word (plaintext)
       or the decryption of the uncorrected ciphertext. Corrected data is not
       written back.
   * - Write with all 64 mask bits set
     - The line is encrypted if encrypted, encoded and written with a full
       mask. All eight check bytes are replaced.
   * - Plaintext write whose mask covers each word wholly or not at all
     - No read. Written words get new check bytes and the scheduler write
       carries the host's mask. Other words and their check bytes are
       unchanged.
   * - Any other write (partial write)
     - The line and its check bytes are read and corrected, decrypted if
       encrypted, merged with the host's bytes by mask, encrypted if
       encrypted, encoded and written with a full mask.
   * - Partial write over an uncorrectable word
     - A plaintext word that the read found uncorrectable gets a poisoned check
       byte if the merge keeps at least one of its old bytes. In an encrypted
       line, both words of a 16-byte block are poisoned if the block held an
       uncorrectable word and the merge keeps any old byte of the block.
       Otherwise the new data is encoded normally, which repairs the word.
   * - Read of a carve-out line
     - Four beats of zero data with ``host_rsp_error`` set, in order with
       other reads. No DRAM access. Logged as a carve-out access.
   * - Write to a carve-out line
     - Accepted and dropped. No DRAM access. Logged as a carve-out access.

Every corrected single-bit error and every uncorrectable word is logged in
the channel's error log. A line access adds at most one to the count of each
kind, and no event is lost under any load.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Two requests to one line on one channel
     - Executed in request order. A read after a write returns the written
       data, including when the write is still in flight.
   * - Writes to lines ``2k`` and ``2k+1`` (one check-byte entry)
     - Both lines keep their own check bytes, in any order and at any
       spacing.
   * - A read and a write of different lines of one check line
     - Each line's check bytes are those of its own latest write.
   * - A request and an eviction of its check line
     - The request uses the latest check bytes. A dirty check line is
       written back before the line that replaces it is read.
   * - Requests on different channels
     - Independent. Order between channels is free.
   * - A key commit and host traffic
     - Requests admitted before the commit reaches the channel use the old
       keys. Encrypted requests after it wait until the channel has switched,
       then use the new keys. Admission is in request order, so a plaintext
       request behind a held encrypted request waits too. The order in
       which channels switch is free. Data written under the old key and read
       under the new one is returned deciphered with the new key (software
       must re-encrypt it).
   * - A region or carve-out write and host traffic
     - The new value applies to requests admitted a few cycles after the
       register write is acknowledged. Which requests near that time see the
       old or the new value is free, so software changes a region only while
       its lines are idle.
   * - Flush and host traffic
     - Host ready drops when the flush reaches the channel. Every admitted
       request completes, every dirty check line is written back, and the
       channel then stays closed until a core reset.
   * - MBIST start and host traffic
     - As for flush, then the memories are tested. At MBIST end the check-line
       cache is empty and the host link opens again. A link closed by a flush
       stays closed until the core reset.

Throughput and latency
----------------------

``R`` is the number of round stages (``ROUND_STAGES``, 1 in this design).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Condition
   * - Encrypted line, sustained
     - ``50 / R`` cycles
     - reads or full writes; at ``R = 3`` about 16.8 for reads and 17.8 for
       full writes at ``L = 48``
   * - Partial write of an encrypted line, sustained
     - ``90 / R`` cycles
     - at ``R = 1`` within 1% while ``L`` is at most about 190, beyond that
       about ``(L + 160) / 4``; at ``R = 3`` about ``(L + 90) / 4``, 35 at
       ``L = 48``
   * - Plaintext line, sustained
     - 4 cycles
     - check-line hits, ``L`` at most 52
   * - Plaintext read latency
     - 5 cycles
     - scheduler response beat at the port to host response beat at the port,
       check-line hit, no contention

A sequential plaintext stream fetches a check line every eight lines, so its
rate is somewhat below the hit figure.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable.
The engine raises ``csr_ack`` with ``csr_rdata`` and ``csr_error`` valid. The
requester then drops ``csr_req``, and the engine drops ``csr_ack``. Inputs
must stay stable until ``csr_ack`` rises. An access takes a few ``reg_clk``
cycles, because it crosses into the core clock and back.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - Address
     - Register
     - Access
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``32'h494D_0001``
   * - ``0x004``
     - ``CONTROL``
     - RW
     - Bit 0 engine enable. Bit 1 flush (write 1 to start, reads 0).
   * - ``0x008``
     - ``STATUS``
     - RO
     - Bit 0 key commit pending. Bit 1 flush done in all channels. Bit 2
       MBIST running. Bits 15:8 key commit pending per channel.
   * - ``0x010`` to ``0x01C``
     - ``DATA_KEY0`` to ``3``
     - WO
     - Data key staging, word ``k`` is key bits ``[32k+31:32k]``. Reads 0.
   * - ``0x020`` to ``0x02C``
     - ``TWEAK_KEY0`` to ``3``
     - WO
     - Tweak key staging. Reads 0.
   * - ``0x030``
     - ``KEY_COMMIT``
     - WO
     - Write bit 0 = 1 to commit both staged keys.
   * - ``0x040 + 8r``
     - ``REGION_BASE`` r
     - RW
     - Bit 31 enable, bit 30 encrypt, bits 27:0 first line (r = 0 to 3).
   * - ``0x044 + 8r``
     - ``REGION_LIMIT`` r
     - RW
     - Bits 27:0 limit line, exclusive.
   * - ``0x060``
     - ``CARVE_BASE``
     - RW
     - Bits 27:0 first carve-out line.
   * - ``0x100 + 16c``
     - ``ERR_CORRECTED`` c
     - RO
     - Corrected errors of channel c, 16-bit saturating count.
   * - ``0x104 + 16c``
     - ``ERR_UNCORRECTABLE`` c
     - RO
     - Uncorrectable errors, 16-bit saturating count.
   * - ``0x108 + 16c``
     - ``ERR_CARVE`` c
     - RO
     - Host accesses to the carve-out, 16-bit saturating count.
   * - ``0x10C + 16c``
     - ``ERR_LAST`` c
     - RO
     - Bit 31 valid, bits 29:28 kind (0 corrected, 1 uncorrectable, 2
       carve-out), bits 27:0 line.
   * - ``0x200``
     - ``ERR_CLEAR``
     - WO
     - Write bit 0 = 1 to clear every log.

A read of an unmapped address returns 0 with ``csr_error`` set. A write to a
read-only or unmapped address is ignored with ``csr_error`` set. A write to a
key staging register or to ``KEY_COMMIT`` while a commit is pending is refused
with ``csr_error`` set. All registers reset to 0 on ``rst_n``, the keys
included. The engine enable bit gates admission of new host requests.

Key commit
  Keys are staged word by word and take effect with ``KEY_COMMIT``. Each
  channel stops admitting encrypted requests, drains its encrypted lines and
  stored tweaks, switches to the new keys and resumes. ``STATUS`` bit 0 stays
  high until every channel has switched. The drain takes at most
  ``21 * (L + 20) + 16 * 90 / R`` core cycles after the commit reaches the
  channel while the host takes response beats, even when every request
  admitted before the commit misses the check-line cache. Plaintext requests
  admitted after it use the same cache and can lengthen the drain beyond this
  figure.

Flush
  A flush writes back every dirty check line. It is required before a planned
  core reset, because a core reset alone loses the cached check bytes that
  are not yet in DRAM. A channel reports the flush done only once the
  scheduler has taken every write-back beat, so the core reset that follows
  loses nothing. After the flush each channel keeps its host link closed
  (``host_req_ready`` low) until the core reset.

Test access port
----------------

The TAP follows IEEE 1149.1. Its registers clear asynchronously on
``tap_trst_n`` (also with ``tck`` stopped). ``tap_tms`` must be high while
``tap_trst_n`` rises, as the standard recommends, because the release is not
synchronized to ``tck``. ``tap_tdo`` changes on the
falling edge of ``tck``. The instruction register is 4 bits wide and loads
``IDCODE`` on reset.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``32'h14D4_5001``
   * - ``BYPASS``
     - ``1111``
     - 1 bit. Every unlisted code also selects it.
   * - ``MBIST_CTRL``
     - ``1000``
     - 2 bits. Update-DR with bit 0 set starts a run. Bit 1 set clears the
       result.
   * - ``MBIST_STATUS``
     - ``1001``
     - 34 bits captured in Capture-DR: bit 0 done, bit 1 pass, bits 33:2 the
       failing-macro map. Bit ``2 + 4c + m`` is macro ``m`` of channel ``c``
       (0 check-line data, 1 tags, 2 staging low half, 3 staging high half).

An MBIST run applies March C- with four data backgrounds to all 32 macros at
once and takes under 20,000 core cycles from the start to done. It first
closes the host links and writes back the check-line caches as a flush does,
and ends with the caches empty.

Scan entry
----------

When ``test_mode`` rises, the stored keys clear at once, and the engine
state, configuration paths, spine lanes and register port data registers are
cleared over a few core and register clock cycles. Shifting is enabled only
after that, so the first shift must wait 64 core cycles after ``test_mode``
rises, with ``reg_clk`` running. With ``reg_clk`` stopped the top's scan
chains never shift. Two scan dumps taken after different keys are equal.

Shifting leaves every scanned register arbitrary. After ``test_mode`` falls,
``rst_n`` and ``reg_rst_n`` must be asserted for their minimum lengths before
the engine is used.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Every core-domain register, the partitions, the spine, the key,
       region and log registers. Each partition and spine station has its
       own reset synchronizer. The assertion reaches it at most two core
       cycles after ``rst_n`` falls, and from then on its host and scheduler
       handshakes are held low while the logic behind them is in reset. In-flight requests and dirty check
       bytes are lost. The register port answers with ``csr_error`` set and
       ``csr_rdata`` 0 while the core is in reset.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - The register port front end. ``csr_ack`` is held low from the cycle
       ``reg_rst_n`` falls. A core-domain access in progress completes
       without effect on the port. Host traffic continues.
   * - ``tap_trst_n``
     - 10 ns
     - The TAP controller and its registers, asynchronously. An MBIST run in
       progress continues.

Both neighbours must drop their outstanding transfers when ``rst_n`` is
asserted: the host forgets the responses still owed to it and any write whose
four beats were not all sent, and the scheduler discards the responses to
reads issued before the reset and any write whose four beats were not all
received. After ``rst_n`` rises each link accepts its first beat within four
core cycles, and nothing issued before the reset is returned after it.
