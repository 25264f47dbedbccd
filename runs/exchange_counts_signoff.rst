.. ============================================================================
.. exchange_counts_signoff.rst: make signoff of the exchange count RTL
.. ============================================================================

=========================================================
Exchange counts: clean make signoff of commit 4652323
=========================================================

1. Run
======

The build folder was empty when ``make synth-hxu_link synth-hxu_mem`` and then ``make -j2 TOOL_THREADS=7 signoff
SIGNOFF_ARGS=--record`` were started on it at commit 2a65861 (07:21), with the locked limits beside the checkout.
The flows built every level to GDS and views from the RTL, constraints and flow of that commit, which later commits
do not change. Its sign-off of the link partition failed on the mutant check alone (run record Exchange counts,
section 7), and the run was stopped in the memory partition's sign-off. The testbench then gained its runs on xp
(commit 4652323), and ``make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` was run again on the same folder at
08:03. Every flow stage was up to date, so this run signed every level off whole, partitions first, and then ran the
floorplan, flat timing, scan flush, scan enable and SLVT checks and the summary.

.. code-block:: text

   make synth-hxu_link synth-hxu_mem TOOL_THREADS=6       # at 2a65861, build/ empty
   make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record   # at 2a65861, stopped at 08:03
   make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record   # at 4652323, the run of record

The flows of every level took about 20 minutes (07:21 to 07:41) with other jobs on the machine. In the run of
record the link partition's sign-off took 11 minutes, the memory partition's 63 and the top's 28, and the checks and
the summary ended at 09:47, 104 minutes in all.

2. Verdicts
===========

The verdicts and the group results are given in the following table, with excerpts of the reports in
``runs/signoff/ec_<level>.txt``. The figures that ``--record`` wrote are committed as ``runs/signoff.csv``.

=============================  ===============================================================================
Level or check                 Result
=============================  ===============================================================================
``hxu_link``                   SIGNOFF PASS, 28 groups and the lock compared; setup +9.9 ps, hold +8.9 ps, IR
                               0.44%, 54.66 mW; mutants 26 of 30 and 18 of 20
``hxu_mem``                    SIGNOFF FAIL on slack and electrical, 26 groups passed; setup +4.3 ps, hold -1.3 ps
                               at FF on one endpoint in both modes (``u_write.u_fifo.entries[0][285]`` to
                               ``g_slice[2].u_slice.g_spinor[0].u_sram.u_macro/wd_in[29]``), one input port
                               (``sts_link_acked[2]``) that meets logic with no buffer; IR 0.24%, 132.11 mW;
                               mutants 26 of 30 and 18 of 20
``hxu_top``                    SIGNOFF FAIL on levels alone, since the memory partition failed; 28 groups passed;
                               setup +81.8 ps, hold +9.7 ps, IR 2.13% (VDD) and 2.20% (VSS), 357.4 mW; DRC and
                               LVS pass; mutants 28 of 30 and 17 of 20
floorplan check                passes at every level (link 54.45%, memory 52.43% at placement entry, aspect
                               3.48:1, channels 11.23 to 11.66 um)
flat check                     FLAT TIMING PASS, FLAT CLOCK PASS, FLAT BUDGETS FAIL (7 shares over)
scan flush                     passes every chain of every level
scan enable                    passes with 2 cycles: latest ``scan_en`` arrival 1,952.0 ps at SS at
                               ``u_link_t/spn_data_q[42]/SE``, 286.6 ps to spare; each partition alone within
                               one cycle
SLVT share                     passes: link 5.49%, memory 21.38%, top 4.89%, unit 9.00% of the final standard
                               cells
summary line                   ``SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem FAIL, hxu_top FAIL, check-hxu_link
                               pass, check-hxu_mem pass, check-hxu_top pass, flat-final fail, scan-flush pass,
                               scan-enable pass, slvt-final pass``; make exits with an error
=============================  ===============================================================================

The bench and gate simulation groups ran the twelve entries of the bench list on the RTL and on every level's
synthesized and final netlists, the eleven protocol and reset cases among them, with the exchange at 298 cycles
and both latencies at 5 cycles.

3. Memory partition
===================

Both failures of the memory partition come from its flow. Its port buffer on ``sts_link_acked[2]`` was a hold cell
after the clock repair stage, and the setup repair of the global route stage removed that cell, which left the port
driving the synchronous reset's AND gate of its input register. The flow's final stage read hold +5.8 ps at FF
where sign-off read -1.3 ps on an SRAM data input, against the memory partition's SRAM hold margin of 29 ps in the
flow. The fixes are in the flow and were not run: the port buffers kept out of the setup repair's buffer removal,
or inserted again after it, and a larger SRAM hold margin. Either changes a stage that every level runs, so the next
build rebuilds and signs off every level. The memory partition's tree also reads 273.7 to 305.4 ps at SS in the
final stage, over its 300 ps budget, where release 1.2 read 264.0 to 295.0 ps.

4. Flow figures
===============

The final stages read the following figures.

==============  ==============  ==============  ==========================================================
Level           Setup SS (ps)   Hold FF (ps)    Other
==============  ==============  ==============  ==========================================================
``hxu_link``    +6.9            +10.0           0 router markers
``hxu_mem``     +11.4           +5.8            tree 273.7 to 305.4 ps at SS (skew 31.7 ps)
``hxu_top``     +74.5           +9.9            6,457 bus pieces, none over 320 ps (worst 274.3 ps), spans up
                                                to 163.2 um
==============  ==============  ==============  ==========================================================

5. Flat check
=============

The flat check of the routed levels, every tree propagated and extracted, gave the following figures.

===================================  =====================================================================
Figure                               Result
===================================  =====================================================================
crossings, setup at SS               spinor +216.6 ps, return +219.4 ps, credits +291.3 ps, scan +114.6 ps,
                                     top +144.1 ps, link ports +82.7 ps
crossings, hold at FF                least +46.4 ps (link ports)
inside the levels                    setup top +60.6 ps, memory +54.3 ps, links +32.0 ps; hold least
                                     +9.0 ps (memory)
insertion delay and skew             377.7 ps and 49.0 ps at SS, 259.1 ps and 39.4 ps at FF
partitions' mean arrivals            spread 12.3 ps at SS and 5.5 ps at FF
budgets                              7 shares over: link port inputs 41.1 and outputs 95.5 ps against 30
                                     ps, return top 326.0 ps and spinor top 364.9 ps against 285 ps, spinor
                                     destination 307.5 ps against 300 ps, the top's wire from its registers
                                     389.0 ps against 300 ps and to them 682.9 ps against 585 ps
===================================  =====================================================================

6. Not checked
==============

The hand-off (``make handoff``), the early IR estimate and ``signoff run --release`` were not run on this build.
