Specification
=============

Whaleback-IME is an inline memory encryption and ECC engine for an
eight-channel LPDDR5 SoC. It sits in a long strip between the fabric's memory
ports and the DRAM controller's schedulers. Each channel has its own copy of
one hardened partition, ``ime_channel``, which enciphers lines of encrypted
regions with AES-128 in XTS form and then protects every line with (72,64)
SEC-DED check bytes kept in a carve-out of the channel. The top level,
``ime_top``, places the eight partitions in one row and adds the register
port, the keys, the region registers, the error logs, a TAP and the MBIST
controller. The kit is ASAP7, and the core clock is 1.0 GHz at the SS corner
(0.63 V, 100 C) with 5% on-chip variation.

What is seen at the ports and registers is given in :doc:`interface`. The
partition's pipeline is described in :doc:`partition`, the memory ordering
rules and their model checking in :doc:`ordering`, the floorplan in
:doc:`floorplan`, and the plan's review in :doc:`design_review`.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Cell ceiling of the limits
   * - partition
     - ``ime_channel``
     - 8
     - 27,000
     - 54,000
   * - top
     - ``ime_top``
     - 1
     - 12,000 of its own
     - 24,000

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - core
     - ``clk``
     - 1.0 ns (10 ns in shift)
     - partitions, keys, regions, error logs, spine, MBIST controller
   * - register
     - ``reg_clk``
     - 5.0 ns (10 ns in shift)
     - register port front end
   * - test
     - ``tck``
     - 20 ns
     - TAP

The three clocks are asynchronous to each other. Each has its own active-low
reset. The core and register resets are asserted asynchronously and released
through a two-stage synchronizer, so the registers behind them have a
synchronous reset and can be ordinary scan flops (ASAP7's scan flops have no
asynchronous reset). Because such a register only resets at the next edge,
every valid, ready and acknowledge at a port is also gated by the
synchronizer's output. The TAP clears asynchronously on ``tap_trst_n`` as
IEEE 1149.1 requires, and its registers are not scanned.

The sign-off modes are ``func``, ``shift`` (``test_mode`` and ``scan_en`` high,
core and register clocks at 100 MHz from one edge), ``capture`` (``test_mode`` high,
``scan_en`` low, functional clocks) and ``mbist`` (functional clocks, the MBIST
controller owns every macro). The TAP runs at 50 MHz in every mode.

Partition
---------

The sizing parameter is ``ROUND_STAGES`` (``R``) in ``ime_pkg``. The plan
set it at 2, and 1 to 3 are accepted. The first synthesis of the whole
partition gave 50,856 cells at ``R = 2`` and 43,876 at ``R = 1``, against the
27,000 planned, so ``R`` is 1, the setting nearest the plan. The excess over
the plan lies mostly in the sequencer's 16-entry table (64 check bits and a
line number in each entry), the engine's slot and result queues and the
registered link ports, which the plan's estimate of 4,100 flops left out.
The design has about 9,000 flops. The XTS engine is a ring of ``R`` round stages, each a
full AES round in either direction. A combined round does not fit one cycle
at SS (about 950 ps of logic against about 800 ps available), so each round
stage is two register stages: the S-box, then the column mix and key
addition with the key step beside them. A block therefore spends 20 cycles
in the ring, the ring holds ``2R`` blocks, and it completes ``R`` blocks
every 10 cycles. A line is five blocks (the tweak and four data blocks), so
an encrypted line occupies the ring for ``50 / R`` cycles and a partial
write, which deciphers and enciphers, for ``90 / R``. The four engine slots
can hold the rates below these figures, at ``R = 3`` and, for partial writes,
at ``R = 1`` with ``L`` above about 190: Interface, Throughput and latency
gives the limits.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - XTS engine
     - ``ime_xts``
     - ``R`` combined round stages (``ime_aes_round``), the composite-field
       S-box ``ime_sbox`` shared by both directions, tweak store and tweak
       multiply by alpha, decryption start key derived once per key commit
   * - sequencer
     - ``ime_seq``
     - host request queue, region lookup, 16-entry in-flight table with
       28-bit hazard match, scheduling, check-line cache control
   * - check-line cache
     - ``ime_ccache``
     - 64 lines, direct mapped on a folded index, write-back and
       write-allocate; tags in a 64x28 macro, check bytes in a 256x128 macro,
       valid and dirty bits in flops; one read-merge-write pipe
   * - staging buffer
     - ``ime_stage``
     - 32 lines in two 128x64 two-port macros side by side
   * - ECC
     - ``ime_ecc_enc``, ``ime_ecc_dec``
     - Hsiao (72,64) encode and correct, two words a beat
   * - link ports
     - ``ime_host_if``, ``ime_sched_if``
     - registered valid/ready ports, three-beat buffers on the engine's outputs
   * - configuration
     - ``ime_cfg``
     - shadow keys, regions and carve-out base loaded from the spine
   * - memory test port
     - ``ime_bist_port``
     - MBIST command decode and read compare for the four macros

