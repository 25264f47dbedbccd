.. ============================================================================
.. hxu_mem_first_signoff.rst: first route of the memory partition
.. ============================================================================

==================================
Memory partition, first route
==================================

1. Run
======

The memory partition was synthesized and placed again from the RTL of the working tree, then taken through the
stages after placement with ``make finish-hxu_mem gds-hxu_mem``. The run had not passed the detailed route
when this record was written, so no GDS exists and the sign-off (``signoff run signoff/hxu_mem.toml``) was not
run.

The figures of the stages are given in the following table. Insertion delay and skew are the late arrivals at
SS, derates included, over every flop and SRAM clock pin. The global route ended with no overflow, since the
stage stops on any.

====================  ===========  ===========  ==============  =========  ========
Stage                 Setup WNS    Hold WNS     Insertion       Skew       Overflow
                      SS (ps)      FF (ps)      delay (ps)      (ps)
====================  ===========  ===========  ==============  =========  ========
clock tree            n/r          n/r          362.8           29.5       n/r
hold repair           +0.7         +2.5         n/r             n/r        n/r
global route          -14.3        +0.6         390.0           40.6       0
====================  ===========  ===========  ==============  =========  ========

2. Clock tree
=============

The tree misses the partition's insertion delay budget of 300 ps. The builder reported a tree ten levels deep
from the clock pin at the south centre of the 308 um die, with the SRAM clock pins up to 45 ps after the
flops. The trials on the placed database, each timed as above, are listed in the following table.

==============================================================  ================  =========
Tree                                                            Insertion (ps)    Skew (ps)
==============================================================  ================  =========
LVT buffers, SRAM pins on the nearest leaf buffer's copy        426.3             20.4
SLVT buffers, as above                                          378.1             49.1
SLVT buffers, a BUFx12 beside each SRAM clock pin               360.0             31.0
as above, at most 100 um between tree cells                     361.0             24.1
as above, clusters of 64 sinks over 80 um at most               368.9             28.0
==============================================================  ================  =========

The third row is the flow's setting. The stage stops only above the limits of 595 ps and 100 ps, and reports
a miss of the partition budgets. The top's share of 250 ps must then shrink by 60 to 90 ps, or the budgets
must be shared out again.

3. Detailed route
=================

The first detailed route stopped at once with the following error.

.. code-block:: text

   [ERROR DRT-0073] No access point for g_slice\[0\].u_slice.g_spinor\[1\].u_sram.u_macro/rd_out[0]
   (fakeram_256x128). 4860 pins have none

Every SRAM signal pin lay half an M4 pitch (0.024 um) off the M4 tracks, because the SRAM rows stand at
y = 11.88 um and 37.80 um, which the row grid of 0.27 um allows and the M4 grid of 0.048 um does not. The
global route stage now moves the tracks of a layer onto the macro pins where every macro pin misses them by the
same amount, and the router then found access to the pins. The proper fix is to place the SRAM rows on a
multiple of 2.16 um, which is on both grids. The route that followed was still running with 1,389 markers
after five iterations when this record was written.

4. Second run
=============

The flow ran again from placement at commit c5ee60a, with the memory partition at 310 um (``make finish-hxu_mem``).
The tree reached 387.4 ps of insertion delay (at the halo SRAM clock pins) and 39.7 ps of skew, and the global
route had no overflow, -17.1 ps of setup (TNS -112.0 ps) and +0.6 ps of hold. The detailed route ended with 6
markers, and the stage stopped on them:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_slice\[0\].u_slice.g_spinor\[1\].u_sram.u_macro inst:g_slice\[0\].u_slice.g_spinor\[2\].u_sram.u_macro
     bbox = (54.3580, 37.8000) - (54.3780, 121.8000) on Layer M4

Every marker lies on the line where two SRAMs of back-to-back pairs abut (banks 1 and 2 of each slice, spinor and
halo rows alike): the M4 shapes of the two macros stand 20 nm apart across the shared edge. The next run leaves a
gap of one M4 pitch or more between back-to-back pairs, and places the SRAM rows on a multiple of 2.16 um. The
insertion delay is over the partition's budget of 300 ps, so the clock budgets of the levels must be shared out
again or the tree of the memory partition shortened.

5. Third run
============

5.1 Cause
---------

Each SRAM carries an M4 obstruction over its whole outline. The back-to-back pairs were abutted on the site
grid, which left 20 nm between the obstructions of banks 1 and 2, and the spacing table of the technology LEF
asks 72 nm of wide M4. The SRAM rows at y = 11.88 um and 37.80 um also put every SRAM pin half an M4 pitch
off the tracks, which the global route stage had to correct by moving the M4 tracks.

5.2 Fix
-------

The memory partition's floorplan settings now hold the two pairs of a column 0.5 um apart (0.506 um once the
east pair is on the site grid), and place both SRAM rows on the next multiple of 2.16 um in die coordinates.
The resulting floorplan is given in the following table.

=============================  ===============  ===============
Setting                        Second run       Third run
=============================  ===============  ===============
Die (um)                       310 x 181.44     310 x 181.44
Halo SRAM row, die y (um)      11.88            12.96
Spinor SRAM row, die y (um)    37.80            38.88
Gap between pairs (um)         0.020            0.506
Column gaps (um)               5.73 to 5.83     5.37 to 5.45
North band (um)                58.56            57.48
Utilization (%)                n/r              51.8
=============================  ===============  ===============

The utilization after placement is 51.8% against the limit of 52%, with the core area and the synthesized
netlist the same as in the second run. The global route stage found every SRAM pin on its track and left the track grid as the kit defines it (the log
has no line of moved tracks).

