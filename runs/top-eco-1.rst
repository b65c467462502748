top-eco-1: hold repair of the routed top against sign-off's own timing
=====================================================================

The flow repairs hold with both corners in one session, and there the port
delays of the top count from one reference register chosen for both corners.
Sign-off chooses the reference register at each corner on its own, and its
parasitics are extracted. On the first routed top (top-route-2) sign-off
found 728 hold misses at FF, all on the port feedthroughs into the
partitions, by up to 40.7 ps, where the flow had seen none.

The repair is now a scripted stage on the routed database (``make
eco-ime_top``). It runs sign-off's slack check on the layout before it,
joins that run's effective constraints of the slow corner with the ``-min``
port delays of the fast one (``scripts/eco_sdc.py``), reads sign-off's SPEF
for each corner, mends slew and capacitance with a 30% margin, repairs hold
with a 5 ps margin without giving up setup, routes every net whose pins
changed or moved again, and writes the result as the flow variant ``eco``,
whose report and GDS the flow then makes.

.. list-table::
   :header-rows: 1

   * - Top, func mode, sign-off slack check
     - before the repair
     - after it
   * - first clock tree (top-route-2)
     - setup -53.6 ps (26 ends), hold -40.7 ps at FF (728 ends)
     - setup -51.0 ps (80 ends), hold -39.8 ps at FF (27 ends)
   * - stations balanced after the tree (run top-eco-3)
     - setup -18.0 ps (12 ends), hold -60.6 ps at FF (820 ends)
     - see run top-signoff-1

Each round added about 1,650 hold buffers and rerouted 2,800 to 3,300 nets,
with no router violation left. What the repair cannot mend are the four
handshake inputs of each channel, which have no window (run top-clock-2 and
finding P1 of the review), and the data feedthroughs next to them that the
added hold buffers push past setup. The first round also left four slew
misses (up to 0.53 ns against 0.32 ns) on long nets that its rerouting had
lengthened; the repair of slew and capacitance ahead of the hold repair was
added for that.
