.. ============================================================================
.. top_bus_repeaters.rst: bus repeater plan of the top and its slews
.. ============================================================================

==============================
Top bus repeaters and slews
==============================

1. Design
=========

Every bus bit runs between a pin of ``u_mem`` on its north edge and a pin of a link partition on the edge that faces
``u_mem``, 2 to 71 um above the partitions' south edge. The plan (``flow/bus_plan.tcl``) finds the bits by query
and puts a ``BUFx6f`` repeater in the channel beside ``u_mem`` wherever a bit runs farther than 215 um pin to pin,
vertical runs included, and a second one in the channel beside the link pins where the rest of its way still
does. Heights are spread over what each bit allows, in the order of the wires. The limit of 215 um was read from
the pieces of the global route (section 4). A bit whose memory pin lies more than 215 um from every channel site
is listed as out of reach and takes a site within 320 um. The channels keep 20% of M2 and M3, which the repeater
pins need, so that the pieces climb to M6 and M7.

``flow/bus_report.tcl`` writes the length and the slew at the receiving pin of every piece, at global route from
the estimated parasitics and at the final stage from the extracted ones, and stops the stage if a bit ends
anywhere but on a link partition. The partitions' bus outputs are loaded by port with the first piece of the plan
(section 6).

2. Runs
=======

All runs are of the top at the new outline in ``build/bus``, with the link partition built there from commit
438e79a (82.08 um wide, section 5.3) and the memory partition's routed views and GDS copied from ``build/s7``.
The link partition was built with the loads generated from the plan of trial 6. The figures were read from the
files in the following table.

==================================================  ==========================================================
File                                                Figures
==================================================  ==========================================================
``build/bus/hxu_top/reports/bus_plan.rpt``          sites and pin to pin pieces of every bit
``build/bus/hxu_top/reports/9_global_route.*``      overflow, timing, piece lengths and estimated slews
``build/bus/hxu_top/reports/17_final.*``            extracted timing, piece lengths and slews, electrical
``build/bus/so_elec/report.txt``                    sign-off electrical check, both modes, every corner
``build/bus/so_slack/report.txt``                   sign-off slack check
==================================================  ==========================================================

3. Cause
========

The first pass repeated only the x and t bits, once each, in the channel beside ``u_mem``. Measured at the new
outline (plan of commit 26cf7df, ``make groute-hxu_top``), 1,177 pieces stay over 320 ps at SS, up to 1,418 ps on
``spn_z_data``, and the longest runs 500 um. The y and z bits run up to 480 um unrepeated, and the x and t bits
from the east or west slice column of ``u_mem`` run 270 to 300 um before their channel repeater.

The memory partition has the bus pins of each slice above the slice's column, one group of 768 pins in every 95 um.
A bit of the x or y bus from the east column (top x 398 to 494 um) lies 211 to 307 um from the channel west of
``u_mem``, and a z or t bit of the west column as far from the channel east of it. No row of the top lies on their
way except the 6 um north strip, so 786 bits cannot meet a 215 um limit from the channels.

4. Piece limit
==============

The pieces of the global route give the slew at the receiving pin at SS as follows (plan of commit 5487180, trial 7
in section 5). A piece of up to 200 um routed stays under 230 ps, and one of 200 to 250 um under 320 ps unless the
router detoured it. Pieces are routed 2 to 10% longer than pin to pin, so the plan keeps them within 215 um pin to
pin.

============  =======  =========  ==========
Length (um)   Pieces   Mean (ps)  Worst (ps)
============  =======  =========  ==========
100-125       531      80.8       149.5
150-175       383      143.3      229.6
200-225       958      175.0      503.4
250-275       187      296.1      594.1
300-325       155      358.8      979.5
350-375       171      480.2      1156.7
============  =======  =========  ==========

Where a partition pin received a piece, its placed view (no port buffers, 10 fF input pins) doubled the slew of
a piece of the same length, so the limit was set on routed partition views.

5. Trials
=========

5.1 Top alone
-------------

