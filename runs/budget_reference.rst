.. ============================================================================
.. budget_reference.rst: constraints on extracted wires and hold trim
.. ============================================================================

=====================================================================
Constraints on extracted wires and hold trim
=====================================================================

1. Cause
========

The port budgets of every level count from a register at the mean clock arrival, which the constraints choose by
the arrivals that the timer holds as they are read (``constraints/hxu_core.sdc``). Every stage read them with its
database alone, before any wire was estimated or extracted, so the register was chosen on a tree without wires.
On the memory partition with the tap change of run record Memory partition tree, taps driving the first level,
the flow's final stage timed the fabric write inputs from ``g_slice[2].u_slice.spn_data[155]`` at 264.8 ps (late
derate) while the extracted mean was 279.9 ps, and sign-off, which reads the constraints on its own extraction,
chose a register at 285.5 ps. The flow read setup at +4.7 ps and sign-off at -15.9 ps:

.. code-block:: text

   fail setup/func/SS: -0.015891 ns (at least 0), wr_data[194] to u_write.capture_data_q[194]$_DFF_P_/D;
        273 of 23330 endpoints miss, by 1.549 ns in all

Once the reference matched, the same inputs missed by 1.8 ps on one endpoint with 13 ps or more of hold in hand.
Their paths carried up to six hold cells, put in by the hold repair before routing, and the repair on the routed
database only adds and sizes cells for setup:

.. code-block:: text

   0.7000    0.9902 ^ input external delay
   0.0221    1.0140 ^ hold15882/Y (HB1xp67_ASAP7_75t_L)
   0.0201    1.0341 ^ hold17386/Y (BUFx2_ASAP7_75t_L)
   ...       (four more hold cells)
   0.0619    1.1713 ^ input6681/Y (HB1xp67_ASAP7_75t_SL)
  -0.0018   slack (VIOLATED)

2. Changes
==========

The changes are listed in the following table.

================================================  ======================================================
Change                                            Where
================================================  ======================================================
Constraints read again once the wires are         ``read_constraints_on_wires`` in ``flow/backend.tcl``,
estimated or extracted, in the repair, route,     called by the clock repair, hold repair, global route,
ECO and final stages                              detailed route, ECO and final stages (commit 360e277)
Hold cells on paths under the setup margin tried  ``flow/hold_trim_eco.tcl``, sourced by the ECO stage
as faster masters no wider than themselves,       before its repair, report ``15_eco.hold_trim.rpt``
keeping the hold margin through each cell's       (commit fcea5e2)
output, their nets routed again
Memory partition's ECO setup margin 10 ps         ``flow/hxu_mem.tcl`` (commit 3a967fb), since sign-off
                                                  read these inputs' setup up to 7.7 ps worse than the
                                                  flow once the reference matched
Strip repeater ECO releases a channel repeater    ``flow/bus_strip_eco.tcl`` (commit f0a8468)
that drives a far piece for the insertion alone
================================================  ======================================================

The last change came from the top: read on the extracted wires, its budgets put ``spn_z_data[116]``, a far piece
driven by a channel repeater, under the strip ECO's margin, and the buffer insertion refused the held driver and
stopped the stage.

3. Result
=========

Build s16 is a copy of build rec2 on which ``make -j2 TOOL_THREADS=8 all`` at commit 3a967fb redid every stage
whose inputs had changed: the link partition from its clock tree stage, the memory partition from its floorplan
(its placement is equal to build rec2's to the byte), and the top from synthesis. Each level was then signed off by
a whole run. The flow's figures are compared in the following table.

======================================  ===============  ===============  ===============
Figure                                  Link             Memory           Top
======================================  ===============  ===============  ===============
ECO start, setup SS / hold FF (ps)      +5.2 / +4.9      +1.4 / -4.2      -33.1 / +8.2
Hold cells swapped by the trim          0                31 on 46 ends    0
Final, setup SS / hold FF (ps)          +7.6 / +8.1      +8.2 / +6.5      +35.8 / +8.2
Final, build rec2 (ps)                  +5.8 / +8.1      +1.2 / +7.7      +14.6 / +8.8
======================================  ===============  ===============  ===============

The whole sign-off runs of build s16 are compared with those of build rec2 in the following table.

======================================  =====================  =====================  =====================
Figure                                  Link                   Memory                 Top
======================================  =====================  =====================  =====================
Result, build s16                       SIGNOFF PASS           SIGNOFF PASS           SIGNOFF OPEN
                                                                                      (electrical)
Setup at SS, s16 (rec2)                 +13.8 ps (+11.6)       +3.7 ps (+8.9)         +47.8 ps (+50.1)
Hold at FF, s16 (rec2)                  +7.3 ps (+3.8)         +5.4 ps (+0.2)         +8.2 ps (+8.5)
Power, s16 (mW)                         54.74                  131.64                 357.37
Slew at SS                              met                    met                    1,259 pins over, up to
                                                                                      1,038 ps (1,199 on rec2)
Static IR drop, VDD / VSS               0.44% / 0.43%          0.24% / 0.23%          2.09% / 2.22%
======================================  =====================  =====================  =====================

The memory partition's worst setup is now on its fabric write inputs at +3.7 ps, where build rec2 had +8.9 ps with
a tree 27 ps deeper, and its worst hold is on an SRAM path (+5.4 ps). The top's ``min_period`` item on
``u_mem/core_clk`` passes at +15.4 ps. Each run's lock group found no locked limits beside the checkout, which was
a second work tree, and a run of ``--only lock`` on the same checkout then passed at both partitions; the top's run
compared them. The top's first run failed its record group on its cell area (1,719 um2 against 1,772.4 um2
recorded, fewer hold cells at the top), and the run was made again with ``--record``: SIGNOFF OPEN on electrical
alone, 28 groups passing with the same figures, the new ones written to ``runs/signoff.csv``.

Flat timing on the final netlists and SPEF with every tree propagated (``make flat-final``) gave FLAT TIMING PASS
and FLAT CLOCK PASS: the spinor crossing at +29.3 ps (build rec2 +26.1 ps), inside the top +25.9 ps, the memory
partition +15.9 ps and the link partitions +28.0 ps, hold +7.8 ps least (inside the top, rec2 +2.3 ps). The unit's
insertion delay is 481.2 ps at SS and 317.7 ps at FF, its window 54.0 and 34.4 ps, and the partitions' means lie
within 10.3 and 9.4 ps. The budget report is still over on the top's wires and the return destinations (up to
698.5 ps), as listed. The scan flush passes every chain of every level, and the floorplan checks pass.

4. Not done
===========

No clean ``make signoff`` of commit 3a967fb was run. Build s16 redid, from a copy of build rec2, every stage
whose inputs had changed by content; stages that were redone with unchanged inputs gave the same databases to the
byte (the link partition's clock tree stage, the memory partition's placement), but a build from a clean checkout
was not compared. The
hold trim is judged on the ECO's own extraction, and it found no end to trim at the link partitions or the top.
The link partition's hold cells grew from 3,570 to 3,859 with the constraints read on the wires.
