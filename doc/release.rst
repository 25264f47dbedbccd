.. ============================================================================
.. release.rst: release notes of Cradock-HXU
.. ============================================================================

==========================
Cradock-HXU releases
==========================

1. Release 1.2
==============

Release 1.2 of Cradock-HXU is commit 4ab28ed, tagged ``v1.2``. It was built and judged by one ``make -j2
TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean checkout of that commit with an empty build folder and the
locked limits beside the checkout (run record Release 1.2 of record: clean make signoff of 4ab28ed). The RTL is that
of commit 0ceac9c, which repairs the link protocol; the builds that led to the release are in the run record
Release 1.2: layout of the link protocol repair. Later commits change documents, run records, comments of the flow
scripts, the pending list and the hand-off manifests.

Every level reads SIGNOFF PASS in that run, with its lock group compared: ``hxu_link`` and ``hxu_mem`` with 28 groups passing, ``hxu_top`` with 29. The project's floorplan, scan flush, scan enable and SLVT checks pass, and the
flat check reads FLAT TIMING PASS, FLAT CLOCK PASS and FLAT BUDGETS FAIL with 7 shares over, so the summary line
reads ``SIGNOFF SUMMARY FAIL`` and ``make signoff`` exits non-zero. The design is not signed off, and ``signoff
run --release`` was not run. The release is taken from this build as the hand-off of a block whose budgets are
not closed.

2. Changes from release 1.1
===========================

The changes of release 1.2 are listed in the following table.

===============================  ================================================================================
Change                           Reason
===============================  ================================================================================
framing while hunting            any good flit at a tested position sets the framing, so a beat lost by the PHY
                                 is recovered by the replay (Cradock-HXU specification, section 5.5; DR-31)
done after acknowledgment        done waits until every half-spinor of each face is acknowledged, through the
                                 new ports ``sts_acked`` and ``sts_link_acked`` (Cradock-HXU interface
                                 specification, section 4; DR-32)
link reset events                ``fab_evt_link_reset`` pulses only for a clear that loses part of an exchange in
                                 flight, driven by the tracker through ``evt_link_lost`` (DR-33)
exchange bit of empty links      a start toggles e_L only for links with a nonzero count (DR-34)
acknowledgment-only timer        8 cycles instead of 32, so the last acknowledgments of an exchange return soon
                                 and the exchange takes 299 cycles
fabric rules                     after an event and after its own unit reset (Cradock-HXU integration notes,
                                 section 7)
hand-off SDC                     every level and mode reads alone, with the bus loads written in and the port
                                 budgets counted from sign-off's reference register (DR-35)
scan enable and SLVT checks      ``make signoff`` holds the settling of ``scan_en`` to 2 cycles and the SLVT share
                                 of the final cells to 35% (DR-36, DR-37)
input registers by their pins    a link partition bus input register is moved onto its pin after global
                                 placement, which keeps the view's slew limits at the spinor pins
router markers                   the nets of markers left by the router are routed again
memory partition ECO             its hold trim and SRAM delay cells are taken again after the routed repair
top ECO                          pieces that the memory partition drives are routed again over the slew aim, in
                                 three rounds, and the drivers of the partitions' ``scan_en`` pins are upsized
                                 over 240 ps
===============================  ================================================================================

The top's ports, their budgets and the die are those of release 1.1.

3. Open items of release 1.2
============================

Each open item is listed in the following table with its figure and cause, as the pending list and the review
table give it.

==========================  ======================================================================================
Item                        Figure and cause
==========================  ======================================================================================
``flat_budgets``            7 shares over their budget rows: the top's shares of the spinor (380.1 ps) and return
                            (334.5 ps) crossings against 285 ps, the spinor destination share 321.0 ps against
                            300 ps, the top's wire from its registers 313.0 ps against 300 ps and to them 721.1 ps
                            against 585 ps, the link ports' top shares 97.7 and 89.8 ps against 30 ps, while every
                            crossing meets
``ir_estimate_top``         the early IR estimate reads 1.22 and 1.28 times sign-off's drop (build s16); not run on
                            this build
W-10                        a unit reset of either end between one end's completion of an exchange and the other
                            end's last acknowledgment can pair different exchanges; the Murphi model shows it
W-11                        the link reset window run does not check where the repaired tracker starts to report
                            a clear around a start
==========================  ======================================================================================

The hand-off SDC is exact at SS and up to 4.6 ps apart from sign-off's hold at FF, where sign-off takes another
reference register (DR-35). The memory partition's setup passes by 0.1 ps.

4. Release 1.1
==============

Release 1.1 of Cradock-HXU, the halo exchange unit of the lattice QCD torus node, is commit b8daab4, tagged
``v1.1``. It was built and judged by one ``make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean
checkout of that commit with an empty build folder and the locked limits beside the checkout, which rebuilt every
level from the RTL to GDS and views, ran the sign-off command on every level with its lock group compared, and then
ran the project's floorplan, flat timing and scan flush checks and the summary line (run record Release 1.1 of
record: clean make signoff of b8daab4). The RTL is that of commit 56d8c1d, where it was frozen; an earlier build of
release 1.1 at that commit was not signed off (run record Release 1.1 build and sign-off). Later commits change
documents, run records, the pending list and the cell class report.

