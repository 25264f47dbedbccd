.. ============================================================================
.. flat_propagated.rst: flat timing with propagated clocks, routed clock balance
.. ============================================================================

===============================================================
Flat timing with propagated clocks and the routed clock balance
===============================================================

1. Cause
========

The flat timing of the routed levels (``runs/flat_final.rst``) timed the crossings with ideal clocks, so that
their margins left out the skew between the partitions' trees, and it judged no slack. The top balanced its
partition branches only at its clock tree stage, on placement estimates and on the mean of each view's minimum and
maximum clock tree path, and routing moved the branches by 8 to 36 ps. The partitions' mean register arrivals were
then 34.1 ps apart at SS against 20 ps. Balanced means also leave the unit's window open, because one partition's
early sinks and another's late ones can lie far apart.

2. Changes
==========

The flat check (``make flat-final``) now propagates every clock tree in both modes before any group is timed, and
reads the constraints with the tree built, so that the port delays count from the mean register arrival, as in the
flow. Each crossing's source, top and destination shares count from the clock arrival at the launch register, and
the skew between launch and capture clocks falls in the destination's share. The least arrival at a partition input
is counted from the same point. The final check fails on negative slack in any group (``FLAT_SLACK=1``), crossings
and each level's own paths alike, while the port budgets stay reported only. The clock report adds the earliest and
latest flop or SRAM clock pin of every instance at both corners.

Each partition's final stage writes its earliest, mean and latest sink arrival at SS and FF, counted from its clock
port, and the routed views carry the file as ``<level>_clock.tsv``. The top's ECO stage reads these files, extracts
the routed top, and times each branch: every partition clock pin, and the input of each top clock cell whose subtree
holds only the top's own registers (two cells on this build). Each round tries, on placement estimates, a resize of
the balance cell in front of a branch and each added delay cell, adds the shift to the extracted arrival, and keeps
the edit that most reduces the partitions' mean spread, the distance of every branch mean from the latest partition
mean, and any window over 90 ps. The chosen cells are legalized alone, their nets are routed again incrementally,
and the top is extracted for the next round. The aims are 10 ps of spread and 90 ps of window, to leave the flat
check some room.

The balance first moved only the partition branches. That flat run met the spread (9.0 ps at SS) and the window
(85.0 ps), but held the fabric read data outputs 7.0 ps short of hold at FF (``fab_rd_rdata[56]``): the unit's mean
arrival, from which the flat check counts the port delays, moved 18 ps later at FF, while the top's own registers
stayed about 45 ps ahead of the partitions' at SS. The top's own subtrees were therefore made branches as well.

3. Runs
=======

The runs below were made on the levels of build s5 (commit 25b3ac2). ``make flat-final FLOW_BUILD=build/s5
FINAL_DIR=build/flat_h/flat_s5`` timed them as built. For the balance, the partitions' ``16_fill`` databases were
copied into ``build/flat_h`` and their final stage run there, which wrote the same netlists and parasitics as s5
and the new sink files. These were put beside copies of s5's routed views. The top's ``15_eco``, ``16_fill`` and
``17_final`` stages then ran from a copy of s5's ``15_antenna`` database, and ``make flat-final
FLOW_BUILD=build/flat_h`` timed the result. The ECO stage took 40 s, one round of six cells and a second
extraction, and the flat check about 3 minutes at four threads.

The ECO stage's balance report gives the extracted branches before and after its round, with the edits:

.. code-block:: text

   ss     partition mean spread 35.9 ps, unit window 82.8 ps, latest 471.4 ps
   ss     farthest branch mean 53.0 ps from the latest partition mean
   ff     partition mean spread 19.6 ps, unit window 56.8 ps, latest 310.0 ps
   Round 0: u_link_t, add HB1xp67_ASAP7_75t_L
   Round 0: u_link_x, add HB1xp67_ASAP7_75t_L
   Round 0: u_link_y, add BUFx2_ASAP7_75t_L
   Round 0: u_link_z, add BUFx2_ASAP7_75t_SL
   Round 0: clkbuf_6_0_0_core_clk, add HB3xp67_ASAP7_75t_L
   Round 0: clkbuf_5_1_0_core_clk, add HB3xp67_ASAP7_75t_L
   ss     partition mean spread 6.2 ps, unit window 31.1 ps, latest 471.4 ps
   ff     partition mean spread 2.5 ps, unit window 27.2 ps, latest 310.0 ps

