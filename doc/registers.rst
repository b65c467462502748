Registers
=========

The register block of the top, ``ime_regs``, runs on the core clock. It holds
a copy of every configuration register, the key staging words, the key
commit sequence and the error logs of the eight channels. Every write to a
configuration register is also sent to all partitions over the spine's
broadcast lane, and the partitions' error records and status come back over
the spine's collection lane and status bus. The register port, ``ime_csr_if``,
receives accesses on ``reg_clk`` and hands each of them to the register block
across the clock boundary. The TAP, ``ime_tap``, runs on ``tck`` and starts
and reads the MBIST controller, ``ime_mbist``, which runs on the core clock.

Register map
------------

Addresses are byte addresses on ``csr_addr``. Every register is 32 bits
wide, and ``csr_addr[1:0]`` is not decoded. Bits not listed read 0 and are
ignored on a write. Every register resets to 0 on ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 7 57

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
     - Bit 0 engine enable. Bit 1 flush, write 1 to start a flush, reads 0.
   * - ``0x008``
     - ``STATUS``
     - RO
     - Bit 0 key commit pending. Bit 1 flush done in all channels. Bit 2
       MBIST running. Bits 15:8 ``key_pending`` of channels 7 to 0.
   * - ``0x010 + 4k``
     - ``DATA_KEY`` k (k = 0 to 3)
     - WO
     - Data key staging word, key bits ``[32k+31:32k]``. Reads 0.
   * - ``0x020 + 4k``
     - ``TWEAK_KEY`` k (k = 0 to 3)
     - WO
     - Tweak key staging word, key bits ``[32k+31:32k]``. Reads 0.
   * - ``0x030``
     - ``KEY_COMMIT``
     - WO
     - Write bit 0 = 1 to commit both staged keys. Reads 0.
   * - ``0x040 + 8r``
     - ``REGION_BASE`` r (r = 0 to 3)
     - RW
     - Bit 31 enable, bit 30 encrypt, bits 27:0 first line of the region.
   * - ``0x044 + 8r``
     - ``REGION_LIMIT`` r
     - RW
     - Bits 27:0 limit line, exclusive.
   * - ``0x060``
     - ``CARVE_BASE``
     - RW
     - Bits 27:0 first carve-out line.
   * - ``0x100 + 16c``
     - ``ERR_CORRECTED`` c (c = 0 to 7)
     - RO
     - Bits 15:0 count of corrected errors, saturating at ``16'hFFFF``.
   * - ``0x104 + 16c``
     - ``ERR_UNCORRECTABLE`` c
     - RO
     - Bits 15:0 count of uncorrectable errors, saturating.
   * - ``0x108 + 16c``
     - ``ERR_CARVE`` c
     - RO
     - Bits 15:0 count of host accesses to the carve-out, saturating.
   * - ``0x10C + 16c``
     - ``ERR_LAST`` c
     - RO
     - Bit 31 valid, bits 29:28 kind (0 corrected, 1 uncorrectable, 2
       carve-out), bits 27:0 line of the latest record.
   * - ``0x200``
     - ``ERR_CLEAR``
     - WO
     - Write bit 0 = 1 to clear every count and last record. Reads 0.

The answer of an access is given in the next table. A write-only register
reads 0 without an error.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Access
     - ``csr_error``
     - Effect
   * - read of a mapped register
     - 0
     - ``csr_rdata`` as in the map
   * - read of an unmapped address
     - 1
     - ``csr_rdata`` is 0
   * - write to a read-only register or an unmapped address
     - 1
     - none
   * - write to ``DATA_KEY``, ``TWEAK_KEY`` or ``KEY_COMMIT`` (bit 0 set)
       while ``STATUS`` bit 0 is set
     - 1
     - none
   * - write to ``KEY_COMMIT`` with bit 0 clear
     - 0
     - none
   * - any access while the core is in reset
     - 1
     - none, ``csr_rdata`` is 0

Configuration broadcast
-----------------------

A write to ``CONTROL``, ``REGION_BASE``, ``REGION_LIMIT`` or ``CARVE_BASE``
is sent to every partition as a configuration word (kind ``BC_CFG_WRITE``).

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Register
     - Word address
     - Word data
   * - ``REGION_BASE`` r
     - ``8 + 2r``
     - bits 31, 30 and 27:0 as written, bits 29:28 zero
   * - ``REGION_LIMIT`` r
     - ``9 + 2r``
     - bits 27:0 as written, upper bits zero
   * - ``CARVE_BASE``
     - 16
     - bits 27:0 as written, upper bits zero
   * - ``CONTROL``
     - 17
     - bit 0 as written, upper bits zero
   * - key staging word k of the data key, of the tweak key
     - ``k``, ``4 + k``
     - the staged word, only during a key commit

A ``CONTROL`` write with bit 1 set is followed by one ``BC_FLUSH``. The
register block has one broadcast register. A configuration write is
acknowledged once its word is in that register, so a write is held (its
``csr_ack`` comes later) while the previous word, a key commit or a pending
flush still occupies it. MBIST operations have priority on the spine, so
during the march of an MBIST run at most one configuration write is taken,
and the next one is held until the march ends (up to about 10,300 core
cycles). A key commit started during the march sends its words after it.

