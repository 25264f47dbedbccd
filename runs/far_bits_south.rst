.. ============================================================================
.. far_bits_south.rst: far bus bits on the memory partition's south edge, a trial
.. ============================================================================

=========================================================
Far bus bits on the memory partition's south edge, trial
=========================================================

1. Cause
========

The top has no cell site over ``u_mem``, and the channels beside it lie 211 to 307 um from the memory pins of the x
and y bits of its east slice column and of the z and t bits of its west column (786 bits). Those first or last
pieces are the 1,271 slew misses of the top's electrical check (Cradock-HXU bus plan, section 4). The top's south
strip, however, runs under the whole partition and has rows. A far bit whose memory pin lies on the partition's
south edge can take a repeater in the strip half way to its channel, and no piece need then exceed the plan's
215 um. Inside the partition, the pin channels of the SRAMs lie about as far from the south edge as from the north
edge.

2. Trial
========

The trial is kept on the branch ``far-pins`` (commit 5c60f08). It moved the spinor and return data pins of the far
bits to the south edge under their column and split the spinor and return control pins between the two halves of
the middle column's north edge. The top's bus plan gained a site in the south strip, half way from a south pin to
its channel, for every bit whose channel site lay out of reach (``add_strip_sites`` in ``flow/bus_plan.tcl``). The
memory partition was built from its floorplan in ``build/hxu_mem`` beside the link partition, with the return
hold budget at its source (run record Return bus and credits hold at their source). The figures were read from
``13_route_global.log``, the congestion report of that stage and the placed databases, and they are given in the
following table, with the release build for reference.

=====  ===============================================  ==========  ==========  =============  ================
Step   Change                                           Die over    Worst       Gcell edges    Cells under
                                                        capacity    gcell       short          y = 10 um
=====  ===============================================  ==========  ==========  =============  ================
rel.   release build, pins on the north edge            8%          136%        0              4,722
A      far pins on the south edge                       12%         234%        4,830          7,961
B      A, the far spinor output registers held in the   15%         191%        2,226          8,477
       north band at their pin's x
C      B, the far return input registers held as well   18%         170%        444            n/r
D      C, the held registers' wires left alone by the   15%         142%        5              5,644
       repairs, strong drivers at both ends, the
       output inverters held beside their registers
=====  ===============================================  ==========  ==========  =============  ================

In step A the placer drew the far bits' output registers, their crossbar cells and the return queues of the far
bits into the pin channels and the 10.8 um south band, whose horizontal tracks overflowed (up to 234% at
x = 262 um, y = 39 um). Held in the north band (B), the output registers left the return queues there (923 cells
of ``g_ret`` under y = 10 um). With the return input registers held too (C), the setup repair of the detailed
placement buffered every far return wire half way, which put 331 repair buffers into the pin channels of the west
column against 63 in the release build. Step D left those wires to their drivers: the memory partition's global
route then kept five gcell edges short, each one wire at the write data pin of an SRAM in a gcell that the SRAM's
obstruction fills (capacity 0, usage 1). The stage was let through with those five (``route_overflow_limit``).

3. Outcome
==========

After the repair on the global routes, the memory partition missed setup by 228.7 ps at SS (TNS -4,153.2 ps)
against -63.2 ps in the release build, with hold met (+2.7 ps). The worst paths were a fabric write data input to
its capture register behind a stage of 253 ps, and the return queues' count registers to ``halo_data_q``
(-120.2 ps), whose registers the placement had moved from the middle column to the pin channels of the outer
columns. Its detailed route left 2,137, 1,304 and 927 markers after its sixth to eighth rounds and was stopped
there. The top was not built on it, so the strip sites of the bus plan were not tried on a route.

The far bits therefore stay where the release build has them, and the top's electrical item stays open
(``hxu_top:electrical``). The trial shows what a fix must keep: the memory partition's timing rests on the
placement of its return queues and halo write registers, which the pins draw; a move of the far pins needs the
partition's own placement of those registers planned with it, and a global route that meets timing before the
detailed route.

4. Clock trunks of the top, on the same branch
==============================================

The top's tree stage was run on a copy of the release build's placed top (``8_detail_place``) and the release
views, with each partition's clock pin taken off the tree and given a trunk of its own from the clock pin
(``flow/clock_trunk.tcl`` on the branch), and the top's own registers balanced as a branch of their own. The tree
report and balance report at SS read as follows.

=====================================  ==============  ==============
Figure at the top's tree stage         Release build   Trunks
=====================================  ==============  ==============
top's own registers                    449.5 to 463.4  418.3 to 437.0
``u_link_x`` clock pin                 244.5           226.6
``u_mem`` clock pin                    143.1           133.4
partitions' and registers' means       418.4 to 436.6  410.7 to 419.7
balance buffers                        7               15
=====================================  ==============  ==============

The trunks reach the link partitions' pins through three or four ``BUFx12`` over 217 to 310 um in about 225 ps,
and the memory partition's through one. The tree builder's tree of the top's own 1,842 registers, built alone, is
itself about 420 ps deep, so the unit's insertion delay fell by 26 ps only, and its depth is still the builder's.
The trunks were not taken. A shallower unit needs the top's register tree designed as well (taps along the strip),
and a faster trunk to the far link partitions.
