.. ============================================================================
.. bus_plan.rst: partition buses of the top, pieces and budgets
.. ============================================================================

=====================
Cradock-HXU bus plan
=====================

1. Buses
========

Every partition bus of ``hxu_top`` joins two registers with no top-level logic between them, except the status
nets, which the top gathers into its event registers. The buses of each link partition are listed in the following
table. Bits are counted per link partition, and directions are given from ``u_mem`` or the top.

==========  ======  ==================  ========================================================================
Bus         Bits    Direction           Nets
==========  ======  ==================  ========================================================================
spn         397     ``u_mem`` to link   ``spn_data`` (384), ``spn_index`` (9), ``spn_valid``, ``spn_face``,
                                        ``spn_cfg``, ``spn_epoch``
ret         203     link to ``u_mem``   ``ret_data`` (192), ``ret_index`` (9), ``ret_valid``, ``ret_link``
credits     3       both ways           ``spn_credit_p`` and ``spn_credit_m`` to ``u_mem``, ``ret_credit``
                                        from it
status      4       link to the top     ``sts_link_reset`` (2) and ``sts_error`` (2), with ``sts_link_up``
                                        and ``sts_idle`` left open
reset       1       top to link         ``core_rst_n`` from ``rst_q2_<d>`` of the top's reset registers
scan        8       chain order         ``scan_in`` and ``scan_out``, with ``scan_en`` to every partition
==========  ======  ==================  ========================================================================

The spinor, return and credit bits, 603 for each link partition and 2,412 in all, are planned and repeated by the
top's bus plan. The memory partition has its own ``core_rst_n`` and scan pins, which are planned like those of the
link partitions.

2. Pins and sides
=================

The pins of each bus are placed as in the following table. Partition coordinates are from the routed views of build
s7, and die coordinates add the placement of Cradock-HXU specification, section 8.4.

==================  ========================================  ==============================================
Pins                Link partition                            ``u_mem``
==================  ========================================  ==============================================
spn, ret data       east edge on M4 (west edge once mirrored  north edge on M5 over the slice column of the
                    in ``u_link_z`` and ``u_link_t``),        bit, die x = 214 to 477 um (spn) and 258 to
                    spn 2.9 to 70.9 um, ret 37.0 to 55.5 um   431 um (ret), at y = 192.24 um
                    above the south edge
spn, ret control    the same edge, 37.5 to 70.1 um            north edge, die x = 259 to 323 um
credits             the same edge, 56.9 to 71.0 um            north edge, die x = 275 to 296 um (spn) and
                                                              319 to 321 um (ret)
status              the same edge, 55.9 to 69.5 um            none
reset               south edge on M5, 24.6 um from the        south edge on M5, 86.1 um from its west edge
                    unmirrored west edge
scan                south edge on M5, 30.0 to 30.8 um         south edge on M5, 154.1 to 155.6 um
==================  ========================================  ==============================================

Every link pin of a bus lies 14.96 to 83.96 um above the die's south edge, because the link partitions span
y = 12.96 to 191.16 um. The memory partition keeps its bus pins two M5 tracks (0.096 um) apart, because pins one
track apart stood up to twelve to a 0.57 um routing cell of the top, against nine M7 tracks. Grouping them by
destination was tried and dropped (run record Top bus repeaters and slews, section 5.2).

3. Routing and repeater sites
=============================

The top routes every bus bit on M6 and M7 over the partitions. M2 to M5 are open only in the channels and strips,
and the channels keep 20% of M2 and M3 for the repeater pins, so that the pieces climb to M6 and M7. A piece that
found M2 free beside its repeaters ran on it for 321 um, at four times the resistance of M6, and reached 1.1 ns of
slew. M6 and M7 carry the power straps of Cradock-HXU specification, section 11, which leave about 3,200 M7 tracks
over ``u_mem`` for its 2,412 bus pins.

The repeater is ``BUFx6f``. The plan finds the bits by query and puts a repeater in the channel beside ``u_mem``
wherever a bit runs farther than 215 um pin to pin, vertical runs included, and a second one in the channel beside
the link pins where the rest of its way still does. Heights in a channel are spread over what each bit allows, in
the order of the wires. The sites are given in the following table, in die coordinates of the builds s7 and bus.

=====================================  ====================  ======================================
Channel                                x (um)                Repeaters
=====================================  ====================  ======================================
between ``u_link_x`` and ``u_link_y``  87.26 to 98.93        x bits beside their link pins
between ``u_link_y`` and ``u_mem``     181.01 to 193.10      x and y bits beside ``u_mem``
between ``u_mem`` and ``u_link_z``     501.10 to 513.00      z and t bits beside ``u_mem``
between ``u_link_z`` and ``u_link_t``  595.08 to 607.18      t bits beside their link pins
=====================================  ====================  ======================================

