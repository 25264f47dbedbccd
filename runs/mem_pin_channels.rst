.. ============================================================================
.. mem_pin_channels.rst: pin channel overflow of the memory partition
.. ============================================================================

==================================
Memory partition pin channels
==================================

1. Failure
==========

The memory partition places its SRAMs in pairs that face 14 um pin channels (Cradock-HXU specification, section
8.2, and design review DR-8). The global route of the first placed layouts overflowed in and around these
channels. A global route of the first placement, allowed to finish with congestion, left 175 tracks of overflow
(171 on M4, 2 on M3, 2 on M5), with 13% of the partition above what detailed routing can fill, worst near
(93.5, 42.2) um in the spinor SRAM row of the west column. After the placement was run again, the global route
stage of the flow stopped with an error, because its report found no congestion figures for M2 in the router's
output. Worst near (78.7, 118.6) um, in the pin channel of the second pair of the west column, the demand reached
179% of what detailed routing can fill. The route run again gave the following lines of
``build/hxu_mem/reports/9_global_route.overflow.rpt``, and ``make check-route-hxu_mem`` failed on them.

.. code-block:: text

   layer        resource       demand     usage   overflow
   M2            1241520       215974    17.40%         23
   M3            1603085       480411    29.97%         31
   M4            1220786       351604    28.80%        392
   M5            1862046       464235    24.93%          9

   pin channels                             6
   channel overflow vertical (M3, M5)       35
   channel overflow horizontal (M2, M4)     93

These runs were made from the working tree before commit d02575b, and their logs are kept only in the build tree.
The floorplan sizes of any trials before them are not in those logs and are not recorded here.

2. Diagnosis
============

The overflow lay in and beside the pin channels, which global placement was free to fill with cells. The nets of
those cells then compete with the 406 SRAM nets of a channel for its M3 and M5 tracks. The channel width was
derived on the assumption that 60% of the channel tracks serve the SRAM nets, which holds only if few cells sit in
the channel.

3. Fix
======

Global placement now holds the pin channels to 30% cell density with a soft blockage over each channel, and the
placement density of the partition is 0.40, so that the north band's logic spreads over the whole width. The first
version of the fix kept the blockages in the database, and detailed placement then failed, because fixed edge
cells lay under them. The blockages are now removed after global placement, which also lets repair place hold
buffers in the channels. The figures before and after the fix are given in the following table.

====================================  ==============  ==============  ==============
Figure                                Before the fix  First fixed     Commit d02575b
====================================  ==============  ==============  ==============
overflow M2                           23              0               0
overflow M3                           31              0               0
overflow M4                           392             0               0
overflow M5                           9               0               0
channel overflow, vertical (M3, M5)   35              0               0
channel overflow, horizontal          93              0               0
setup WNS at SS (ps)                  +55.6           +86.0           +70.3
utilization                           51.7%           51.8%           51.8%
====================================  ==============  ==============  ==============

The run of ``make check-route-hxu_mem`` at commit d02575b gives the following lines, and the check passes.

.. code-block:: text

   layer        resource       demand     usage   overflow
   M2            1240169       199814    16.11%          0
   M3            1605066       489337    30.49%          0
   M4            1219985       364981    29.92%          0
   M5            1860575       433631    23.31%          0

   pin channels                             6
   channel overflow vertical (M3, M5)       0
   channel overflow horizontal (M2, M4)     0

4. Not checked
==============

Only the global route was run. No detailed route exists, so the channels are not known to route without DRC
errors. The router still reported 3.8% of the partition above what detailed routing can fill, worst at 118% near
(71.8, 120.8) um, at the north end of the channel of the second pair of the west column. The channel counts of
the report rely on the router's congestion markers, which name a direction but no layer, so a vertical marker is
counted as M3 or M5. The timing figures are from placement with ideal clocks.
