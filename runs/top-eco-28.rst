top-eco-28 to top-eco-37: the top's strap grid and the ECO's touch-ups
=======================================================================

top-signoff-8 failed ``ir`` on VSS (1.985% against 1.9%) at the stations'
clock leaves in the south band, and trial top-eco-27, with the top's M5 and
M6 core straps at 2.7 um in place of 5.4 um, read 0.430% on its base layout.
These runs took that grid through the ECO and the sign-off's slack,
electrical, crossings and ``ir`` checks (``--only``; no whole run). Every
base layout routed with no violation.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Layout
     - M5 / M6 pitch (um)
     - Global route overflow
     - Sign-off ``--only`` (run)
   * - top-eco-28
     - 2.7 / 2.7
     - 4,007 (M2 1,446, M4 1,488, M6 1,031)
     - ``top10``: ir 0.42% VDD, 0.43% VSS, crossings pass; slack fails,
       setup -232.9 ps at SS on 151 ends (station lane hops, e.g. station 2
       to station 1 ``lane_out_line[7]``); electrical fails on 65 pins at SS,
       worst 0.579 ns at ``_00973__hop2/A``
   * - top-eco-29
     - 2.7 / 5.4
     - 3,008
     - ``top11``: ir 0.34% VDD, 0.37% VSS, crossings and electrical pass;
       slack fails, setup -106.7 ps at SS on 299 ends, worst
       ``sched_req_ready[2]`` into partition 2
   * - top-eco-30
     - 2.7 / 4.05
     - 3,732
     - ``B1``: ir 0.34% VDD, 0.40% VSS, crossings pass; slack fails by
       0.5 ps setup on 4 ends (``host_req_data[471]`` into partition 3) and
       1.0 ps hold at FF on 2 ends (``host_rsp_ready[0]``); electrical fails
       on one pin, 0.330 ns at ``load_slew49429/A``

In top-eco-28 the M6 straps at 2.7 um took the band's horizontal tracks, and
the ECO's buffers sat on detoured wires: one gap of 71 um between a station
hop and its load was routed as 309 um. In top-eco-29 the failing port feed
of channel 2 carries eight hold buffers and eight repair buffers ahead of a
33 fF wire to the partition's pin, 0.146 ns of slew there; the ECO's own view
after its repairs still read -70 ps (first pass) and -100 ps (touch-up), so
another pass would not have reached it. The tightest global-route cells of
all three lie at the partitions' south-west corners, in the stations'
regions, whose cells fill only about 18% of the rows there: the demand is
the lane and the partitions' spine, clock and reset pins, not the cells.
top-eco-30 was run in a second checkout of 468946c with ``CORE_M6_PITCH`` set
to 4.05 in the environment, and 4.05 um became the default.

top-eco-31 is the same build from ``make`` in the main checkout (its base
DEF is byte for byte that of top-eco-30) with a second touch-up pass. Run
``top12``: setup passed, but hold failed by 6.9 ps at FF on 3 ends
(``host_rsp_ready[1]`` into partition 1) and electrical on 2 pins at SS
(0.431 ns at ``load_slew50558/A``). The hold miss came from the constraints:
the sign-off picks, for each port and corner, the register whose clock
arrives at the mean as the port's reference, and the touch-ups had read the
constraints of the base layout, before the ECO's station balance moved the
station registers that it had picked (``host_rsp_ready[1]``: a record
register of station 2 in the base, ``u_regs.last_line[160]`` in the final
layout). Each touch-up now reads the constraints of its own sign-off run.
The slew miss was a buffer that the second touch-up inserted in the band at
x = 285 um, whose 78 um connection to a buffer in the channel west of
partition 1 the router took up M7 over the partition, along the north band
and down again: 288 um.

top-eco-32 had three touch-ups, each on the constraints of its own layout.
Run ``top13``: hold passed, setup failed by 3.3 ps on one station lane hop,
and electrical on 6 pins at SS, worst 0.535 ns at ``load_slew54145/A``:
again new buffers of the touch-ups, in the same place (x = 219 to 286 um),
on nets of 290 and 289 um that run up M7 over partition 1, along the north
band and back. The pins lie on the repeater chain of ``test_mode`` into
partition 1 and station 1's reset synchronizer.

