.. ============================================================================
.. exchange_counts.rst: reset window cases and exchange time
.. ============================================================================

=====================================================
Exchange counts: reset window cases and exchange time
=====================================================

1. Faults
=========

The RTL of release 1.2 (commit 0ceac9c) failed two rules at the top's ports on legal input. A reset of either end
inside the window of weakness W-10 of the Cradock-HXU design review paired different exchanges of the two ends
with no error, because after a reset neither end knew which exchange the other was in. And done, which waits for the
acknowledgment of the last half-spinor of every link, put that round trip on the exchange time, so that the
exchange took more than 300 cycles with a PHY latency and credit turnaround of 4 and more.

The RTL of commit 2a72b2b gives each link an exchange count that the fabric writes after every unit reset, takes
the exchange bit from it, and sends each end's position in the init requests and answers (Cradock-HXU
specification, sections 5.2 and 5.6). A clear or an answer whose partner is one exchange ahead counts the open part
of the link as complete. Commit 03edd8b shortens the acknowledgment-only timer from 8 to 2 cycles, and commit
2a65861 adds two rules that the message model asked for (section 4).

2. Runs
=======

The new runs face a partner node whose link end follows the link protocol with exchange counts and positions. The
node keeps its own count, writes it after its own reset, numbers its exchanges, and checks at its own done that
every halo holds the unit's half-spinor of the exchange of the same number. The runs are listed in the following
table. Unless the row says otherwise, xm is the link under test, the PHY latency is 2 and the reset is 64 cycles long.

=================================  ===================================================================================
Run                                Content
=================================  ===================================================================================
partner_reset_after_done           exchange 2 sends 40 half-spinors and receives 2, whose acknowledgments come early.
                                   The PHY towards the partner grants one credit every 8 cycles, so that the partner
                                   loads its acknowledgment-only flit at the edge at which it takes the 40th flit. The
                                   partner node is then done and is reset at once, which cuts that flit after its
                                   first beat, and its fabric writes count 3 and starts exchange 3 first. No link
                                   reset event may come, the unit's halos of exchange 2 must be the partner's, and
                                   exchange 3 must pair at both ends.
partner_reset_after_done_lost_ack  the same for exchange 0, with the acknowledgment-only flit lost in the PHY and the
                                   partner reset 30 cycles later
unit_reset_after_done              exchange 3 sends 2 and receives 40. From the partner's last data load every beat
                                   towards the partner is lost, so the unit's done of exchange 3 comes while the
                                   partner lacks 8 acknowledgments. The unit, its fabric and its PHYs are then reset,
                                   and the fabric writes count 0 (4 modulo 4) and starts exchange 4 first
partner_reset_lost_ack             the partner is reset after the unit's done while it lacks its last
                                   acknowledgments, and writes count n and starts n first. The unit's next start
                                   comes once after the reset, with no event, and once before it, with exactly one
                                   event and a restart
unit_reset_lost_ack                the unit is reset after the partner's done with the partner's last acknowledgment
                                   lost, so the unit writes count n and starts n first. The partner's answer is taken
                                   before the start, in flight, and with the partner's exchange n+1 sent during the
                                   unit's reset
