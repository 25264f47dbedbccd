.. ============================================================================
.. ir_estimate_midpoint.rst: the early IR estimate fed at the partitions' pin midpoints
.. ============================================================================

=====================================================================
Early IR estimate of the top, fed at the partitions' pin midpoints
=====================================================================

1. Cause
========

The early estimate (``make ir-estimate``, ``checks/ir_estimate.tcl``) read a fifth of sign-off's drop on the same
grid, feed points and partition power (run record Static IR drop of the top, section 5): 3.14 mV on VDD at the link
partitions' pins where sign-off read about 15 mV. The cause was read from the wire currents of both solvers on build
umb. Sign-off's ``ir/VDD.current.csv`` of the top's whole run carries its largest currents through single M6 to M7
vias on the partitions' midpoint row, 5.98 mA at (47.08, 102.06) um over ``u_link_x``. The estimate, run once with
the solver's wire currents written (``-enable_em``, in a scratch copy of the check), spread each partition's power
over every node where the top's grid meets its pins: 0.18 mA through each M5 to M6 via along a link partition's pin,
at 91.26, 123.66, 166.86 um and every crossing between. Sign-off feeds a partition's power at the midpoint of each
supply pin, whence it flows along the pin's 0.12 um M5 strap to the nearest vias, and the estimate fed it at all of
them at once.

2. Change
=========

The check now reads the placed top from its DEF with each partition's abstract changed in a copy: every supply pin
shape is cut to a 0.12 um square at its midpoint, where the solver feeds the instance's power, and the pin's whole
shape is added to the top's supply net as a strap, which carries the current to the top's vias as the pin does in
sign-off. Orientations R0, MY, MX and R180 are handled, and any other stops the check, as does a supply pin shape
that it cannot parse. Two simpler cuts were tried first on the same build:

======================================================  ================  ================  ====================
Estimate (build umb, placed top, partitions at their    VDD (mV, %)       VSS (mV, %)       Link pins, VDD (mV)
own runs' power, sign-off's 450 feed points a rail)
======================================================  ================  ================  ====================
as it was, power spread over every crossing             3.72, 0.53        4.46, 0.64        3.14
pins cut to 2 um at their midpoint                      stopped           stopped           n/r
pins cut to 10.8 um, one crossing of each rail a pin    35.01, 5.00       35.15, 5.02       34.74
midpoint squares, whole pins as straps (the change)     17.87, 2.55       19.76, 2.82       17.67
sign-off, whole run of the top on build umb             14.6, 2.09        15.5, 2.21        13.95
======================================================  ================  ================  ====================

The second cut left the memory partition's VSS pins without a strap within 1 um of their midpoint, and the solver
stopped on the connectivity check. The third fed each pin through one via stack without the pin's own strap, and
read over twice sign-off's drop.

3. Result
=========

The estimate now reads 1.22 times sign-off's worst drop on VDD and 1.28 times on VSS, on the side of caution, and
VSS above VDD as sign-off does. It reads the link partitions as the worst on both rails, where sign-off reads the
memory partition's pins worst on VDD (14.6 mV) and a link partition's on VSS. Both are over the top's 2.5% share,
so ``make ir-estimate`` now ends in failure on a grid that sign-off passes. ``make ir-estimate-broken`` passes: a
missing report of the memory partition's run fails with ``missing or empty input``, and the first five feed points
of each rail alone read 247% on VDD and 211% on VSS, over the share.

4. Open
=======

The rest of the gap was not found. Sign-off may feed a partition's current by a rule that the midpoint square does
not reproduce, or solve the partitions' pins with the partitions' own grids below them; neither was checked, and
nothing of sign-off's scripts was used to find it. ``ir_estimate_top`` stays in the pending list with these figures.

5. Wire currents of both solvers on build rec2
==============================================

