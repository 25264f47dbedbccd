.. ============================================================================
.. model_cases.rst: link model test cases in the testbench
.. ============================================================================

=================================
Link model cases in the testbench
=================================

1. Runs
=======

The Cradock-HXU link protocol findings, section 5, give six test cases taken from the counterexamples of the
Murphi models. Each case was compared with the nine runs of the top-level testbench, and the cases that no run
covered were added to the run that fits them best. The bench still has nine runs, drives and samples only the
top ports, and overrides no parameter. The extended bench was checked with the commands below.

.. code-block:: text

   signoff run signoff/hxu_top.toml --only bench,coverage --out /var/cache/hxu-build/tbcex/bench
   signoff run signoff/hxu_link.toml --only mutants --out /var/cache/hxu-build/tbcex/mut_link

The bench check passed with 12 of 12 items, and the nine runs took 1.95 s of simulation together. The figures
are unchanged, as the following table shows. The line and branch coverage of that run were 99.8% and 99.1%.

=====================  ==================================  ==========================
Figure                 Before (Mutant survivors, sec. 3)   After (bench check above)
=====================  ==================================  ==========================
exchange_cycles        283                                 283
send_latency           5                                   5
receive_latency        5                                   5
=====================  ==================================  ==========================

The mutant check of the link partition still meets both bars. It caught 27 of 30 mutants over all modules (bar
85%) and 18 of 20 in control logic (bar 70%), the same counts as the second run in Mutant survivors, section 1,
with the same survivors 8, 11, 19, 90 and 96. The nine runs also passed one at a time in the four-state
simulator, with the same three figures.

2. Cases
========

The cases and the checks that decide them are given in the following table. Three checks were added to the bench
for cases 2, 4 and 6. The fourth column names the bad input on which the check was seen to fail (section 3), or
states that it was not seen to fail in this work.

====  ==============  ============================================  ===========================================
Case  Run             Check                                         Seen to fail on
====  ==============  ============================================  ===========================================
1     unit_reset      After a second unit reset 24 cycles after     not seen to fail
      (existing)      release, with answers of the partners in
                      flight, the links must come up within 3000
                      cycles, every partner must accept the
                      flits of its exchange in walk order and
                      number, and every halo read must return
                      its expected value.
2     unit_reset      The unit and all partners are reset           ``epoch``: "no link reset event on xp for
      (added)         together, and the PHYs hold their credits     a request after the start". The count of
                      so that the start packet reaches every link   exactly one event and the restart were not
                      while it is DOWN. Each link must then report  seen to fail.
                      exactly one ``fab_evt_link_reset``, done
                      must follow, and the exchange restarted on
                      all eight links must complete.
3     partner_reset   A partner reset in the middle of a face       not seen to fail
      (existing)      walk. No data flit of the closed exchange
                      may leave the unit after the link reset
                      event, and the exchange restarted on that
                      link must complete in walk order.
4     link_errors     Replay check, on every data flit of every     ``read``: "link zp replayed seq 92 as index
      (added)         run: a flit whose sequence number was sent    275 exch 0, first sent as index 268 exch
                      before must carry the exchange bit, index     0". The set-up check (a NAK came back and
                      and payload of that first transmission.       the flit went out twice more) was not seen
                      The added stimulus makes a NAK reach each p   to fail.
                      link in the middle of its timeout replay.
5     next_exchange   While the partners run ahead, the PHY model   the receiver that drops a held flit
      (existing)      fails on more than 16 receive credits, each   (Mutant survivors, section 3), for the stall
                      partner may send at most 10 flits, and the    bound only. The credit and halo checks were
                      halos of the current exchange are read and    not seen to fail.
                      checked before the start.
6     link_errors     xp must stop exactly 64 flits past the last   ``window``: "xp sent seq 73, 65 flits past
      (added)         acknowledgment that xm sent, and its timeout  the last acknowledgment 9". The replay
                      replay of those 64 flits is checked by the    check was seen to fail under case 4.
                      replay check of case 4.
====  ==============  ============================================  ===========================================

Cases 1, 3 and 5 match their stimulus only in part. In case 1 the first reset falls on an idle UP link rather
than on a link that waits for a confirm, and the second reset is applied at one delay (24 cycles) of the range of
20 to 80. In case 3 the partner starts its next exchange together with the restart of the unit, not before it.
The check of case 3 is stricter than the expected result, because it allows no flit of the lost exchange at all.
In case 2 the start packet is written after the configuration and the lattice (about 700 cycles after release),
which the held credits allow while every link stays DOWN.

3. Checks seen to fail
======================

Each bad input is a copy of the RTL with one line changed, built with the bench in
``/var/cache/hxu-build/tbcex/``. The results are given in the following table.

======  =================================================  ========================================================
Copy    Change                                             Result
======  =================================================  ========================================================
epoch   a clear is reported as a link reset in UP only     unit_reset fails at the added case 2. link_errors,
                                                           partner_reset and config pass.
read    a replay flit is loaded without the check that     link_errors fails at the added case 4, with the NAK of
        the send pointer held since the retry word read    zp (2 cycles of extra latency) landing in the unsafe
                                                           phase. unit_reset, partner_reset and config pass.
window  a new flit is loaded with 64 flits unacknowledged  link_errors fails at the added case 6.
======  =================================================  ========================================================

The ``read`` copy passed before the m links of the four dimensions were given 0 to 3 cycles of extra return
latency, because with equal latency every NAK arrived in the same phase of the flit being serialized, and that
phase let the pointer check make no difference.

4. Open points
==============

The set-up check of case 4 and the count of one link reset event in case 2 were not seen to fail. The existing
checks named for cases 1, 3 and 5 were not run against a new bad input. No copy was built that overwrites a
retry word without sending the 65th flit, so the replay check of case 6 was seen to fail only on the bad input of
case 4. The mutant checks of the memory partition and of the top were not run again.
