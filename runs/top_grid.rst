.. ============================================================================
.. top_grid.rst: static IR drop of the top and its grid redesign
.. ============================================================================

======================================
Static IR drop of the top grid
======================================

1. Design
=========

The top's grid joins the partitions' M5 supply pins from M6 and M7 and carries a mesh on M8 and M9, fed from each
rail's bumps on a 40 um pitch. The static drop is shared as 2.5% for the top and 0.5% for each partition. Sign-off
solves each rail with the top's cells at the workload's power and each partition at the power of its own run,
54.59 mW for a link partition and 133.29 mW for the memory partition, 357 mW in all.

The grid before and after this run is given in the following table.

======  ================================  ================================
Layer   Before (width / pitch, um)        After (width / pitch, um)
======  ================================  ================================
M5      0.12 / 5.4, top rows only         unchanged
M6      0.288 / 10.8, offset 1.0          0.288 / 10.8, VDD across the pins' midpoint
M7      0.544 / 21.6                      0.544 / 4.32
M8      1.6 / 40                          2.0 / 6.4
M9      1.6 / 40                          2.0 / 40
======  ================================  ================================

2. Cause
========

The via stacks were complete. In the s5 top, every M5 supply pin of every partition had a V5 via under each M6
strap of its rail, 16 on each pin: 496 on each rail of a link partition (31 pins) and 1,824 on each rail of
``u_mem`` (114 pins). No pin was missed and neither rail was offset from its pins.

The drop arose where the solver feeds the partitions. It takes a partition's whole current into one node on
each M5 supply pin, at the midpoint of the pin (y = 103.68 um on the link partitions). The current map of
``u_link_t`` on VDD shows it: the V5 vias of the M6 straps at 99.76 and 110.56 um carry up to 1.43 mA each, those
more than 20 um away under 0.1 mA. A pin strap is 0.12 um wide, 3.86 ohm a micron at the kit's 0.463 ohm a square,
so the 3.92 um from the feed node to the nearest VDD strap is 15.1 ohm and drops 21.6 mV at 1.43 mA. The rest of
the current spread along the pins to M6 straps further off, and from there through M7 at 21.6 um and M8 at
40 um to the bumps.

The cause was confirmed by solving the s5 grid again with one layer's resistance set near zero at a time (the
sign-off solver and its resistances, on the grid stage, with ``u_mem`` at its run's power). The results are
given in the following table.

===========================  ==========
Layer without resistance     VDD drop %
===========================  ==========
none                         12.71
M5                           2.24
M7                           7.04
M6                           10.14
M8                           10.86
M9                           12.60
V5, V6, V7 or V8             12.46 to 12.65
===========================  ==========

VSS was worse because of where its bumps stand. The VDD bump rows are centred 10.72 um above each multiple of
40 um and the VSS rows 30.72 um above. The M8 straps of VDD lay at 8.28 um, inside the VDD pads, so the VDD feed
points reached M8 through V8 directly. The VSS M8 straps lay at 5.08 um, 14.4 um from the centre of each VSS pad,
and the VSS current ran along the 1.6 um M9 straps (0.25 ohm a micron) first.

3. Fix
======

The M6 straps are placed from the database so that a VDD strap crosses the midpoint of the supply pins of
``u_link_x``, which all link partitions share, with its VSS strap 0.48 um below it. M7 at 4.32 um and M8 of the
widest allowed strap at the smallest allowed pitch then carry the feed row's current into the mesh, and the M8
straps of both rails lie within every bump pad. The memory partition's pins have their midpoint 1.08 um above
the link partitions', which costs it about 1 mV.

A first try with M6 and M7 both at 5.4 um read 2.19% and 2.34% in sign-off, but its global route overflowed by
417 tracks, 251 on M2 and 151 on M4 in the 6 um north strip over ``u_mem``. The second M6 pair in that strip pushed
its horizontal wires down to M2 and M4. M6 therefore keeps 10.8 um, and M7 goes to 4.32 um to make up for it.

Over the partitions an M6 pair takes 13 of the 169 tracks of its pitch (8%) and an M7 pair 23 of 67 (34%). That
leaves about 3,200 M7 tracks over ``u_mem`` for its 2,412 bus pins.

4. Results
==========

The runs are given in the following table. The first row is the whole top sign-off of the s5 build, whose
memory partition had no run of its own at the time, so it was fed nothing. The solver rows were made with
sign-off's script and resistances on the grid stage, without the top's cells, to compare designs.