On build rec2 (run record Clean make signoff, and the top's scan pins, section 4) the estimate reads as on build umb,
17.87 mV (2.553%) on VDD and 19.76 mV (2.823%) on VSS, and ``make ir-estimate`` fails. The top's whole sign-off
run there wrote its ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` with every partition at its own run's power
(357.6 mW in all, a worst drop of 14.6 mV). The estimate was run once more in a scratch copy of the check with the
solver's wire currents written (``-enable_em``), and both were compared by a scratch script, which is not
committed.

At the pins of the top's own cells the estimate reads lower or about the same: in bins of 50 um along the die, its
worst drop is up to 1.43 mV under sign-off's (3.17 against 4.60 mV in the south strip at 400 to 450 um) and at most
0.25 mV over it. At the partitions' pins the estimate is
higher: 17.60 to 17.87 mV at the link partitions against sign-off's 13.47 to 13.95 mV, and 16.50 mV at ``u_mem``
against 14.65 mV. Over ``u_link_x`` (x from 5 to 88 um) both carry the same currents through each via layer, 78.4
and 78.2 mA from M5 to M6 through the same 542 via nodes, but the nodes differ above it:

=================  ======================  ======================
Vias               Sign-off (nodes, mA)    Estimate (nodes, mA)
=================  ======================  ======================
M5 to M6           542, 78.38              542, 78.21
M6 to M7           361, 75.63              722, 76.22
M7 to M8           11,210, 186.51          7,980, 201.78
M8 to M9           3,610, 89.27            1,800, 91.97
=================  ======================  ======================

The largest current through one M5 to M6 node is 4.81 mA in sign-off and 2.22 mA in the estimate. Over ``u_mem``
the node counts differ the same way (M6 to M7 1,349 against 2,698, M8 to M9 12,336 against 6,000). The two solvers
thus divide the via arrays of the upper grid into nodes differently. At the M8 to M9 crossing over ``u_link_x``
at x = 47.3 to 49.1 um, y = 97.0 to 98.8 um (a 17 by 18 array of cuts), sign-off's currents pass through a grid of
5 by 5 nodes 0.456 um apart, and the estimate's through 5 nodes on the M8 strap's centre line (y = 97.88 um); its
M6 to M7 vias stand as two nodes 0.273 um apart where sign-off has one. A via array held to one line of nodes
crowds its current across the width of a thin strap, which reads more drop; that would explain an estimate above
sign-off at the partitions' pins, where all the current climbs the stack, and not at the top's cells. It is a reading of the
node positions, not a result: how each solver counts an array's cuts into its resistance was not read, and the
estimate was not changed.
``ir_estimate_top`` stays in the pending list.

6. Upper grid drawn finer, two trials
=====================================

Two changes to the estimate's scratch database followed the reading of section 5, both on build rec2's inputs and
both run from scratch copies of the check (neither is committed, since neither moved the estimate toward
sign-off). Both kept every via layer's cut count and stopped on any change of it. The figures are given in the
following table (mV, worst pin of each kind).

==========================================  ===========  ===========  ===========  ===========  ===========
Run                                         VDD worst    VSS worst    Links, VDD   ``u_mem``,   Top cells,
                                                                                   VDD          VDD
==========================================  ===========  ===========  ===========  ===========  ===========
estimate as committed                       17.87        19.76        17.60-17.87  16.50        6.25
V7 and V8 arrays split in sub-arrays        17.87        19.76        17.60-17.87  16.50        n/r
M8 and M9 straps split in five across       18.48        20.15        18.20-18.48  16.85        6.62
sign-off, whole run of the top (rec2)       14.65        15.50        13.47-13.95  14.65        6.08
==========================================  ===========  ===========  ===========  ===========  ===========

The first trial replaced each V8 array (17 by 18 cuts) by 5 by 5 sub-arrays and each V7 array by 5 by 2,
spread over the array's footprint. The solver's voltages and wire currents came out identical to the byte, as
they did with 3 by 3, 9 by 9 and single-cut splits and with V6 split too. The solver sorts a via's cuts into
bins of about 0.4 um along each strap and places every node on the strap's centre line, whatever the array: the
V8 array over ``u_link_x`` at (48.28, 97.88) um already had five M8 nodes on y = 97.88 um and five M9 nodes on
x = 48.28 um, which the sub-arrays only reproduced. Keeping the centre sub-array alone raised the drop to 20.48
and 22.85 mV, so the cuts do count.

The second trial drew each 2 um M8 and M9 strap, and the top's own supply pin shapes on them, as five straps of
0.4 um with 1 nm gaps (touching shapes are joined into one with one centre line), and each V7 and V8 array as
one sub-array a strap crossing. The crossing over ``u_link_x`` then became a 5 by 5 grid of nodes, as in
sign-off, and the node counts over ``u_link_x`` at M8 matched sign-off's (5,700 at V7 and 1,800 at V8). The drop
rose by 0.2 to 0.6 mV, away from sign-off's: nearly all of it came from M8, and splitting M7 in two as well
added 0.05 mV. The estimate's largest current through one M5 to M6 node stayed 2.2 mA against sign-off's 4.8 mA,
and through one M6 to M7 node 2.0 mA against 6.0 mA.

The node layout of the upper grid is therefore not what sets the estimate above sign-off. The node currents
differ most below M7, where sign-off passes a partition's current through fewer and more heavily loaded vias,
and the rest of the gap is likely to lie there; how sign-off feeds a partition's current into the grid was not
read. ``ir_estimate_top`` stays in the pending list after three attempts at agreement: the midpoint feed (with the
two other pin cuts of section 2 before it) and the two trials above.
