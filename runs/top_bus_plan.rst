.. ============================================================================
.. top_bus_plan.rst: partition buses of the top and its global route
.. ============================================================================

=========================
Top bus plan and routing
=========================

1. Runs
=======

The top was run from the working tree on commit 07ea753 with the RTL of commit d02575b, through ``make
groute-hxu_top`` and ``make reports-hxu_top``. The link partition's views are those of its placement in the build
tree and were not rebuilt. The memory partition was placed again with ``make views-hxu_mem groute-hxu_mem`` after
its pin spacing changed (section 3.3). Every run of this record ended at global route, and the figures were read
from the files in the following table.

=============================================  ================================================================
File                                           Figures
=============================================  ================================================================
``build/hxu_top/reports/9_global_route.*``     overflow by layer, timing at SS and FF, bus lengths and delays
``build/hxu_top/reports/bus_plan.rpt``         pin to pin length, repeater place and pieces of every bus bit
``build/hxu_top/reports/8_detail_place.rpt``   cells, area and timing after placement
``build/hxu_top/8_detail_place.log``           repair counts
=============================================  ================================================================

The figures marked "before" come from a second run of the committed flow scripts on the same RTL and partition
views. Its timing on the global routes was read from its database afterwards, since the committed stage does not
report it.

2. Cause
========

The first global route of the top overflowed by 23,803 to 32,363 tracks on every layer from M2 to M7, with 16% of
the die above what detailed routing can fill, worst at (456.0, 192.7) um in the north strip. The overflow did not
come from the bus wires over the partitions. The abstracts block M1 to M5 over each partition and leave M6 and M7
open, and the M6 and M7 straps of the top grid take only 8% and 7% of their tracks. M6 and M7 were 20% and 22%
used.

Repair had put 12,666 buffers on 2,544 nets, nearly all of them the 2,412 bus bits. The placement estimate prices
every signal wire with the kit's mean values (0.0323 kohm/um), about three times the resistance of M6, so a bus bit
of 300 to 550 um looked far too slow and too loaded, and repair cut each bit about five times. The buffers can
stand only in the top's rows. They were legalized into the nearest rows along each bit, 7,614 of them into the
6 um north strip above the memory partition's pins and 4,109 into the channels. Every buffer pulls its bit down to
M1 and up again, so the strip and the channels ran out of M2 to M5, and the rerouted bits then crowded M6 and M7
around them.

The first route gave the following lines (``9_global_route.overflow.rpt``).

.. code-block:: text

   layer        resource       demand     usage   overflow
   M2             930535       191460    20.58%      24932
   M5             798708       223235    27.95%      32363
   M6            3533790       708300    20.04%      23803
   M7            3605536       778776    21.60%      24263

The pins were read from the placed database. The memory partition has the bus pins of each slice on its north
edge above the slice, one M5 track (0.048 um) apart and in clusters of up to twelve to a 0.57 um routing cell.
Each link partition has its bus pins on its east edge between 18 and 88 um from the die's south edge (mirrored to
the west edge for z and t). Pin to pin, the x bus bits run 268 to 552 um and the y bus bits 171 to 456 um.

3. Fix
======

3.1 Repeaters
-------------

A new step of detailed placement (``flow/bus_plan.tcl``) finds every bus bit by query, as a net with one pin on
``u_mem`` and one on a link partition, and places the repeaters from the pin coordinates before repair. Every bus
net and repeater is then marked don't-touch, so that repair leaves the buses alone. The rules are given in the
following table.

====================================  ======================================================================
Rule                                  Setting
====================================  ======================================================================
x and t bus bits                      one ``BUFx6f`` in the channel beside ``u_mem``, at the channel centre
repeater height                       between 92.0 um (4 um above the highest link bus pin) and 182.4 um
                                      (12 um below the north edge), nearest bits highest, each bit no lower
                                      than keeps its memory piece within 320 um
y and z bus bits                      no repeater
placement estimate                    ``set_wire_rc -signal -layer M6`` at the top
====================================  ======================================================================

The repeaters stand between 113.8 and 182.4 um. The longest planned piece is 316.0 um on the memory side and
260.6 um on the link side. After legalization every repeater stands within 1.5 um of its planned place.

The heights are held below the north edge because the memory pins fan out there, and above the link pin band
because the y and z buses fill it on their way to the link pins. The far bits take the lowest heights that their
memory piece allows, so that each may run anywhere between its repeater height and the north edge.

3.2 Layers and grid
-------------------