Each trial was judged at global route. The trials of sites in the north strip for the 786 far bits are listed in
the following table, with the slews estimated at SS.

========  ==============================================  =========  ==========  ===========  ======================
Trial     Plan                                            Overflow   Die >100%   Over 320 ps  Worst slew (ps)
========  ==============================================  =========  ==========  ===========  ======================
1         strip repeaters 40 um wide band each side, all  23,473     5.0%        n/r          n/r
          other pieces within 215 um
2         strip repeater above each far memory pin,       16         1.8%        n/r          1,142, piece on M2
          ``BUFx12f``, strip to channel within 300 um                                         for 321 um
3         as 2, strip M2 to M4 at 10%, channel M2 and M3  28         6.7%        1,216        1,084
          at 20%
========  ==============================================  =========  ==========  ===========  ======================

Trials 1 to 3 ran on the partitions of the old outline (``build/s5``). Trial 1 put the strip repeaters of both
directions in the middle 150 um of the strip, and M2 to M7 overflowed there. In trial 2 the pieces from the strip
ran along the strip on M2. In trial 3 they climbed to M6 and M7, but every far bit then crossed the middle of
``u_mem`` within about 30 um of its north edge, where the memory pins of the middle column also drop on M7, and the
router detoured pieces to 400 to 557 um. With 786 far bits and about 15 M6 tracks per um, the band would need 50 um
or more, and a strip repeater a piece within reach of the channel, so the top alone cannot carry them.

5.2 Pins of the memory partition grouped by destination
--------------------------------------------------------

The memory partition was placed again with the x and y pins on the west 134 um of its north edge and the z and t
pins on the east 134 um. Its floorplan check passed, and the top's global route then had no overflow, 1,709
channel repeaters and no piece over 287 um. The partition itself did not route: 2,392 nets had to cross the edge
of its west half against 2,544 tracks, and its global route stopped with 19% of the die above capacity, against
7% with the pins over the columns. The change was reverted (commit 7fc9310).

5.3 Link partition width
------------------------

At 82.0 um no place on the top's site grid put the pins of the mirrored ``u_link_z`` and ``u_link_t`` on the
top's M5 tracks (the width is 4 nm off the 6 nm common grid of sites and tracks), and the top's floorplan stopped.
The link partition is 82.08 um wide, which leaves the die at 693.9 x 198.2 um (137,535 um2).

5.4 Channels only
-----------------

Trials 5 to 7 ran the channel plan of section 1 on the new outline. Holding the far bits at the channel top
(trial 5) crowded the band under the north edge and gave 1,515 pieces over the limit, and the far limit of 320 um
spread them again (trial 6). Trial 7 is trial 6 on the routed views of the link partition.

6. Results
==========

The figures of the first pass and of the plan are given in the following table, all at the new outline on the
same partitions. The first pass was run with the plan of commit 26cf7df, the plan with commit 5487180.

=====================================  ==================  ==================  ==================
Figure                                 First pass,         Plan, global route  Plan, final route
                                       global route                            (extracted)
=====================================  ==================  ==================  ==================
repeaters beside ``u_mem``             1,206               2,150               2,150
repeaters beside the link pins         0                   282                 282
bits out of reach of the channels      n/r                 786                 786
overflow                               0                   13                  n/r
die above routing capacity             0.0%                2.7%                n/r
longest piece (um)                     500.5               510.7               480.1
pieces over 320 ps at SS               1,177               1,100               879
of them within 215 um pin to pin       n/r                 318                 123
worst slew at SS (ps)                  1,418.1             1,199.9             888.0
setup WNS at SS (ps)                   -136.2              -27.9               +33.0
hold WNS at FF (ps)                    -10.0               -10.0               +9.6
=====================================  ==================  ==================  ==================

The summary of the final route reads as follows (``17_final.bus.rpt``, kept whole in ``runs/top_bus_pieces.txt``
with the slew by length and the worst pieces).

