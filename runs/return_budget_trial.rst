.. ============================================================================
.. return_budget_trial.rst: return bus budget moved toward the memory partition
.. ============================================================================

==============================================
Return bus budget and memory hold margin, trial
==============================================

1. Cause
========

The memory partition misses hold at FF on 265 return inputs by up to 8.6 ps and setup at SS on one by 1.1 ps
(memory partition's whole sign-off of build s8). Each return input's capture path carries about seven hold
buffers, which the -40 ps minimum input delay needs at FF and which take about 2.2 times as long at SS, so setup
and hold fight over one window. The capture registers already stand 24 um from their pins on average (68 um at
most, final database of the baseline), so moving them gains little. The flat run of the baseline measured the
return crossing's shares at 194.6 ps in the link partition, 364.7 ps in the top and 441.0 ps in the memory
partition, against budgets of 300, 370 and 300 ps.

2. Trial
========

The return bus was given 250 ps in the link partition (output delay 750 ps) and 350 ps in the memory partition
(input delay 650 ps), with the sign-off configurations and the flat check's budgets to match. The memory
partition's flow kept slews 10% under the limit, and its repair on the routed database aimed at 15 ps of hold.
Both partitions were built again from synthesis in a build folder of their own.

==================================================  ==================  ==================
Figure                                              Baseline            Trial
==================================================  ==================  ==================
memory partition, ECO stage, setup at SS            -10.3 ps (final)    +5.4 ps
memory partition, ECO stage, hold at FF             +0.6 ps (final)     +0.8 ps
link partition, router markers in detailed route    0                   38 after 41 passes
==================================================  ==================  ==================

The return inputs met setup, but the routed repair ended its hold rounds at +0.8 ps, short of its 15 ps aim,
because each round places only about 600 buffers in the crowded north band. The link partition's detailed route
did not converge: the tighter output delay had its repair upsize the return drivers beside the east edge pins.

A second pass set the hold margin of 15 ps at the hold repair stage of the memory partition as well. It inserted
7,640 hold buffers there (against about 5,000 in the baseline's whole flow) and still left 5,937 endpoints short,
and global routing then read setup at -58.5 ps. The link partition's detailed route reached 327 markers before both
were stopped.

3. Outcome
==========

The trial was stopped and not kept, and the memory partition's slack stays listed. A hold margin on every
endpoint buys too many buffers. The fix left is one that acts on the return inputs alone: a shallower tree,
whose derates now cost both sides of the window about 15 ps each, or hold buffers placed at the return pins
ahead of the repair. Neither was run.
