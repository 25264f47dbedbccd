.. ============================================================================
.. top_clock_spine.rst: the top's designed clock spine and its repeat
.. ============================================================================

=================================================
Top clock spine
=================================================

1. Cause
========

The top's clock was built by the tree builder, which reached the top's own registers through 14 or 15 buffers
and the link partition pins through 7 or 8. Its depth followed the partitions' views and the top's placement, so
two builds on different views put the clock at different places. On build s16 and build rec2, whose memory
partition views differ by 23.1 ps of mean tree delay at SS and whose link views by 0.3 ps, the flat check read the
following lines, first on build s16 and then on build rec2:

.. code-block:: text

   corner instance  tree       cells above fanout    entry  flops     mean      min      max macros      min      max
   ss     top       built         15     -     32      4.9   1842    451.1    442.5    461.7      0        -        -
   ss     u_link_x  built          7     7     43    236.2   7853    456.3    450.0    466.9     12    468.9    478.5

   ss     top       built         14     -     29      5.2   1842    465.5    461.5    470.4      0        -        -
   ss     u_link_x  built          7     8     43    252.4   7853    473.3    467.1    482.7     12    485.9    494.1

The link partitions' means moved by 12.7 to 17.0 ps between the two builds and the top's registers by 14.4 ps,
against the few tens of picoseconds of margin on the crossings. The ECO stage's balance then added 5 and 9 cells.

2. Structure
============

The top's clock tree stage now runs a script of its own (``flow/clock_spine.tcl``, settings in
``flow/hxu_top.tcl``), which builds the structure from the placed database: the partition clock pins and the
top's registers from the clock net, the register groups from their places, and the spine from the clock pin and
the farthest partition pin on each side. Its parts are listed in the following table.

==================  ==================  =============================================================
Part                Cells               Place and load
==================  ==================  =============================================================
Root                BUFx24              at the clock pin (x = 346.14 um), drives both arms, the memory
                                        partition's branch and the register branch
Spine               BUFx24, two a side  at y = 3 um in the south strip, 100 um apart (x = 146, 246,
                                        446 and 546 um); the last leg ends at the outer pin's driver
Pin drivers         BUFx8               1.5 um below each partition clock pin, on the spine net that
                                        passes it
Register branch     BUFx16f             at the root, behind a chain of pads, drives the strip taps
Strip taps          BUFx12              at the centroid of each group of registers within 160 um of
                                        the root; a group ends at a gap over 15 um or a span of 60 um
Side taps           BUFx12              on each reset copy beside a link partition, behind a chain of
                                        pads from the spine net that passes it
Leaves              BUFx8, BUFx12       the tree builder on the strip tap nets (8 sinks or more), its
                                        root under each tap taken out
Pads                BUFx4, the last     in front of each pin driver, each tap and the register branch
                    one sized
==================  ==================  =============================================================

