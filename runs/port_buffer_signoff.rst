.. ============================================================================
.. port_buffer_signoff.rst: port buffers, SRAM hold passes and slew splits
.. ============================================================================

==========================================================================
Port buffers, SRAM hold passes and slew splits: make signoff of dc8bdae
==========================================================================

1. Cause
========

The make signoff of commit 4652323 (run record Exchange counts: clean make signoff of commit 4652323) failed the
memory partition on two items, and the top on its levels group for that reason alone.

The input port ``sts_link_acked[2]`` drove the AND gate of its input register's synchronous reset with no buffer.
The clock repair stage buffers every switching port, and the hold repair after it had put a hold cell in place of
that buffer. The setup repair of the global route stage then removed the hold cell.

The SRAM data input ``g_slice[2].u_slice.g_spinor[0].u_sram.u_macro/wd_in[29]`` read -1.3 ps of hold at FF in
sign-off. A timing session on the flow's final database read it at +14.6 ps, under the SRAM hold margin of 29 ps,
so the margin was not too small: the input was never padded. The second SRAM pass of the ECO stage, after the
routed repair, had found it above the margin, and the routing of that pass's own delay cells then moved it under.
Sign-off clocks that SRAM 13.0 ps later than the flow (219.2 ps against 206.2 ps at FF), which the margin covers.

2. Fixes
========

Commit 8e60d94 adds ``flow/port_buffers.tcl``. It lists the input ports whose net reaches any cell but a buffer or a
hold cell, leaving out the clock ports and ``scan_en``, which case analysis holds in every mode, and buffers each
beside its pin. The global route stage runs it after its repairs, and the ECO stage after the routed repair, routing
the new nets. On the build of commit 4652323 it found ``sts_link_acked[2]`` at the memory partition and no port at
the link partition or the top. The same commit repeats the ECO stage's SRAM pass after a new extraction until a
pass finds no input under the margin, three passes at most, each with its own report.

The first build with these fixes (flows of commit 8e60d94) passed the memory partition's slack and electrical
groups on timing and port buffers, and failed them on slew. Its routed repair left two long nets over the 320 ps
limit at SS in every round. An INVx5 in the south band drives two SRAM data inputs and a hold cell that the repair
had put beside an SRAM 70 um north of it. The lines of sign-off's electrical group were these:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst hold15826/A 0.3344 ns (at most 0.32), hold10916/A 0.3237 ns (at most 0.32)
   fail slew/shift/SS: 2 pins over; worst hold15826/A 0.3344 ns (at most 0.32), hold10916/A 0.3237 ns (at most 0.32)

Commit a8579c7 adds ``flow/slew_split_eco.tcl``, which the ECO stage runs last. Each net with an input pin over its
slew limit gets a BUFx4 halfway between its driver and the centre of its loads, which takes all the loads, and the
touched nets are routed again. It split the two nets, and a sign-off run of the memory partition's slack and
electrical groups then passed both (setup +2.0 ps, hold +7.5 ps).

The flows rebuilt each level from its global route stage. The link partition's databases came out identical to
those of commit 4652323, since its port check and slew pass find nothing. The memory partition's ECO stage logged
the following lines.

.. code-block:: text

   sram hold: 181 delay cells at 181 SRAM inputs
   sram hold: 12 delay cells at 11 SRAM inputs
   sram hold: 2 delay cells at 2 SRAM inputs
   sram hold: no SRAM input under the margin
   eco: 0 input ports buffered again
   eco: 2 nets over the slew limit split
   eco: after, setup 10.6 ps at ss, hold 6.7 ps at ff

3. First run
============

The testbench then ran both_reset_answer_only on every link (commit dc8bdae, run record Exchange counts, section 7),
and ``make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` was run at that commit on the build folder of the
flows above, with the locked limits beside the checkout. Every flow stage was up to date, so the run signed every
level off whole, partitions first, and then ran the floorplan, flat timing, scan flush, scan enable and SLVT checks
and the summary. It took 102 minutes (11:20 to 13:02), the link partition 10, the memory partition 63 and the top
26, and read the following verdicts.

.. code-block:: text

   SIGNOFF PASS hxu_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hxu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hxu_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top FAIL, check-hxu_link pass, check-hxu_mem pass, check-hxu_top pass, flat-final fail, scan-flush pass, scan-enable pass, slvt-final pass

The memory partition passed whole, with setup +2.0 ps and hold +7.5 ps. The top failed its electrical group on two
bus pieces into the memory partition's return inputs:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_mem/ret_x_data[58] 0.2663 ns (at most 0.2581), u_mem/ret_x_data[30] 0.2745 ns (at most 0.272)

The limit of each is the pin's own in the memory partition's view at SS, which the new layout lowered from 264.0 to
258.1 ps and from 278.1 to 272.0 ps. The flow read the first piece at 257.7 ps, under that limit and under the strip
ECO's fixed aim of 275 ps, so the ECO gave it no repeater. Commit 9b5aa73 makes the strip ECO read every partition
pin's limit from its view at SS and aim at 0.9 of it where that is below 275 ps. On this build that selects four
return pieces (``ret_x_data[30]``, ``[44]``, ``[51]`` and ``[58]``), and a sign-off run of the new top's slack and
electrical groups passed both (setup +83.3 ps, hold +9.2 ps). The link and memory partitions' ECO stages, which
source the same script, ran again and gave the same databases, views and GDS, byte for byte, so their layouts are
those that this run signed off.

4. Run of record
================

``make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` was run at commit 9b5aa73 on a copy of the build folder
above, on which the flows of that commit had rebuilt the top from synthesis and run the partitions' ECO stages
again. Every flow stage was then up to date, and the run signed every level off whole. It took 110 minutes (13:05
to 14:55): the link partition 12, the memory partition 67 and the top 28, then the checks and the summary.