=========================================  ==========  ==========  =========================================
Run                                        VDD %       VSS %       Worst at
=========================================  ==========  ==========  =========================================
s5 sign-off, ``u_mem`` at 0 mW             12.58       15.22       ``u_link_t`` pins
s5 grid, solver, ``u_mem`` at 133 mW       12.71       15.37       ``u_link_y`` / ``u_link_t`` pins
M6 and M7 at 5.4, M8 at 6.4, solver        2.19        2.34        link partitions' pins
the same, sign-off (``so_ir``)             2.19        2.34        ``u_link_y`` / ``u_link_z`` pins
final grid, solver                         2.16        2.28        ``u_mem`` / ``u_link_z`` pins
final grid, sign-off (``so_ir2``)          2.16        2.29        ``u_mem`` / ``u_link_z`` pins
=========================================  ==========  ==========  =========================================

Sign-off's lines for the final grid read::

    drop/VDD  2.163 % (at most 2.5), 15.1 mV at u_mem (351.114, 104.76)
    drop/VSS  2.2876 % (at most 2.5), 16 mV at u_link_z (560.736, 103.68)

Both rails now meet the top's share, with 2.4 mV and 1.5 mV to spare. VSS stays the worse rail at the link
partitions, because their VSS feed node lies 0.48 um from its M6 strap where the VDD node lies on its own. Sign-off
counted 357 mW, the memory partition's 133.29 mW among them.

The global route of the final grid reads 2 tracks of overflow, both on M4, against 1 on M6 in the s5 top. Its
tightest area is (485.6, 192.7) to (487.9, 194.9) um in the north strip, at 124% of what the detailed route can
fill. The detailed route ended with no markers, and the final layout has a setup WNS of +44.9 ps at SS and a hold
WNS of +10.4 ps at FF.

5. Early estimate
=================

``make ir-estimate`` now reads the same inputs as sign-off: its bump feed points (``signoff/hxu_top.bumps.toml``),
the kit's sheet and cut resistances, and each partition at the ``power_mw`` figure of its own sign-off report
(``IR_RUN_hxu_link`` and ``IR_RUN_hxu_mem``). On the placed top of the final grid, with the memory partition's
report of ``build/signoff/hxu_mem_run1``, it read the following::

    rail  points    drop_mv drop_pct    share result
    VDD      450       3.14    0.449      2.5 within, worst at u_write.take_payload\[311\]$_DFF_P_ (436.1850, 1.8900)
    VSS      450       3.87    0.553      2.5 within, worst at u_write.out_payload\[340\]$_DFFE_PP_ (435.1590, 12.4200)

It does not agree with sign-off. The estimate runs in the router's solver, which reads 3.0 mV at the link
partitions' pins where sign-off's solver reads about 15 mV on the same grid, feed and power. The router's solver
most likely spreads a partition's current over its pin shapes instead of feeding it at their midpoint, but this
was not checked. No tolerance can yet be stated, and the estimate stays on the pending list. (The spreading was
later found in both solvers' wire currents, and the estimate fed at the pins' midpoints; run record Early IR
estimate of the top, fed at the partitions' pin midpoints.)

``make ir-estimate-broken`` runs two bad inputs, and both failed as expected: a missing report of the memory
partition's run (``missing or empty input``), and one bump of each rail alone, which read 237% on VDD and 208% on
VSS.

6. Not checked
==============

The partitions are the s5 build's (84 x 181.44 and 310 x 181.44 um). The s7 partitions of the new outline stop the
top's floorplan (``no move puts the pins on the tracks``), so they were not used. The placement of the M6 straps
follows the pins' midpoint of whatever partitions are placed. Only the ``ir`` group of sign-off was run, not the
rest, so DRC and LVS of the new grid are unchecked. The drop inside a partition, on its own 0.5% share, was not
solved again. The runs were made in ``build/grid``, the layout from commit d979d1e and the estimate from a9b8413::

    make FLOW_BUILD=build/grid finish-hxu_top groute-hxu_top bump-sources
    signoff run signoff/hxu_top.toml -D build=build/grid --only ir --out build/grid/so_ir2
    make FLOW_BUILD=build/grid IR_RUN_hxu_mem=build/signoff/hxu_mem_run1/report.json ir-estimate ir-estimate-broken
