.. ============================================================================
.. outline_integration.rst: the closure fixes built together at the new outline
.. ============================================================================

=====================================
Integration of the new outline
=====================================

1. Build
========

Build s8 was made from commit 6e6aae5 by ``make gds-<level> views-routed-<level>`` for every level, at four
threads. It holds the new outline (link partition 82.08 x 178.2 um, memory partition 308 x 178.2 um, top
692.32 x 198.2 um), the memory partition's clock structure, the generated bus output loads, the top's chain
order, bus repeater plan, power grid and routed clock balance. Every stage's hashes match the files of the
commits that follow, up to the one that adds this record, so the figures below are those of those commits.

Two faults were found and fixed on the way, each in its own commit.

- The register file stack top of the link partition at 157 um put the file pins 6 nm off the M4 tracks. The
  router moved the tracks onto them, the bus pins on the east edge were left off-track, and detailed routing
  ended with about 5,500 markers there. At 157.84 um, a multiple of 2.16 um from the old 160 um, it routes
  clean (commit da9aa4e).
- The memory partition's bus pins were still grouped by destination after the commit that was to revert that
  trial, and its global route stopped with 19% of the die over capacity (GRT-0116). The pins were put back
  over their slice columns (commit 4caf11c).
- At 11.9 and then 11.7 um, the moves that put each partition's pins on the top's tracks (up to four sites)
  left one channel at 12.10 um. The channels are planned at 11.5 um and measure 11.23 to 11.66 um.

2. Flow figures
===============

The final reports of the flow give the following figures, timed on the flow's extracted parasitics. The top
times its partitions through their routed views.

==========  =========  ==========  ========  ==================  ===================  ===================
Level       Setup SS   Hold FF     Markers   Placement entry     Placed cells         Tree at SS
                                             utilization
==========  =========  ==========  ========  ==================  ===================  ===================
hxu_link    +5.6 ps    +8.1 ps     0         54.12% (54%)        45,676               insertion 217 ps
hxu_mem     -10.3 ps   +0.6 ps     0         51.97% (52%)        53,350               292.4 to 326.4 ps
hxu_top     +5.6 ps    +9.3 ps     0         n/a (85.0% placed)  12,442 own           balanced on routes
==========  =========  ==========  ========  ==================  ===================  ===================

``make cells-<level>`` counts the placed cells by class at every stage. At the final stage the link partition
holds 39,854 logic cells, 341 clock tree cells, 3,365 hold buffers, 850 port buffers and 1,266 repair buffers;
the memory partition 40,948, 537, 4,962, 3,036 and 3,867; the top 4,584, 97, 2,497, 1,012 and 1,839, with 2,413
bus repeaters. The hold buffers are the largest growth at every level, most of them on partition inputs, whose
minimum input delay is -40 ps.

3. Flat timing
==============

``make flat-final`` on build s8 timed every level flat with every clock tree propagated, at SS and FF in both
modes. The clock check passes and the slack check fails on one group, as the report reads:

.. code-block:: text

   mode   group                  paths setup_wns  setup_tns   paths  hold_wns   hold_tns
   func   spn                     1588      31.6        0.0    1588     154.7        0.0
   func   ret                      812      45.7        0.0     812     170.4        0.0
   func   credit                    12     182.2        0.0      12     188.3        0.0
   func   scan                      48      11.9        0.0      48     115.7        0.0
   func   top                     1038     159.0        0.0    1038      63.5        0.0
   func   link                    1056      34.2        0.0    1056      52.0        0.0
   func   inside top              3713     -20.7     -108.5    3713       8.9        0.0
   func   inside u_link_x        15776      21.9        0.0   15776       8.1        0.0
   func   inside u_mem           22109      13.9        0.0   22109       6.0        0.0
   corner insertion  limit     skew  limit   spread  limit
   ss         456.4    595     46.3    100      9.5     20
   ff         302.9    595     33.2    100     13.6     20
   FLAT CLOCK PASS
   FLAT TIMING FAIL