The prediction from the estimates was within 0.2 ps of the extracted arrival on every branch. The stage's timing
repair then read 57.9 ps of setup and 4.5 ps of hold at the top and left hold at 12.8 ps, with no router markers or
antennas.

4. Results
==========

The following table compares the flat check on the levels as built with the check on the rebalanced top. Setup is
at SS and hold at FF, in ps, in func. The shift mode reads the same hold and over 5 ns of setup in every group.

======================  =================  =================  =================  =================
Group or figure         s5, setup          s5, hold           rebalanced, setup  rebalanced, hold
======================  =================  =================  =================  =================
spn                     216.6              142.1              233.1              129.5
ret                     333.9              112.9              294.6              123.9
credit                  348.6              165.6              309.3              168.7
scan                    77.1               98.8               70.9               111.9
top                     72.4               55.7               119.7              51.5
link                    112.2              46.4               115.4              41.5
inside top              77.6               12.6               84.7               12.8
inside each link        38.9               8.1                38.9               8.1
inside u_mem            -5.5               6.3                -5.5               6.3
======================  =================  =================  =================  =================

The clock figures of the same two runs are given in the following table, SS then FF, in ps.

=====================  ================  ================  =======
Figure                 s5                rebalanced        Limit
=====================  ================  ================  =======
Insertion delay        466.8 / 308.1     473.6 / 308.1     595
Skew, one window       78.2 / 54.9       35.2 / 25.2       100
Spread of the means    34.1 / 19.0       8.8 / 3.5         20
=====================  ================  ================  =======

The report of the rebalanced run ends as follows:

.. code-block:: text

   ss         473.6    595     35.2    100      8.8     20
            latest u_link_t/u_port_m.u_tx.u_retry.g_slice[2].u_regfile.u_macro/wclk, earliest u_link_y/u_port_p.u_tx.u_retry.header_index[38][7]$_DFFE_PP_/CLK
   ff         308.1    595     25.2    100      3.5     20
            latest u_mem/g_slice[2].u_slice.g_halo[2].u_sram.u_macro/clk, earliest u_reset.rst_q2_z$_DFF_P_/CLK
   FLAT CLOCK PASS
   Inside the levels: worst slack -5.5 ps, beyond the tolerance of 0 ps.
   FLAT TIMING FAIL

The clock check passes at both corners, with every sink of the unit between 438.4 and 473.6 ps at SS. Every
crossing meets setup and hold with the trees propagated. The check fails on one path inside the memory partition,
from ``u_mem/g_ret[0].u_ret.u_queue.entries[0][199]`` to ``u_mem/halo_data_q[327]``, 5.5 ps short of setup at SS.
Its launch clock arrives 51 ps after its capture clock within the memory partition's own tree, which the ideal
clocks of the earlier run hid (28.6 ps there). The top cannot mend it. The port budget shares are over their
budgets on the same groups as before, and stay reported only.

The broken cases (``make flat-final-broken``) fail as expected on the rebalanced levels: missing parasitics, the
memory partition's parasitics scaled eightfold, which the insertion limit catches, and the link partition's clock
nets alone scaled fivefold (``late_link_clock``), which moves no data path. That case reads a crossing slack of
-176.1 ps, which only a crossing timed with propagated clocks can see, and 352.6 ps of spread at SS. On the levels
of s5 the same three cases failed as expected, the last with the clock nets scaled fortyfold, which slowed them far
past any real tree (20 ns of insertion), so the scale was brought down to five.

5. Not checked
==============

- The new partition outline (build s7). Its partitions' final stage ran in ``build/flat_h/s7`` and wrote its sink
  files, but the top's floorplan stops on them (``no move puts the pins on the tracks``), so no top was built.
- The rebalanced top's GDS, its routed views and its sign-off. Only the flow's own reports and the flat check
  have read it.
- The clock check in the shift mode.
- The difference between the flat check's port reference and the top's own. The flat check counts the port delays
  from the mean over every register of the unit, and the top's flow and sign-off from the mean over the top's own
  registers, since a partition is a macro to them. The balance now brings the two within a few ps, but the
  ECO stage does not check it.
