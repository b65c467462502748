signoff-1 and signoff-2: first whole sign-offs of the routed partition
=======================================================================

The first whole run on the layout of final-1 failed on slack, ir, structure,
gatesim, mutants and record. Routing, drc, lvs, equiv, rtl, clocks,
electrical, crossings and bench passed.

Reset bypass
------------

Every setup miss in the functional and memory test modes starts at
``rst_n``, at all three corners.

::

    fail setup/func/SS: -0.27066 ns (at least 0), rst_n to u_seq.event_line[1][1]$_SDFFE_PP0P_/D; 6734 of 18112 endpoints miss
    fail output_setup/func/SS: -0.31707 ns (at least 0), rst_n to host_req_ready; 5 of 352 endpoints miss

With ``test_mode`` held at 0 the synchronizer's output is its second stage
alone, so no path from the pin should exist. Synthesis had built the bypass
as one OA222 that computes ``(!t | !rst) & (t | q) & (!rst | q)``, in which
the last term is the consensus of the other two. The case value of ``t``
does not reach that term, so the timer traces ``rst_n`` through it to every
register and port gate, against the spine's 400 ps budget. The flow never
saw the miss, because its constraints time the pin from the clock edge.
Repair had also rebuilt the cone into an AOI21 with separate NAND and NOR
terms, which keeps the same flaw.

Before repair the flow now replaces that gate by an AO22 of the same
function without the consensus term (``t & !rst | !t & q``) and marks it
don't-touch, so that ``t = 0`` blocks the pin. Every other path met at
sign-off, the worst by 35.7 ps at SS on the XTS S-box stage. A lasting fix
belongs in the synchronizer wrapper, which could keep its bypass as a
library mux so that no synthesis run rebuilds it.

Drop at the macros
------------------

::

    fail drop/VDD: 1.5026 % (at most 0.5), 10.5 mV at u_ccache.u_tags.g_64x28.u_macro (160.621, 5.28)
    fail drop/VSS: 1.491 % (at most 0.5), 10.4 mV at u_ccache.u_tags.g_64x28.u_macro (160.621, 4.896)

Standard cells dropped 2.6 mV at most (0.37%). Each macro's current enters
its M4 rails at the middle of the macro, and the core's M5 straps cross the
tag macro only at 157.3 and 162.7 um. The current thus ran 2 to 3 um along
0.096 um rails to reach a single via, which gave the tag macro 10.5 mV and
the staging macros 7.8 mV. The macro grid now lays its own M5 straps over
each macro at 1.08 um, a fifth of the core pitch, joined to the M4 rails
below and the M6 straps above. The first strap lies at least 0.54 um from
the pin edge, and the layout routed without a violation.

Configuration
-------------

``host_req_addr[5:0]`` is never read, because a request moves a whole line,
and ``evt_data[31:28]`` is zero, because an event carries a 28-bit line
number. Both are listed under ``[[allow]]`` with those reasons. The
configuration also names the flow's copy of the staging macro's view, with
the rails set back, as that macro's LEF.

Left to the RTL and the bench
-----------------------------

``gatesim`` fails test ``ordering`` on the synthesized netlist as well as on
the final one, at every seed (``ERR_LAST 0 is 80101003, expected
ae48e48f``). ``mutants`` could not start, because test ``workload`` fails on
the RTL as Yosys reads it (260 checks, a read flagged as an error). Neither
depends on the layout. ``record`` needs a run with ``--record``.

Second run
----------

Run final-2 redid the layout from the power grid on with both fixes, and
signoff-2 judged it. Slack, structure and gatesim then passed, the last
also on the synthesized netlist, so its earlier miss did not come from the
layout. Equivalence held with the rebuilt bypass.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - worst setup slack, all modes and corners (ps)
     - -317.1
     - 24.3
   * - setup endpoints missed, func SS
     - 6734
     - 0
   * - worst hold slack (ps)
     - 8.9
     - 9.2
   * - drop at the tag macro, VDD
     - 10.5 mV, 1.50%
     - 3.91 mV, 0.56%
   * - drop at the staging macros, VDD
     - 7.8 mV
     - 1.7 mV
   * - worst drop at a standard cell, VDD
     - 2.6 mV
     - 2.4 mV
   * - checks failed
     - slack, ir, structure, gatesim, mutants, record
     - ir, mutants

The tag macro still misses the 0.5% limit. Its current now leaves through
the macro strap at 160.58 um, and about 1.4 mA rises through the vias to
the one M6 VDD strap that crosses the macro (y = 6.57 um). The macro spans
2.16 to 8.16 um, so the next M6 VDD strap below it (y = 1.17 um) is out of
reach of the macro grid. Placing the tag macro so that two M6 straps of
each net cross it, or extending its straps through the halo to the lower
one, would give that current a second way out. Neither was tried, and the drop at the other
macros was not read separately for VSS. The mutants check still cannot
start, because test ``workload`` fails on the RTL as Yosys reads it.
