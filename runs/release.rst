.. ============================================================================
.. release.rst: the release build and its sign-off
.. ============================================================================

============================
Release build and sign-off
============================

1. Run
======

Commit 692f6c8 was cloned into an empty folder, its build folder was made a link to an empty folder, and
``make -j2 signoff`` was run there. The target built every level from synthesis to GDS and views at four threads, the
two partitions side by side and then the top, generated the top's bump feed points from its routed grid, ran the
sign-off command whole on the link partition, the memory partition and the top in turn, and then ran the floorplan
checks, the flat timing check and the scan flush. The build took 27 minutes and the run 159 minutes in all. ``make
handoff`` and ``make image-contents`` were then run on the same build.

The build is the same as build s8, from which the earlier records and a build made at commit c146a35 for the
trials beside it took their figures: the final netlists and parasitics of every level carry the same checksums,
and the flow reports give the same figures. The one change of the release commit that reaches a check is the
top's bump plan, which gives each rail five rows of bumps where VSS had four.

2. Flow figures
===============

The final reports of the flow give the following figures, timed on the flow's extracted parasitics. The top
times its partitions through their routed views.

==========  =========  ==========  ========  ==================  ===================
Level       Setup SS   Hold FF     Markers   Placement entry     Placed cells
                                             utilization
==========  =========  ==========  ========  ==================  ===================
hxu_link    +5.6 ps    +8.1 ps     0         54.12% (54%)        45,676
hxu_mem     -10.3 ps   +0.6 ps     0         51.97% (52%)        53,350
hxu_top     +5.6 ps    +9.3 ps     0         n/a                 12,442 own
==========  =========  ==========  ========  ==================  ===================

3. Sign-off
===========

The verdicts of the three whole runs are given in the following table, with excerpts of each report in
``runs/signoff/``.

==========  ======================  ============================================================  =========
Level       Verdict                 Open items                                                    Time
==========  ======================  ============================================================  =========
hxu_link    SIGNOFF PASS            none, 29 groups pass                                          18 min
hxu_mem     SIGNOFF OPEN            slack, electrical                                             45 min
hxu_top     SIGNOFF OPEN            electrical, levels, record                                    35 min
==========  ======================  ============================================================  =========

The link partition passes with setup +6.8 ps at SS and hold +7.4 ps at FF, a static drop of 0.44% on VDD and
0.43% on VSS, and 54.6 mW, and its record check finds the figures of ``runs/signoff.csv``. The memory partition
passes 27 groups, its drop being 0.24% and 0.22% and its power 131.4 mW, and misses as before:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 967 s
           fail slew/func/SS: 5 pins over; worst _61010_/C2 0.332 ns (at most 0.32), _57989_/C2 0.332 ns ...
   OPEN  slack        33 of 36 items passed, 973 s
           fail setup/func/SS: -0.001059 ns (at least 0), ret_t_data[173] to g_ret[3].u_ret.in_entry_q[173]...
           fail hold/func/FF: -0.008643 ns (at least 0), ret_t_data[148] to g_ret[3].u_ret.in_entry_q[148]...;
                265 of 23330 endpoints miss
   SIGNOFF OPEN hxu_mem (not signed off): 27 passed; open: slack, electrical

The top passes 27 groups, among them equiv and rtl with the stitched chains, slack (setup +7.8 ps at SS, hold
+6.5 ps at FF, each partition by its views), clocks, macros and corners on the partitions' views, and DRC and LVS
on the merged GDS. Its ir check reads 2.08% on VDD and 2.21% on VSS with each partition at its own run's power,
where build s8 read 1.91% and 2.80% with four bump rows on VSS. The unit's power at the workload is 356.4 mW. It
misses on the far bus bits, on the memory partition's open run and on its record row:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 300 s
           fail slew/func/SS: 1271 pins over; worst bus_repeater_channel1628/A 1.066 ns (at most 0.32), ...
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  lvs          7 of 7 items passed, 1880 s
   PASS  drc          3 of 3 items passed, 2411 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail hxu_mem: build/signoff/hxu_mem/report.json says OPEN
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hxu_top: run once with --record, and commit it
   SIGNOFF OPEN hxu_top (not signed off): 27 passed; open: electrical, levels, record

The record item asks for a run with ``--record``, which the release run does not make. The pending row's first
wording said that only a passing run can record; it was corrected after the run, and the verdict does not change.

4. Project checks
=================

The floorplan check passed at every level (utilization at placement entry 54.12% and 51.97%, eight chains of 981
or 982 flops in each link partition, 1,299 or 1,300 in the memory partition and 230 or 231 in the top). The scan
flush passed every chain of every level, 5,453 to 5,459 flops through the whole unit. The flat check gave the
figures of build s8, to the tenth of a picosecond:

.. code-block:: text

   func   spn                     1588      31.6        0.0    1588     154.7        0.0
   func   ret                      812      45.7        0.0     812     170.4        0.0
   func   scan                      48      11.9        0.0      48     115.7        0.0
   func   inside top              3713     -20.7     -108.5    3713       8.9        0.0
   func   inside u_mem           22109      13.9        0.0   22109       6.0        0.0
   ss         456.4    595     46.3    100      9.5     20
   ff         302.9    595     33.2    100     13.6     20
   FLAT CLOCK PASS
   FLAT TIMING FAIL

so ``make signoff`` ended with an error, as the pending row of the flat outputs states.

5. Hand-off
===========

``make handoff`` built the views of every level from the release build, and its manifests are
``runs/handoff_manifests.txt``. Each names the commit 692f6c8 without changes in the checkout. ``make
image-contents`` drew the top with the placed cells and macros of every level from the merged GDS
(``doc/images/hxu_top_contents.png`` at the tag ``v1.0``; the file now holds the picture of a later build).

6. Release bars
===============

``signoff run signoff/hxu_link.toml -D build=build --release`` was run on the same build after the release run, as
the one level whose whole run passes, and gave SIGNOFF PASS with 29 groups (``runs/signoff/hxu_link_release.txt``).
The memory partition and the top were not run with ``--release``, since their whole runs are open, and their open
items are those of section 3.
