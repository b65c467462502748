Floorplan
=========

The chip is one row. The west block holds the register port, the register
block, the TAP and the MBIST controller. Eight copies of the hardened
partition ``ime_channel`` follow it from west to east, channel 0 first, all
unrotated. The band below the row carries the spine stations and the clock
trunk, and both bands carry the port buffers and the top's repeaters. Both levels are implemented in the ASAP7 kit
with rows of 0.27 um and sites of 0.054 um.

Partition outline
-----------------

The outline is sized for 53% utilization, counted as cells, taps and macros
over the core, on the routed partition. It was derived from the synthesized
area below, and the routed partition of run final-5 now gives the measured
figures in the second table.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells, synthesized (``ROUND_STAGES = 1``)
     - 6,370
   * - standard cells after 10% growth through scan, tree and repair
     - 7,010
   * - ``fakeram_256x128``, 16.72 x 84.0
     - 1,404
   * - two ``fakeregfile_128x64``, 8.36 x 33.6
     - 562
   * - ``fakeram7_64x28``, 14.63 x 6.0
     - 88
   * - taps and end caps
     - 40
   * - total
     - 9,104

At 53% the total needs a core of about 17,200 um2. The first outline had a
core of 3,112 sites by 414 rows, 168.05 x 111.78 um, and a die of 168.48 x
112.32 um. The plan's 140 x 93 um outline was sized for 4,400 um2 of cells,
and the partition as built came to 80.7% of it after placement, so the outline
grew with the synthesized area.

The routed partition of run final-9 filled 54.0% of that core, one point over
the target, so the partition was widened by seven sites of the top's 0.432 um
placement step, 3.024 um, at the same height (trial outline-1). The core is
now 3,168 sites by 414 rows, 171.072 x 111.78 um or 19,122 um2, and the die
171.504 x 112.32 um (``DIE_AREA 0 0 171.504 112.32``, ``CORE_AREA 0.216 0.27
171.288 112.05``). The partition's clock tree is built with a skew target of
25 ps in place of 60 ps, since with 60 ps its own skew rose to 38.7 ps at SS
and the skew across the hierarchy to 121 ps (see Top outline).

.. list-table::
   :header-rows: 1

   * - Routed partition, run final-11
     - Area (um2)
   * - 52,240 standard cells, 1,257 of them hold buffers
     - 8,008.2
   * - 1,955 taps
     - 57.0
   * - four macros
     - 2,054.1
   * - total
     - 10,119.3
   * - core, 171.072 x 111.78 um
     - 19,122.4

The routed partition uses 52.92% of its core. Counted the same way, final-9
used 54.0% of the 168.05 um core.

The floorplan check fails once placement fills more than 60% of the core,
which marks a netlist that has outgrown the outline. Kept at 53% with the same
growth, a netlist of A um2 needs a core of ``(1.10 A + 2,094) / 0.53`` um2 at
3:2, and the top grows by eight times the change in partition width.

Partition macros
----------------

Macros are found by their master name, so the instance paths may change.
Every macro origin lies on a multiple of 2.16 um in y, which is the least
common multiple of the row height and the M4 pitch of 0.048 um, so the macro
pins sit on the M4 tracks and the macro edges on row boundaries. In x, each
macro is moved off the core edge by the least amount that puts its pin
column on an M5 track, so that every pin gets a via of its own. A macro in
the east column also keeps its west edge, less the row halo, on a site
boundary, where the rows beside it end with an end cap.

.. list-table::
   :header-rows: 1

   * - Macro
     - Origin (um)
     - Orientation
     - Pins face
   * - ``fakeram_256x128`` (check-line data)
     - 0.248, 8.64
     - MY
     - east
   * - ``fakeregfile_128x64`` (staging, high half)
     - 131.76, 58.32
     - R0
     - west
   * - ``fakeregfile_128x64`` (staging, low half)
     - 131.76, 21.6
     - R0
     - west
   * - ``fakeram7_64x28`` (tags)
     - 125.226, 2.16
     - R0
     - west