.. code-block:: text

   make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record   # at dc8bdae, section 3
   make -j2 TOOL_THREADS=7 all                             # at 9b5aa73, on a copy of that build folder
   make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record   # at 9b5aa73, the run of record

5. Verdicts
===========

The verdicts and the group results are given in the following table, with excerpts of the reports in
``runs/signoff/pb_<level>.txt``. The figures that ``--record`` wrote are committed as ``runs/signoff.csv``.

=============================  ===============================================================================
Level or check                 Result
=============================  ===============================================================================
``hxu_link``                   SIGNOFF PASS, 28 groups and the lock compared; setup +9.9 ps, hold +8.9 ps, IR
                               0.44%, 54.66 mW; mutants 26 of 30 and 18 of 20
``hxu_mem``                    SIGNOFF PASS, 28 groups; setup +2.0 ps, hold +7.5 ps, IR 0.24%, 132.11 mW;
                               mutants 26 of 30 and 18 of 20
``hxu_top``                    SIGNOFF PASS, 29 groups; setup +83.3 ps, hold +9.2 ps, IR 2.13% (VDD) and
                               2.20% (VSS), 357.39 mW; DRC and LVS pass; mutants 29 of 30 and 18 of 20
floorplan check                passes at every level (link 54.45%, memory 52.43% at placement entry, aspect
                               3.48:1, channels 11.23 to 11.66 um)
flat check                     FLAT TIMING PASS, FLAT CLOCK PASS, FLAT BUDGETS FAIL (8 shares over)
scan flush                     passes every chain of every level
scan enable                    passes with 2 cycles: latest ``scan_en`` arrival 1,766.0 ps at SS at
                               ``u_link_t/spn_data_q[41]/SE``, 473.9 ps to spare
SLVT share                     passes: link 5.49%, memory 21.13%, top 4.29%, unit 8.92% of the final standard
                               cells
summary line                   ``SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top PASS,
                               check-hxu_link pass, check-hxu_mem pass, check-hxu_top pass, flat-final fail,
                               scan-flush pass, scan-enable pass, slvt-final pass``; make exits with an error
=============================  ===============================================================================

The top's survivors 4 and 105 of the build of commit 4652323 are caught. Its survivors are 5, and 91 and 106 among
the control mutants. The partitions' survivors are those of that build.

6. Flow and flat figures
========================

The final stages and the flat check read the following figures, with those of the build of commit 4652323.

===================================  ==============================  ==============================
Figure                               Commit 4652323                  Commit 9b5aa73
===================================  ==============================  ==============================
memory partition, flow setup, hold   +11.4 ps, +5.8 ps               +10.6 ps, +6.7 ps
memory partition tree at SS          273.7 to 305.4 ps               275.3 to 302.8 ps
top, flow setup, hold                +74.5 ps, +9.9 ps               +76.6 ps, +9.4 ps
bus pieces, worst slew at SS         274.3 ps of 6,457               274.7 ps of 6,479
crossings, least setup at SS         +82.7 ps (link ports)           +84.1 ps (link ports)
return crossing, setup at SS         +219.4 ps                       +184.7 ps
inside the levels, least setup       +32.0 ps (links)                +32.0 ps (links)
hold, least                          +9.0 ps (memory)                +9.4 ps (top)
insertion delay and skew, SS         377.7 ps, 49.0 ps               380.6 ps, 50.2 ps
partitions' mean arrivals            12.3 ps (SS), 5.5 ps (FF)       16.3 ps (SS), 9.9 ps (FF)
budget shares over                   7                               8
===================================  ==============================  ==============================

The eighth share over is the return crossing's destination share, 303.9 ps against 300 ps, which the memory
partition's new layout moved from 296.1 ps. The other seven are those of the earlier build: the top's shares of the
spinor (370.4 ps) and return (351.3 ps) crossings against 285 ps, the spinor destination share 300.6 ps against
300 ps, the top's wire from its registers 342.9 ps against 300 ps and to them 667.4 ps against 585 ps, and the link
ports' top shares 33.9 and 96.8 ps against 30 ps. Every crossing meets with setup to spare.

7. Not checked
==============

A build of commit 9b5aa73 on an empty folder was not run. The partitions' databases come from the earlier flows on
the same folder, with each stage run again where its inputs' content changed, and the ECO stages of commit 9b5aa73
gave them byte for byte. ``signoff run --release`` and the early IR estimate were not run on this build. The top's
hand-off comparison did not finish (section 8).

8. Hand-off
===========

``make handoff`` then ran on the same build folder at commit 7225c74, whose design and flow equal commit 9b5aa73.
Every level's SDC of both modes read alone with 0 faults, and the manifests are in
``runs/handoff_manifests_pb.txt``. ``make handoff-compare`` compared the port slacks of the hand-off SDC with those
of sign-off's constraints. It was run under a 20-minute time-out, which stopped it in the top's comparison.

.. code-block:: text

   HANDOFF SDC MATCHES at SS: hxu_link, at FF up to 0.17 ps apart
   HANDOFF SDC MATCHES at SS: hxu_mem, at FF up to 5.18 ps apart
   make: *** [flow/handoff.mk:143: handoff-compare-hxu_top] Terminated