The arrivals at the inputs of the structure's cells at the clock tree stage are given in the following table
(build s16's views, placement estimates, late arrival).

=========================  ================  ===============
Cell                       SS (ps)           FF (ps)
=========================  ================  ===============
Root                       4.9               3.0
First spine buffers        46.5 to 46.9      34.3 to 34.7
Second spine buffers       88.6 to 89.7      66.0 to 67.1
Link pin drivers           130.6 to 142.0    98.2 to 102.8
Memory pin driver          76.0              48.1
Register branch            237.4             151.9
Strip taps                 277.4 to 360.3    182.2 to 236.5
Side taps                  355.0 to 364.4    242.0 to 246.3
=========================  ================  ===============

The outer link pins lie behind the root, two spine buffers and their driver, the inner ones behind a pad more.
The top's registers lie behind about 15 cells: the root, nine pads, the register branch, up to three more pads
before a strip tap, the tap and the builder's two or three levels. The pads stand for the partitions' own trees,
220 to 310 ps at SS, since the top's registers are balanced to the partitions' mean. On build s16's views the
structure holds 63 pads and 49 leaf buffers, 133 clock cells against the tree's 134.

3. Balance and estimates
========================

A partition's mean register arrival is taken as its pin arrival plus the mean of its own sinks from the sink file
that its final stage writes into its routed views, less its offset (the link partitions are aimed 10 ps later at
SS). The latest partition without pads sets the aim at each corner. Each round puts whole BUFx4 pads in front of
every branch that is early at SS by at least one pad, and the aims are taken again while the spine's loads change.
The last pad of each branch is then resized, taken out or joined by one more, whichever leaves the least sum of the
squared distances from the aims at SS and FF. The register branch is balanced on its latest strip tap, and each
strip tap on its own after it. The figures are written to ``reports/10_clock_tree.balance.rpt`` and the cells to
``reports/10_clock_tree.structure.rpt``.

The first build of the spine was balanced on the kit's wire values. Extracted after routing, the spine's legs came
out faster than estimated, because the kit's values carry about twice the capacitance that the extraction finds on
a lone wire in the south strip (``clknet_spine_west_1``: 1,935 ohm and 9.0 fF over 101.5 um of M4, against
0.17 fF/um estimated). The link pins arrived 28.0 to 40.6 ps earlier at SS than estimated and the memory pin 5.0 ps
earlier, and the ECO stage added nine cells and resized four. The stage now has the estimates read the kit's
extraction rules (``tools/extraction_estimates.tcl``). On the same database the spine's buffers and pin drivers
then came within 1.1 to 5.0 ps of that route's extraction, and on the runs below the link pins' estimates lay within
1.3 ps of their extracted arrivals. The ECO stage found no edit that gained on either build. Its report read, on
build s16's views and then on build rec2's:

.. code-block:: text

   ss     partition mean spread 4.7 ps, unit window 48.4 ps, latest 407.4 ps
   ff     partition mean spread 3.2 ps, unit window 34.0 ps, latest 275.4 ps
   Round 0: no edit gains on the estimates.

   ss     partition mean spread 3.7 ps, unit window 42.7 ps, latest 405.3 ps
   ff     partition mean spread 3.2 ps, unit window 38.9 ps, latest 276.8 ps
   Round 0: no edit gains on the estimates.

The ECO's own aims (every branch within 10 ps of the latest partition mean) are not met at FF, where the top's
registers lie 15 to 19 ps before it, but no edit in front of a branch can bring them later at FF without taking
them as much further past at SS.

4. Results
==========

The top was built from its floorplan to its GDS and routed views at commit 284a486, once on a copy of build s16
(its partitions and views) and once on build rec2's routed partition views, and the flat check was run on each.
The figures at the clock tree stage are compared in the following table (placement estimates, SS).

==================================  ===============  ===============  ===============  ===============
Figure                              Tree, s16        Tree, rec2       Spine, s16       Spine, rec2
                                                                      views            views
==================================  ===============  ===============  ===============  ===============
Top's registers (ps)                461.1 to 480.0   481.9 to 504.0   375.2 to 389.5   376.9 to 390.8
Window over the top's registers     18.9 ps          22.2 ps          14.4 ps          13.8 ps
Link partition pins (ps)            243.6 to 261.8   248.8 to 260.7   159.7 to 163.4   159.6 to 163.2
Memory partition pin (ps)           195.4            176.4            97.6             74.9
Partitions' means less offsets      442.8 to 461.0   447.4 to 459.4   373.3 to 381.6   373.5 to 382.0
(ps)
==================================  ===============  ===============  ===============  ===============

The tree's figures are those of build s16 and build rec2 as built. The flat check's clock figures with every
tree propagated are compared in the following table (SS / FF, in ps).

==================================  ===============  ===============  ===============  ===============
Figure                              Tree, s16        Tree, rec2       Spine, s16       Spine, rec2
                                                                      views            views
==================================  ===============  ===============  ===============  ===============
Insertion delay                     481.2 / 317.7    494.1 / 329.5    403.2 / 273.9    401.1 / 274.1
Window over every sink              54.0 / 34.4      56.4 / 33.9      49.5 / 32.5      43.7 / 36.2
Spread of the partitions' means     10.3 / 9.4       17.4 / 7.0       5.8 / 3.7        4.7 / 3.6
Top's registers, mean               451.1 / 288.3    465.5 / 302.4    380.4 / 246.5    379.0 / 242.8
Top's registers, SS range           442.5 to 461.7   461.5 to 470.4   371.6 to 387.3   372.7 to 387.2
``u_link_x`` mean                   456.3 / 301.3    473.3 / 311.4    378.4 / 260.0    377.2 / 258.9
``u_link_y`` mean                   459.1 / 299.9    471.8 / 310.0    381.0 / 258.4    379.5 / 256.9
``u_link_z`` mean                   457.5 / 299.8    472.7 / 307.5    380.3 / 256.7    380.3 / 256.7
``u_link_t`` mean                   458.0 / 303.0    470.9 / 309.4    379.2 / 260.4    379.1 / 260.3
``u_mem`` mean                      448.8 / 309.2    456.0 / 314.5    375.2 / 258.3    375.6 / 259.0
Link pins (entry)                   236.2 to 238.7   250.0 to 252.4   159.0 to 162.1   157.5 to 161.0
Memory pin (entry)                  169.6            153.5            96.8             74.0
==================================  ===============  ===============  ===============  ===============

The differences between the two builds, rec2's views less s16's, are given in the following table (SS / FF, in
ps). The spine's figures repeat within 3.7 ps, and the memory partition's branch takes up the 23.1 ps of its view
with one pad less (74.0 against 96.8 ps at its pin).

==================================  ===============  ===============
Figure                              Tree             Spine
==================================  ===============  ===============
Insertion delay                     +12.9 / +11.8    -2.1 / +0.2
Top's registers, mean               +14.4 / +14.1    -1.4 / -3.7
Link partitions' means              +12.7 to +17.0   -1.5 to 0.0
                                    / +6.4 to +10.1  / -1.5 to 0.0
Memory partition's mean             +7.2 / +5.3      +0.4 / +0.7
==================================  ===============  ===============

Both flat checks end in FLAT CLOCK PASS and FLAT TIMING PASS. Their least slacks are given in the following table
(func, setup at SS and hold at FF, in ps).

==================================  ===============  ===============  ===============  ===============
Group                               Tree, s16        Tree, rec2       Spine, s16       Spine, rec2
                                                                      views            views
==================================  ===============  ===============  ===============  ===============
spn setup                           29.3             26.1             30.3             51.0
inside top, setup / hold            25.9 / 7.8       19.2 / 2.3       29.3 / 9.1       19.7 / 6.5
least setup, any group              15.9             14.3             15.9             14.3
least hold, any group               7.8              2.3              8.1              6.5
==================================  ===============  ===============  ===============  ===============

The least setup in both spine builds is inside the memory partition, which the top does not change. The flow's
final reports read setup +37.9 and +49.2 ps at SS and hold +9.1 and +8.9 ps at FF (build s16's tree: +35.8 and
+8.2 ps), with no router markers or antennas. No clock pin is among the flow's slew, capacitance or fanout
violators, which are the far bus pins of the pending electrical item (1,217 and 1,189 pins against 1,256 on build
s16), and the largest clock slew is 72.1 and 59.4 ps (build s16's tree: 64.0 ps) against 320 ps.

5. Commands
===========

The runs were made in a build folder of their own with four threads, one at a time. Build s16's three levels were
copied into the first, and build rec2's routed partition views, GDS, final netlists and parasitics together with
its top into the second. The partitions' views and GDS were held with ``-o``, so that make took them as they were:

.. code-block:: text

   make TOOL_THREADS=4 gds-hxu_top views-routed-hxu_top \
     -o build/hxu_link/views_routed/hxu_link.lef -o build/hxu_mem/views_routed/hxu_mem.lef \
     -o build/hxu_link/hxu_link.gds -o build/hxu_mem/hxu_mem.gds
   make TOOL_THREADS=4 flat-final

and the same with ``FLOW_BUILD`` set to the second folder. The top ran from its floorplan, since its settings
changed, and from its synthesis on the second folder, whose views are named by another path. The placement of the
first came out equal to build s16's to the byte. The clock tree stage took 22 s, the top to its routed views 14 and
17 minutes (the detailed route 8 and 9) and each flat check 2.5 to 3 minutes. The link and memory
partitions' clock tree stages were run again by ``make build/hxu_link/10_clock_tree.odb
build/hxu_mem/10_clock_tree.odb`` once the tree stage's balance script was removed, and gave the same databases to
the byte as build s16's. Commit e018187 then added comments to the top's settings alone.

6. Not checked
==============

- No sign-off run was made on either top, so its electrical, slack, DRC and LVS groups, the IR drop and the scan
  flush were not run on the spine. The clock's slews and loads are the flow's own figures at SS.
- The repeat rests on two builds. In an earlier run of the second build, at commit a88f73b, the detailed router
  took the root's net onto M6 and M7 for 200 um (2,957 ohm against 4,228 to 4,345 ohm on M4), outside the clock
  layers, and the link partitions' pins came 3.6 to 4.4 ps earlier. The spine's nets are not held to their layers,
  so a route can move the link partitions by that much, close to the 5 ps of the repeat.
- The top's registers lie 10 to 18 ps before the partitions' means at FF, since their path is all cells and the
  partitions' pins lie behind the spine's wire. The tree builder's registers lay 11 to 21 ps before them on build
  s16.
- The second build's top was synthesized and placed again on build rec2's views at this commit, so the two builds
  differ in the top's placement as well as in the views. A third set of views was not tried.
- The builder's root merge below the taps repeats that of the memory partition's structure. It was left in both
  scripts, because a shared script would change the memory partition's stages, which were signed off.
- The ECO stage's balance made no edit on either build, so its edits on the spine were not seen.