The decryption round follows the straight inverse order (inverse shift rows,
inverse S-box, key addition, inverse column mix) described in "Power
consumption Improvements in AES decryption based on Null Convention Logic",
section III. The S-box computes the inverse in GF((2^4)^2) and applies the
forward or inverse affine map around it, in the manner of "Execution of
Asynchronous Substitution Box by Light Credence Mix-Column Renovation".

Rates and latencies
~~~~~~~~~~~~~~~~~~~

A plaintext line takes four cycles, one beat a cycle. With 16 lines in flight
and a scheduler read latency ``L``, a read issued every four cycles is
covered while ``L + 8 <= 16 * 4`` in the plan. The sequencer holds a read's
entry from admission, two cycles before the scheduler request, to the last
host beat, so the implementation needs ``L + 12 <= 64``: the four-cycle rate
holds up to ``L = 52`` and beyond that the rate is 16 lines every ``L + 12``
cycles. A
plaintext read that hits in the check-line cache reaches the host port five
cycles after its beat arrives at the scheduler port: input register,
syndrome, correction, output register. Ciphertext is corrected first and then
deciphered, since the engine enciphers and then protects. The ring is kept
full only if tweaks are computed ahead, so the engine holds up to four lines
at ``R = 2``.

Check bytes and the cache
~~~~~~~~~~~~~~~~~~~~~~~~~

One check line (64 bytes) holds the check bytes of eight data lines, and one
128-bit entry of the cache's data macro holds those of two data lines (2k and
2k+1). The macro has no write mask, so every check-byte update goes through
one serialized read-merge-write pipe with forwarding of the entry just
written, and a write keeps its hazard entry until its check bytes are in the
macro. The cache index is the check-line number's low six bits XOR the next
six, so that two buffers 32 KiB apart do not share a cache line. The tag is
the whole 28-bit check-line number, which fills the tag macro's width and
needs no index reconstruction on eviction. Reads look up their check line when
they are issued and keep the 64 check bits with their in-flight entry.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - register port
     - ``ime_csr_if``
     - ``reg_clk``
     - four-phase register port and its crossing into the core clock
   * - registers
     - ``ime_regs``
     - ``clk``
     - key staging and commit, regions, carve-out base, control, status,
       per-channel error logs
   * - spine
     - ``ime_spine``
     - ``clk``
     - eastward broadcast of register writes and MBIST operations, westward
       collection lane for error records, status from every channel
   * - TAP
     - ``ime_tap``
     - ``tck``
     - IEEE 1149.1 controller with IDCODE, BYPASS and the MBIST registers
   * - MBIST controller
     - ``ime_mbist``
     - ``clk``
     - March C- broadcast to all 32 macros at once

The spine is registered once above every partition, so no top-level net spans
more than about two partitions in one cycle. It carries a 40-bit broadcast
lane, a 38-bit collection lane and seven status bits of each partition.

MBIST applies March C- (``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)``,
ten operations an address) with a shared address of up to 256 entries and
four data backgrounds. That is ``10 * 256 * 4 = 10,240`` cycles of
operations, plus the flush at start (at most 256 beats of write-back) and the
spine's latency, well under the 20,000 allowed. Shallower macros ignore
addresses past their depth.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per partition
     - Planned power
   * - check bytes
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - 6 mW
   * - tags
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     - 1 mW
   * - staging buffer
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2
     - 3 mW each

The kit gives these macros a typical timing view only, so timing derates them
by 10% and every figure that rests on them is an estimate. Each sits behind a
wrapper (``ime_sram_1p``, ``ime_sram_2p``) that holds its BIST multiplexers,
and the project's own simulation models stand for them.

Floorplan and sizes
-------------------

A partition was planned at about 4,100 flops (0.36 um2 each) and 23,000 other
cells (0.13 um2), about 4,400 um2, growing by 8 to 24% through scan, the
clock tree and repair to 4,800 to 5,500 um2. The four macros add 2,054 um2
(1,404 + 88 + 2 x 281). At the required 53% utilization (cells, taps and
macros over the core) the core needs 12,800 to 14,200 um2, about
140 x 93 um at 3:2. The partition as built synthesizes to 6,370 um2 at
``ROUND_STAGES = 1``, so the first outline was 168.5 x 112.3 um, still 3:2
(the derivation is in :doc:`floorplan`). The 84 um data macro fits the height
with rows above and below it. The routed partition of run final-9 filled
54.0% of that core, so the outline was widened to 171.5 x 112.3 um, where the
routed partition of run final-11 holds 8,065 um2 of standard cells and taps (52,240 cells and
1,955 taps) and the macros' 2,054 um2, 10,119 um2 in all, which is 52.92% of
the core of 19,122 um2.

