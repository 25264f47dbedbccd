.. ============================================================================
.. hxu_top_first_route.rst: first clock tree, route and GDS of the top
.. ============================================================================

==========================================
Top level, first clock tree, route and GDS
==========================================

1. Run
======

The top was taken from synthesis to GDS on the routed partition views (``make gds-hxu_top``, four threads),
after the partitions of ``runs/partition_second_route.rst``. Four attempts decided the flow; the last is the
one of record, at commit 25b3ac2.

2. Clock tree
=============

The tree builder balances a partition's clock pin by the insertion delay of its timing view, but left the
partitions' mean register arrivals 69 ps apart at SS (``u_link_z`` at 416 ps to ``u_mem`` at 491 ps, pin
arrival plus the view's clock tree path). The clock tree stage now adds delay buffers in front of the early
partitions' pins, one a round, until each lies within half a buffer delay of the latest, all counted on
placement estimates. The figures of the run of record follow.

==========  ===============================  =============================
Partition   Estimated register mean (ps)     Flat register mean, SS (ps)
==========  ===============================  =============================
u_link_x    439.7                            415.0
u_link_y    438.7                            422.2
u_link_z    437.2                            426.7
u_link_t    432.9                            415.0
u_mem       434.7                            449.1
Spread      6.7                              34.1
==========  ===============================  =============================

Six buffers were added. The flat figures come from ``make flat-final`` on the final netlists and extracted
parasitics of all levels (``runs/flat_final.rst``). The estimate at the tree stage misses the routed
arrivals by 12 to 24 ps, and in opposite directions for the memory partition and the links, so the spread at
SS is 34.1 ps against the limit of 20 ps (19.0 ps at FF). A second try that took the views' maximum clock
tree path in place of the mean of minimum and maximum, with finer buffers, gave 8.0 ps on the estimates and
37.1 ps in the flat timing, and was not kept. The balance has to be measured on the routed database.

3. Detailed route
=================

==========================================  ========================================================  =======
Attempt                                     Cause found                                               Markers
==========================================  ========================================================  =======
1                                           3,468 partition pins had no access point: the             stopped
                                            partitions stood off the top's M4 and M5 tracks by
                                            18 to 30 nm
2, partitions moved onto the tracks         the link partitions moved up 1.08 um, leaving 4.9 um      731
                                            for the north pins; pins one track apart; M5 straps
                                            in the pin band; M8 and M9 strap pairs 0.8 um apart
                                            against 1.0 um
3, moved down, pins four tracks apart       M5 straps in the pin band; the M8/M9 pairs                234
4, straps cut back, pairs 1.2 um apart      none                                                      0
==========================================  ========================================================  =======

The last detailed route converged from 614 markers to 0. The ECO stage found setup met and raised hold from
+7.9 ps to +12.6 ps.

4. Results
==========

==================================  =============
Figure (flow, extracted)            Value
==================================  =============
Setup WNS at SS (ps)                +53.9
Hold WNS at FF (ps)                 +12.6
Router markers                      0
Slew violations (final report)      594 pins
Top's own cells (without fill)      11,643
==================================  =============

The slew violations are the y and z bus inputs of ``u_link_y`` and ``u_link_z`` (up to 710 ps at SS against
320 ps) and the ret inputs of ``u_mem``. These buses run up to 520 um over the memory partition without a
repeater, and the slew is set by the wire: the partitions' output buffers, sized for 120 fF, meet timing on
them, but the slew limit of the receiving views is 320 ps. Bus pins on the memory partition's sides that face
the y and z partitions, or repeaters in the channels for those buses, are the fixes that this run points to.

5. Not checked
==============

Hold across the partition crossings with propagated clocks was not judged by the flat timing, which times the
crossings with ideal clocks. The balance was not repeated on the routed database.
