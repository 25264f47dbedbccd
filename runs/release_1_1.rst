.. ============================================================================
.. release_1_1.rst: release 1.1 build and sign-off
.. ============================================================================

=====================================
Release 1.1 build and sign-off
=====================================

1. Run
======

One ``make -j2 TOOL_THREADS=8 signoff`` was started at 09:48 on a clean checkout of commit 56d8c1d with an empty
build folder and the locked limits beside the checkout, so that every level's lock group compares. It rebuilt
every level from the RTL to GDS and views in 25 minutes, signed each level off whole, partitions first, and then
runs the floorplan, flat timing and scan flush checks.

.. code-block:: text

   git worktree add --detach ../release 56d8c1d    # build/ a link to an empty folder
   make -j2 TOOL_THREADS=8 signoff

The link partition's run took 16 minutes and passed. The memory partition's run, started at 10:30, had finished
every group but four (clocks, constrained, exceptions and sdc, whose constraint audits were still running after more
than 100 minutes) when the work session ended, so the top's whole run, the summary line and the
project's checks of ``make signoff`` did not start. The run's constraint audits examine every exception, and the
feedthrough arcs' maximum and minimum delays, written from and to all 768 pairs of ports at once, are the new ones
in this partition; whether they are why the audits take so long was not traced.

The top's groups were therefore run alone with ``--only`` on the same build folder, in three runs beside the
memory partition's (electrical and slack; drc, lvs, ir, gatesim, equiv, levels, goals and record; the fourteen
quick groups), and the floorplan, flat timing and scan flush checks were run by hand on it, the flat check at
commit 01a0179 (section 5).

2. Verdicts
===========

The verdicts and the group results are given in the following table, with excerpts of the reports in
``runs/signoff/r11_<level>.txt``.

=============================  ===============================================================================
Level                          Result
=============================  ===============================================================================
``hxu_link``                   SIGNOFF PASS, 29 groups and the lock compared
``hxu_mem``                    no verdict line: 22 groups pass, slack fails (section 4), clocks, constrained,
                               exceptions and sdc still running
``hxu_top``, groups run alone  electrical open (section 4); slack, ir, lvs, gatesim, equiv, bench and 13 more
                               pass; drc, levels, goals and record still running; clocks, constrained,
                               exceptions, sdc, coverage and mutants not run
floorplan check                passes at every level
flat check, commit 01a0179     FLAT TIMING PASS, FLAT CLOCK PASS, FLAT BUDGETS FAIL (9 shares over)
scan flush                     passes every chain of every level
=============================  ===============================================================================

3. Flow figures
===============

The final reports of the flow give the figures in the following table. The slews are those of the bus report at
the receiving pins at SS.

================================  ==============  ==============  ================
Figure                            ``hxu_link``    ``hxu_mem``     ``hxu_top``
================================  ==============  ==============  ================
setup WNS at SS (ps)              n/r             +10.4           +71.5
hold WNS at FF (ps)               n/r             +8.1            +9.7
router markers                    0               0               0
placed cells                      45,700          55,880          12,206
utilization at placement entry    54.08%          52.11%          n/r
clock tree at SS (ps)             n/r             270.3 to 307.3  see section 5
bus pieces over 320 ps            n/r             n/r             92 of 6,112
================================  ==============  ==============  ================

4. Misses and what followed
===========================

The memory partition's slack group reads one path 0.9 ps short at SS in func:

.. code-block:: text

   fail setup/func/SS: -0.000923 ns (at least 0), scan_in[7] to u_write.capture_data_q[341]$_DFF_P_/SI;
        1 of 23346 endpoints miss, by 0.000923 ns in all

The path carries four hold cells (164 ps at SS) for the -40 ps minimum input delay, and counts from the register
that sign-off takes as the port budgets' reference, ``g_ret[1].u_ret.in_entry_q[122]`` at 301.6 ps. The flow's
final report reads the partition at +10.4 ps, so its ECO repair and hold trim, which act under a 10 ps margin,
left the path alone. A build of commit 600cadf with the margin at 15 ps (build rel2, the link partition copied
from this build) read the same path 0.7 ps short in the slack group alone, so the margin was reverted, and the
miss stands in the pending list.

