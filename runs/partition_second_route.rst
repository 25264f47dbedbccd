.. ============================================================================
.. partition_second_route.rst: partitions routed with bus loads and the ECO stage
.. ============================================================================

==========================================================
Partitions, second route with bus loads and the ECO stage
==========================================================

1. Changes
==========

Both partitions were taken from synthesis to GDS and routed views again (``make gds-<level> views-routed-<level>``,
build folder of its own, four threads each) with the following changes, each made for the reason given.

==============================================  ==============================================================
Change                                          Reason
==============================================  ==============================================================
ECO stage ``15_eco`` after the antenna check    setup at the memory partition's input ports read 25 ps worse
                                                once extracted than at the global route
Bus outputs loaded at 120 fF in the SDC         the top's first timing after its tree showed ``u_mem``'s y bus
                                                outputs 909 ps after its clock pin at SS, the buffers having
                                                been sized for 10 fF
Memory partition M5 straps at 2.7 um            VSS drop of 0.526% against 0.5% at a macro clock buffer
Hold margin of the ECO 5 ps on the memory       the input port window (section 3)
partition, 8 ps on the link partition
Liberty views at TT beside SS and FF            the top's sign-off takes a typical view of each partition
==============================================  ==============================================================

2. Results
==========

The figures of the flow are from the stage reports of the final databases, and those of the sign-off from
``signoff run signoff/<level>.toml -D build=FOLDER``, on the RTL of commit 30cbbf0 (the link partition) and the
working tree of the same afternoon (the memory partition). Insertion delay and skew are the flow's, late
arrivals at SS over every flop and SRAM clock pin.

================================  ==================  ==================
Figure                            Link partition      Memory partition
================================  ==================  ==================
Setup before the ECO, SS (ps)     -7.6                -43.5
Hold before the ECO, FF (ps)      +5.4                -4.2
Setup after the ECO, SS (ps)      +6.7                -43.5
Hold after the ECO, FF (ps)       +8.1                +0.3
Insertion delay (ps)              217.2               405.1
Skew (ps)                         25.9                28.3
Sign-off setup, SS (ps)           +4.2                -36.9 (319 endpoints)
Sign-off hold, FF (ps)            +6.9                -5.6 (47 endpoints)
Sign-off static drop              0.451%              0.19% VDD, 0.18% VSS
Sign-off verdict                  SIGNOFF PASS        slack and gatesim fail
================================  ==================  ==================

The link partition passed all 28 groups that apply. Its run table in ``runs/signoff.csv`` still matches (the
group ``record`` passed).

3. Memory partition input ports
===============================

Every failing setup endpoint is an input port's capture register (``wr_data`` to ``u_write.capture_data_q``,
``ret_?_data`` to ``g_ret[*].u_ret.in_entry_q``), and so is every hold miss. The worst path of the first ECO run:

.. code-block:: text

   700.00 1036.86 v input external delay
     0.87 1037.73 v wr_data[235] (in)
    27.90 1065.63 v input6373/Y (HB1xp67_ASAP7_75t_L)
    58.94 1124.57 v hold9630/Y (HB3xp67_ASAP7_75t_L)
    61.47 1186.04 v hold9631/Y (HB3xp67_ASAP7_75t_L)
    61.75 1247.79 v hold9632/Y (HB3xp67_ASAP7_75t_L)
    30.84 1278.63 v hold24402/Y (HB1xp67_ASAP7_75t_L)
          1253.98   data required time
           -24.79   slack (VIOLATED)

The input delays count from a register near the mean clock arrival, and the timer gives no credit for the
clock path that this register shares with the capture register, so the 5% derates act on about 330 ps of tree
on each side: the setup window at SS loses about 34 ps and the hold need at FF grows by about 35 ps. With the
minimum input delay of -40 ps, a capture register needs about 90 ps of delay at FF, which its hold buffers
stretch to about 200 ps at SS, against about 218 ps of setup budget. The repair therefore ends within a few
picoseconds either way and cannot close both. A shallower tree in the memory partition (405 ps against its
budget of 300 ps) is the fix that this run points to; it was not tried.

4. Gate simulation with random initial values
=============================================

The memory partition's gate simulations with random initial values failed on the link's return credit check
at the third clock edge (seed 3 at first, seed 1 after a change of the RTL checks):

.. code-block:: text

   [3000] %Error: hxu_link.sv:349: Assertion failed in hxu_tb.dut.u_link_x: hxu_link: return credit above
   the queue depth

The check is guarded by the link's reset register, which lies three registers behind the bench's reset and so
holds random values for the first three edges. A first guard, armed by any low reset, was armed by such a random
value. The checks now hold once the reset has been seen low on four edges in a row. Synthesis leaves the
netlists unchanged by either version. The sign-off run of the memory partition recorded here ran with the first
guard.

5. Not checked
==============

The memory partition's tree was not rebuilt, and no other way of repairing the input ports was tried. The
fourfold reset guard was run in the RTL bench; its gate simulation at the memory partition is recorded in the
README.