The global route takes the layer adjustments 0.40 (M2), 0.30 (M3), 0.20 (M4 and M5) and 0.05 (M6 and M7). M2 to
M5 exist only in the channels and strips, where the cell pins are. The grid is unchanged. An M6 strap pair (2 x
0.288 um at 0.192 um spacing, pitch 10.8 um) takes 14 of 169 tracks, and an M7 pair (2 x 0.544 um at 0.256 um,
pitch 21.6 um) takes 23 of 338. That leaves about 4,480 M7 tracks over ``u_mem`` for its 2,412 bus pins, and about
2,600 M6 tracks over the 181.44 um height for the 1,206 bits of the x and y buses west of ``u_mem``.

3.3 Memory partition pins
-------------------------

The memory partition's pins now stand at least two M5 tracks (0.096 um) apart (``pin_spacing`` in
``flow/hxu_mem.tcl``). Every bus bit leaves the north edge on its own M7 track of 0.064 um, and with one M5 track
between pins the bits of a cluster had no M7 track to drop onto. In the first trial (section 6), 60 tracks of M7
overflow lay in the 1.2 um under the north edge at an M7 adjustment of 0.10. An adjustment of 0 cleared them, and
with the pins spread M7 routes clean at 0.05. A 0.57 um routing cell now holds at most six pins. The link
partition's pins were not moved. Its four instances share one abstract, so an order of its bus pins that shortens
x and y lengthens z and t.

The memory partition was placed again with the new pins. Its floorplan check passes, its global route has no
overflow, and its placement figures moved from +70.3 to +69.2 ps of setup slack at SS and stayed at -49.9 ps of
hold at FF.

4. Results
==========

The figures before and after the fix are given in the following table. All timing uses ideal clocks, with wires
estimated from the placement or from the global routes.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
overflow M2                            24,932           0
overflow M3                            28,477           0
overflow M4                            27,475           0
overflow M5                            32,363           0
overflow M6                            23,803           0
overflow M7                            24,263           0
die above detailed routing capacity    16%              0.0%
M6 and M7 usage                        20.0%, 21.6%     27.5%, 18.6%
total wire length (um)                 1,562,385        1,001,871
buffers from design repair             12,666           458
buffers from timing repair             1,173            0
bus repeaters                          0                1,206
cells after placement                  17,948           6,255
setup WNS at SS, placement (ps)        +51.9            +53.3
setup WNS at SS, global route (ps)     -475.7           +5.9
setup TNS at SS, global route (ps)     -44,453          0.0
hold WNS at FF, global route (ps)      -10.0            -10.0
slew violations                        1,602            4,286
capacitance violations                 61               635
=====================================  ===============  ===============

The worst setup path after the fix is not a bus. It runs from ``u_link_t/scan_out[6]`` through six repair
buffers in the south strip to the ``scan_out[6]`` port, against the 550 ps output delay of the scan ports in func
mode. The worst bus bit has 107.7 ps of slack. The router's closing line reads as follows.

.. code-block:: text

   Tightest area (457.1, 192.7) (459.4, 194.9) um: 105% of what detailed routing can fill; 0.0% of the die is
   above 100%.

5. Bus lengths and delays
=========================

The per-bit figures of the x and t buses (design review DR-14) are given in the following table, from the final
run. Lengths are those of the global routes, which count one routing cell more for each wire. Delay is measured
at SS from the driving partition pin to the receiving partition pin, through the repeater. Arrival is that of the
receiving pin after the clock edge, with the driving partition's clock-to-output delay included.

=====  ======  ===============  ==============  ==============  ==============  ===============  ==============
Bus    Bits    Pin to pin (um)  Shortest (um)   Median (um)     Longest (um)    Worst delay      Worst slack
=====  ======  ===============  ==============  ==============  ==============  ===============  ==============
x      603     268 to 552       277.0           445.7           631.0           380.1 ps         199.0 ps
t      603     276 to 552       294.1           448.2           593.4           362.3 ps         218.9 ps
y      603     167 to 458       178.4           344.9           504.4           274.3 ps         107.7 ps
z      603     172 to 465       177.3           346.0           505.6           294.8 ps         110.9 ps
=====  ======  ===============  ==============  ==============  ==============  ===============  ==============

The slowest x bit (``spn_x_data[256]``) reads as follows in the timing report at SS. The memory partition's
output drives 94.7 fF and takes 305 ps, where its view gives 115 ps at 19 fF. The bit arrives at 685.4 ps, and the
latest x bit (``spn_x_data[374]``) at 707.2 ps.

