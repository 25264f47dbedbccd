.. ============================================================================
.. release.rst: release note of Cradock-HXU 1.0
.. ============================================================================

==========================
Cradock-HXU release 1.0
==========================

1. Release
==========

Release 1.0 of Cradock-HXU, the halo exchange unit of the lattice QCD torus node, is commit 692f6c8, tagged
``v1.0``. It was built and judged by one ``make signoff`` on a clean checkout of that commit with an empty build
folder, which rebuilt every level from the RTL to GDS and views and ran the sign-off command on every level, then
the project's floorplan, flat timing and scan flush checks (run record Release build and sign-off). Later commits
change documents and run records only.

The design is not signed off. The link partition passes its whole sign-off, and the memory partition and the top
are open on the items of section 4. The release is taken from the best routed database, as the hand-off of a block
whose closure is not complete.

2. Contents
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
                                and SDC of both modes of each level, with a manifest (``runs/handoff_manifests.txt``)
documents                       specification, interface, bus plan with budgets, integration notes, design review
run records                     ``runs/``, with excerpts of the sign-off reports in ``runs/signoff/``
==============================  ===================================================================================

3. Verdicts
===========

The sign-off verdict of each level in the release run is given in the following table.

==========  ============  ===================================================================================
Level       Verdict       Groups
==========  ============  ===================================================================================
hxu_link    SIGNOFF PASS  29 pass, and ``signoff run --release`` passes as well
hxu_mem     SIGNOFF OPEN  27 pass; slack and electrical open
hxu_top     SIGNOFF OPEN  27 pass, DRC and LVS of the merged GDS among them; electrical, levels and record open
==========  ============  ===================================================================================

The project's own checks gave the following: the floorplan check and the scan flush pass at every level, and the
flat check's clock window passes while its timing fails on one group inside the top.

4. Open items
=============

Each open item is listed in the following table with its figure and cause, as the pending list gives it.

==========================  ======================================================================================
Item                        Figure and cause
==========================  ======================================================================================
``hxu_mem:slack``           hold misses by 8.6 ps at FF on 265 return inputs and setup by 1.1 ps at SS on one; the
                            hold buffers for the -40 ps minimum input delay take 2.2 times as long at SS. Three
                            attempts have missed (run records Memory partition, designed clock structure; Return bus
                            budget and memory hold margin, trial; Return bus hold budget at its source)
``hxu_mem:electrical``      5 logic pins at up to 332 ps against 320 ps at SS, on the fanout of two AO32 cells
``hxu_top:electrical``      1,271 pins over 320 ps at SS, up to 1,066 ps, on the first piece of the 786 far bus bits,
                            which need a driver over ``u_mem``; five plans of the top alone have missed
``hxu_top:levels``          the memory partition's run is open
``hxu_top:record``          ``runs/signoff.csv`` has no row of the top, since the release run was made without
                            ``--record``
flat timing inside the top  -20.7 ps of setup at SS on the link valid outputs, gated by the top's reset register,
                            against their output delay from the unit's mean arrival
partition budgets           the measured shares of the spinor and return crossings do not fit one budget of
                            970 ps, so the flat check's budget report is over on top wires and destinations
early IR estimate           reads a fifth of the sign-off drop, for a reason not found
==========================  ======================================================================================

The Cradock-HXU design review lists the weaknesses that are not failing checks, among them two windows of a link
reset around a start that the RTL resolves wrongly (W-7, W-8).