The RTL is frozen at commit 3c89f43. Its logic is that of commit b746714,
from which both levels were laid out, and the one later change removed an
assertion that fired before reset in gate-level runs from a random start. The
last logic changes made the partition's
four handshake inputs (``host_req_valid``, ``host_rsp_ready``,
``sched_req_ready`` and ``sched_rsp_valid``) reach only a few registers through
a few gates: the sequencer grants from registered room flags of three-beat
port buffers, the buffers drive their ports from the oldest entry, and host
requests land in a register first (review finding P1, run record final-9).

The top is one row: a west block of about 35 um, then the eight partitions
with 8 um channels, which gives ``35 + 8 * 171.5 + 7 * 8 = 1,463`` um plus
edge margins, 1,473 um. Bands of about 6 um above and below the row carry
the spine, the clock trunk and the top's repeaters, because M7 runs
vertically and M8 carries power, so the top has no horizontal signal layer
over a partition. The die is 1,473 x 125 um, near 12:1. Partitions
route on M1 to M6 with M6 power pins, the top on M1 to M7, and M8 and M9
carry the power mesh under the bumps. The detailed plan is in
:doc:`floorplan`.

Clocking
--------

The core clock enters on the west edge and runs in the south band to a
balance point near the middle of the strip. A balanced trunk reaches one
clock pin on each partition's south edge, and a branch of matched layer,
length and repeater spacing runs back to the west block, so that the
partitions and the top's own registers see equal insertion delay at SS and
at FF. A west block clocked straight from the pin would run about 70 ps
early at FF against a trunk padded to match at SS. Skew is limited to 80 ps
inside a partition and 100 ps across the hierarchy, for every clock and
counting scan lockup latches; ``reg_clk`` and ``tck`` run at the top only,
so the top's own trees are theirs across the hierarchy. Clock gates are few and
coarse, one for a major unit at most, so that gated branches can be balanced.

Power
-----

Bumps sit on a 50 um grid with VDD and VSS alternating, so only two bump rows
land on the 125 um strip and each VDD bump feeds about 5,000 um2 at roughly
2 W/mm2. Static drop is limited to 3% at 1.25 times the power of every
channel running encrypted partial writes. Drop scales with power, so at the
workload's own power the limit is ``3 / 1.25 = 2.4%``, shared as 0.5% inside
a partition (from its M6 pins) and 1.9% at the top (from the bumps to the
partition pins). The SRAMs count at their planned power.

Test
----

Each partition has two scan chains. The top has 16 chains, each a segment of
the top's own flops, a lockup latch and one partition chain, so every chain
has the same length within one or two flops. Chains are ordered by
placement, and a lockup latch sits at every change of clock domain, at every
entry into a partition and on the hops from the west block into the bands.
Each lockup latch is clocked by the run that it follows. TAP registers are
not scanned.

In shift the tester drives ``clk`` and ``reg_clk`` from one source, so their
rising edges leave the pins together. The hops between the two clocks are
timed for setup and hold in the ``shift`` mode like paths in one clock, and
a lockup latch gives each of them half a period of hold margin.

Scan entry clears the keys and everything from which a key could be
computed. The stored keys are not scanned and clear asynchronously on
``test_mode``. The round-key and round-state registers are ordinary scan
flops, so the key step stays testable, and they are cleared with the rest of
the engine, the configuration load path, the spine's broadcast lanes and the
register port's data registers over a few cycles after ``test_mode`` rises.
Only then does clear-done rise, and the internal scan enable is ``scan_en``
and ``test_mode`` and clear-done. At the top, clear-done also waits for an
acknowledge from the register clock domain.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Checked by
   * - core period
     - 1.0 ns at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty, hold also
       at FF
     - sign-off timing in every mode
   * - logic per cycle
     - about 800 ps after clock-to-output, setup, uncertainty and derate
     - placed timing
   * - encrypted line, partial write, plaintext line
     - ``50 / R``, ``90 / R`` and 4 cycles, within the limits in Interface,
       Throughput and latency
     - bench figures, goals of the partition's limits
   * - plaintext read on a check-line hit
     - 5 cycles
     - bench figure, goal
   * - MBIST
     - under 20,000 core cycles
     - bench figure, goal of the top's limits
   * - SLVT cells
     - at most 32%
     - project script
   * - skew
     - 80 ps per partition, 100 ps across the hierarchy
     - project scripts
   * - static IR drop
     - 0.5% partition, 1.9% top, at the workload's power
     - sign-off ``ir``
   * - scan
     - at most 16 top chains, lengths within 2%
     - project scripts

The cell ceilings of the limits are twice the planned counts, since synthesis
settings alone move a count by half. The planned sizes stay 27,000 and
12,000, and ``ROUND_STAGES`` is set against them.