The data macro lies within 0.04 um of the west core edge and 0.51 um of the
north edge. The east column lies within 0.3 um of the east core edge, with
the two staging macros stacked from the north and the tag macro in the
south-east corner. No row piece beside a macro is shorter than 14 um, so
every row gets taps. Rows are cut 1.08 um (20 sites, 4 rows) around each
macro. A strip of 5 um along each pin edge is a soft placement blockage,
which global placement keeps free while later steps can still put cells
there. The fakeram pins need about 50 ps of hold at every corner, and the
strip leaves room for the hold buffers close to the pins.

The staging macro's pins are 0.144 um apart, and its M4 supply rails begin
0.048 um from the pin edge. The router cannot reach the pins past the rail
ends, and a test partition closed with some 700 violations there. The flow
therefore reads a run-time copy of the macro's view in which the rails begin
0.3 um from the pin edge, and the same partition then routed without a
violation. The rails still cross the macro, so the grid reaches them as
before, and sign-off must be given the same copy of the view.

Partition pins
--------------

Signal pins are on M5 at the north and south die edges. Within a field the
bits ascend from west to east, and the fields follow the order of the port
list.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Ports
     - Pitch (um)
   * - north
     - 26.5 to 115.9
     - ``host_req_*``, ``host_rsp_*`` (312)
     - 0.288
   * - south, west end
     - 2.3 to 20.3
     - ``clk``, ``rst_n``, ``chan_id``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``, ``bc_*``, ``evt_*``, ``key_pending``,
       ``flush_done``, ``bist_quiesced``, ``bist_fail`` (94)
     - 0.192
   * - south
     - 25.2 to 114.8
     - ``sched_*`` (311)
     - 0.288

The clock, reset, test and spine pins share the west end of the south edge
because the top's south band carries both the clock trunk and the spine.
Partition c's spine station then sits in the band next to the partition's
south-west corner, and the row strip under the data macro holds the
configuration and MBIST port logic beside those pins. The pin spans stop
short of the macros and their pin strips, so no signal wire has to cross a
macro.

Partition power grid
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - 0.12
     - 5.4, VDD and VSS 0.192 apart
     - straps between the macros
   * - M5, macro grid
     - 0.216
     - 1.08, VDD and VSS 0.288 apart
     - straps over each macro, joined to its M4 supply rails
   * - M6
     - 0.288
     - 5.4, VDD and VSS 0.384 apart
     - straps to the die edge, which are the partition's supply pins

The tag macro is 6 um tall, so it meets only one M6 strap of each supply,
and its current reaches that strap sideways through the macro grid's M5
straps. With straps of 0.12 um it dropped 0.558% against the 0.5% limit (runs
signoff-3 and signoff-5). Two M6 straps of each supply cannot both cross it at
a 5.4 um pitch, since a pair of straps and the pitch span 6.07 um. Rebuilt on
the layout of final-5 and solved with sign-off's instance powers (run ir-trial-1), the drop
was 0.40% with twice the straps at 0.12 um, 0.39% with M6 at half the pitch
and 0.34% with straps of 0.216 um over the macros alone, which was taken. The routed
partition of final-9 dropped 0.393% on VDD and 0.348% on VSS (run signoff-7).
On the wider outline the core's M5 straps start 3.324 um from the core's
edge, which keeps the last pair 2.5 um west of the staging macros as before.
At an offset of 0.3 um the macro clock buffers at the rows' east end were fed
along 4.5 um of rail and dropped 0.74% (run signoff-8). The routed partition
of final-11 drops 0.348% on VDD and 0.324% on VSS (run signoff-9).
The halo keeps rows 1.62 um away above and below each macro.

Signals route on M2 to M6. Nothing of the partition lies above M6, so the
top's M7 straps can cross it anywhere.

Top outline
-----------

The partition origins lie on multiples of 0.432 um, the least common multiple
of the site width and the M5 pitch, so the partition pins fall on the top's
M5 tracks. The height is the partition's 112.32 um plus two bands of
6.21 um (23 rows) and the row margins, 125.28 um in all, with 462 rows.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
   * - west block, from the core edge
     - 0.216 to 35.216
   * - channel 0 origin
     - 43.632
   * - partition step, 171.504 um and an 8.208 um channel
     - 179.712
   * - channel 7 origin
     - 1,301.616
   * - channel 7, east edge and core edge
     - 1,473.120
   * - die width
     - 1,473.336

