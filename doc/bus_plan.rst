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

The far bits are every x and y bit of the memory partition's east slice column and every z and t bit of its west
column, the 128 spinor and 64 return data bits of that column for each link partition and 768 in all. They cross
``u_mem`` through its feedthrough ports, each through one buffer and no register, so that no bus changes its
latency. The top wires them as given in the Cradock-HXU interface specification, section 9.

2. Pins and sides
=================

The pins of each bus are placed as in the following table. The link partitions' pins and the memory partition's
reset and scan pins, which the pin placer places, are those of the routed views of build s7. The memory
partition's bus and feedthrough pins are placed by its floorplan script and given in partition coordinates. The
top's floorplan of build s16, which the feedthrough plan keeps, puts the west edge of ``u_mem`` at die
x = 192.24 um and its north edge at die y = 192.24 um.

==================  ========================================  ==============================================
Pins                Link partition                            ``u_mem``
==================  ========================================  ==============================================
spn, ret data       east edge on M4 (west edge once mirrored  north edge on M5, grouped by destination
                    in ``u_link_z`` and ``u_link_t``),        within each slice column, x = 6.1 to 302.0 um
                    spn 2.9 to 70.9 um, ret 37.0 to 55.5 um
                    above the south edge
spn, ret control    the same edge, 37.5 to 70.1 um            north edge at the centre, x = 145.2 to
                                                              162.7 um
credits             the same edge, 56.9 to 71.0 um            with the controls
status              the same edge, 55.9 to 69.5 um            none
reset               south edge on M5, 24.6 um from the        south edge on M5, 86.1 um from its west edge
                    unmirrored west edge
scan                south edge on M5, 30.0 to 30.8 um         south edge on M5, 154.1 to 155.6 um
far bits            none                                      feedthrough pairs on M5 in the north band,
                                                              x = 105.8 to 201.0 um
==================  ========================================  ==============================================

Every link pin of a bus lies 14.96 to 83.96 um above the die's south edge, because the link partitions span
y = 12.96 to 191.16 um.

The memory partition's north pins are grouped by destination within each slice column. The x and y bits fill the
column's west part from its west edge, and the z and t bits its east part from its east edge. Each pin thus stays
over its own column, where the partition's data runs vertically, and stands nearer the channel of its link
partitions. Grouping over the whole edge, with x and y on its west 134 um, made 2,392 nets cross the edge of the
partition's west half and was dropped (run record Top bus repeaters and slews, section 5.2). The control and
credit pins stand at the partition's centre, at the inner ends of the middle column's groups, which reach into the
gaps beside that column. The groups are given in the following table.

=================================  ==================  ================  ======
Group                              Partition x (um)    Die x (um)        Pins
=================================  ==================  ================  ======
west column, x and y data          6.1 to 49.5         198.3 to 241.7    384
west column, z and t data          57.7 to 101.1       249.9 to 293.4    384
middle column, x and y data        101.6 to 145.1      293.9 to 337.4    384
x and y control and credits        145.2 to 151.1      337.5 to 343.3    54
z and t control and credits        156.8 to 162.7      349.0 to 355.0    54
middle column, z and t data        162.8 to 206.4      355.1 to 398.7    384
east column, x and y data          206.9 to 250.3      399.2 to 442.6    384
east column, z and t data          258.7 to 302.0      450.9 to 494.3    384
=================================  ==================  ================  ======

A pin stands two free M5 tracks (0.096 um) from the next, because pins one track apart stood up to twelve to a
0.57 um routing cell of the top, against nine M7 tracks. Tracks under the partition's M5 straps, or within
0.06 um of them, are skipped. The fabric write and halo read data pins on the south edge are spread evenly under
their column, two write bits to one read bit, because the pin placer bunched them at the column's west end and
the partition's global route came up short there.

Each far bit passes a feedthrough pair of the memory partition, an input and an output pin joined by one
``BUFx6f``. The pairs are placed by the rules in the following table.

======================  ==========================================================================
Item                    Rule
======================  ==========================================================================
pin                     M5 bar of 0.024 x 1.0 um inside the outline
pair                    input and output pin in one row, 0.384 um apart, the input on the side of
                        the bit's source
position                half way between the bit's edge pin and the centre of the top's channel
                        beyond the partition (5.75 um outside its edge), moved towards the edge pin
                        by half the pair's drop from the edge
rows                    18 on a 1.6 um grid, pin centres at y = 167.6 to 132.4 um (die y = 181.7
                        to 146.5 um): 9 um under the core's north edge, 9 um above the SRAM row,
                        and 1.1 um or more from the top's M6 strap pairs (y = 1.38 + 10.8 k um)