.. code-block:: text

      Cap   Slew  Delay   Time   Description
     94.7  824.9  305.2  305.2 v u_mem/spn_x_data[256] (hxu_mem)
     34.2   92.4  338.2  643.4 v bus_repeater482/Y (BUFx6f_ASAP7_75t_L)
           153.1   41.9  685.4 v u_link_x/spn_data[256] (hxu_link)

The routes are 8% to 14% longer than pin to pin at the longest bit and 10% at the median. No station is needed,
since every bus bit meets setup by 107 ps or more at SS with ideal clocks.

The table is written by ``flow/bus_report.tcl`` at the end of global route. It follows each bit from its memory
pin through any repeater and stops the stage if a bit ends anywhere but on a link partition, since that would be
top logic in the path. It was seen to stop on a copy of the routed top with a buffer added on ``spn_y_data[5]``.

6. Trials
=========

Each change was judged at global route. The trials before the final run are listed in the following table,
with the total overflow and the setup WNS at SS of each.

=================================================  =========  ==========  ===================================
Trial                                              Overflow   WNS (ps)    Outcome
=================================================  =========  ==========  ===================================
x and t far bits highest in the channel, y and     100        +66.3       60 tracks of M7 under the memory
z bits over 320 um repeated in the north strip                            pins, 40 in the north strip
at the middle of the bit, M6 and M7 at 0.10
as above, strip repeaters as near the memory pins  2,248      +5.8        y and z repeaters in the same
as the link piece allows, M6 0.05, M7 0.00                                80 um of strip
strip repeaters at the middle, x and t heights     24         +70.9       y bits routed up to 765 um
kept 12 um below the north edge
x and t far bits lowest                            28         +68.7       repeated y bits 479 ps, unrepeated
                                                                          ones at most 204 ps
y and z bits over 320 um repeated in the channel   2,812      +36.5       M2 and M4 of the channel full, y
beside ``u_mem``                                                          bits 608 ps
no y and z repeaters, memory pins one track apart  0          +26.8       kept, then the pins were spread
=================================================  =========  ==========  ===================================

7. Open and not checked
=======================

The bus pins break their slew and capacitance limits, 4,286 and 635 times after the fix against 1,602 and 61
before it, since repair no longer buffers them. The partitions drive their bus outputs with cells sized for the
10 fF output load of their constraints, with limits of 46 or 92 fF. The bus pieces load them with up to 110 fF.
The partition pins then reach up to 1.3 ns of slew, the repeater inputs 1.0 ns and the receiving pins of the
unrepeated y and z bits 1.36 ns, against limits of 314 to 320 ps. The partitions' constraints must give the bus
outputs the load of their first piece. By an estimate from the M6 wire values, the y and z bits over about 340 um
then still need a repeater or a wider wire, and no place for it on their way has been found.

The x bus misses the top's share of the cycle in the Cradock-HXU specification, section 9.2. Its slowest bit takes
380.1 ps from pin to pin against the 370 ps share, and the memory output takes 200 ps more than at its nominal
load. Flat slack stays positive because the partitions' own paths are far shorter than their 300 ps shares.

Hold was not repaired, since no clock tree exists yet, and stays at -10.0 ps at FF as before. No run has
propagated clocks, extracted parasitics, a detailed route or a DRC count. The link partition's views were not
rebuilt. The memory partition's own global route times at -66.1 ps at SS on SRAM address paths of slice 2, and at
-59.9 ps before its pins were spread. That is inside the partition and is not part of this plan.

Rerun with the wider memory partition
=====================================

The top ran again through global route (``make groute-hxu_top reports-hxu_top`` at commit c5ee60a) after the
memory partition grew to 310 um and the top took its partition sizes from the abstracts. The die is then
703.6 x 201.44 um. The figures of the two runs are compared in the following table.

==============================  ===============  ===============
Figure                          RTL of d02575b   commit c5ee60a
==============================  ===============  ===============
overflow M2 to M6               0                0
overflow M7                     0                1
setup WNS at SS, global route   +5.9 ps          +5.0 ps
hold WNS at FF                  -10.0 ps         -10.0 ps
worst bus slack                 +107.7 ps        +39.2 ps (``spn_z_data[122]``)
x bus, longest bit              631.0 um         605.3 um
t bus, longest bit              593.4 um         616.2 um
==============================  ===============  ===============

The single overflow on M7 was not located. It is left to the detailed route of the top, which has not been run.
