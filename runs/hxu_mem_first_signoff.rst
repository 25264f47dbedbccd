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

5. Not checked
==============

The detailed route, antenna check, fill, GDS, routed views and sign-off were not reached. The setup miss of
-14.3 ps at the global route was left to the detailed route, which has been seen to improve setup. Timing
through the SRAMs rests on their typical-only models.
