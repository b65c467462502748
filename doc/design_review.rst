Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults that they could show. A second reading of the plan added
the cases S1 to S6, and the layout runs added P1. Each row gives the failing case, its severity, the fix
that the specification now carries (or the reason for none), and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Lines 2k and 2k+1 share one 128-bit check entry and the data macro has
       no write mask. Two read-merge-writes a few cycles apart lose the first
       line's check bytes, and a read issued just after a write frees its
       hazard entry picks up stale check bytes.
     - serious
     - One serialized read-merge-write pipe for check bytes with forwarding of
       the entry just written. A write keeps its hazard entry until its check
       bytes are in the macro. Lines 2k and 2k+1 are in the protocol model.
     - protocol models; bench ``ordering``
   * - O2
     - A key commit that waits for an idle engine never applies under
       sustained traffic, and an idle ring can still hold a tweak made under
       the old tweak key.
     - serious
     - The commit stops admission of encrypted requests, drains encrypted
       lines and stored tweaks, swaps the keys, derives the decryption start
       key and reports per channel. Key staging writes are refused while a
       commit is pending.
     - bench ``keys``
   * - O3
     - One key pair for eight channels and a tweak from the channel address
       alone give equal ciphertext for equal plaintext at equal addresses in
       two channels.
     - serious
     - The tweak holds the 3-bit channel number above the line number. The
       channel number is tied per partition instance.
     - bench ``ordering`` (same line in two channels)
   * - O4
     - 16 in-flight lines cover only ``L + 8 <= 64`` cycles at four cycles a
       line, so at ``L = 60`` the rate falls to 4.25 cycles.
     - serious
     - ``L`` is part of the interface, 48 in the bench. Beyond ``L = 56`` the
       rate is 16 lines every ``L + 8`` cycles, as the interface states.
     - bench ``throughput`` at ``L = 48`` and ``L = 96``
   * - O5
     - With three round stages a block finishes away from its entry slot, so
       a slot idles and an encrypted line takes 20 cycles, not 16.7.
     - minor
     - Blocks enter and leave at any round boundary, with a round count in
       every slot.
     - XTS unit bench at each accepted ``ROUND_STAGES``
   * - O6
     - An index on address bits 14:9 makes two buffers 32 KiB apart thrash
       one cache line, and streaming adds a check-line fill every eight lines.
     - minor
     - Folded index. The four-cycle figure is defined on hits, and streaming
       and copy runs report their own figures.
     - bench ``stream``
   * - L1
     - A partial write over a word with a double-bit error re-encodes the bad
       word, so later reads report no error.
     - serious
     - Uncorrectable words are written back poisoned (both words of a block
       when encrypted), and reads of them set ``host_rsp_error``.
     - bench ``errors``
   * - L2
     - A register with a synchronous reset holds ready at 1 until the next
       edge after reset, so a beat is accepted and lost. A TAP reset only on
       ``tck`` edges breaks IEEE 1149.1.
     - serious
     - Valid, ready and acknowledge are gated by the reset synchronizer's
       output. TAP registers clear asynchronously on ``tap_trst_n``.
     - bench ``resets``
   * - L3
     - MBIST overwrites dirty check lines, posted write data and tags, and
       leaves pattern tags valid. A core reset alone loses dirty check bytes.
     - serious
     - Quiesce and flush before MBIST, invalidate after it. The interface
       states what a core reset alone loses, and a flush command exists (S2).
     - bench ``mbist``
   * - L4
     - Clearing only the key registers leaves round states and a known
       tweak in the chains, from which the key follows. ``scan_en`` with
       ``test_mode`` low shifts live state.
     - serious
     - Internal scan enable is ``scan_en`` and ``test_mode`` and clear-done.
       Engine, configuration path, spine lanes and register port data are
       cleared when ``test_mode`` rises.
     - bench ``registers`` (keys zero after scan entry); scan shift
       simulation with two keys on the routed netlist
   * - L5
     - As O2 from the register port's side: the order between a commit and
       host traffic is unbounded, so the interface cannot state it.
     - serious
     - As O2, with a status bit once every channel has switched. The
       interface states the order.
     - bench ``keys``
   * - B1
     - About 2 W/mm2 over two bump rows gives an estimated 2.5% to 5.3% top
       drop against 1.8%.
     - serious
     - Wide, dense M8 and M9 straps in the first top layout, spread feed
       points, partitions as current sinks. The split is 0.5% partition and
       1.9% top.
     - early IR estimate of the top grid; sign-off ``ir``
   * - B2
     - A combined round with a composite-field S-box takes about 950 ps at
       SS in RVT, beyond the 800 ps left, and SLVT on the whole ring breaks
       the 32% cap.
     - serious
     - Each round stage is two register stages. The ring has ``2R`` slots
       and tweaks are computed ahead.
     - placed timing at SS; SLVT share script
   * - B3
     - West-block registers clocked from the pin run about 73 ps early at FF
       against a trunk padded to match at SS.
     - serious
     - Trunk to a balance point mid-strip, west block on a wire-matched
       branch, lockup latches on the hops from the west block.
     - hierarchy skew script at SS and FF on the routed top
   * - B4
     - 4,100 flops and the growth through routing put a 129.6 x 86.4 um
       partition at 61% to 67% utilization, not 53%.
     - serious
     - Outline about 140 x 93 um, set from the routed area at RTL freeze.
       Top about 1,230 x 105 um.
     - utilization script on the routed partition
   * - B5
     - The size check allows 1.5 times the ``cells`` setting, so a setting of
       twice the estimate allows three times it.
     - minor
     - None. The setting is a ceiling. The planned sizes stay in the
       specification and set ``ROUND_STAGES``.
     - cell count recorded at each synthesis
   * - S1
     - After a core reset alone, responses to reads issued before it are
       taken as data for new reads, and a write cut off after two beats
       misaligns the request link.
     - serious
     - Both neighbours drop their outstanding transfers on ``rst_n``, as the
       interface requires. The bench models do so.
     - bench ``resets``
   * - S2
     - A planned core reset silently undoes completed writes, because only
       MBIST start flushes dirty check bytes.
     - serious
     - A flush command in ``CONTROL`` with a done status. It closes the host
       link until the core reset and is required before a planned reset.
     - bench ``registers`` (flush, then core reset, then reads)
   * - S3
     - Scan starts before the ``reg_clk`` registers holding a key word are
       cleared, because ``reg_clk`` is stopped or slower than the clear.
     - serious
     - Clear-done at the top rises only after a synchronized acknowledge
       from the ``reg_clk`` domain.
     - top unit bench with ``reg_clk`` stopped; scan shift simulation
   * - S4
     - A partial write poisons a word that the host overwrote completely.
     - serious
     - Poison a plaintext word only if the merge keeps one of its old bytes,
       and an encrypted block only if the merge keeps any old byte of it.
     - bench ``errors``; reference model
   * - S5
     - Round-key registers held clear in test mode leave the key step
       untestable by scan.
     - serious
     - Round-key registers are ordinary scan flops, cleared with the round
       state before clear-done. Only the stored keys stay unscanned.
     - scan shift simulation; structure of the scanned netlist
   * - S6
     - Host accesses to the carve-out are undefined, overwrite check bytes
       behind the cache and wrap into line 0.
     - serious
     - Host lines at or above ``CARVE_BASE`` are refused before admission.
       Writes are dropped and logged, reads return an error response.
     - bench ``ordering``
   * - P1
     - At the top the port budgets count from the registers' mean arrival,
       about 1.1 ns down the derated trunk, and the timer gives an input
       delay taken from a reference pin no reconvergence credit. About
       250 ps of each port path's period goes to derate. The four handshake
       inputs of each channel feed the sequencer's grants in the cycle they
       arrive, so their setup and hold windows no longer overlap.
     - serious
     - Grants from room flags kept in registers, with a third entry in each
       port buffer that drives the port from its oldest entry, and a landing
       register on host requests, so each handshake input reaches a few
       registers through a few gates.
     - top sign-off ``slack`` on the layout of top-eco-8 (missed in
       top-signoff-1), run record final-9
