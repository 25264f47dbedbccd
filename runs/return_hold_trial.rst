.. ============================================================================
.. return_hold_trial.rst: the return bus holds itself, a trial beside the release
.. ============================================================================

=====================================
Return bus hold budget at its source
=====================================

1. Cause
========

The memory partition asks each return input for hold against a minimum input delay of -40 ps, so that a link
partition whose clock runs up to 40 ps early is covered. The flat run of the release build measures the earliest
return data at 124.0 ps after its launch clock at FF (Cradock-HXU bus plan, section 5.2), so the link partition's
own output path already holds the data far longer than the destination assumes. The hold buffers that the
destination adds for it take 2.2 times as long at SS and close the setup window of the same inputs.

2. Trial
========

The hold budget of the return bus was moved to its source. The link partition's return outputs got a minimum
output delay of -40 ps, so that the link partition itself keeps 40 ps of output path at FF, and the memory
partition's return inputs a minimum input delay of 0. Both partitions and the top were built from synthesis in a
build folder of their own beside the release run, at three threads, and the memory partition was checked by
sign-off's slack and electrical groups. The sign-off configurations were not changed, so their sdc group, which
holds the SDC to the -40 ps of the port entry, was not run.

=============================================  ==================  ==================
Figure                                         Release build       Trial
=============================================  ==================  ==================
memory partition, hold buffers at hold repair  3,629               2,802
memory partition, setup at global route        -63.2 ps            +0.8 ps
memory partition, final setup and hold         -10.3 ps, +0.6 ps   +5.6 ps, +5.2 ps
link partition, final setup and hold           +5.6 ps, +8.1 ps    +5.5 ps, +8.2 ps
link partition, router markers                 0                   0
memory sign-off, setup at SS                   -1.1 ps (1)         +4.6 ps
memory sign-off, hold at FF                    -8.6 ps (265)       -3.6 ps (5)
memory sign-off, slew at SS                    5 pins, 332 ps      4 pins, 330 ps
top flow, final setup at SS                    +5.6 ps             -35.8 ps
flat, worst crossing setup                     +11.9 ps            -41.1 ps (spn)
flat, insertion delay at SS                    456.4 ps            518.9 ps
=============================================  ==================  ==================

The sign-off's remaining hold misses lie on the spinor credit inputs (``spn_z_credit_m`` to ``credit_q[5]``), not
on the return bus, and its slew misses on the inputs of four hold buffers.

3. The top's tree
=================

The partitions' own trees came out alike in both builds (link mean 199.7 and 199.6 ps, memory mean 306.3 and
308.4 ps at SS, from their routed views' sink tables). The top's tree stage, however, put every partition clock
pin about 60 ps later in the trial, as its balance report and tree report give at SS:

=====================================  ==============  ==============
Figure at the top's tree stage         Release build   Trial
=====================================  ==============  ==============
top's own registers                    449.5 to 463.4  508.3 to 531.5
``u_link_x`` clock pin                 244.5           314.0
``u_mem`` clock pin                    143.1           206.9
partitions' mean register arrivals     418.4 to 436.6  489.5 to 501.3
=====================================  ==============  ==============

The top's 1,842 registers stand in the south strip next to the clock pin, yet the tree builder reaches them
through 11 or 12 buffers, and the partitions' branches are then delayed to match them. The memory partition, the
deepest, needs only its own 306 ps behind a short branch, so the unit's insertion delay could be about 100 ps less
than in either build, and its depth would no longer move with the builder's solution. The plan's trunk in the south
strip, with the link partitions' branches delayed to the memory partition's, is the fix that this points to. It has
not been built.

4. Outcome
==========

The memory partition's input window opens: its setup passes, and hold misses on 5 endpoints by up to 3.6 ps where
it missed on 265 by up to 8.6 ps. The top, however, built on the new views, missed setup by 35.8 ps in its flow and
41.1 ps flat on the far spinor bits, and its tree grew by 62 ps in the routed balance, as it did in the trial of
the top's reset register (run record Top reset register at the north centre). The top's closure rests on far bits
with a few picoseconds of margin and on a balance that moves with the partitions' sinks, so a fix in a partition
needs the top closed again with it.

The trial was not taken into the release. The next steps it points to are a designed trunk for the top's clock
(section 3), the same hold budget on the credit inputs, slew repair of the hold buffers' inputs, the sign-off
configurations brought to the new port entries, and the top's far bits, whose fix also takes the top's timing off
its narrow margin.
