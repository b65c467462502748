repairs-1: six faults, their checks before and after the mends
================================================================

Six faults were mended in one pass and laid out once at both levels
(partition final-12, top top-eco-23). Each has a check in the project's own
testbench that was run on the RTL before the mend, where it failed, and on
the mended RTL, where it passed. The bench runs below are the sign-off's
runs under the four-state simulator at ``--timescale 1ns/1ps``; the sign-off
runs them again under Verilator.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Fault
     - Check
     - Before the mend (RTL of 6c262c6) / after
   * - Flush done while a write-back waits in the scheduler port
     - ``+test=registers``, write-backs held by a scheduler ready that is high
       for one to three cycles and low for 120 to 330
     - ``held flush: STATUS shows flush done while scheduler request valid
       is 01100000``, then four beats with the error flag in channels 5 and
       6 after the reset (Verilator) / passes
   * - Read starved by writes that miss the check-line cache
     - ``+test=stream``, one read among 8,000 cycles of full writes that
       miss, answered within 1,000 cycles
     - first beat 9,612 cycles after the request / 561 cycles
   * - Error records dropped with eight channels logging
     - ``+test=errors``, 96 corrected words in every channel read at once
     - ``ERR_CORRECTED`` 84 in channels 0 to 3 / 96 in every channel
   * - Register read answered 0 without error across a core reset
     - ``+test=resets``, a read of ``ID`` with ``rst_n`` falling 0 to 30 ns
       after ``csr_req`` in 0.5 ns steps
     - 19 of 60 offsets answered ``00000000`` with ``csr_error`` 0 / every
       answer is the ``ID`` or the error answer
   * - MBIST done and pass on one edge into ``tck``
     - unit bench ``ime_mbist_tap``, one status input 1.5 ns late at each
       ``tck`` edge in turn, swept against the run's end, a start and a clear
     - 28 of 260 captures show done without the run's pass bit and map /
       none
   * - Top lockup latches on the clock of the run they lead into
     - project scan check, every chain shifted again with ``reg_clk`` and
       then ``clk`` 2 ns behind the other
     - 37,544 mismatches with ``reg_clk`` late on top-eco-18's placement
       stitched by the old script (trial in its own build) / none on every
       later layout

The read starvation check measured its read on the mended RTL at 561 cycles
and on the old one at 9,612; with the issue's stream of 16,000 cycles the
old RTL had answered after 17,503. The flush check catches one channel with
seed 1 in the four-state simulator and two under Verilator, as the ready
pattern is random. The MBIST unit bench was first checked against a stand-in
of the mend at its ports, and then passed on the mended RTL. The scan check's
lagged shifts run on netlists only; the old stitch was laid out to placement
for the trial, not routed.

Under the four-state simulator without ``--timescale`` the resets run failed
30 times on the handshake check on the mended RTL: the whole-nanosecond
precision put the reset's fall on a clock edge. The sign-off and the project's
runs give the timescale, and under it every run passes; the check was left as
written.

The mends changed the collection lane, and the layouts that followed moved
three more things, each recorded with its run: the station to the east
compares the slot tag a cycle early (top-eco-18), each station holds its
partition's record for the slot (top-eco-20), and the memory test's results
and the stations' record registers clear on the core reset (top-eco-22).