Every crossing meets setup and hold, the unit's window over every flop and SRAM clock pin is 46.3 ps at SS and
33.2 ps at FF, and the partitions' mean arrivals lie within 9.5 and 13.6 ps. The failing group is the top's own
reset gating of the link valid outputs: ``u_reset.rst_q1`` at the south centre reaches ``lnk_xm_tx_valid`` on
the north edge above ``u_link_x`` through 13 repair buffers, 491 ps, and misses its 400 ps output delay by
20.7 ps, counted from the unit's mean register arrival. The top's flow and sign-off count that output delay
from the top's own registers, which the flat run shows 5 ps later than the unit's mean, and meet it (+5.6 ps
in the flow). The cause is the length of the path, not the clock.

4. Sign-off
===========

The link partition passed its whole sign-off on build s8 with ``--record`` (``runs/signoff/hxu_link.txt``):
SIGNOFF PASS, 28 groups, setup +6.8 ps, hold +7.4 ps, die 14,627 um2 against the goal of 14,650 um2. The run
before it failed sdc, because the sign-off configuration still asked for the blanket 120 fF on the bus
outputs; it now asks for the least generated load (26.7 fF).

The memory partition's whole sign-off on build s8 (``--record``, patience 4; ``runs/signoff/hxu_mem.txt``)
completed in 87 minutes, every timing audit included, and ended SIGNOFF OPEN: 26 groups pass, and slack and
electrical fail only under their pending rows. The report reads:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1875 s
           fail slew/func/SS: 5 pins over; worst _61010_/C2 0.332 ns (at most 0.32), ...
   OPEN  slack        33 of 36 items passed, 1880 s
           fail setup/func/SS: -0.001059 ns (at least 0), ret_t_data[173] to g_ret[3].u_ret.in_entry_q[173]...
           fail hold/func/FF: -0.008643 ns (at least 0), ret_t_data[148] to g_ret[3].u_ret.in_entry_q[148]...;
                265 of 23330 endpoints miss
   PASS  sdc          20 of 20 items passed, 5189 s
   SIGNOFF OPEN hxu_mem (not signed off): 26 passed; open: slack, electrical

Against the memory partition's first pass (setup -36.9 ps on 319 endpoints, hold -5.6 ps on 47), the designed
clock structure meets setup but for 1.1 ps on one return input, while hold on the return inputs is 3 ps worse.
Its static drop is 0.24%, its power 131.4 mW.

The top of build s8 was checked group by group (``runs/signoff/hxu_top_s8.txt``), not whole. equiv and rtl pass
6 of 6 items each with only ``scan_out`` listed as inserted, and placement, parasitics, corners, grid, routing,
macros and lvs pass. slack meets every timing item, and fails only because the pending row of the old
``min_period`` miss at ``u_mem/core_clk`` has nothing left under it; the row is removed. electrical reads 1,271
pins over 320 ps at SS (1,111 at TT, 1,052 at FF), up to 1,066 ps, against 907 and 869 ps in the bus plan's own
run on the previous grid: the far bits and the grid's M7 straps crowd the same tracks (Top bus repeaters and
slews, section 9). ir stopped on a bump feed point of the previous die width; the feed points were generated
again from this build (``make bump-sources``) and ir was run again. It reads 1.91% on VDD and 2.80% on VSS, worst at ``u_link_z``, against 2.5%:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 749 s
           fail drop/VSS: 2.8001 % (at most 2.5), 19.6 mV at u_link_z (553.254, 102.06)
           note: static, with ideal supplies: VDD at the 450 points of power.sources; VSS at the 360 points

The grid's own run read 2.16% and 2.29% on the previous die. At this die height the VSS bumps give four rows of
feed points against five for VDD, which is the first suspect and has not been checked.

The scan flush (``make scan-flush``) passes every chain of every level on the final netlists of build s8.

5. Not run
==========

The top's whole sign-off, and its DRC on the GDS of build s8, were not run: the memory partition's whole run
holds the machine for about two hours. An accidental second start of the sign-off of every level (a dry run
of the sign-off target, which runs its recursive make lines) ran out of memory, and the system stopped three
sign-off processes, among them a first ``--only`` run of the top after its equiv, rtl and placement groups had
passed; that run was started again.
