.. ============================================================================
.. return_drain.rst: acknowledgment after the return, reset drain, empty starts
.. ============================================================================

======================================================================================
Acknowledgment after the return, reset drain and empty starts: make signoff of df5898c
======================================================================================

1. Faults
=========

Two faults of the link positions of commits 2a72b2b and 2a65861 lost or overwrote halos at the top's ports on
legal input, without an event.

A start that includes a link with send and receive count 0 set the link's receive exchange bit to the memory
partition's epoch register ``epoch_q``, which is 0 after reset whatever the exchange count. With an even count the
neighbour's next exchange with flits carries bit 0, so its flits went into the halo banks before the unit started
that exchange, over halos that the fabric could still read. The unit's start then cleared the received count, and
no done followed. The message model does not hold the epoch register: a start of a link with both counts 0 leaves
its receive exchange bit where the position puts it, which is the rule that the RTL now follows.

A link acknowledged a flit at its decision, while the halo write waited behind the return queues and the halo
write arbiter. A unit reset dropped the writes still queued. A partner that completed its part on those
acknowledgments answered the unit's init request one exchange ahead, so the unit counted its part complete at
once, and a halo of that part was never written (weakness W-13 of the Cradock-HXU design review).

2. Repairs
==========

Commit 666a062 changes three rules (Cradock-HXU specification, sections 2, 5.3 and 5.6):

* A start that includes a link with both counts 0 gives it the complement of bit 0 of its count, the bit that
  the receiver expects before a start, so the neighbour's flits stay held until the unit's start.
* The ack field is the expected sequence number less 1 while the last accepted flit still waits in the receive
  output register for a return credit. An acknowledgment covers only flits that the return path has taken.
* The memory partition's return queues and halo write arbiters take ``drain_rst_n``, which acts from the 22nd edge
  of the partition's reset. A 20-stage history of the partition's reset without a reset of its own sets it. The 16
  entries that the four link partitions' return credits allow finish by edge a+20 when they all go to one bank, so
  the unit reset must last 24 cycles (Cradock-HXU interface specification, section 5.1).

The synthesis figures of the two partitions are given in the following table, against the build of commit
9b5aa73.

========================================  ==================  ==================
Figure                                    Commit 9b5aa73      Commit 666a062
========================================  ==================  ==================
link partition cells, registers           39,718, 7,879       39,627, 7,881
link partition area in synthesis          7,057.8 um2         7,054.4 um2
memory partition cells, registers         42,841, 10,559      41,947, 10,580
memory partition area in synthesis        26,905.1 um2        26,863.0 um2
utilization at placement entry            54.45%, 52.43%      54.43%, 52.35%
========================================  ==================  ==================

3. Testbench runs
=================

Two new runs stand in the protocol entry of the bench, after answer_before_count (Cradock-HXU specification,
section 13). The bench and the four-state check reset the unit for 24 cycles. Both runs fail on the RTL of commit
2a65861 and pass on that of commit 666a062, in the simulator with seed 1:

.. code-block:: text

   empty_first_start, RTL of 2a65861:
   BENCH FAIL halo slot 0 of xp holds flit 0 of the partner's exchange 1 before the unit started it
   unit_reset_acked, RTL of 2a65861:
   BENCH FAIL halo slot 15 of xp holds no flit of the partner after a unit reset, expected flit 15 of exchange 0,
   which the partner saw acknowledged

With its halo check turned off in a copy of the bench, empty_first_start shows the early flits on all eight links
and no done (``unit not done with exchange 1 within 1500 cycles of its start``). unit_reset_acked fails 117 of its
120 cases on the old RTL. On the RTL of commit 666a062 every bench entry passes with simulator seed 1, and the
protocol entry (13.7 s) with seed 2 as well. The exchange time is unchanged, 298, 300, 302 and 307 cycles at PHY latency 2, 4, 6 and 8, so
``make exchange-time-miss`` still passes as a listed miss.

The tests were also run on copies of the RTL with one part of the repair undone each time. Without the empty-start
rule empty_first_start fails, and without the drain the series at the 9th flit of unit_reset_acked fails. The run
passes with the acknowledgment at the decision while the drain stays, and with a drain of 4, 8 or 12 edges, because
its halo writes cycle through the four banks (weaknesses W-15 and W-16).

4. Layout
=========

The first flows of commit 666a062 routed the memory partition and failed the link partition's detailed route. Its
placement put 65 to 71% of a 12 um strip beside the east bus pins under cells, where the build of commit 9b5aa73
had 55 to 60%, and the global route reported the following line.

.. code-block:: text

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 146% near (77.5, 42.2) um.

The detailed route ended with 137 markers there, and its second round with 1,060. Commit 497af0b holds that strip to
50% density in global placement, as the memory partition's pin channels are held to 20%. Its cells then cover 10 to
55% of the strip, the global route reports no crowded place, and the detailed route ends with 0 markers. The
flows' final figures at the flow's own extraction are given in the following table, with the slack and electrical
groups of sign-off run alone on the same databases.