The top's electrical check, run as ``--only electrical,slack`` on this build beside the memory partition's run,
reads 64 pins over the slew limit at SS, 18 at TT and 9 at FF:

.. code-block:: text

   fail slew/func/SS: 64 pins over; worst u_mem/ret_z_index[6] 0.4548 ns (at most 0.3058),
        bus_repeater_channel1734/A 0.4229 ns (at most 0.32)

Every bus piece spans at most 161 um, against 307 um in build s16, and the 1,259 pins over at SS up to 1,038 ps
of build s16 are down to these 64. The pieces over are routed 1.1 to 2.3 times their span (bus plan, section 4.1):
the 160 um limit was derived for detours of up to 1.5 times, and the partitions' bus outputs are sized for loads
of 1.15 times the span, so the fix left is loads and repeater drives for the measured detours.

5. Flat check
=============

The flat check of ``make signoff`` at commit 56d8c1d stops on the memory partition's parasitics: each of the 768
top nets that join a bus pin of ``u_mem`` to its feedthrough pin has an entry in the partition's SPEF for each of
its two ports, and the timer sums them with a warning, which the check took for a netlist that differs from its
parasitics. At commit 01a0179 the check allows that warning for those nets alone, and counts the feedthrough
repeaters' pins in the top's share of a crossing. Run on this build's final levels, it reads:

.. code-block:: text

   FLAT CLOCK PASS
   FLAT BUDGETS FAIL: 9 shares over
   FLAT TIMING PASS

The results are given in the following table, against build s16.

=======================================  ===================  ===================
Figure                                   Build s16            Release 1.1
=======================================  ===================  ===================
spinor crossings, setup / hold (ps)      +29.3 / n/r          +186.5 / +146.9
return crossings, setup / hold (ps)      +107.1 / n/r         +135.2 / +156.9
scan crossings, setup / hold (ps)        +125.4 / n/r         +130.5 / +45.0
link ports, setup / hold (ps)            +55.1 / +44.4        +94.6 / +40.1
inside the top, setup / hold (ps)        +25.9 / +7.8         +36.3 / +9.7
inside the links, setup / hold (ps)      +28.0 / n/r          +20.9 / +8.1
inside the memory, setup / hold (ps)     +15.9 / n/r          +35.9 / +11.7
insertion delay at SS / FF (ps)          481.2 / 317.7        381.8 / 260.9
window at SS / FF (ps)                   54.0 / 34.4          43.5 / 34.9
spread of partition means SS / FF (ps)   10.3 / 9.4           2.3 / 6.0
=======================================  ===================  ===================

The measured shares against the budget rows are given in the following table. A row's budgets fit its crossing's
allowance (885 ps between two clock branches, 550 ps at a link port), and nine measured shares are over them.

=================  =================  =================  =================
Crossing           Source (ps)        Top (ps)           Destination (ps)
=================  =================  =================  =================
spinor             197.2 / 300        373.5 / 285 over   323.4 / 300 over
return             236.7 / 300        370.2 / 285 over   314.3 / 300 over
credits            157.0 / 300        265.0 / 285        291.9 / 300
scan               170.6 / 300        290.9 / 285 over   252.9 / 300
to the top's regs  154.1 / 300        694.6 / 585 over   n/r
scan to the top    153.6 / 300        591.5 / 585 over   n/r
link port in       n/r                35.9 / 30 over     449.9 / 520
link port out      226.1 / 520        93.1 / 30 over     n/r
=================  =================  =================  =================

6. Not run
==========

``signoff run --release`` was not run, since not every level passed. The hand-off views of this build were not
collected by ``make handoff``, and the early IR estimate was not run on it.
