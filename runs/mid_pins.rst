.. ============================================================================
.. mid_pins.rst: memory partition bus pins grouped by destination, a trial
.. ============================================================================

==============================================================
Memory partition bus pins grouped by destination, trial
==============================================================

1. Cause
========

The top has no cell site over ``u_mem``, so a bus piece that starts or ends on a memory pin runs unrepeated from
that pin to the channel on its link partitions' side. With each bit's pin over its own slice column, the x and y
bits of the east column and the z and t bits of the west column lay 211 to 307 um from any channel site (786
bits), and sign-off's electrical check on the build of commit 66647a4 read 1,204 pins over 320 ps at SS, up to
966 ps (run record Partition closure). The earlier grouping by destination (run record Top bus repeaters and
slews, section 5.2) moved every x and y pin to the west 134 um of the edge, and 2,392 nets then crossed the edge
of the partition's west half, so that it did not route.

2. Change
=========

The trial (branch ``mid-pins``, commit 9f1289a, ``flow/hxu_mem.tcl``) keeps every bus pin within 205 um of the
edge on its link partitions' side (``bus_pin_reach``) and moves no more than that needs. The west column's x and
y bits and the middle column's x and y bits share the west 102 um of the north edge, the east column's z and t
bits and the middle column's z and t bits the east 102 um, and the middle 102 um, which both sides reach, takes
the far bits of the outer columns: the z and t bits of the west column and the x and y bits of the east column.
The control pins of each side go to its side's band. The netlist, constraints and bus loads are those of the
build of commit 66647a4; the memory partition was built again from its floorplan, and the top from its floorplan
on the new memory views (``make all``, eight threads, in a build of its own).

3. Results
==========

The figures were read from ``reports/13_route_global.rpt``, ``reports/17_final.rpt``, ``reports/17_final.bus.rpt``
and ``14_route_detail.log`` of each level, and from the sign-off electrical check of the top alone (``--only
electrical``, excerpt in ``runs/signoff/mid_pins_electrical.txt``). The reference is the build of commit 66647a4.