The limit of 215 um was read from the pieces of the global route. A piece of up to 200 um stayed under 230 ps of slew
at SS, and one of 200 to 250 um under 320 ps unless the router detoured it. Pieces are routed 2 to 10% longer than
pin to pin (run record Top bus repeaters and slews, section 4).

A bit whose memory pin lies more than 215 um from every channel site is out of reach. These are the x and y bits
from the east slice column of ``u_mem`` (211 to 307 um from the channel west of it) and the z and t bits from its
west column. No row of the top lies on their way except the 6 um north strip, and a band of strip repeaters for them
would need 50 um or more, because every far bit would cross the middle of ``u_mem`` within about 30 um of its north
edge. They take a channel site within 320 um. The repeaters and far bits of each link partition are given in the
following table (plan report of run record Top bus repeaters and slews, section 6).

==============  =================  ===================  ===================  ========
Link            Beside ``u_mem``   Beside link pins     Without repeater     Far bits
==============  =================  ===================  ===================  ========
``u_link_x``    603                147                  0                    192
``u_link_y``    469                0                    134                  192
``u_link_z``    475                0                    128                  207
``u_link_t``    603                135                  0                    195
total           2,150              282                  262                  786
==============  =================  ===================  ===================  ========

The status, reset and scan nets are not repeated by the plan. They run from the partitions' pins to the south
strip, and the top's repair buffers them where their slew needs it. The ``scan_in`` pins stand at the south centre,
about 320 um from ``u_link_x``, and five slew buffers carry the slowest of them across (run record Top scan chain order,
section 3).

4. Pieces at SS
===============

The pieces of the extracted final route of the plan are summarized by link and bus in the following table. Lengths
are of the detailed routes, and slews are at the receiving pin at SS against 320 ps. The delay is that of the
slowest bit pin to pin, and the slack the least setup slack at a receiving pin in the top's own timing, which reads
the partitions' views. Both are given for the spinor and return kinds of the run record, whose credit bits fall
into the kind of their name (run record Top bus repeaters and slews, section 6).

==============  =======  ====  ======  =========  =========  ========  ========  =========  =========
Link            Bus      Bits  Pieces  Longest    Longest    Worst     Over      Slowest    Least
                                       piece      bit        slew      320 ps    bit        slack
                                       (um)       (um)       (ps)                (ps)       (ps)
==============  =======  ====  ======  =========  =========  ========  ========  =========  =========
``u_link_x``    spn      397   941     464.7      697.7      822.6     145       461.4      +66.4
                ret      203   406     480.1      654.7      729.0     74        325.5      +149.3
                credits  3     6       284.0      464.1      217.9     0
``u_link_y``    spn      397   717     456.5      646.6      888.0     136       466.1      +80.5
                ret      203   349     469.9      538.3      657.5     87        273.0      +174.2
                credits  3     6       285.6      395.9      230.9     0
``u_link_z``    spn      397   700     424.8      613.1      815.5     155       438.4      +101.1
                ret      203   372     450.5      536.2      661.4     78        271.1      +196.5
                credits  3     6       417.6      588.4      574.8     2
``u_link_t``    spn      397   927     469.9      693.5      735.4     129       433.5      +135.3
                ret      203   407     452.8      652.9      685.1     70        301.5      +173.3
                credits  3     7       340.1      557.8      404.5     2
==============  =======  ====  ======  =========  =========  ========  ========  =========  =========

The pieces over 320 ps add up to 878 here and to 879 in the run record, because the per-piece listing rounds the
slews to 0.1 ps. The route report gives the delay of each bit, not of each piece, so the delay of a piece is not
known. The pieces are given by length in the following table.

============  ======  =========  ==========  ========
Length (um)   Pieces  Mean slew  Worst slew  Over
                      (ps)       (ps)        320 ps
============  ======  =========  ==========  ========
0 to 100      508     48.5       89.9        0
100 to 200    2,014   108.8      370.3       4
200 to 300    1,411   191.2      425.6       82
300 to 400    730     441.5      888.0       612
400 to 481    181     554.1      758.9       181
============  ======  =========  ==========  ========

The first four rows are the bands of the run record's summary, merged, and the last row is read from its per-piece
listing, which the summary stops short of.

Nearly every piece over the limit is the first piece of a far bit, from the memory pin to the channel. Some pieces
within 215 um are over it too, because the far bits crowd the band under the north edge of ``u_mem`` and the router
detours their neighbours. The sign-off electrical check of the same layout counts 907 pins over at SS, up to
869 ps (run record Top bus repeaters and slews, section 6).