5.3 Run
-------

The memory partition was run from synthesis to GDS at commit a3f8c88 with the new settings, in a build folder
of its own and at 4 threads, with ``make -k place-hxu_mem check-hxu_mem check-broken-hxu_mem check-route-hxu_mem
finish-hxu_mem gds-hxu_mem``. The run took 8 minutes. The floorplan check passed, and the pin channels had no
overflow at the first global route. The detailed route converged in eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10352.
   [INFO DRT-0199]   Number of violations = 587.
   [INFO DRT-0199]   Number of violations = 0.
   router markers                   0
   antenna violations               0

The GDS was merged with the two SRAM masters left empty, as allowed. The figures of the two runs are compared
in the following table. Global route figures use the global route parasitics, and final figures use the
extracted SPEF. Insertion delay and skew are measured as in section 1.

=================================  ===========  ===========
Figure                             Second run   Third run
=================================  ===========  ===========
Router markers                     6            0
Antenna violations                 n/r          0
Insertion delay, clock tree (ps)   362.8        374.4
Skew, clock tree (ps)              29.5         22.5
Setup WNS SS, global route (ps)    -17.1        -70.1
Setup TNS SS, global route (ps)    -112.0       -8136.3
Hold WNS FF, global route (ps)     +0.6         +1.0
Insertion delay, final (ps)        n/r          360.9
Skew, final (ps)                   n/r          38.1
Setup WNS SS, final (ps)           n/r          -39.6
Setup TNS SS, final (ps)           n/r          -3342.0
Hold WNS FF, final (ps)            n/r          -2.4
Hold TNS FF, final (ps)            n/r          -5.9
=================================  ===========  ===========

5.4 Timing
----------

Setup at the global route is 53 ps worse than in the second run. The worst path runs from
``u_write.u_fifo.entries[0][390]`` to ``addr_in[4]`` of the SRAM of spinor bank 2 in slice 2, with 97 ps in a
single slew buffer on the long address wire, and the repair on the global routes was taken back because it
ended worse than it began. With the extracted parasitics of the final stage, the ten worst setup paths all
start at input ports (``ret_z_data[61]`` to ``g_ret[2].u_ret.in_entry_q[61]`` at -39.6 ps, then the
``wr_data`` captures). Four input port paths miss hold at FF by up to 2.4 ps (``ret_t_data[19]`` to
``g_ret[3].u_ret.in_entry_q[19]``). One pin exceeds the slew limit:

.. code-block:: text

   hold19228/Y                           320.00  338.63  -18.63 (VIOLATED)

The insertion delay of 360.9 ps is still over the partition budget of 300 ps.

5.5 Broken floorplan case
-------------------------

The check on broken copies failed on the case ``floorplan_macro_slot``, whose edit moves the SRAM of slice 0,
spinor bank 0 from y = 37800 to 38070 database units and so no longer matches the spinor row at 38880. With
the edit changed to move it from 38880 to 39150, tried on a copy of the case in the build folder, the check
failed as expected with the message of the case. The case in the repository still carries the old row.

5.6 Sign-off
------------

The sign-off (``signoff run signoff/hxu_mem.toml``) was started on this build and was still running after
46 minutes when this record was written. The groups that had finished are listed in the following table.

=============  ===========  ============================================================
Group          Result       Items
=============  ===========  ============================================================
lock           PASS         2 of 2
size           PASS         2 of 2
structure      PASS         6 of 6
design         PASS         14 of 14
bench          PASS         12 of 12
antenna        N/A          the kit has no antenna rules
coverage       PASS         3 of 3
equiv          PASS         6 of 6
crossings      PASS         2 of 2
mutants        PASS         2 of 2
gatesim        PASS         18 of 18
rtl            PASS         6 of 6
grid           PASS         7 of 7
placement      PASS         4 of 4
lvs            PASS         7 of 7
parasitics     PASS         3 of 3
electrical     PASS         13 of 13
corners        PASS         11 of 11
slack          FAIL         33 of 36
macros         PASS         11 of 11
power          PASS         3 of 3
drc            PASS         3 of 3
ir             FAIL         1 of 2
routing        PASS         6 of 6
=============  ===========  ============================================================

The failed items are quoted below. The worst paths start at input ports, as in the flow's final timing, and
miss by less.

.. code-block:: text

   fail setup/func/SS: -0.032296 ns (at least 0), wr_data[145] to u_write.capture_data_q[145]$_DFF_P_/D;
        348 of 23330 endpoints miss, by 2.675 ns in all
   fail hold/func/FF: -0.005725 ns (at least 0), wr_data[50] to u_write.capture_data_q[50]$_DFF_P_/D;
        8 of 23330 endpoints miss, by 0.0167 ns in all
   fail hold/shift/FF: -0.005725 ns (at least 0), wr_data[50] to u_write.capture_data_q[50]$_DFF_P_/D;
        8 of 23330 endpoints miss, by 0.0167 ns in all
   fail drop/VSS: 0.526 % (at most 0.5), 3.68 mV at clkbuf_macro_6 (73.656, 122.58)

The drop fails at the clock buffer beside an SRAM clock pin, just below the top edge of the spinor row. The
drc group ran its deck on 118 of the die's 589 windows, and took the SRAMs as black boxes with their LEF pins.

6. Not checked
==============

The groups of the sign-off that had not finished, its verdict and the routed views were not read or written.
The setup miss of -39.6 ps, the hold miss of -2.4 ps, the slew violation at the final stage and the VSS drop
were not repaired. Timing through the SRAMs rests on their typical-only models.