top-eco-33 gave the touch-ups' design repair no wire length bound; its first
touch-up inserted the same 107 buffers in 106 nets as before, since a routed
net is not cut for length alone, and the run was stopped. The sign-off's
extraction of that first touch-up showed two pins over the limit,
``load_slew49427/A`` at 0.352 ns and ``load_slew49429/A`` at 0.339 ns, both
repeaters of ``test_mode``, where the ECO's timer read 0.16 ns: with
``test_mode`` and ``scan_en`` under case analysis it leaves their trees
without slews, which the sign-off's timer does not. With the case analysis
lifted, the ECO's session read 0.35 and 0.34 ns, as the sign-off did. The
touch-ups now lift it for their slew repair, give the driver of each pin
over 90% of the limit the strongest buffer or inverter of its threshold
voltage (``flow/ime_top/eco_slew.tcl``), which keeps its route, and then run
the design repair for what is left.

top-eco-34, with that repair. Run ``top14``: hold passed (+0.6 ps), setup
failed by 9.2 ps on one end (``bist_quiesced`` of partition 1 into station
1), and electrical on one pin, 0.442 ns at SS at ``load_slew54407/A``. The
third touch-up had made ``load_slew52849`` a ``BUFx12f``, and the design
repair then still split its net, for the sharper edges that it asks of nets
over a partition: the wire between its two new buffers again took the route
over partition 1, 294 um. The touch-ups now keep the design repair off the
nets of the drivers that they made stronger, and move no cells in setup
repair (the first touch-up of top-eco-34 sent 4,061 nets to be routed
again).

top-eco-35, with those two changes. Its first and second touch-ups left the
layout that the third pass's sign-off run (``--only corners,parasitics``)
timed clean in all 12 mode and corner reports: worst setup 0.0 ps where a
scan lockup latch borrows time, worst hold +0.76 ps, no pin over the slew or
capacitance limit. The third touch-up, still repairing toward its 5 ps
margins, rerouted 449 nets and left 4 pins over the slew limit (0.507 ns at
``load_slew32042/A``) and setup 23.9 ps short on a station lane hop (run
``top15``). The touch-ups now stop at the first layout whose sign-off timing
reports are clean (``scripts/eco_clean.py``; it passed that run's reports,
failed those of the two earlier layouts, and stopped the stage on a report
without its worst hold row).

top-eco-36 is that stage: ``make eco-ime_top`` stopped after the second
touch-up. Run ``top16`` (``--only slack,electrical,crossings``): slack 96 of
96 (setup 0.0 ps where a lockup latch borrows time, hold +0.76 ps),
electrical 25 of 25, crossings 19 of 19.

The whole run top-signoff-9 on top-eco-36 failed ``clocks``: nine clock pins
of station 0 at 64.3 ps at TT against 60 ps, on a leaf whose net the first
touch-up had sent to the router again (45 ps before it). The touch-ups now
hold every cell on a clock net in place and unchanged.

top-eco-37 is that stage, built in a second checkout of commit 1e88da0 with
the changed ECO script, from the same base layout, and copied into the
build. Its first touch-up held 3,638 cells of the clock nets; the stage
stopped after the second touch-up, whose layout the third sign-off run timed
clean. Run ``C1`` (``--only slack,electrical,clocks,crossings``): slack 96 of
96, electrical 25 of 25, crossings 19 of 19, clocks 44 of 44 (worst clock slew 54.0 ps). The
project's scan, reset, MBIST and SLVT checks pass on it (44,089 top cells,
SLVT share 19.8%).

The project's flat timing fails on top-eco-37 (parasitics of ``C1`` and of
the partition's ``ch1``): worst setup -23.3 ps at SS in the func, capture
and mbist modes, from a register of partition 2 to ``host_rsp_data[285]``
through two hold cells (``HB2xp67``, ``HB3xp67``) of the ECO, where the
sign-off, timing the partition by its Liberty view, reads 0.0 ps; and hold
-0.1 ps at FF in func and mbist. The touch-ups aim 5 ps past setup and let
hold repair keep 10 ps, against the 20 ps that the first pass keeps for the
gap between the views and the flat timing. Skew passes: 80.0 / 54.8 ps on
``clk`` at SS / FF, 30.0 / 39.3 ps on ``reg_clk``, 83.0 / 56.5 ps across the
hierarchy.
