.. ============================================================================
.. feedthrough_plan.rst: feedthrough pins and the routes over them
.. ============================================================================

=====================================================
Feedthrough pins and the routes over them
=====================================================

1. Change
=========

The 768 far bus bits, every x and y bit of the memory partition's east column and every z and t bit of its west
column, pass a feedthrough repeater of ``hxu_mem`` half way across the partition (RTL commit 8439476). The bus pins
of each column are grouped by destination and placed by script, and each far bit's pair of feedthrough pins is an M5
bar inside the outline where the top's M6 track of the bit passes (Cradock-HXU bus plan, sections 2 and 3). Each
change below was judged at global route, first of the memory partition and then of the top, and the detailed route
ran only once both were clean. The trials were made in a second work tree on a copy of build s16, with the link
partition's views of build s16 held; the RTL of the link reset fixes was not in them.

2. Memory partition
===================

The first placements read the partition's own global route as given in the following table. An edge short is a
global route cell edge with more wires than tracks after the router's 50 passes, which stops the flow.

=============================================  ==============  ===========================================
Trial                                          Edges short     Where, and what followed
=============================================  ==============  ===========================================
pins 1.0 um tall on any M5 track, 16 rows at   3               beside the middle column's pair-1 SRAM,
the band's top, controls at the partition's                    where its wires leave the channel over the
ends                                                           SRAM on M5
pins 0.3 um tall on every fourth track         0               detailed route stopped at 97 markers at the
                                                               foot of the middle column's channel, where
                                                               the fabric pins had bunched; one write data
                                                               input 452.7 ps short at global route
controls at the centre, fabric pins spread     4               beside the middle column's pair-1 channel
by script
pairs 2 um clear of the pin channels' tops     2 after repair  channels at 30% density in placement
the same, channels at 20%                      0               routed clean, setup +10.7 ps and hold
                                                               +6.2 ps in the flow's final report
=============================================  ==============  ===========================================

3. Top
======

On each memory partition view that routed clean, the top was placed and routed globally. The results are given in
the following table, with the share of global route cells over capacity as the router reports it.

=============================================  ==========  ============  ======================================
Feedthrough rows                               Cells over  Edges short   Where
=============================================  ==========  ============  ======================================
16 rows in the north band's top 26 um          7,591       35            over the pairs, up to 185% on M6 and M7
28 rows from 1.5 um under the edge             160         5             along ``u_mem``'s north edge
28 rows from 9 um under the edge               223         6             the north strip's top row
the same, north strip 6.48 um                  290         6             the strip's top row, and pins under
                                                                         the top's M6 strap pairs
=============================================  ==========  ============  ======================================

Opening more of M2 or M4 in the strip over ``u_mem`` did not help: the router filled the strip's top row again,
and with M2 and M4 closed there the overflow moved onto the pairs (1,260 cells over). A detailed route of the last
trial with the congestion allowed closed to three M6 shorts, each beside a pair of the top's M6 power straps:

.. code-block:: text

   Short  net:_01999_ net:bus_piece2512  (331.765, 144.384) - (331.859, 144.416)  M6
   Short  net:_04710_ net:bus_piece2602  (332.581, 156.288) - (332.651, 156.320)  M6
   Short  net:_02255_ net:_03712_        (336.037, 144.512) - (336.107, 144.544)  M6

The straps cross the partition at y = 1.38 + 10.8 k um, 0.77 um tall, and a pin in a row under them keeps no free
M6 track. The global route's edges with no capacity lay on the same rows. The rows within 1.1 um of a strap pair
are now skipped. With 22 rows so kept, the memory partition's detailed route took 14 rounds to close, with its last
markers where the middle column's channel turns into the north band under the lowest rows, so the rows also keep
9 um above the SRAM row: 18 rows.

4. Not checked here
===================

The 18-row plan was not routed in a trial. Its routes, timing and sign-off are those of the sign-off build of
release 1.1 (run record Release 1.1 build and sign-off).
