.. ============================================================================
.. release.rst: release notes of Cradock-HXU
.. ============================================================================

==========================
Cradock-HXU releases
==========================

1. Release 1.1
==============

Release 1.1 of Cradock-HXU, the halo exchange unit of the lattice QCD torus node, is commit 56d8c1d, tagged
``v1.1``. It was built and judged by one ``make -j2 TOOL_THREADS=8 signoff`` on a clean checkout of that commit
with an empty build folder and the locked limits beside the checkout, which rebuilt every level from the RTL to GDS
and views, ran the sign-off command on every level with its lock group compared, and then ran the project's
floorplan, flat timing and scan flush checks (run record Release 1.1 build and sign-off). The RTL is frozen at
that commit. Later commits change documents, run records and the pending list only.

The design is not signed off. In that run the link partition passed its whole sign-off. The memory partition's
run failed its slack group by 0.9 ps on one scan input path and had not finished four constraint audits when the
work session that made the release ended, so the top's whole run and the project's checks did not start in it.
The top's groups were run alone with ``--only`` on the same build, and the floorplan, flat timing and scan flush
checks by hand (section 4). The release is taken from this build as the hand-off of a block whose closure is not
complete.

2. Changes from release 1.0
===========================

The changes of release 1.1 are listed in the following table.

===============================  ================================================================================
Change                           Reason
===============================  ================================================================================
feedthrough repeaters            the 768 far bus bits pass one buffer of ``hxu_mem`` half way across it, through the
                                 port pairs ``ft_<d>_in`` and ``ft_<d>_out`` (Cradock-HXU interface specification,
                                 section 9), so that every bus piece between two drivers spans at most 160 um
memory partition pins            bus pins grouped by destination within each column and placed by script, fabric
                                 data pins spread under their columns, feedthrough pins inside the outline
                                 (Cradock-HXU bus plan, sections 2 and 3)
link reset windows               a link reset decided around a start leaves face L either in the exchange or closed
                                 with an event at both partitions (W-7, W-8, W-9 of the design review; Cradock-HXU
                                 interface specification, section 6.5)
top clock spine                  the top's own registers and the partition clock pins hang on a designed spine
                                 along the south strip, in place of the tree builder's 11 to 15 levels
                                 (Cradock-HXU specification, section 10.1)
budget verdict and summary       the flat check judges each crossing share against a budget row that fits its
                                 crossing's allowance, and ``make signoff`` ends with one summary line and fails
                                 unless every level passes and every check passes
north strip                      6.48 um instead of 6.0 um, for the bus wires along the memory partition's edge
===============================  ================================================================================

The top's ports, their budgets and the unit's latencies are those of release 1.0.

3. Contents
===========

The release contains the following.

==============================  ===================================================================================
Item                            Where
==============================  ===================================================================================
RTL of every level              ``rtl/``, 48 SRAMs and register files behind wrappers
testbench and models            ``tb/``, ``model/``
constraints of both modes       ``constraints/``
flow and checks                 ``flow/``, ``checks/``, ``tests/``, ``tools/``
sign-off configurations         ``signoff/``, with the locked limits and the pending list
hand-off views                  ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner
                                and SDC of both modes of each level, with a manifest; the views of this build
                                were not collected
documents                       specification, interface, bus plan with budgets, integration notes, design review
run records                     ``runs/``, with excerpts of the sign-off reports in ``runs/signoff/``
==============================  ===================================================================================

4. Verdicts
===========

The sign-off verdict of each level in the release run is given in the following table.

==========  ====================  ===========================================================================
Level       Verdict               Groups
==========  ====================  ===========================================================================
hxu_link    SIGNOFF PASS          29 pass, lock compared
hxu_mem     not finished          every finished group passes but slack (0.9 ps short); clocks, constrained,
                                  exceptions and sdc still running
hxu_top     groups run alone      electrical open (64 pins over at SS); slack, IR, LVS, gate
                                  simulation, equivalence, bench and 13 more pass; DRC, levels, goals
                                  and record still running; clocks, constrained, exceptions, sdc,
                                  coverage and mutants not run
==========  ====================  ===========================================================================

The project's checks on the build: the floorplan check passes at every level, the flat check at commit 01a0179
reads FLAT TIMING PASS, FLAT CLOCK PASS and FLAT BUDGETS FAIL (9 shares over), and the scan flush passes every chain of every level.

5. Open items
=============

Each open item is listed in the following table with its figure and cause, as the pending list gives it.

==========================  ======================================================================================
Item                        Figure and cause
==========================  ======================================================================================
``hxu_top:electrical``      64 pins over 320 ps at SS (18 at TT, 9 at FF), up to 454.8 ps, on bus pieces of 123 to
                            161 um of span that the router took 1.1 to 2.3 times that long; the partitions' bus
                            outputs are sized for 1.15 times the span
``hxu_mem:slack``           one scan input path 0.9 ps short at SS in func, which the flow reads above its margin
                            against another reference register
``flat_budgets``            the spinor (894 ps) and return (921 ps) shares, the top's wire to its own registers and
                            the link ports' top share are over their budget rows of 885 ps and 550 ps, while every
                            crossing meets
``ir_estimate_top``         the early IR estimate reads 1.22 and 1.28 times sign-off's drop (build s16); not run on
                            this build
==========================  ======================================================================================

The Cradock-HXU design review lists the findings of the far-bit and clock-spine revision and the weaknesses that
are not failing checks; the link reset windows W-7, W-8 and W-9 are closed.

6. Release 1.0
==============

Release 1.0 is commit 692f6c8, built and judged by one ``make signoff`` on a clean checkout of that commit (run
record Release build and sign-off). It stays buildable from that commit. The link partition passed its whole
sign-off; the memory partition was open on slack and electrical and the top on electrical, levels and record. The
top's 1,271 pins over the slew limit at SS, up to 1,066 ps, lay on the first piece of the 786 far bus bits, and
two link reset windows around a start were resolved wrongly (W-7, W-8). The build s16 of commit 3a967fb closed the
memory partition (SIGNOFF PASS) and left the top open on electrical alone (run record Constraints on extracted
wires and hold trim).