The partitions sit at y = 6.48 um and fill 84% of the core. The west block
and the channels between the partitions have rows of their own. The top's
registers are kept in place by regions. Those of the register port, register
block, TAP, MBIST controller, reset synchronizers, scan entry and spine head
are held to the west block. Those of spine station c are held to the south
band from the channel west of partition c to 60 um past its west edge, next
to the partition's clock, reset and spine pins.

The legalizer keeps every cell that is not a member out of a region, so a
gate whose neighbours on nets of up to 40 pins all belong to one region joins
that region after the flops are swapped. Gates between regions, port
buffers, repeaters and the clock trunk stay free, and the bands east of each
station are left to them.

Top pins
--------

Every host pin of channel c is on the north edge, and every scheduler pin on
the south edge, directly over the partition pin that it feeds, so each of
these nets is a straight M5 wire across a band. The channel's pins ascend
within each field, and so do the top's. The remaining 123 pins are on M4 on
the west edge, every 0.96 um from y = 3.24 um upwards in this order:
``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
``reg_clk``, ``reg_rst_n``, the ``csr_*`` port, ``tck`` and the ``tap_*``
pins. The core clock thus enters in the south band.

Placement
---------

The placer's own timing-driven rebuffering is not used at the top, because it
spread some 10,000 buffers along the strip. After global placement every port
buffer is fixed beside its pin. Along the north and south edges the buffers
alternate between the two outermost rows, since the pins are 0.288 um apart
and a buffer is 0.324 um wide. Each lockup latch is moved next to the flop or
partition pin that it feeds, so the long hop of a chain ends at the latch.

The hop from the west block to the first band flop of each chain crosses up
to 1.3 mm in one cycle. It gets ``BUFx12f`` repeaters every 80 um in the
south band. So do the core reset, as a trunk from which each synchronizer and
partition pin takes the repeater just west of it, and each partition's
``scan_out`` on its way to the west edge. The reset and scan output repeaters
are held against later repair, which would otherwise trade them for area. The
other long nets are buffered by the general repair with wires of at most
200 um. Timing repair then runs in the functional view and again
in the capture view. Both views leave out reset assertion from ``rst_n`` and
``reg_rst_n`` into data and port gating, and ``scan_out``, which cannot meet a
1 ns budget across the strip. The recovery of the synchronizers is kept in
view. These exceptions exist only inside the placement step, and every report
reads the project's constraints.

Top power grid
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails in the top's rows
   * - M5
     - 0.12
     - 2.7
     - vertical straps in the west block, bands and channels
   * - M6
     - 0.288
     - 4.05
     - horizontal straps in the west block, bands and channels
   * - M7
     - 0.544
     - 5.4, VDD and VSS 2.156 apart
     - straps over the whole die, joined to the partitions' M6 pins
   * - M8
     - 2.0
     - 6.0, VDD and VSS 1.0 apart
     - mesh, horizontal, no signals
   * - M9
     - 2.0
     - 6.0, VDD and VSS 1.0 apart
     - mesh, vertical, no signals, under the bumps

Via arrays between M6 and M7 use a cut pitch of 0.34 x 0.08 um, and those
between M7 and M8 and between M8 and M9 a pitch of 0.114 um, because the
default arrays break the via spacing rules above M6. The bumps are 16 um pads
on a 50 um grid, with VDD and VSS alternating in both directions. Only whole
pads count, so the die takes 29 columns and 2 rows, and each net has 29 bumps.
The array is centred on the die, its first column 36.7 um from the west edge
and its rows 37.6 um from the south and north edges. From the die's corner at
25 um, as on the 1,449 um die, it left the east end 48 um past the last
column, and partition 7 dropped 1.928% on VDD (run top-signoff-4); centred,
the top of top-eco-11 dropped 1.716% on VDD and 1.815% on VSS. Sign-off feeds
each net at every M9 strap of that net under its pads, 67 or 68 points a net,
which ``scripts/bump_sources.py`` writes from the routed top into the sign-off
configuration.