.. code-block:: text

   link       kind  bits channel    link  pieces   longest worst slew    over     delay     slack
   u_link_t   spn    399     399     134     932     469.9     735.4     131     433.5     135.3
   u_link_t   ret    204     204       1     409     452.8     685.1      70     301.5     173.3
   u_link_x   spn    399     399     147     945     464.7     822.6     145     461.4      66.4
   u_link_x   ret    204     204       0     408     480.1     729.0      74     325.5     149.3
   u_link_y   spn    399     322       0     721     456.5     888.0     136     466.1      80.5
   u_link_y   ret    204     147       0     351     469.9     657.5      88     273.0     174.2
   u_link_z   spn    399     305       0     704     424.8     815.5     157     438.4     101.1
   u_link_z   ret    204     170       0     374     450.5     661.4      78     271.1     196.5
   

The sign-off electrical check (``signoff run signoff/hxu_top.toml -D build=build/bus --only electrical``) reads as
follows, long lines cut. It finds 907 pins over at SS, 852 at TT and 825 at FF in either mode, and passes the
capacitance items.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 173 s
           fail slew/func/SS: 907 pins over; worst bus_repeater_channel1476/A 0.8685 ns (at most 0.32), bus_repea
           fail slew/shift/FF: 825 pins over; worst bus_repeater_channel1476/A 0.8515 ns (at most 0.32), bus_repe
   SIGNOFF PARTIAL hxu_top (not signed off): 0 passed; open: electrical

The sign-off slack check, run separately (``--only slack``), passes every timing item with +48.3 ps of setup and
+9.3 ps of hold. It fails only because nothing fails under the pending row of the old ``min_period`` miss at
``u_mem/core_clk``, which the memory partition's new views no longer show.

7. Loads
========

``flow/bus_loads.py`` (``make bus-loads``) reads the plan report and writes the load of every bus output of the
partitions: the first piece's wire at 0.176 fF/um (M6) times 1.1, and the repeater's or partition's input pin.
The link partition takes the largest load of its four instances. The files ``constraints/hxu_link_bus_loads.sdc``
(205 ports, 26.7 to 42.5 fF) and ``constraints/hxu_mem_bus_loads.sdc`` (1,592 ports, 33.0 to 58.9 fF) are sourced by
both modes of each partition in place of the blanket 120 fF. The generator stops on a plan line whose pieces do
not match its sites, as seen on a hand-made bad line.

8. Open and not checked
=======================

Electrical does not pass. The 786 far bits need a driver over ``u_mem``, which only the memory partition can
give: sites reserved for the top's repeaters in the gaps between its slice columns (top x about 295 and 395 um), or
feedthrough ports buffered by the partition. Either changes the partition's floorplan, and its routing has no room
for grouped pins at this outline. Some pieces within 215 um are also over the limit, because the far bits crowd
the band under the north edge and the router detours their neighbours.

The memory partition was not rebuilt with the generated loads, and its views are those of ``build/s7`` with the
blanket 120 fF. The link partition was built with the loads of trial 6 (26.7 to 42.8 fF), not the committed ones. Trials 1 and 2 were not read for slews, and no trial but the last was routed in detail.

9. Second round
===============

9.1 Slew of the far pieces
--------------------------

The far pieces of the final route of section 6 (``build/bus``, SS, extracted) were split into the driver's and the
wire's share by ``flow/bus_wire_split.tcl`` and ``flow/bus_wire_split.py``. The near-end slew is that of the driver
into its load (the output buffer of ``u_mem`` through its timing view, or the ``BUFx6f`` channel repeater), and the
wire's share is estimated as 2.2 times the Elmore delay of the extracted net. The figures are given in the following
table, as means over the pieces unless marked.

=====================================  ===========  ===========
Figure                                 spn pieces   ret pieces
=====================================  ===========  ===========
pieces                                 527          259
routed length (um)                     348.6        391.1
share on M6 and M7                     91.7%        99.4%
resistance (ohm/um)                    15.2         14.3
capacitance (fF/um)                    0.210        0.173
slew at the driver (ps)                77.4         131.6
slew at the receiver (ps)              477.2        515.3
worst slew at the receiver (ps)        888.0        729.0
2.2 times the Elmore delay (ps)        445.2        425.5
pieces over 320 ps                     497          258
=====================================  ===========  ===========

