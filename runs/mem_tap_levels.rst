.. ============================================================================
.. mem_tap_levels.rst: memory partition taps driving the tree's first level
.. ============================================================================

=====================================================================
Memory partition tree, taps driving the first level
=====================================================================

1. Cause
========

The memory partition's designed tree (run record Memory partition, designed clock structure) read 288.9 to 326.9 ps
at SS on build rec2 against the plan's 300 ps. Below each tap the tree builder had put a root buffer of its own
whose only load was the tap, a BUFx12 stage of 14 to 20 ps that split nothing. The final database of build rec2
shows it under every tap:

.. code-block:: text

   north_1_1  tap  -> clkbuf_0_clknet_tap_north_1_1 (BUFx12, 1 load)  -> 3 first-level buffers
   north_0_0  tap  -> clkbuf_0_clknet_tap_north_0_0 (BUFx12, 1 load)  -> 4 first-level buffers
   south_1    tap  -> clkbuf_0_clknet_tap_south_1   (BUFx12, 1 load)  -> 3 first-level buffers

The pads in front of early taps were added while a tap lay 10 ps or more before the latest, and a pad is about
20 ps, so a padded tap could end up to 12 ps after the latest tap, which then set the depth (north_4_0 at 321.5 ps
against the latest unpadded tap at 310 ps).

2. Change
=========

After the builder has run on the tap nets, each tap net whose only load is a clock buffer has that buffer taken
out, and the tap drives the builder's first level directly (``flow/clock_structure.tcl``, commit 18b6649). A pad
that takes its tap more than 3 ps past the latest tap (``pad_overshoot``) comes out again, and that tap is left
early by less than a pad. The macro clock buffers, which join the parent net of their nearest leaf, may now join a
tap net, which is held dont_touch, so ``flow/clock_tree.tcl`` releases it for the connection alone. The clock tree
stage now lists the structure and balance scripts among its inputs, so that make redoes it when they change.

3. Result
=========

The memory partition was built again from its clock tree stage with the same placement, and from its floorplan at
commit 3a967fb (build s16, the placed database equal to build rec2's). The figures are compared in the following
table (flow reports, SS unless named).

====================================  ==================  ==================
Figure                                Build rec2          Build s16
====================================  ==================  ==================
Depth, clock tree stage (estimated)   299.3 to 328.8 ps   269.0 to 294.5 ps
Skew, clock tree stage                29.5 ps             25.5 ps
Pads                                  50                  41 (10 taken out)
Depth, final stage (extracted)        288.9 to 326.9 ps   262.4 to 299.8 ps
Mean arrival, final stage             307.1 ps            284.0 ps
Depth at FF, final stage              196.1 to 230.0 ps   183.8 to 208.4 ps
Skew, final stage                     38.0 ps             37.4 ps
Latest pin, final stage               an SRAM clock pin   ``halo_link_q[10]``
====================================  ==================  ==================

The latest pin is now a register, and the SRAM clock pins lie within the registers' spread. The depth meets the
plan's 300 ps with 0.2 ps in hand, so a later change to the partition's clock can take it over again; sign-off
sets no bound on it. The whole sign-off of the partition and the flat clock figures are in the record of build
s16 (run record Constraints on extracted wires and hold trim).

With the shallower tree the fabric write inputs' window narrowed: the first build of this change met setup by
4.7 ps in the flow and missed it by 15.9 ps in sign-off (273 endpoints), which led to the two flow changes of that
record.