With M5 and M6 both at 5.4 um the south band dropped 1.985% on VSS at the
stations' clock leaves (run top-signoff-8). M5 at 2.7 um holds it near 0.4%.
M6 at 2.7 um took the band's horizontal tracks: global routing overflowed by
4,007 tracks and the repair's new wires detoured, up to 233 ps short of setup
(run top-eco-28). At 5.4 um the port feeds of channel 2 detoured and stayed
up to 107 ps short (top-eco-29); at 4.05 um the repair closed to within
1.2 ps (top-eco-30), and 4.05 um was taken (``CORE_M5_PITCH``,
``CORE_M6_PITCH``).

The core grid stops 0.6 um short of each partition. Where its M6 strap ran
0.15 um below a partition's south edge, its vias and the M5 strap ends left
the router 716 violations at the partitions' pins (V6 cut spacing and M5
spacing); with the gap the top routes clean.

IR estimate
-----------

The estimate (``make ir-estimate-ime_top``) loads the placed top, models each
partition as one sink on its supply pins and each top cell as a sink of its
own, and feeds each net from its bumps, which ``scripts/bump_sources.py``
writes from the same array that gives the sign-off its sources. A partition
draws 2 W/mm2 over its area less the macros plus its SRAMs (6 + 2 x 3 + 1 =
13 mW), 47.4 mW in all on the 171.5 um outline. Top cells draw 2 W/mm2 over
their own area. M8 and M9 take 8.4e-3 and 8.9e-3 kohm/um at their minimum
widths from the extraction rules, since the platform gives them none.

.. list-table::
   :header-rows: 1

   * - Net (run ir-estimate-2, the placement under top-eco-13)
     - Worst drop (mV)
     - Share of 0.70 V
   * - VDD
     - 6.04
     - 0.863%
   * - VSS
     - 6.30
     - 0.900%

The total is 383.8 mW, of which the top's own cells draw 4.4 mW. The top's
share of the drop is 1.9% (13.3 mV), so the estimate leaves more than half of
it in hand; the partition's own 0.5% comes on top. The sign-off, with the
routed grid and the power of the workload, reads 1.715% on VDD and 1.753% on
VSS (top-signoff-5).

Clock plan
----------

The core clock enters on the west edge in the south band and runs east in
that band to a balance point at x = 664.356 um, midway between the clock pins
of channel 0 (45.948 um) and channel 7 (1,282.764 um). Each partition's clock
pin is 2.316 um from its west edge on its south edge. A binary trunk in the
band splits at 310.980 and 1,017.732 um, again at 134.292, 487.668, 841.044
and 1,194.420 um, the midpoints of each pair of channels, and ends at the
eight pins. Every branch is 618.408 um long with seven ``BUFx12f`` repeaters
at 88.344 um in row 12 of the band, so the branches match in length, layer
and repeaters. A branch of the same length and repeaters runs from the
balance point back to x = 45.948 um, where the west block's own tree starts.
It runs in row 20, eight rows (2.16 um) from the trunk, and the trunk and the
matched branch, from the port to the partition pins, are routed with a
non-default rule of twice the width and spacing on M5 and M6, the clock
layers. Laid in row 12 beside the trunk's west half for 600 um, the west
half's nets carried more coupling than the east half's, and channels 0 to 3
lay 22 ps after 4 to 7 (run top-eco-11). With the branch moved and the rule
in place the gap stayed (22 ps in top-eco-12); the trunk as a whole got
about 14 ps faster. In the routed trunk the rule's extra width does not
appear: the router lays the trunk's M6 runs at the default width.

The band west of the balance point carries the entry from the port, the
matched branch and the west block's wires to every partition. On sign-off's
extraction of trial top-entry-1 the trunk's first three west nets carry
0.0056 to 0.0064 pF of coupling against 0.0039 to 0.0042 pF for their east
twins, and each west repeater stage is 2 to 6 ps slower than its twin at SS.
On top-eco-13's base layout the
entry's run over 423 to 506 um held the M6 tracks of the trunk's row, so
``clock_trunkw_2_clk`` ran 71 of its 91 um on M4. With the entry moved to a
row of its own (row 4, trial top-entry-1) the trunk's west half ran on M6
throughout, but the entry reached the balance point 26.6 ps later and the
pins' gap grew from 22.5 to 30.1 ps, so the entry stays in row 12. The ECO
now trims the trunk instead, on sign-off's extraction: at each split, from
the root down, the repeaters of the later half take, last first, the
regular, low or super-low threshold ``BUFx12f`` that brings that half's
mean pin arrival nearest the other's. One ``BUFx12f`` of the low threshold
(``clock_trunkw_4``, 14 ps at SS) brought the pins from 861.2 to 884.0 ps
to 861.2 to 869.8 ps at SS in top-eco-14; one flavour step on one repeater
is 13 to 25 ps at SS, so the 6 ps left between channels 0 and 1 and
channels 2 and 3 stays.

