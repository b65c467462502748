top-eco-9: the wider outline adopted, and hold windows at the handshake inputs
==============================================================================

The outline of trial outline-1 (partition 171.504 x 112.32 um, its clock tree
built to a skew target of 25 ps, top 1,473.336 um) was taken into the main
line. Both levels were rebuilt from synthesis: the partition (run final-10)
came out byte-identical in its DEF to the trial's second try, and the top was
synthesized again against the new partition views, placed, routed and
repaired by the routed-database ECO. Only the top's ECO changed between the
trial and this run.

Trial outline-2 had left four hold items failing at FF, on the
``host_rsp_ready`` inputs of channels 0 to 3, by up to 7.8 ps. The ECO's hold
repair found them and could not mend them, and one ``BUFx2_ASAP7_75t_R``
placed by script ahead of each (a try on the trial's layout) turned them into
setup misses at SS of up to 5.1 ps, with channel 3 still 3.2 ps short of hold.

Diagnosis
---------

The paths run from the port, whose budget counts from a reference register in
the west block, through the input buffer and a chain of hold buffers to the
partition pin. Read at both corners on the trial's layout, the chains differ
between the channels in their threshold voltage:

::

    channel 0: 6 x BUFx2_ASAP7_75t_R    10.9 ps each at FF, 28.2 ps at SS
    channel 4: 6 x BUFx2_ASAP7_75t_SL    8.5 ps each at FF, 17.4 ps at SS

A regular-threshold buffer costs 2.6 times its hold delay in setup time at
SS, a super-low one 2.0 times. With setup slack at SS plus 1.6 times the hold
slack at FF as the measure of the window, channels 0 to 3 had 10.6 to 13.0 ps
and channels 4 to 7, whose chains are super-low, 28.2 to 33.6 ps. The skew
between the reference register and the partitions' registers tracks between
the corners (mean arrivals after the tree, by estimate: west block 1,143 and
660 ps, partition registers about 1,192 and 705 ps at SS and FF), so the
narrow windows come from the buffers, not from the clock.

Two other tries were taken back on the way. Padding the control inputs'
paths inside the partition (``set_input_delay -min -25`` on the five control
inputs) left 15 ends there 23.4 ps short of hold, since their shortest path
is also their longest. Trees of ``BUFx16f`` and ``BUFx24`` below the trunk
with ``BUFx12f`` delay cells gave -38 ps of setup after the tree and 13,287
hold buffers against 9,664.

Fix
---

The ECO (``flow/ime_top/eco.tcl``, ``flow/ime_top/eco_windows.tcl``) now
repairs setup to a margin of 20 ps, since flat timing read a port path into
a partition 15 ps worse than the partition's view (``host_req_data[531]``:
+8.7 ps by the view, -6.1 ps flat, trial outline-2). After the hold repair,
ends that miss hold, or keep less than 20 ps of setup, have the hold buffers
on their worst path swapped, one at a time, to the super-low cell of the
same footprint, which leaves placement and wires as they are. Ends still
short of hold then get a ``BUFx2_ASAP7_75t_SL`` ahead of them, at most four,
while their setup slack stays at 20 ps or more.

The first form swapped every hold buffer on those paths: 3,700 cells, which
took the top's SLVT share from about 24% to 32.8%, over the 32% limit. The
second stops once the end's setup reaches its goal: 641 swaps and 17 added
buffers.

::

    base layout (before the ECO): slack 92 of 96, hold/func/FF -3.6 ps at
      host_rsp_ready[2]; 4 of 7509 endpoints miss
    ECO: 101 setup ends repaired (153 buffers, 8,057 cells resized),
      11 hold ends (284 hold buffers), 641 swaps, 17 buffers, 1,611 nets
      rerouted, 0 routing violations

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-eco-8 (168.48 um)
     - top-eco-9 (171.504 um)
   * - partition utilization, routed
     - 54.0%
     - 53.08% (final-10)
   * - top setup / hold, sign-off slack, 96 items
     - all pass
     - +16.9 / +5.3 ps, all pass (``--only slack,electrical``)
   * - top electrical, 25 items
     - pass
     - pass
   * - flat timing, every mode
     - setup +1.4 ps at SS, hold +11.2 ps at FF
     - setup +4.4 ps at SS, hold +10.4 ps at FF
   * - skew across the hierarchy (SS / FF)
     - 94.4 / 66.8 ps
     - 67.7 / 64.7 ps
   * - top's own skew (SS / FF)
     - not recorded here
     - 51.3 / 28.4 ps
   * - top SLVT share
     - 18.3%
     - 25.7% (11,114 of 43,214 cells)
   * - top cells of its own, hold buffers among them
     - 40,400, 19,881
     - 43,214, 22,579

The figures come from ``signoff run --only slack,electrical`` and the
project's checks (``make check-flat-timing check-skew-hierarchy
check-skew-ime_top check-slvt-ime_top``) on the layouts of this run. The
whole sign-offs of both levels follow in their own records.
