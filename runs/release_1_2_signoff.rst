.. ============================================================================
.. release_1_2_signoff.rst: the clean make signoff of release 1.2 of record
.. ============================================================================

=====================================================
Release 1.2 of record: clean make signoff of 4ab28ed
=====================================================

1. Run
======

One ``make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` was started at 02:21 on a clean checkout of commit
4ab28ed with an empty build folder and the locked limits beside the checkout, so that every level's lock group
compares. ``--record`` writes every level's figures into ``runs/signoff.csv`` in place of comparing them, since the
repaired protocol moved the exchange from 283 to 299 cycles and the layout moved the rest; the file from the run
is committed after it. The run rebuilt every level from the RTL to GDS and views, signed each level off whole,
partitions first, and then ran the floorplan, flat timing, scan flush, scan enable and SLVT checks and the summary.

.. code-block:: text

   git worktree add --detach ../release 4ab28ed    # build/ a link to an empty folder
   make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record

The flows of every level took 13 minutes (02:21 to 02:34), the link partition's run 11 minutes, the memory
partition's run 67 minutes and the top's run 26 minutes (03:52 to 04:18), and the checks and the summary ended at
04:21, 120 minutes in all. The flows rebuilt the build of commit 332518d to the byte: the top's final DEF and the
memory partition's final netlist compared equal, and every level's final stage read the same figures (run record
Release 1.2: layout of the link protocol repair).

2. Verdicts
===========

The verdicts and the group results are given in the following table, with excerpts of the reports in
``runs/signoff/r12_<level>.txt``. The figures that ``--record`` wrote are committed as ``runs/signoff.csv``.

=============================  ===============================================================================
Level or check                 Result
=============================  ===============================================================================
``hxu_link``                   SIGNOFF PASS, 28 groups and the lock compared; setup +15.3 ps, hold +6.7 ps, IR
                               0.44%, 54.62 mW; mutants 27 of 30 and 18 of 20
``hxu_mem``                    SIGNOFF PASS, 28 groups and the lock compared; setup +0.1 ps, hold +7.2 ps, IR
                               0.20%, 131.76 mW; mutants 26 of 30 and 19 of 20
``hxu_top``                    SIGNOFF PASS, 29 groups and the lock compared, levels and goals among them;
                               setup +98.6 ps, hold +9.1 ps, IR 2.13% (VDD) and 2.20% (VSS), 356.82 mW; DRC and
                               LVS pass; mutants 29 of 30 and 18 of 20
floorplan check                passes at every level (link 54.22%, memory 52.11% at placement entry, aspect
                               3.48:1, channels 11.23 to 11.66 um)
flat check                     FLAT TIMING PASS, FLAT CLOCK PASS, FLAT BUDGETS FAIL (7 shares over)
scan flush                     passes every chain of every level (5,461 to 5,467 flops a chain at the top)
scan enable                    passes with 2 cycles: latest ``scan_en`` arrival 1,970.0 ps at SS at
                               ``u_link_x/g_face[1].u_stage.g_entry[3].u_entry_gate.u_icg/SE``, 150.6 ps to
                               spare; each partition alone within one cycle
SLVT share                     passes: link 11.29%, memory 19.52%, top 3.30%, unit 12.71% of the final standard
                               cells
summary line                   ``SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top PASS, check-hxu_link
                               pass, check-hxu_mem pass, check-hxu_top pass, flat-final fail, scan-flush pass,
                               scan-enable pass, slvt-final pass``; make exits with an error
=============================  ===============================================================================

The bench and gate simulation groups ran the twelve entries of the bench list on the RTL and on every level's
synthesized and final netlists, the four protocol cases among them, with the exchange at 299 cycles and both
latencies at 5 cycles.

3. Flow figures
===============

The final stages of the release build read the following figures.

==============  ==============  ==============  ==========================================================
Level           Setup SS (ps)   Hold FF (ps)    Other
==============  ==============  ==============  ==========================================================
``hxu_link``    +7.3            +8.1            0 router markers; no bus input register over 40 um from its
                                                pin
``hxu_mem``     +11.1           +7.8            204 and 4 SRAM delay cells, 290 and 145 hold cells swapped in
                                                the two passes; tree 264.0 to 295.0 ps at SS
``hxu_top``     +88.6           +9.1            250, 12 and 3 strip repeaters in three rounds, 21 repeaters
                                                upsized, 26 and 3 pieces routed again; 6,477 bus pieces, none
                                                over 320 ps (worst 274.5 ps), spans up to 161.3 um
==============  ==============  ==============  ==========================================================

4. Flat check
=============

``make flat-final`` in the run reads the following.

.. code-block:: text

   mode   group                  paths setup_wns  setup_tns   paths  hold_wns   hold_tns
   func   spn                     1588     203.9        0.0    1588     145.2        0.0
   func   ret                      812     211.0        0.0     812     134.5        0.0
   func   credit                    12     350.5        0.0      12     205.3        0.0
   func   scan                      48     130.7        0.0      48      49.0        0.0
   func   top                     1062     120.2        0.0    1062      46.9        0.0
   func   link                    1056     101.8        0.0    1056      43.0        0.0
   func   inside top              3745      60.8        0.0    3745       9.1        0.0
   func   inside u_link_x        15776      34.5        0.0   15776       8.1        0.0
   func   inside u_mem           22205      47.7        0.0   22205      12.0        0.0
   corner insertion  limit     skew  limit   spread  limit
   ss         376.7    595     43.8    100      4.9     20
   ff         256.4    595     32.2    100      5.3     20
   link     port_in    top              97.7     30.0 over
   link     port_out   top              89.8     30.0 over
   ret      partition  top             334.5    285.0 over
   spn      partition  destination     321.0    300.0 over
   spn      partition  top             380.1    285.0 over
   top      from_top   top             313.0    300.0 over
   top      to_top     top             721.1    585.0 over
   FLAT CLOCK PASS
   FLAT BUDGETS FAIL: 7 shares over
   FLAT TIMING PASS

Against release 1.1 the spinor crossing's top share fell from 404.1 to 380.1 ps and the scan crossing's from
286.8 to 272.4 ps, which is now within its row. The return crossing's rose from 318.4 to 334.5 ps, the link ports'
shares moved from 40.5 and 94.3 ps to 97.7 and 89.8 ps, the top's wire to its registers from 612.0 to 721.1 ps,
and two shares are over for the first time: the spinor destination (321.0 ps) and the top's wire from its registers
(313.0 ps). What moved them was not traced.

5. What was not run
===================

``signoff run --release`` was not run, since the summary line fails on the flat budgets. The early IR estimate was
not run on this build. The hand-off views were collected by ``make handoff`` on the build of commit 27053bd, which
equals this one (``runs/handoff_manifests_r12.txt``), not on the release worktree.