The last repeater of each branch drives only its partition's pin. A sibling
buffer on the same input drives the tree of the station next to the pin, so
the station's load does not shift the pin. The partition's registers lie
about 270 ps below its pin at SS, by its own tree. The stations' trees are
shallower and differ from one station and one run to the next. Each
station's sibling is therefore followed by a count of ``BUFx2`` (3, 4, 5, 3,
7, 7, 7 and 7 from west to east, from the arrivals of run top-clock-2) and the
matched branch by two. The ``reg_clk`` tree's long wires are buffered first.
Then a hook measures each station's mean register arrival on placement
estimates and adds or removes delay buffers on its leaf net, one ``BUFx2``
(about 24 ps at SS) at a time, rounding up so that no station ends before the
west block's mean; it then gives the chain's buffers, last first, the
regular, low or super-low threshold flavour that brings the station nearest
that mean. The trunk is built in the clock tree stage from these buffers
placed by script, and the tree builder then serves only the nine leaf nets
and the ``reg_clk`` and ``tck`` nets from their ports.

Routed and extracted by sign-off, the stations lay up to 26 ps before the
west block's mean (run top-eco-12). The ECO on the routed top therefore
balances them again on sign-off's extraction of the base layout, in the same
way, before its timing repair. On that extraction a scan lockup latch on a
station's tree was the earliest core clock pin of the hierarchy, up to 21 ps
before its station's mean; each lockup latch on the core clock that is more
than half a ``BUFx2`` early gets delay buffers of its own ahead of its clock
pin (11 of the 16 got one in top-eco-13 and top-eco-14).

``reg_clk`` reaches its registers in the west block and the scan lockups on
``reg_clk`` along the strip, so its tree is about 1.1 ns deep at SS. It is
kept as one tree, because a separate branch for the lockups put them 1.05 ns
after the registers they shift to. On sign-off's extraction of top-eco-13 its
lockup latches spread from 82 ps before its registers' mean to 40 ps after
it, 124 ps in all at SS: sign-off's unjudged figure ``clock_skew_ns`` of
top-signoff-5, and a miss of the 100 ps skew budget that the project's skew
check, which then measured the core clock only, did not see. The check now
measures ``clk``, ``reg_clk`` and ``tck`` at the top, and the ECO gives each
``reg_clk`` lockup latch that is more than half a ``BUFx2`` before the mean
of ``reg_clk``'s registers delay buffers of its own, as for the core clock
(29 of 47 in top-eco-14, up to four each). Late ones are not advanced: on
sign-off's ``--only`` run of top-eco-14 the latest lies 31 ps after the mean
of ``reg_clk``'s registers at SS and 58 ps at FF, where the latches were
less early and their buffers overshoot.

The skew budget is 80 ps inside a partition and 100 ps across the hierarchy.
The project's checks read each level's layout with sign-off's own extraction
of each corner, from a sign-off run that read the same layout.

.. list-table::
   :header-rows: 1

   * - Clock arrivals (partition final-11, top top-eco-14)
     - SS
     - FF
   * - core clock inside the partition, alone
     - 26.8 ps
     - 22.9 ps
   * - core clock, the top's own registers and lockups
     - 26.1 ps
     - 22.4 ps
   * - ``reg_clk``, registers and lockups (top only)
     - 48.9 ps
     - 41.6 ps
   * - ``tck`` (top only)
     - 7.2 ps
     - 5.7 ps
   * - core clock across the hierarchy, all eight partitions with parasitics
     - 68.8 ps
     - 66.7 ps