tracks                  every fourth M5 track (0.192 um), clear of the straps
pin channels            no pin within 2 um of a pin channel's x range
x and y pairs           x = 105.8 to 148.0 um (die x = 298.0 to 340.2 um)
z and t pairs           x = 162.8 to 202.2 um (die x = 355.0 to 394.4 um)
repeater                fixed on the free sites nearest the middle of its pair before global
                        placement, and held with its two nets
======================  ==========================================================================

The shift by half the drop makes the two pieces of the crossing equal, so that both stay within the piece limit
of section 3 in every row. The pairs are dealt over the rows in order of position, so that neighbours stand in
different rows, and the rows cover the north band but its top and bottom 9 um. Pairs crowded into the top of the
band need M6 tracks of their own beside the middle column's bus pins and overfilled the top's global route over
them, and rows nearer the edge left it short along the edge, where the bus pins' own wires descend. Pins under a
pair of the top's M6 straps kept no free M6 track and left the top's detailed route with three shorts beside the
straps. Pins on every M5 track, and pairs over the tops of the middle column's pin channels or near the SRAM row,
left the partition's own routes short (run record Feedthrough pins and the routes over them).

3. Routing and repeater sites
=============================

The top routes every bus bit on M6 and M7 over the partitions. M2 to M5 are open only in the channels and strips,
and the channels keep 20% of M2 and M3 for the repeater pins, so that the pieces climb to M6 and M7. A piece that
found M2 free beside its repeaters ran on it for 321 um, at four times the resistance of M6, and reached 1.1 ns of
slew. M6 and M7 carry the power straps of Cradock-HXU specification, section 11, which leave about 3,200 M7 tracks
over ``u_mem`` for its 2,412 bus pins. The north strip is 6.48 um high, because at 6.0 um the bus wires along the
north edge of ``u_mem`` filled its top row of the global route once the feedthrough pins drew more wires there.

The repeater is ``BUFx6f``. The plan finds the bits by query and follows a far bit through its feedthrough pair.
It puts a repeater in the channel beside ``u_mem`` wherever a bit's next piece spans more than 160 um pin to pin,
vertical runs included, and a second one in the channel beside the link pins where the rest of its way still
does. Heights in a channel are spread over what each bit allows, in the order of the wires. The channels are given
in the following table, in die coordinates of the top's floorplan of build s16.

=====================================  ====================  ==============================================
Channel                                x (um)                Repeaters
=====================================  ====================  ==============================================
between ``u_link_x`` and ``u_link_y``  87.26 to 98.50        x bits beside their link pins
between ``u_link_y`` and ``u_mem``     180.58 to 192.24      x and y bits beside ``u_mem``, y bits beside
                                                             their link pins
between ``u_mem`` and ``u_link_z``     500.24 to 511.70      z and t bits beside ``u_mem``
between ``u_link_z`` and ``u_link_t``  593.78 to 605.45      t bits beside their link pins
=====================================  ====================  ==============================================

The limit of 160 um is read from the release build's final route, which had no feedthrough repeaters (section 4).
There the pieces of up to 170 um of span stayed under 254 ps of slew at SS, against 320 ps, although the router
took them up to 1.95 times their span, and up to 1.6 times at 160 to 170 um.