both_reset_answer_only             the partner is one exchange ahead (done with exchange n, its acknowledgment of the
                                   unit's last flit lost), then both ends are reset, and the unit writes its counts
                                   100 cycles late, so that the partner's request clears the unit's link unreported
                                   and the unit only answers. The unit's start of n must be counted complete on that
                                   request's position, and n+1 must pair. For n = 2 and 3 (the position wraps), on xm
                                   and on xp
answer_before_count                the partner's answers to a request of the unit's first session reach the unit after
                                   a second unit reset, before its counts are written (the partner left in ANSWERING,
                                   and UP again on a confirm that the PHY delayed). The link must send nothing until
                                   the write, come up on a new request, and pair exchange 1
exchange_time                      the workload of the Cradock-HXU specification, section 3.3, as the first exchange
                                   after reset, at PHY latency 2 with credit turnaround 1 and at latency and
                                   turnaround 4, 6 and 8, counted from the start packet's acceptance to the edge at
                                   which ``fab_evt_done`` is sampled high
=================================  ===================================================================================

The seven reset runs stand in the bench lists of all three levels with the four of the run record Protocol cases as
one entry, since sign-off allows twelve runs. unit_reset_lost_ack also runs its case with the answer in flight on
xp. exchange_time stays outside the bench, because it fails, and
``make exchange-time-miss`` runs it as a listed miss in CI. That check passes while exchange_time passes at
latency 2 and 4 and fails at 6 or 8, and fails on any other outcome. It was seen to fail on the prototype RTL of
section 6, where exchange_time passes.

3. Results
==========

The release 1.2 RTL (commit 0ceac9c) was run against the same partner, with the node still on the rules of release
1.2, before the bench was brought to exchange counts. The results of both RTLs are given in the following table.
The figures of commit 2a65861 come from the simulator runs of its bench, with simulator seeds 1 and 2, and those of
exchange_time from ``make exchange-time-miss`` on that commit.

=================================  ===========================================  =====================================
Run                                Release 1.2 (commit 0ceac9c)                 Commit 2a65861
=================================  ===========================================  =====================================
partner_reset_after_done           fail: the partner's halo slot 256 of its     pass
                                   exchange 3 holds flit 0 of the unit's
                                   exchange 2
partner_reset_after_done_lost_ack  fail: slot 256 of the partner's exchange 1   pass
                                   holds the unit's exchange 0
unit_reset_after_done              fail: slot 256 of the partner's exchange 3   pass
                                   holds the unit's exchange 4
partner_reset_lost_ack             not run on release 1.2                       pass
unit_reset_lost_ack                not run on release 1.2                       pass
both_reset_answer_only             not run on release 1.2; fails on commit      pass
                                   03edd8b: xm sent a data flit of exchange
                                   2, which the partner completed before the
                                   reset
answer_before_count                not run on release 1.2; fails on commit      pass
                                   03edd8b: xm sent an init confirm at edge
                                   858 before its exchange count was written
exchange_time                      299, 302, 304 and 306 cycles at 2, 4, 6 and  298, 300, 302 and 307 cycles, fails
                                   8, fails at 4, 6 and 8                       at 6 and 8
=================================  ===========================================  =====================================

With the bench of commit 52308d0, the release 1.2 RTL fails every run at its first check, an init request before
the exchange count is written (``link xp sent an init request at edge 26 before its exchange count was written``).
The reported figures of 302, 305, 307 and 309 cycles for release 1.2 were not reproduced. The bench reads 3 cycles
less at every latency, from the start packet's acceptance to the sampled done, and a second monitor at the ports gave
the same edges (start accepted at 648, site 512 written at 649, done sampled at 947 at latency 2).

unit_reset_lost_ack found a fault in the first RTL with positions, before it was committed. A unit reset whose
partner's answer showed the partner one exchange ahead took the partner's flits of exchange n+1 into the halos of
n before the unit's start of n. Until a start after a reset or clear, the receiver now expects bit 0 of its position
when a kept answer shows the partner one ahead, and the inverse otherwise, and an answer counts the part in flight
only once the link has taken a start.

4. Message model
================

The message model of the Cradock-HXU link protocol findings was brought to exchange counts and positions and run
on the rules of commit 2a72b2b as first written down, which took the receive exchange bit before a start from the
end's own position alone. Two variants with a unit reset inside the window of W-10 failed there. After a reset
the reset end took its partner's answer one exchange ahead and kept it for its start, and until that start it
took the partner's half-spinors of the next exchange as halos (messages_window, 33 steps). The RTL of commit
2a72b2b already took the receive bit from the kept position, which unit_reset_lost_ack had asked for (section 3),
and with that rule in the model both variants pass.

The model also read two points of the rules in the way that passes, and the variants that read them the other way
fail with two resets. A request's position that settles no part must be kept for the next start as an answer's is,
or an end that only answers after both ends were reset starts an exchange that its partner completed
(messages_request_position, 34 steps). And a link must take no answer before its count is written, or a late answer
to a request of an earlier session brings it UP without a position (messages_up_unwritten, 38 steps). The RTL of
commit 2a72b2b kept only an answer's position and took answers at once. Commit 2a65861 follows the model on both,
and renames the link partition's pulse ``sts_answered`` to ``sts_heard``, since requests that clear a link
without a report now send it too. The run of the model on those rules is given in the Cradock-HXU link protocol
findings, section 2.

5. Exchange time
================

Done waits for the acknowledgment of every half-spinor. The partner's acknowledgment-only flit, its flight back,
the decision and the 5 registers from the link port to ``fab_evt_done`` follow the last half-spinor's flight, so the
round trip crosses the PHY twice. The acknowledgment-only timer was 8 cycles and is 2, which gains 1 cycle at latency
2 and 2 at latency 4. The workload run reads 298 cycles. The figures of the RTL before and after the timer change
are given in the following table, from the workload run with its PHY latency set by a testbench argument (seed 1).

===============  ========  ========  ========  ========  ========  ========
Timer            2         3         4         5         6         8
===============  ========  ========  ========  ========  ========  ========
8 cycles         299       301       302       303       304       306
2 cycles         298       299       300       303       302       307
===============  ========  ========  ========  ========  ========  ========

With the timer at 2 the exchange holds 300 cycles up to a PHY latency and turnaround of 4. It does not at 6 and 8
(weakness W-12 of the Cradock-HXU design review).

A later run of exchange_time on the RTL of commit 2a65861, with a monitor of the transmitters, the memory
partition's generators and the tracker added to a copy of the bench outside the project, shows where the 307 cycles
at latency and turnaround 8 go. The start reaches the generators 5 cycles after the start packet is accepted, the
first reads are granted 1 to 5 cycles later as the banks allow, and each port loads its first flit 6 cycles after
its first read. Every x, y and z port then loads its 64 flits back to back, 256 cycles with no gap. The t ports
carry 32 and finish early. After the last flit of a port is loaded, the partner's receive decision comes 16 cycles
later, its acknowledgment-only flit 1 cycle after that, the decision of that acknowledgment 16 cycles later, and
``fab_evt_done`` 5 edges after it, 38 cycles in all. The ports start and end up to 4 cycles apart, since the
first reads wait for their banks. The acknowledgment and its status path thus hold 38 cycles of the tail, and the
start, the bank wait and the link skew about 15 more. Only a done that does not wait for the round trip gains the
7 cycles, as the prototype of section 6 does.

6. Prototype without the acknowledgment wait
============================================

A prototype of the rules that would lift the round trip off the exchange was written and run on commit 9615e9a. Done
needs no acknowledgment, a start waits until the links of its mask hold no unacknowledged half-spinor, a clear whose
partner is one exchange behind keeps the unacknowledged half-spinors of the exchange before the own position and
replays them, and the end that was reset replays, from the retry buffer that a reset keeps, the half-spinors that
its partner asks for in the answer. The prototype is in ``runs/patches/done_without_ack.patch`` (``git diff`` of its
RTL against commit 9615e9a), outside the build and CI. Its figures are given in the following table.

=================================  ========================  ==================  ==================
Figure                             Release 1.2               Commit 9615e9a      Prototype
=================================  ========================  ==================  ==================
exchange_time at 2, 4, 6, 8        299, 302, 304, 306        299, 302, 304, 306  283, 285, 287, 289
link partition area in synthesis   7,027.5 um2               7,058.2 um2         7,151.1 um2
link utilization at placement      54.22% (release build)    not placed          about 55.2%, from area
=================================  ========================  ==================  ==================

On the bench of commit 9615e9a the prototype passed workload, latency, unit_reset, partner_reset, next_exchange,
contention, reset, config, both link_reset_window runs, partner_reset_after_done, its lost_ack variant,
unit_reset_after_done and exchange_time. link_errors failed where it checks the old done rule, the entry from
lost_beat to empty_exchange failed at a bench check that an init flit carries nothing beyond the position, and
unit_reset_lost_ack failed at its precondition that the unit is not done before its reset. No run of the
prototype's own rules stands in the bench. Its link partition would enter placement at about 55.2%, above the 54.5% that the
floorplan check allows within the locked outline of 14,650 um2, so it was not taken. A bench written for the
prototype's rules, run on a second implementation of them outside the project, found a further gap: done can come while up to
four half-spinors still wait in staging, outside the retry buffer, and a unit reset then loses them. So done would
also need empty staging, or the kept and replayed half-spinors would have to count staged ones. The present RTL enters placement
at 54.49% (a build of commit 52308d0, whose link RTL synthesized 5.7 um2 larger than that of commit 2a65861).

7. Mutants
==========

The first build of commit 2a65861 read SIGNOFF FAIL at the link partition on the mutant check alone, with 25 of 30
mutants caught against 85%. Two survivors lay in the new init logic of the +mu port (``u_port_p``), which the
position runs, all on xm, did not reach: survivor 19 inverts ``report`` in ``heard``, so that a request that clears
the link unreported sends no position to the memory partition, and survivor 26 lets ``take_answer`` take answers in
UP. both_reset_answer_only and one case of unit_reset_lost_ack now run on xp as well. A copy of the RTL with
survivor 19 in ``u_port_p`` alone, outside the project, passed every bench entry before and fails the protocol
entry now (``both_reset_answer_only on xp: unit not done with exchange 2 within 40 cycles of its start``), with
simulator seeds 1 and 2. The copy with survivor 26 passes every entry. Answers of one session carry the partner's position,
which can rise once, from p to p+1, only where a kept request position of p+1 counts the partner's part complete,
and the unit's count is then already p+1, so no answer taken in UP finds a part open one exchange behind it or a
later start that its position would count. Survivor 26 is listed as a survivor that no legal stimulus reaches, by
that reasoning, which no proof has confirmed.

The sign-off of the top then left survivors 4 and 105 in the same logic on ``u_link_z``, which no position case
reached. Commit dc8bdae runs both_reset_answer_only on every link. Copies of the RTL with either survivor in one of
``u_link_x``, ``u_link_y``, ``u_link_z`` or ``u_link_t`` alone, outside the project, pass the protocol entry before
that commit and fail it after (``unit not done with exchange 2 within 40 cycles of its start`` on the -mu port, and
``halo slot 64 holds flit 0 of the partner's exchange 3, expected flit 0 of its exchange 2`` on the +mu port), and
the unmutated RTL passes all 12 entries. The case now takes 45,048 cycles, so the per-test watchdog is 60,000.

The bench takes its stimulus data from its own ``+seed`` argument, 1 unless given, and not from the simulator's
seed. The runs of this record given with simulator seeds 1 and 2 therefore ran the same stimulus twice.

8. Not checked
==============

The reset runs cover one link at a time, with a reset of either end and, in both_reset_answer_only and
answer_before_count, two resets. A part counted complete on an
answer relies on halos that the reset end took before its reset. A flit acknowledged in the last cycles before the
reset, whose return waits behind contended halo writes, can miss its slot. No run covers this (weakness W-13). The
12-cycle wait of an answer after its clear is seen by no partner that follows the rules, and no port check covers it.