Across the hierarchy the earliest core clock pin at SS is a register of
station 2 (1,096.5 ps) and the latest a staging macro of partition 1
(1,165.3 ps). On top-eco-13, before the trunk's trim, the latest was the same
macro at 1,180.9 ps and the measure 84.4 ps at SS and 72.8 ps at FF. The
``reg_clk`` measure of top-eco-13, read alike, was 130.5 ps at SS. On
top-eco-11, read with the flow's own extraction, the core clock's measure
was 115.1 ps at SS; read with sign-off's, 120.5 ps. On the layouts of final-10 and top-eco-9 it was 67.7 ps (flow's
extraction). With the partition's tree at a skew target of 60 ps on the
171.5 um outline, the partition's own skew was 38.7 ps and the skew across
the hierarchy 121.1 ps at SS (trial outline-1, first try), so the partition's
target is 25 ps.

Scan
----

Flops are swapped for the kit's scan flops after the floorplan, DFFHQN to
SDFH of the same drive and threshold voltage (DFFHQx4 to SDFHx4 with an
inverter on its output, since the scan flop has only QN). Flops with an
asynchronous set or reset keep their cells and are not scanned, which covers
the stored keys, the TAP and the reset synchronizers. Flops on a clock that
does not shift (``tck``) are not scanned either. The scan enable of every scan
flop is ``u_scan_clear/scan_shift_en``, which synthesis must keep. It has no
loads before the swap, so the floorplan holds the net and its driver against
the removal of dead logic until the swap has connected it.

After a first global placement the chains are stitched by location. In the
partition the flops are split at the median x into a west and an east chain,
and each chain runs in a serpentine through bands of 10.8 um from the south
edge. A chain never ends on a synchronizer. Because SDFH shifts through QN,
every element inverts the data, and the report of the chains gives the
polarity of each element and of the chain output.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Lockup latches
   * - partition
     - 2
     - half of the partition's scan flops each
     - none, one clock
   * - top
     - 16
     - a sixteenth of the top's scan flops, then a partition chain
     - 4 a chain

A top chain starts at ``scan_in`` with its share of the west block's ``clk``
flops and half its share of the ``reg_clk`` flops, passes a lockup latch into
one partition chain, a lockup latch into its share of the band flops, a lockup
latch on ``reg_clk``, and ends on the other half of its ``reg_clk`` share in
the west block beside its ``scan_out`` pin, so no output pin is driven from
across the strip. Chain 2c + k holds chain k of channel c. A lockup latch is a
DLLx1, transparent while its clock is low. Between two runs of top flops it
takes the clock of the run that it leads into. The latch into a partition
takes the clock of the flop before it, and the latch out of a partition that
of the band flops after it, which share the partition's clock. As in the
partition, no run ends on a synchronizer's first stage, so no lockup latch or
``scan_out`` pin hangs on one. Shares differ by one flop at most for each
clock and area, so the chains differ by a few flops, far inside the 2% that
is allowed.

Floorplan checks
----------------

The check reads a placed database and the flow settings of its level, and
fails on any of the following. On a database from before legalization the
keep-outs and taps are judged on the rows alone. The length of a partition
chain is given to the check of the top, since the abstract does not show it.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - die size
     - 171.5 x 112.3 um within 3%
     - 1,473 x 125 um within 3%
   * - utilization
     - 40 to 60% after placement
     - 75 to 90%
   * - macros
     - count, master, orientation, fixed, corner or edge, pins on the M4 and
       M5 tracks, soft blockage along each pin edge
     - eight partitions, R0, fixed, bands of at least 5.9 um, channels of at
       least 8 um, west block of at least 35 um
   * - keep-outs
     - no row within the halo of a macro, and no legalized cell
     - the same around each partition
   * - pins
     - sides, ascending bits, signal layers up to M6, supply pins on M6
     - sides, host and scheduler pins over their partition, ascending bits,
       layers up to M7
   * - routing layers
     - M2 to M6 in the settings, grid up to M6
     - M2 to M7 in the settings, grid with M7, M8 and M9
   * - taps
     - each well of every row within 30 um of a tap
     - the same
   * - scan
     - enable net, every shift-clock flop swapped and on one chain, two
       chains from port to port, equal lengths
     - the same for 16 chains through the partitions, lockup latches at each
       clock change, band entry and partition entry, lengths within 2%
       counting the partition chain
