.. ============================================================================
.. ir_estimate_first.rst: first static IR estimate of the top grid
.. ============================================================================

======================================
Static IR estimate of the top grid
======================================

1. Run
======

The static drop of the top's grid was solved on the placed top (``8_detail_place``, database sha256
6cf038efd65a, the same copy as the first flat timing run), with its M5 to M7 straps and its M8/M9 mesh as built. M8 and M9 have no resistance in the
platform's values, so they take the kit's extraction rules (8.45e-3 and 8.89e-3 per um at minimum width). The run
was made with the following command::

    make -f Makefile -f checks/checks.mk ir-estimate

All power is estimated. Every signal net of a level toggles at an activity of 0.2 per cycle, the clock runs at
1.0 GHz, and the typical corner (0.70 V) is used. A partition's power is the timer's power of its own placed cells
at that activity, plus its macros at the figures of the Cradock-HXU specification, section 11. It is set on the
partition's instance. The solver then splits it equally between the partition's M5 supply straps (16 straps of
2.594 mA each in ``u_link_x``), so that it enters the top grid through every V5-V6 via over the partition. The
top's own cells take their power from the timer at the same activity.

Each rail has one bump on each of its M9 straps every 40 um, 90 bumps per rail. The rows of the two rails are
offset by 20 um along the straps and centred on the die. The pads are assumed 16 um square, and each feeds the
strap under it.

2. Power
========

The power per level is given in the following table. The solver counted 183 mW in all.

==================  =========  =======  ========  =========  ========  ========
Instance            Level      Cells    Cells mW  Macros mW  Total mW  W/mm2
==================  =========  =======  ========  =========  ========  ========
each link           hxu_link   40,439   21.85     7.20       29.05     1.91
u_mem               hxu_mem    43,922   28.84     33.60      62.44     1.12
top                 hxu_top    6,255    6.95      none       6.95
==================  =========  =======  ========  =========  ========  ========

The link partitions come to 1.91 W/mm2, above the 1.6 W/mm2 that the design review (DR-10) assumed.

3. Drop
=======

The worst drop of each rail is given in the following table, against the top's share of 2.5%. The second
variant puts each rail's bump rows on its own M8 straps. The rails are solved apart, so it stands for a mesh
whose M8 straps follow the bump rows of their own rail.

===================  ======  ========  =======  ======  ========================
Bump rows            Rail    Drop mV   Drop %   Share   Worst at
===================  ======  ========  =======  ======  ========================
interleaved          VDD     18.71     2.673    2.5     ``u_link_y`` supply pin
interleaved          VSS     24.33     3.475    2.5     ``u_link_t`` supply pin
on each rail's M8    VDD     18.71     2.673    2.5     ``u_link_y`` supply pin
on each rail's M8    VSS     20.00     2.857    2.5     ``u_link_y`` supply pin
===================  ======  ========  =======  ======  ========================

Both rails are over the top's share in both variants, so ``make ir-estimate`` exits 1. The worst pins are those
of the link partitions, where the density is highest. ``u_mem`` reads 12.4 mV (VDD) and 16.4 mV (VSS).

VSS is worse with interleaved rows because the top's M8 straps of the two rails stand 2.4 um apart. The VDD bumps
then lie 3.2 um from a VDD M8 strap, and the VSS bumps 14.4 um from the nearest VSS M8 strap, so VSS current runs
along M9 first. Moving each rail's M8 straps under its own bump rows is worth 4.3 mV on VSS. Where the rest of the
drop arises (mesh, M6/M7 or the vias to the partitions' M5 pins) was not split out.

4. Not checked
==============

The activity is not from a workload, and the clock tree's power is missing, because no level has a tree. The
bump pad size and the rows are assumptions of this run. The figure of a partition is what the solver gives for
its supply pin. It was not compared with the voltages of the grid nodes over the partition. The sign-off's own IR
check, with the workload's activity and its own resistances, was not run. The top was being rerun while this
copy was taken, and the memory partition's power comes from a later placement of it (43,922 cells) than the
one that the top was placed against.