The spine registers a broadcast once in the west block and once beside each
partition, so channel ``c`` receives a word ``c + 2`` core cycles after it
leaves the broadcast register. A partition's status reaches the register
block ``c + 2`` cycles after the partition drives it.

Key commit
----------

Keys are staged word by word in ``DATA_KEY`` and ``TWEAK_KEY`` and take
effect with ``KEY_COMMIT``. The commit sets ``STATUS`` bit 0 and sends the
eight staging words as configuration words 0 to 7, then one
``BC_KEY_COMMIT``. After the commit word has left the broadcast register the
register block waits 64 core cycles, which covers the spine's round trip of
at most 18 cycles and the partition's delay in raising ``key_pending``. From
then on ``STATUS`` bit 0 clears in the first cycle in which no channel
reports ``key_pending``. While bit 0 is set, staging writes and a second
commit are refused, and the other registers can be written. The staging
words keep their values after a commit.

Error logs
----------

Each partition counts its corrected errors, uncorrectable errors and host
accesses to the carve-out, and sends them as records of one kind with a
count of 1 to 15 and the line of the latest event. Each spine station holds
one record of its partition, and the collection lane gives each channel one
cycle in eight, tagged with the channel number, so no channel waits for
another's records. The register block adds the count of
one record per cycle to the channel's count of that kind, saturating, and
replaces the channel's ``ERR_LAST``. An event reaches the counts within 45
core cycles. When one line access logs a corrected and an uncorrectable
word, the order of the two records is not defined, so ``ERR_LAST`` may end
with either. A record of kind 3 updates ``ERR_LAST`` alone. An ``ERR_CLEAR`` write that meets a record in the same
cycle clears it too.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Phase
     - Action
   * - 1
     - The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
       ``csr_wdata`` stable.
   * - 2
     - The engine raises ``csr_ack`` with ``csr_rdata`` and ``csr_error``
       valid. They stay valid while ``csr_ack`` is high.
   * - 3
     - The requester drops ``csr_req``.
   * - 4
     - The engine drops ``csr_ack`` on the next ``reg_clk`` edge.

The inputs are sampled when the port takes the request, which can be some
cycles after ``csr_req`` rises, so they must stay stable until ``csr_ack``
rises. The access crosses into the core clock as a level request through a
two-flop synchronizer, with address, data and direction held in ``reg_clk``
registers that do not change while the request is up. The core side performs the access and raises an acknowledge level,
which returns through a two-flop synchronizer on ``reg_clk``. The core side
drops the acknowledge when it sees the request drop. A read takes four to
five ``reg_clk`` cycles from ``csr_req`` to ``csr_ack`` at 200 MHz and 1 GHz.
A new request is taken only after the core side has dropped the
acknowledge of the previous one, which adds about three cycles between
back-to-back accesses.

The core side also returns a busy level, high from the time it sees a
request until the access is done and its acknowledge has dropped, and the
synchronized core reset. The port does not take a request while busy is seen
high. When it sees the core in reset, it answers with ``csr_error`` = 1 and
``csr_rdata`` = 0 instead of waiting (see Resets).

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer on their own clock. Registers then see a synchronous
reset, so the clock must run while the reset is held. In ``test_mode`` the
reset pins act directly.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Clears the core domain (partitions, spine, register block, MBIST
       controller, core side of the port), the keys and the logs included.
       A request that is waiting on the core is answered with
       ``csr_error`` = 1 and ``csr_rdata`` = 0 within three ``reg_clk``
       cycles of ``rst_n`` falling. One whose acknowledge had reached the
       port before the fall is answered with its result. A request made while the core is in
       reset is held for three ``reg_clk`` cycles and then answered the same
       way, or performed if the core leaves reset in that time. An access
       started four ``clk`` cycles after ``rst_n`` rises is answered
       normally.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - Returns the port to idle. ``csr_ack`` is low from the cycle
       ``reg_rst_n`` falls until an access after the reset completes. An
       access that the core side has already seen still completes, and a
       write takes effect, but it is not answered. One that the core side
       has not seen is dropped. The port takes no request for six
       ``reg_clk`` cycles after ``reg_rst_n`` rises, and waits for the core
       side to finish an access left over from before the reset. The
       requester must repeat any access it started before the reset.
   * - ``tap_trst_n``
     - 10 ns
     - Clears the TAP asynchronously, also with ``tck`` stopped, and selects
       ``IDCODE``. An MBIST run in progress continues, and the reset starts
       no run. The synchronizers that carry MBIST status into ``tck`` clear
       on the first two ``tck`` edges.

