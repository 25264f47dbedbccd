.. ============================================================================
.. first_placement.rst: first placement of every level
.. ============================================================================

================
First placement
================

1. Run
======

Each level was placed from commit d02575b with ``make place-<level>``, through the floorplan, tap cells, power
grid, scan flop swap, global placement, scan stitching and detailed placement, and then reported with ``make
reports-<level>``. The partitions have the sizes of the Cradock-HXU specification, section 8, and ``LANES`` is 12.
The lines of ``build/hxu_link/reports/8_detail_place.rpt`` read as follows.

.. code-block:: text

   cells                        40439
   scan flops                   7853
   utilization (%)              52.9
   setup wns ss (ps)            63.7
   setup tns ss (ps)            0.0
   hold wns ff (ps)             -49.9
   hold tns ff (ps)             -20984.4

The reports of all three levels are summarized in the following table.

==========================  ============  ============  ============
Figure                      hxu_link      hxu_mem       hxu_top
==========================  ============  ============  ============
cells                       40,439        43,904        17,948
scan flops                  7,853         10,231        1,842
macros                      6             24            5
SLVT cells                  3.0%          9.7%          1.6%
cell area (um2)             6,285.4       6,935.1       2,096.1
core area (um2)             14,666.9      54,824.2      139,450.1
utilization                 52.9%         51.8%         85.5%
setup WNS at SS (ps)        +63.7         +70.3         +51.9
setup TNS at SS (ps)        0.0           0.0           0.0
hold WNS at FF (ps)         -49.9         -49.9         -10.0
hold TNS at FF (ps)         -20,984.4     -54,449.3     -3,672.0
==========================  ============  ============  ============

The macros of the top are the four link partitions and the memory partition, which is why its utilization is
high. The floorplan check (``tests/floorplan_check.py`` on each placed DEF) passes at every level, with 52.9%
against the limit of 54% in the link partition and 51.8% against 52% in the memory partition. It finds eight
chains at every level, with 981 or 982 flops in the link partition, 1,278 or 1,279 in the memory partition and
230 or 231 in the top.

2. Diagnosis
============

Setup is met at every level with ideal clocks. The link partition's worst setup paths run through the CRC tree
of the transmitter into ``flit_crc``.

Hold fails at every level because no hold repair runs before the clock tree. The worst hold paths of the
partitions start at an input port, for example ``spn_data[192]`` to ``spn_data_q[192]`` in the link partition,
where the minimum input delay of -40 ps, the hold uncertainty of 8 ps and a library hold time of 2.6 ps give
-49.9 ps. These paths are the crossings that the -40 ps budget is meant to protect, and they are left to the hold
repair after the clock tree and to flat timing.

Repair added 2,677 buffers on 1,247 nets in the memory partition and 12,666 buffers on 2,544 nets in the top,
where most nets are the long partition buses. The top's repair also reported 16 nets into or over the partitions
that need sharper edges.

3. Top global route
===================

A global route of the placed top (``make groute-hxu_top``) ran on the same database and did not close. The
overflow of the top's report is given in the following table.

=======  ===========  ========
Layer    Usage        Overflow
=======  ===========  ========
M2       20.58%       24,932
M3       28.36%       28,477
M4       24.89%       27,475
M5       27.95%       32,363
M6       20.04%       23,803
M7       21.60%       24,263
=======  ===========  ========

The router reported 16% of the die above what detailed routing can fill, worst near (456.0, 192.7) um, at the
north edge of the memory partition where its bus pins leave it. The bus plan of the Cradock-HXU specification,
section 9.1, is therefore open, and the per-bit bus lengths are not known.

4. Not checked
==============

No level has a clock tree, hold repair or detailed route, so there is no DRC count and no timing with propagated
clocks or parasitics. Timing through the SRAMs and register files rests on their typical-only models. The
placed netlists of the memory partition and the top were not checked for equivalence, and the placed link
netlist was (first synthesis record). The early sign-off run on the placed memory partition (``signoff run
--early``) failed its SDC check, because the sign-off configuration gives no port budgets for the partition's
ports.