5. Budgets
==========

5.1 Shares
----------

A crossing is shared between its source partition, the top and its destination partition, with 30 ps of setup
uncertainty. Every share counts from the clock arrival at the launch register, and the skew between the launch and
capture clocks falls in the destination's share. The shares of the Cradock-HXU specification, section 9.3, are
300 ps, 370 ps and 300 ps, and the partitions' constraints carry them as output and input delays of 700 ps. The
budgets that the measured pieces call for are derived in the following table. The top's share is the slowest bit
pin to pin on the final route of the plan, rounded up to 10 ps and kept at 370 ps where it fits. The source share
is the largest measured in the flat run, rounded up to 200 ps, and the destination takes the rest.

========  ============  ==========  ==========  ===========  ==========  ===========
Bus       Slowest bit   Source      Top         Destination  Output      Input
          (ps)          (ps)        (ps)        (ps)         delay (ps)  delay (ps)
========  ============  ==========  ==========  ===========  ==========  ===========
spn       466.1         200         470         300          800         700
ret       325.5         200         370         400          800         600
========  ============  ==========  ==========  ===========  ==========  ===========

The spinor credits take the budget of the spinor bus and the return credit that of the return bus, because they
share its route and kind. The status, reset and scan nets keep the shares of section 9.3 of the specification.
The derived budgets are not yet in the partitions' constraints, which still give each partition 300 ps.

5.2 Hold
--------

Every partition input, scan inputs included, has a minimum input delay of -40 ps, and every output a minimum output
delay of 0. A partition then tolerates data from a partition whose clock is up to 40 ps early, which covers the
20 ps spread of the mean arrivals and OCV on the clock paths. The least arrival at a partition input at FF in the
flat run is given in the following table, with the allowance it leaves against -40 ps (run record Flat timing with
propagated clocks and the routed clock balance, section 4, and its report).

======================  ================  ==============
Crossing group          Arrival (ps)      Allowance (ps)
======================  ================  ==============
spn                     75.5              115.5
ret                     81.0              121.0
credits                 103.7             143.7
scan                    74.3              114.3
status, reset, fabric   35.8              75.8
======================  ================  ==============

5.3 Measured slack
------------------

The worst slack of each crossing in the flat run, setup at SS and hold at FF in func, and the largest shares found,
are given in the following table. The shares are those of the flat check's budget report, each the largest on any
path of its crossing, so they do not add up to one path.

=========================  =======  =======  =========  =========  ===========
Crossing                   Setup    Hold     Source     Top        Destination
                           (ps)     (ps)     (ps)       (ps)       (ps)
=========================  =======  =======  =========  =========  ===========
spn                        +233.1   +129.5   191.4      257.2      395.7
ret                        +294.6   +123.9   136.1      203.8      378.0
credits                    +309.3   +168.7   141.5      183.9      339.3
status to the top          +207.2   +83.3    178.8      644.6
reset from the top         +556.1   +91.0               158.6      286.1
scan, partition to         +247.4   +125.5   172.3      288.9      288.8
partition
scan, top flops to         +292.4   +157.8              400.5      291.3
``u_link_x``
scan, ``u_link_t`` to      +70.9    +111.9   138.6      177.1
``scan_out``
=========================  =======  =======  =========  =========  ===========

The flat run timed the levels of build s5 at the previous outline, with the earlier plan of one channel repeater on
each x and t bit and none on the y and z bits, the memory partition's stock clock tree and the earlier chain order,
in which the top's own flops opened each chain. Its figures therefore do not measure this plan. The status nets pass
the top's event logic before their register, so their top share holds that logic as well as the wire. The
destination shares of spn, ret and credits exceed 300 ps, because they hold the skew between the two partitions'
clocks and the hold buffers at the destination's inputs. The top's own timing on the final route of the plan reads
+33.0 ps of setup at SS and +9.6 ps of hold at FF (run record Top bus repeaters and slews, section 6). A flat run of
the integrated build at the new outline has not been made.

6. Open
=======

The following items of the plan are open.

* The 786 far bits keep pieces up to 480 um and slews up to 888 ps at SS. They need a driver over ``u_mem``,
  either sites reserved for the top's repeaters in the gaps between its slice columns (die x about 295 and 395 um)
  or feedthrough ports buffered by the memory partition. Either changes the memory partition's floorplan.
* The slowest spinor bits take 466.1 ps pin to pin, over the top's planned share of 370 ps.
* The memory partition of the plan's run has the blanket output load of 120 fF, not the loads generated from the
  plan, and its link partition was built with the loads of an earlier trial (26.7 to 42.8 fF).
* The status, reset and scan nets have no route report of their own. Their figures are those of the flat run.