The 32-cycle minimum of ``rst_n`` comes from the register port. It needs up
to three ``reg_clk`` cycles (15 ns) to see the core reset and withdraw a
waiting request, and the withdrawal must be visible before the core leaves
reset, or the core would repeat the access after the reset. The partitions
need no longer reset.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its registers
clear asynchronously on ``tap_trst_n`` and are not scanned. ``tap_tdo``
changes on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR. Capture-IR loads ``4'b0001``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Instruction
     - Code
     - Length
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32
     - ``32'h14D4_5001``, selected after reset and in Test-Logic-Reset.
   * - ``BYPASS``
     - ``1111``
     - 1
     - Captures 0. Every code not listed here selects it.
   * - ``MBIST_CTRL``
     - ``1000``
     - 2
     - Captures 0. Update-DR with bit 0 set starts a run, with bit 1 set
       clears ``done``.
   * - ``MBIST_STATUS``
     - ``1001``
     - 34
     - Captured in Capture-DR. Bit 0 done, bit 1 pass, bits 33:2 the
       failing-macro map. Bit ``2 + 4c + m`` is macro ``m`` of channel
       ``c`` (0 check-line data, 1 tags, 2 staging low half, 3 staging high
       half). All 34 bits read 0 while done is 0.

Data registers shift from bit 0 (first out on ``tap_tdo``), and ``tap_tdi``
enters at the top bit.

A start or a clear flips a toggle flop in the ``tck`` domain, which reaches
the core clock through a synchronizer. Because ``tap_trst_n`` also clears the
toggles, the MBIST controller takes a change of a toggle only when the
synchronized ``tap_trst_n`` was high before and after it. Done, pass and the
map are held in core registers and reach ``tck`` through a synchronizer
each. Pass and the map are written two core cycles before done rises and
change only at the end of a run. A start or a clear drops done alone, and
``rst_n`` clears pass and the map two core cycles after done, so every
capture with done set shows the run's pass bit and map. A
start while a run is in progress is ignored, and so is a clear.

MBIST
-----

A run tests all 32 macros at once. Every operation is one ``BC_MBIST``
broadcast with ``bc_data[7:0]`` the address, ``[10:8]`` the operation,
``[11]`` the value and ``[13:12]`` the background. The controller steps
through the following phases, one per row, and the cycle counts are core
cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Phase
     - Cycles
     - Action
   * - start
     - 1
     - The start is seen, ``STATUS`` bit 2 rises, done clears.
   * - enter
     - 1
     - Broadcasts ``ENTER``.
   * - settle
     - 32
     - Waits for the spine's round trip.
   * - quiesce
     - 1 or more
     - Waits until every channel reports ``bist_quiesced``, then broadcasts
       ``CLEAR``.
   * - march
     - 10,240
     - Backgrounds 0 to 3, each ``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1)
       ⇓(r1,w0) ⇕(r0)`` over addresses 0 to 255, one operation a cycle.
   * - drain
     - 32
     - Waits until the last compare has come back over the spine.
   * - collect
     - 1
     - Copies the channels' ``bist_fail`` into the map, and sets pass if it
       is zero.
   * - exit
     - 1
     - Broadcasts ``EXIT``.
   * - finish
     - 1
     - Sets done.

The phases add up to ``10,310`` core cycles from the start to done with a
quiesce phase of one cycle, and each further cycle of quiescing adds one. An
idle partition reports quiesced 68 cycles after ``ENTER`` reaches it, because
its check-line cache walks all 64 lines, and the report of channel 7 reaches
the controller 87 cycles after the enter phase. On an idle engine the quiesce
phase therefore lasts 55 cycles and a run takes 10,364 core cycles. The start
itself is seen three to four core cycles after Update-DR. In the march, ``r``
and ``w`` of one address go out in consecutive cycles, and ``⇓`` runs from
address 255 down to 0. A read expects and a write stores value ``v`` XOR the
background pattern. The partitions leave BIST mode up to 9 cycles after
done rises, as ``EXIT`` travels the spine.

Scan entry
----------

When ``test_mode`` rises, the key staging words clear asynchronously at once.
The clear unit ``ime_top_scan_clear`` then runs the following sequence, and
its own flops clear asynchronously while ``test_mode`` is low and are not
scanned.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - ``test_mode`` is synchronized into ``clk`` and ``reg_clk`` (two flops
       each).
   * - 2
     - For one ``clk`` cycle the spine's broadcast lane, the valid bits of
       its collection lane, the register block's broadcast register and
       commit sequence, and the core side's read data are cleared.
   * - 3
     - For one ``reg_clk`` cycle the port's held address, write data and
       read data are cleared, and a done flag is set in the ``reg_clk``
       domain.
   * - 4
     - The done flag is synchronized into ``clk``. Clear-done rises once it
       is seen and step 2 has run.

The top's internal scan enable, ``scan_shift_en``, is ``scan_en`` and
``test_mode`` and clear-done. The sequence takes at most four ``reg_clk``
and four ``clk`` cycles, so the first shift may follow 64 core cycles after
``test_mode`` rises as long as ``reg_clk`` runs. With ``reg_clk`` stopped,
clear-done stays low and the top's flops never shift. The clear runs once
per rise of ``test_mode``, so capture cycles do not repeat it.