The design is not signed off. In that run the link and memory partitions passed their whole sign-off (SIGNOFF
PASS), and the top read SIGNOFF OPEN with 28 groups passing and its electrical item open on 2 pins over the slew
limit at SS. The flat check read FLAT TIMING PASS, FLAT CLOCK PASS and FLAT BUDGETS FAIL (6 shares over), so the
summary line reads SIGNOFF SUMMARY FAIL and ``make signoff`` exits non-zero (section 4). The release is taken from
this build as the hand-off of a block whose closure is not complete. ``signoff run --release`` was not run, since
the top is not signed off.

5. Changes from release 1.0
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
bus slew ECO                     the top's ECO stage puts a repeater on each bus piece over 275 ps of slew at SS,
                                 at the free strip or channel site that halves it, in two rounds, and upsizes the
                                 top repeater of a piece to or from a feedthrough pin (sign-off electrical)
bus loads                        a memory bus output's piece to its feedthrough pin counts 1.83 times its span, the
                                 90th percentile of the routed pieces (run record Bus pieces over the slew aim)
memory partition ECO             hold cells trimmed on input port paths up to 25 ps of setup at SS, and a delay cell
                                 at each SRAM input under 29 ps of hold at FF, for the reference register and the
                                 SRAM clock trunk that sign-off reads apart from the flow (sign-off slack)
===============================  ================================================================================

The top's ports, their budgets and the unit's latencies are those of release 1.0.

6. Contents
===========

Each release contains the following.

==============================  ===================================================================================
Item                            Where
==============================  ===================================================================================
RTL of every level              ``rtl/``, 48 SRAMs and register files behind wrappers
testbench and models            ``tb/``, ``model/``
constraints of both modes       ``constraints/``
flow and checks                 ``flow/``, ``checks/``, ``tests/``, ``tools/``
sign-off configurations         ``signoff/``, with the locked limits and the pending list
hand-off views                  ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner
                                and SDC of both modes of each level, with a manifest; the views of the release 1.2
                                build were collected (``runs/handoff_manifests_r12.txt``), those of the release
                                1.1 build were not
documents                       specification, interface, bus plan with budgets, integration notes, design review
run records                     ``runs/``, with excerpts of the sign-off reports in ``runs/signoff/``
==============================  ===================================================================================

7. Verdicts of release 1.1
==========================

The sign-off verdict of each level in the release 1.1 run is given in the following table.

==========  ====================  ===========================================================================
Level       Verdict               Groups
==========  ====================  ===========================================================================
hxu_link    SIGNOFF PASS          28 pass, lock compared; record written (``--record``)
hxu_mem     SIGNOFF PASS          28 pass, lock compared; record written (``--record``)
hxu_top     SIGNOFF OPEN          28 pass, lock compared, levels and goals pass; electrical open (2 pins
                                  over at SS); record written (``--record``)
==========  ====================  ===========================================================================

The project's checks on the build: the floorplan check passes at every level, the flat check reads FLAT TIMING
PASS, FLAT CLOCK PASS and FLAT BUDGETS FAIL (6 shares over), and the scan flush passes every chain of every level.
The summary line reads ``SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top OPEN, check-hxu_link pass,
check-hxu_mem pass, check-hxu_top pass, flat-final fail, scan-flush pass``.

8. Open items of release 1.1
============================

Each open item is listed in the following table with its figure and cause, as the pending list gives it.

==========================  ======================================================================================
Item                        Figure and cause
==========================  ======================================================================================
``hxu_top:electrical``      2 pins over 320 ps at SS, none at TT or FF: ``u_mem/ft_z_in[71]`` at 341.5 ps, at the
                            end of a piece from a memory bus output to its feedthrough pin routed 1.92 times its
                            span, which the routed top's ECO stage keeps whole, and ``u_link_y/scan_en`` at
                            308.7 ps against the link view's 304.3 ps
``flat_budgets``            the top's shares of the spinor, return and scan crossings, its wire to its own
                            registers and the link ports' top shares are over their budget rows (6 shares), while
                            every crossing meets
``mem_tree_depth``          the memory partition's tree reads up to 303.2 ps at SS against the plan's 300 ps;
                            sign-off sets no bound on it
``ir_estimate_top``         the early IR estimate reads 1.22 and 1.28 times sign-off's drop (build s16); not run on
                            this build
==========================  ======================================================================================

The Cradock-HXU design review lists the findings of the far-bit and clock-spine revision and the weaknesses that
are not failing checks; the link reset windows W-7, W-8 and W-9 are closed.

9. Release 1.0
==============

Release 1.0 is commit 692f6c8, built and judged by one ``make signoff`` on a clean checkout of that commit (run
record Release build and sign-off). It stays buildable from that commit. The link partition passed its whole
sign-off; the memory partition was open on slack and electrical and the top on electrical, levels and record. The
top's 1,271 pins over the slew limit at SS, up to 1,066 ps, lay on the first piece of the 786 far bus bits, and
two link reset windows around a start were resolved wrongly (W-7, W-8). The build s16 of commit 3a967fb closed the
memory partition (SIGNOFF PASS) and left the top open on electrical alone (run record Constraints on extracted
wires and hold trim).