A far spinor bit runs from its memory pin to the feedthrough input and on from the output, and a far return bit
reaches the feedthrough input from its link side and runs from the output to its memory pin. The piece between a
bus pin and a feedthrough pin runs over ``u_mem``, within the limit by the floorplan of section 2. It takes no
repeater, is held, and is listed by the bus report with the other pieces. From the feedthrough pin on, the plan
treats a far bit as any other bit. The plan of the release 1.1 build holds the 2,412 bits and 768 pieces to
feedthrough pins, and no bit out of reach of a channel. Its repeaters are given by link in the following table
(plan report of the top's detailed placement in that build).

==============  =================  ===================  ===================  ========
Link            Beside ``u_mem``   Beside link pins     Without repeater     Far bits
==============  =================  ===================  ===================  ========
``u_link_x``    603                350                  0                    192
``u_link_y``    546                3                    57                   192
``u_link_z``    497                3                    106                  192
``u_link_t``    603                327                  0                    192
total           2,249              683                  163                  768
==============  =================  ===================  ===================  ========

The status, reset and scan nets are not repeated by the plan. They run from the partitions' pins to the south strip,
and the top's repair buffers them where their slew needs it. The top's ``scan_in`` pins stand under ``u_link_x``
and its ``scan_out`` pins under ``u_link_t`` (Cradock-HXU specification, section 12).

4. Pieces at SS
===============

4.1 Release 1.1 of record
-------------------------

The pieces of the extracted final route of the release build of commit b8daab4 are summarized in the following
table, as in section 4.2 (the summary is ``runs/release_bus_pieces.txt`` and the listing of every piece
``runs/release_bus_pieces.rpt``). The routed top's ECO stage put 184 and then 15 repeaters in the strips and channels
on the pieces over 275 ps at SS and upsized 13 top repeaters of feedthrough pieces (run record Bus pieces over the
slew aim, by ECO on the routed top), and the memory partition's outputs to feedthrough pins carry loads of 1.83
times their span.

==============  =======  ====  ======  =========  ========  ========  =========  =========
Link            Bus      Bits  Pieces  Longest    Worst     Over      Slowest    Least
                                       piece      slew      320 ps    bit        slack
                                       (um)       (ps)                (ps)       (ps)
==============  =======  ====  ======  =========  ========  ========  =========  =========
``u_link_x``    spn      399   1,202   302.9      303.0     0         368.4      +222.1
                ret      204   570     268.0      268.6     0         312.2      +204.7
``u_link_y``    spn      399   978     304.3      323.9     1         339.7      +220.7
                ret      204   502     274.6      273.7     0         291.0      +245.1
``u_link_z``    spn      399   916     292.4      333.9     1         326.1      +251.0
                ret      204   433     270.7      275.1     0         268.1      +227.1
``u_link_t``    spn      399   1,226   313.1      328.2     1         396.7      +206.1
                ret      204   618     273.1      271.2     0         309.5      +207.6
==============  =======  ====  ======  =========  ========  ========  =========  =========

Three of the 6,445 pieces read over 320 ps at the flow's extraction, up to 333.9 ps, and each runs to or from a
feedthrough pin with its driver inside ``u_mem``: two from a bus output to its feedthrough pin, one from a
feedthrough output to a channel repeater. The top's ECO stage keeps such pieces whole, since a strip repeater
between a feedthrough pin and its bit's M6 track made the router take one half round the strip.

4.2 Release 1.1, first build
----------------------------

The pieces of the extracted final route of the release 1.1 build are summarized by link and bus in the following
table (``flow/bus_report.tcl`` in the final stage; the summary is ``runs/feedthrough_bus_pieces.txt`` and the
listing of every piece ``runs/feedthrough_bus_pieces.rpt``). Lengths are of the detailed routes, and slews are at
the receiving pin at SS against 320 ps. The delay is that of the slowest bit pin to pin, the feedthrough arc
included, and the slack the least setup slack at a receiving pin in the top's own timing.

==============  =======  ====  ======  =========  ========  ========  =========  =========
Link            Bus      Bits  Pieces  Longest    Worst     Over      Slowest    Least
                                       piece      slew      320 ps    bit        slack
                                       (um)       (ps)                (ps)       (ps)
==============  =======  ====  ======  =========  ========  ========  =========  =========
``u_link_x``    spn      399   1,136   307.5      422.9     10        361.8      +189.4
                ret      204   612     289.5      367.8     1         354.5      +149.1
``u_link_y``    spn      399   869     294.5      363.0     15        331.1      +189.5
                ret      204   475     292.1      398.5     23        331.1      +177.0
``u_link_z``    spn      399   820     283.2      447.5     8         291.8      +249.2
                ret      204   475     278.1      477.9     4         329.5      +206.2
``u_link_t``    spn      399   1,113   290.7      357.6     23        365.6      +197.3
                ret      204   612     291.7      393.6     8         368.2      +136.5
==============  =======  ====  ======  =========  ========  ========  =========  =========

Every piece spans at most 161 um, and the slowest bit takes 368.2 ps pin to pin against 533.6 ps in the release
build. The 92 pieces over 320 ps span 123 to 161 um and are routed 1.1 to 2.3 times their span, beyond the 1.5 times
from which the limit of section 3 was derived. Fifty of them start at an output of ``u_mem``, ten are pieces from a
bus pin to a feedthrough pin, and the rest start at a channel repeater or a link partition output.

4.3 Release 1.0
---------------

This section is the record of the release build, whose plan had no feedthrough repeaters. Its far bits ran
unrepeated from the memory pin to a channel site within 320 um, and every other piece was held to 215 um pin to
pin. The pieces of the extracted final route of the release build are summarized by link and bus in the following
table (``flow/bus_report.tcl``; the summary is ``runs/top_bus_pieces.txt`` and the listing of every piece
``runs/top_bus_pieces.rpt``). Lengths are of the detailed routes, and slews are at the receiving pin at SS against
320 ps. The delay is that of the slowest bit pin to pin, and the slack the least setup slack at a receiving pin in
the top's own timing, which reads the partitions' views. The credit bits fall into the kind of their name.

==============  =======  ====  ======  =========  ========  ========  =========  =========
Link            Bus      Bits  Pieces  Longest    Worst     Over      Slowest    Least
                                       piece      slew      320 ps    bit        slack
                                       (um)       (ps)                (ps)       (ps)
==============  =======  ====  ======  =========  ========  ========  =========  =========
``u_link_x``    spn      399   944     424.8      935.4     232       507.8      +36.6
                ret      204   409     438.4      739.0     90        335.7      +46.4
``u_link_y``    spn      399   722     492.4      916.8     181       472.2      +41.7
                ret      204   355     520.3      889.8     110       369.6      +56.3
``u_link_z``    spn      399   705     481.2      1065.1    228       533.6      +44.9
                ret      204   370     482.4      843.0     99        357.0      +60.6
``u_link_t``    spn      399   912     425.0      925.2     223       496.4      +57.2
                ret      204   408     445.7      729.6     86        322.6      +88.5
==============  =======  ====  ======  =========  ========  ========  =========  =========

The pieces are given by length in the following table, in bands of 50 um merged from the report's bands of 25 um.

============  ======  ==========  ========
Length (um)   Pieces  Worst slew  Over
                      (ps)        320 ps
============  ======  ==========  ========
0 to 100      467     117.2       0
100 to 200    1,843   378.1       5
200 to 300    1,605   667.5       339
300 to 400    651     1,033.2     646
400 and over  259     1,065.1     259
============  ======  ==========  ========

Nearly every piece over the limit is the first piece of a far bit, from the memory pin to the channel, or the last
piece of a far return bit, from the channel to the memory pin. The worst of them span 282 to 297 um pin to pin and
are routed 320 to 450 um long, because the far bits crowd the band under the north edge of ``u_mem`` and the router
detours them. The sign-off electrical check of the same layout counts 1,271 pins over at SS, up to 1,066 ps
(run record Release build and sign-off).

Taken by span, pin to pin with vertical runs, the pieces of the per-piece listing that span up to 170 um stayed
under 254 ps at SS, at routed lengths of up to 1.95 times their span and up to 1.6 times at 160 to 170 um. These
pieces set the plan's limit of 160 um (section 3).

5. Budgets
==========

5.1 Shares
----------

A crossing is shared between its source partition, the top and its destination partition, with 30 ps of setup
uncertainty. Every share counts from the clock arrival at the launch register, and the skew between the launch and
capture clocks falls in the destination's share. The budgets are those of the Cradock-HXU specification, section
9.3. Between partitions each partition has 300 ps and the top 285 ps, and from a partition to the top's registers
the partition has 300 ps and the top 585 ps. The three shares of a crossing between two clock branches may add up to
885 ps, the cycle less the setup uncertainty, the 40 ps allowed between two partitions' clocks, about 25 ps of
derate on the clock paths that the two ends do not share, and a 20 ps margin. At a link port the link partition has
520 ps and the top 30 ps, within 550 ps, the cycle less the PHY's 400 ps, the setup uncertainty and the margin. The
partitions' constraints carry their shares as port delays of 700 ps, and of 450 ps at a link port.

The largest share of each kind found on any path in the flat run of the release build is given in the following
table. The shares of one row come from different paths, so they do not add up to one path.

=========================  ==========  ==========  ===========  ===========================================
Crossing                   Source      Top         Destination  Over the budget
                           (ps)        (ps)        (ps)
=========================  ==========  ==========  ===========  ===========================================
spn                        208.5       544.6       326.5        top by the far bits, destination by skew
ret                        194.6       364.7       441.0        top, destination by the memory's hold
                                                                buffers
credits                    203.0       301.4       343.9        top, destination by skew
scan, partition to         179.7       244.2       277.5        none
partition
=========================  ==========  ==========  ===========  ===========================================

The derived budget of each crossing is the largest measured share of each part, rounded up to 10 ps, where the three
fit in the allowance of 885 ps. They fit neither the spinor bus, which needs 210, 550 and 330 ps (1,090 ps), nor the
return bus, which needs 200, 370 and 450 ps (1,020 ps). Every path of both buses still meets setup with its own
shares, as section 5.3 shows, because the far bits with the longest top share leave early from their source and the
paths with the longest destination share have short wires. The partitions' constraints therefore keep the budgets
above, and a budget that a partition could close alone waits for the fix of the far bits. A return budget of 250 ps
in the link partition and 350 ps in the memory partition was tried and stopped, because the link partition's
detailed route then did not converge (run record Return bus budget and memory hold margin, trial).

The flat check (``make flat-final``) compares the largest share of each crossing group and kind with its budget, and
the sum of each row of budgets with its allowance, and gives a verdict of its own, FLAT BUDGETS PASS or FAIL, beside
the timing and clock verdicts. A measured share for which no budget is set fails, and so does a least input arrival
under the minimum input delay of section 5.2. On build s16 the verdict is FLAT BUDGETS FAIL, with 8 shares over and
the scan port inputs' top share without a budget (run record Flat budget verdict and sign-off summary).

5.2 Hold
--------

Every partition input, scan inputs included, has a minimum input delay of -40 ps, and every output a minimum output
delay of 0. A partition then tolerates data from a partition whose clock is up to 40 ps early, which covers the
20 ps spread of the mean arrivals and OCV on the clock paths. The return bus and the spinor credits are the
exception: their source, the link partition, keeps a minimum output delay of -40 ps on them, so that it holds the
data 40 ps past its own clock, and the memory partition takes them with a minimum input delay of 0. The memory
partition's sign-off had asked those inputs for hold against -40 ps and missed by 8.6 ps, and its hold buffers
there took 2.2 times as long at SS and closed their setup window (run record Partition closure: hold at the
source, slew margin and bus loads by route).

The least arrival at a partition input at FF in the flat run of the build of commit 66647a4 is given in the
following table, with the allowance it leaves against -40 ps. The return and credit inputs need 0 ps, and the
link partition's sign-off holds their outputs to it.

======================  ================  ==============
Crossing group          Arrival (ps)      Allowance (ps)
======================  ================  ==============
spn                     87.4              127.4
ret                     117.4             157.4
credits                 159.8             199.8
scan                    71.6              111.6
link ports              11.1              51.1
top registers           35.8              75.8
======================  ================  ==============

5.3 Measured slack
------------------

The worst slack of each crossing group in the flat run of the build of commit 66647a4, setup at SS and hold at FF
in func, is given in the following table (``make flat-final``; the release build's table, split by direction, is
in the release record).

=========================  =======  =======
Crossing group             Setup    Hold
                           (ps)     (ps)
=========================  =======  =======
spn                        +42.9    +152.0
ret                        +69.3    +136.6
credits                    +167.2   +183.8
scan                       +8.4     +110.1
top registers and          +27.6    +50.8
partitions
link ports                 +57.9    +36.5
=========================  =======  =======

Every crossing meets setup and hold at both corners with every clock tree propagated. Inside the top, the link
outputs gated by the top's reset register missed setup by 4.1 ps on that build (20.7 ps in the release build); with
the top built again so that its repair counts their budgets from the unit's mean register, they meet it at
+28.6 ps, and the crossings' figures above are unchanged (run record Top repair with output budgets counted from
the unit's mean register). The top that a clean make synthesizes on the current partition models (build fix, run
record Clean make signoff, and the top's scan pins) meets inside every level but misses the spinor crossing by
23.8 ps on one far bit, ``u_mem/spn_y_data[371]`` to ``u_link_y``, whose first piece the router took 513 um for a
281 um span; the other groups read return +96.7 ps, scan +118.6 ps and link ports +60.2 ps. The ECO stage now puts
a repeater in the strip beside the memory pin of each far piece that misses setup by less than its margin, half way
along (two bits on the build of record, rec2), and there the spinor crossing meets at +26.1 ps with the other
figures unchanged (run record Strip repeaters on far bus pieces that miss setup, by ECO).

6. Open
=======

The following items of the plan are open.

* This document gives no routed result of the feedthrough plan of sections 2 and 3. Its routed pieces and slews,
  the top's sign-off electrical check and flat timing over the far bits' crossings, hold included, are given in
  the run records and the README of the build that signs it off.
* The slowest spinor bits take up to 533.6 ps pin to pin in the release build, over the top's share of 285 ps,
  and the measured shares of the spinor and return buses do not fit one budget (section 5.1).
* The loads generated for the link partition from the plan also name the 512 far spinor data ports of the memory
  partition (``spn_<d>_data``, whose pieces end on a feedthrough input), at 28.2 to 37.6 fF. The link partition
  has no such ports, and the memory partition's own loads list them as well.
* The status, reset and scan nets have no route report of their own. Their figures are those of the flat run.