The wire gives about 95% of the slew, and the driver adds to it roughly in quadrature. The slew of a piece follows
about 1.1 R C L squared, so a 310 um piece routed 10% longer reaches about 400 ps on minimum-width wire at any
drive. To keep it under 250 ps with a ``BUFx12f`` driver (near-end slew about 80 ps), R C must fall to about 0.55 of
its value. Twice the minimum width (0.064 um) halves R and raises C by an estimated 10%, which gives about 235 ps.
The next width in the kit's width table, 0.16 um, would give a large margin but blocks five M6 tracks.

9.2 Tracks
----------

At each boundary between slice columns of ``u_mem`` (top x about 295 and 395 um), 1,152 bits cross on M6, and 768
of them are far bits. Over the partition's 178.2 um, M6 has 2,784 tracks at 0.064 um, of which the straps take 13 in
every 169, which leaves 2,570. The kit asks 0.072 um beside any wire over the minimum width, so a 0.064 um wire
blocks its own track and one on each side. The crossing then needs 768 x 3 + 384 = 2,688 tracks, 105% of what
exists, before any adjustment. The wide rule therefore does not fit on M6 over ``u_mem``. On M7 the grid of
``runs/top_grid.rst`` takes 34% of the tracks, and the global router's M7 capacity over the die fell from 3.10 to
2.20 million against the grid of section 6.

9.3 Global route
----------------

The trials were run with the memory and link partition views of ``build/bus`` copied into ``build/bus2`` (those of
``build/s8`` were not yet written) and judged at global route. The non-default rule was given to the net between
each of the 786 far memory pins and its channel repeater, and the far ret bits took a ``BUFx12f`` channel repeater.
The reference is the committed plan on the current grid (``build/bus2/base``). The figures are given in the
following table, estimated at SS.

=====================================  ==============  ==============  ==============
Figure                                 Plan, current   Rule 0.064 um,  Rule 0.064 um,
                                       grid            spacing 0.072   kit's spacing
=====================================  ==============  ==============  ==============
far pieces that kept the rule          n/a             0               0
overflow (M2 to M7)                    1,233           16,014          16,014
longest piece (um)                     538.1           623.6           623.6
pieces over 320 ps at SS               1,231           1,144           1,144
worst slew at SS (ps)                  1,317.0         1,773.1         1,773.1
setup WNS at SS (ps)                   -65.0           -293.2          -293.2
=====================================  ==============  ==============  ==============

In both trials the global router gave up the rule on every far piece (``GRT-0273 Disabled NDR (to reduce
congestion)``, 786 times), and the crowding it left detoured the pieces to up to 624 um. The overflow moved to M2
(8,772) and M7 (3,388). The reference itself has 1,233 tracks of overflow (M2 434, M7 586) where section 6 had 13,
which follows from the new grid.

.. code-block:: text

   layer        resource       demand     usage   overflow
   M2             362774        69396    19.13%       8772
   M4             627148       126417    20.16%       1870
   M6            3030602       845178    27.89%       1954
   M7            2197446       695274    31.64%       3388

9.4 Result and open items
-------------------------

The top alone cannot carry the far bits with wider wire: the rule that meets the slew needs more M6 tracks over
``u_mem`` than exist, and the router drops it. The rule and the stronger repeater were not kept in the plan. The
far bits still need a driver over ``u_mem`` (section 8), and the current grid's M7 straps leave less room for any
plan, so the grid and the bus plan must be judged together.

The top was not routed in detail for these trials, and sign-off electrical and routing were not run, since the
global route kept no wide piece and a detailed route would have shown the committed plan again. The electrical
figure therefore stays that of section 6 (907 pins over at SS, worst 869 ps), on the old grid. Whether 0.064 um
wire, which is not in the kit's width table for M6 and M7, passes sign-off's routing check was not tested. The bus
output loads are unchanged, because nothing of the plan changed.