==================  ====================  ====================  ======================
Level               Flow, final stage     Slack group           Electrical group
==================  ====================  ====================  ======================
hxu_link            +6.4 ps, +8.1 ps      +9.6 ps, +7.2 ps      pass
hxu_mem             +9.1 ps, +3.1 ps      +1.2 ps, +6.0 ps      pass
hxu_top             +91.8 ps, +9.0 ps     +100.6 ps, +8.9 ps    pass
==================  ====================  ====================  ======================

The memory partition's tree reads 271.3 to 303.5 ps at SS in the final stage, 3.5 ps over its 300 ps budget.

5. Sign-off
===========

``make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` ran at commit df5898c on the flows of commit 497af0b,
with the locked limits beside the checkout. The build folder was a copy of that of commit 9b5aa73. Synthesis and
every stage of every level ran again, since the RTL and the link partition's settings had changed. The run took 102
minutes (the link partition 17, the memory partition 52, the top 31, then the project's checks), and its last line
reads as follows.

.. code-block:: text

   SIGNOFF SUMMARY FAIL: hxu_link PASS, hxu_mem PASS, hxu_top PASS, check-hxu_link pass, check-hxu_mem pass,
   check-hxu_top pass, flat-final fail, scan-flush pass, scan-enable pass, slvt-final pass

The verdicts and figures of each level are given in the following table, against the make signoff of commit
9b5aa73 (run record Port buffers, SRAM hold passes and slew splits). The console lines of each level are in
``runs/signoff/rd_<level>.txt``.

==========================  ==========================  ==========================
Figure                      Commit 9b5aa73              Commit df5898c
==========================  ==========================  ==========================
hxu_link setup, hold        +9.9 ps, +8.9 ps            +9.6 ps, +7.2 ps
hxu_mem setup, hold         +2.0 ps, +7.5 ps            +1.2 ps, +6.0 ps
hxu_top setup, hold         +83.3 ps, +9.2 ps           +100.6 ps, +8.9 ps
IR drop, link and memory    0.44%, 0.24%                0.44%, 0.22%
IR drop, top VDD and VSS    2.13%, 2.20%                2.13%, 2.20%
power, link, memory, top    54.66, 132.11, 357.39 mW    54.57, 131.88, 356.71 mW
mutants caught              26, 26 and 29 of 30         26, 26 and 29 of 30
control mutants caught      18, 18 and 18 of 20         18, 18 and 18 of 20
placed cells, whole design  259,146                     253,569
==========================  ==========================  ==========================

The survivors are those of the earlier run: 8, 11, 20 and 26 and control 90 and 91 at the link partition, 14, 16,
17 and 29 and control 97 and 102 at the memory partition, and 5 and control 91 and 106 at the top. Control
mutant 105 of the memory partition inverts the new drain reset, and next_exchange catches it.

The flat check passed its timing and clock verdicts and failed its budget verdict with 7 shares over, where the
earlier run had 8. The spinor and return crossings' destination shares are now within their 300 ps budgets (299.8
and 298.7 ps), and the scan crossing's share of the top's wire into its registers is over (594.9 ps against 585 ps).

.. code-block:: text

   func   spn                     1588     232.0        0.0    1588     139.9        0.0
   func   ret                      812     212.5        0.0     812     146.8        0.0
   func   link                    1056     117.9        0.0    1056      46.3        0.0
   func   inside top              3825      61.6        0.0    3825       9.0        0.0
   func   inside u_link_x        15832      31.9        0.0   15832       8.1        0.0
   func   inside u_mem           22455      40.8        0.0   22455       9.2        0.0
   ss         372.0    595     45.8    100     13.1     20
   ff         255.3    595     33.6    100      6.5     20
   FLAT CLOCK PASS
   FLAT BUDGETS FAIL: 7 shares over
   FLAT TIMING PASS

The scan flush passed every chain of every level. ``scan_en`` settles by 1,523.0 ps at SS at
``u_link_t/u_port_p.u_tx.flit[146]/SE``, 723.0 ps before the second capture edge. The SLVT shares are 9.02% at the
link partition, 22.29% at the memory partition, 4.52% at the top and 11.78% for the unit. A trial of the CI script
from a clean clone of commit df5898c with an empty HOME passed in 20.3 minutes beside this run (``ci: 10 passed, 0
failed``).

A second ``make -j2 TOOL_THREADS=7 signoff SIGNOFF_ARGS=--record`` of commit df5898c ran in a fresh clone on an
empty build folder, with the locked limits beside it, and took 110 minutes. Its synthesis netlists, final DEF files
and GDS of every level have the same SHA-256 as those of the first build, and every level's sign-off figures are
the same apart from the bench's run time, with the same last line.

``make handoff`` on the first build took 15 minutes, and every level's SDC of both modes read alone in a fresh
timing session with 0 faults. Its manifests are in ``runs/handoff_manifests_rd.txt``. ``make handoff-compare``
was not run.

6. Not checked
==============

The Murphi models were not run again, since neither the acknowledgment rule nor the return path is in them. No case
of the bench holds a flit in the receive output register long enough for the acknowledgment rule to matter, and
none fills one halo bank with 16 entries (W-15, W-16). The exchange time at PHY latency and turnaround 6 and 8 is
still over 300 cycles (W-12).