=====================================================  ====================  ==================
Figure                                                 Build of 66647a4      Trial
=====================================================  ====================  ==================
memory pins of x and y bits, x along the edge (um)     over their column     24.1 to 205.0
memory pins of z and t bits, x along the edge (um)     over their column     103.0 to 283.9
memory partition, setup WNS at global route (ps)       -97.4                 -13.0
memory partition, die above routing capacity           8%                    12%
memory partition, router markers after routing         0                     0
memory partition, final stage setup / hold (ps)        +1.2 / +7.7           +1.8 / +3.4
top, setup / hold at global route (ps)                 -113.8 / +9.0         +25.1 / +7.5
top, final stage setup / hold (ps)                     +5.2 / +9.4           +11.2 / +8.7
top bus pieces                                         4,825                 4,477
top, longest piece routed (um)                         518.9                 381.9
top pieces over 320 ps at SS (flow's extraction)       1,188                 549
top, worst piece slew at SS (ps)                       978.7                 669.5
sign-off electrical, pins over at SS / TT / FF         1,204 / 1,052 / 989   543 / 447 / 401
sign-off electrical, worst slew at SS (ps)             966                   671
=====================================================  ====================  ==================

The memory partition routed clean and met timing in its own flow, and its global route met setup better than that
of the build of commit 66647a4 (the cause was not looked into). No bit of
the top is now out of reach of a channel site. Every one of the 549 pieces over the limit lies within 215 um pin
to pin (170 to 215 um), but the router took them 10 to 70% longer than their span: a return piece of 196.9 um
from the channel to the memory pin routed 328.0 um and reached 406.9 ps. They gather where 2,412 pins stand on
the middle 200 um of the edge and every bit climbs to M7 to drop onto its pin. The summary of the top's bus report
is kept in ``runs/mid_pins_bus.txt``.

4. Outcome and open items
=========================

The trial halves the top's slew misses but does not close them, so it was not taken into the build of record, and
``hxu_top:electrical`` stays open. The memory partition's and the top's whole sign-off were not run on it, nor
flat timing, the scan flush or the floorplan checks; the bus loads were not generated again from its plan (its
memory outputs drive shorter first pieces than the loads assume). What is left points at the top's routing of
pieces within the limit: a shorter reach than 205 um, which needs more of the edge than its 308 um, or a layer
rule that keeps the pieces off the detours, which the router gave up under congestion in the wide-wire trial.
The experiment of section 5 shows that the upper layers alone would not close them either.

5. Far pieces on M8, an experiment at global route
==================================================

Before the trial, the top's global route of the build of commit 66647a4 was run again in a scratch session with
the 2,443 pieces longer than 180 um pin to pin given their own layer range (by a clock defined on their drivers
for the global route alone), M6 to M8 in one run and M7 to M8 in another, without the repair that the stage runs
after it. The worst estimated slew at SS fell from 1,390 ps to 1,032 and 1,180 ps, with about as many pieces over
the limit (1,287 and 1,290, against 1,339), since the far pieces stayed over 300 um long. The specification keeps signals on M1 to
M7 (the top's locked limit ``top_layer``), so the experiment only shows that length, not layer, limits the far
pieces; nothing of it was kept.

6. Middle band split at the centre, a second trial
===================================================

The pins of the trial's middle band were read from the memory partition's final DEF of section 3: the pin placer
had put each far group at the end of the band away from its side, the west column's z and t bits at 103.0 to
149.4 um and the east column's x and y bits at 130.8 to 205.0 um, so that each group ran up to 205 um to its
channel and the two groups crossed each other over the band. The second trial (branch ``pins2``, commit ed288b5)
splits the band at the partition's centre: the east column's x and y bits on 103 to 154 um, the west column's z
and t bits on 154 to 205 um, which keeps every bit within 154 um of its side's channel. Everything else is that of
section 2; the memory partition was built again from its floorplan (``make all``, eight threads).

Its global route stopped on congestion (``GRT-0116``). The router's messages read as follows, against those of
the first trial and of the build of commit 66647a4.

.. code-block:: text

   second trial:  15% of the die asks for more than detailed routing can fill, up to 145% near (158.5, 12.5) um.
                  With 15377 tracks over 115% and 274 gcell edges short of free tracks ... it is unlikely to close
                  Routing has little room in the area from (0.0, 0.0) to (152.8, 178.2) um: 2403 nets must cross
                  its edge, and at these settings the router counts 2488 tracks across it.
   first trial:   12% of the die ..., up to 138% near (167.6, 37.6) um. With 7356 tracks over 115% and 2 gcell
                  edges short of free tracks ... most such dies close.
   66647a4:       8% of the die ..., up to 143% near (96.9, 33.1) um. With 3811 tracks over 115% and 0 gcell
                  edges short ...

Each far bit must cross the partition's centre once, inside the partition on M2 to M5 or over it on the top's M6.
Split at the centre, the 768 far bits cross it inside the partition, besides the middle column's own bits and the
fabric and control traffic, and its west half's edge then needs 97% of the tracks across it. The trial was
stopped at global route, and the top was not built on it. Between the two trials the far bits' crossing lies in
one level or the other: inside the memory partition its routing does not fit, and over it the top's pieces are
unbuffered and detoured.

7. Sites beside the memory partition by depth, a trial of the top
=================================================================

The pieces over the limit in section 3 were read in the top's final DEF. A piece's first stretch runs from its
memory pin on the north edge down to a track over ``u_mem`` and along it to the channel. The plan held each far
bit's channel site within 215 um of its memory pin, vertical run included, which put the sites of the far bits
at the channel top: the tracks under the edge could not carry them all, and the router took them down to
another track and back up (one piece of 206.7 um span went 17 to 24 um into the partition and zigzagged through
the north strip, 346.5 um in all, 669.5 ps).

The trial (branch ``pins3``, commit 9d12963, ``flow/bus_plan.tcl`` and ``flow/hxu_top.tcl``) keeps the memory
partition of section 2 and changes the top alone. The sites beside ``u_mem`` are placed by depth: the bits are
ranked by span, longest first, and each takes the depth below every longer bit that shares a stretch of the edge
with it (a bit covers the edge from its pin to its channel), 0.082 um of M6 a bit (one track with the straps' 13
in 169, at 85% for the bus), so that the longest spans get the tracks nearest the edge and each site stands at its
bit's track, down to 74.1 um under the edge. A first run with that plan alone read 269 pieces over the limit at
the final stage; 178 of the 267 over on memory pins ran 20 um or more on M2 to M4, 22 mm on M2 and 24 mm on M4
in the north strip over ``u_mem`` in all, which holds seven cells. The second run also closes M2 to M4 there to
all but pin access (region adjustment 0.95). The top was built from its floorplan on the memory partition of
section 2 (eight threads), and sign-off's electrical check ran on it alone.

=====================================================  ==================  ===================  ==================
Figure                                                 First trial         Depth plan           Depth plan, strip
                                                       (section 3)                              closed to M2-M4
=====================================================  ==================  ===================  ==================
top, setup at global route (ps)                        +25.1               -2.7                 -1.6
die above routing capacity at global route             n/r                 8%                   11%
top, final stage setup / hold (ps)                     +11.2 / +8.7        n/r                  +30.7 / +8.2
router markers after routing                           0                   0                    0
pieces over 320 ps at SS (flow's extraction)           549                 269                  168
worst piece slew at SS (ps)                            669.5               584.6                482.0
sign-off electrical, pins over at SS / TT / FF         543 / 447 / 401     n/r                  178 / 103 / 77
sign-off electrical, worst slew at SS (ps)             671                 n/r                  484
=====================================================  ==================  ===================  ==================

Of the 168 pieces still over, 137 are routed 250 to 350 um, against 210 to 240 um that the plan gives them, span
and depth together; 49 still run 20 um or more on M2 to M4. The routes still step between neighbouring M6
tracks with M7 jogs along the way. The bus report's summary is kept in ``runs/depth_plan_bus.txt``, and the
sign-off excerpt in ``runs/signoff/depth_plan_electrical.txt``.

Sign-off's slack group alone on the memory partition of section 2 (``--only slack``) reads setup -11.8 ps at SS
on 190 of 23,330 endpoints, all from the fabric write data inputs to their capture registers (``wr_data[346]`` the
worst), and hold +1.8 ps, against +1.8 ps and +3.4 ps in its flow. The partitions' bus loads generated from the
trial's plan (``flow/bus_loads.py`` into a scratch folder) differ from the committed ones by -11.5 to +22.0 fF on
the link partition's outputs and -48.8 to +8.9 fF on the memory partition's, so taking the trial in means building
both partitions again from synthesis.

The trial was not taken into the build of record: it does not close the item, its memory partition misses
sign-off's setup, and the partitions' loads would change.
