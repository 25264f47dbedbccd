.. ============================================================================
.. mutants.rst: surviving mutants and the bench checks added for them
.. ============================================================================

==================
Mutant survivors
==================

1. Runs
=======

The mutant check of sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and
needs 85% and 70% of them caught. The first runs, on the bench and RTL of commit d02575b, left the survivors listed
in section 2. Each survivor was then repeated by hand against a bench built with the mutated netlist of that run
(``build/tbplus/mut_<level>``), the bench was extended, and the mutant check was run again on the extended bench
with the commands below. The second runs read the RTL of commit 31387a1, in which the send path and bank arbitration
of the memory partition had changed. The draw of the memory partition therefore
changed, and its new survivors are listed in section 2.2 as well.

.. code-block:: text

   signoff run signoff/hxu_link.toml --only mutants --out build/tbplus/link
   signoff run signoff/hxu_mem.toml --only mutants --out build/tbplus/mem
   signoff run signoff/hxu_top.toml --only mutants --out build/tbplus/top
   signoff run signoff/hxu_link.toml --only bench,coverage --out build/tbplus/bench_link
   signoff run signoff/hxu_mem.toml --only bench,coverage --out build/tbplus/bench_mem
   signoff run signoff/hxu_top.toml --only bench,coverage --out build/tbplus/bench_top

The figures before and after are given in the following table. The link partition and the memory partition now
pass both bars, and the top passed them before and after.

==========  ======================  ======================  ======================  ======================
Level       All, before             All, after              Control, before         Control, after
==========  ======================  ======================  ======================  ======================
hxu_link    24 of 30                27 of 30                13 of 20                18 of 20
hxu_mem     25 of 30                26 of 30                17 of 20                18 of 20
hxu_top     27 of 30                29 of 30                15 of 20                18 of 20
==========  ======================  ======================  ======================  ======================

2. Survivors and tests
======================

2.1 Link partition
------------------

A mutant of ``hxu_link`` is present in all four link partitions, but only in the port or face that its text
names. The second run drew the same 50 mutants as the first. The survivors of the first run, the reason that no
run caught them and the test added are given in the following table. The last column names the runs that caught
the mutant on the extended bench, by hand on the netlist of the first run. The second run of sign-off agrees, with
8, 11, 19, 90 and 96 surviving.

=====  =====================================  =======================================  ==============================
No.    Change                                 Why it survived, and the test added      Caught after by
=====  =====================================  =======================================  ==============================
8      read clock of a retry register file    The word read at the falling edge is     not caught
       slice of port p inverted               the word that the rising edge reads
                                              one edge later, and the transmitter
                                              uses a read only when its pointer has
                                              held for an edge. No port shows a
                                              difference, so no test is possible.
11     ``idle`` of port m inverted            Reaches only ``sts_idle``, which the     not caught
                                              top does not use. A bench at the top
                                              ports cannot see it.
15     port p flags a duplicate on every      Acknowledgment-only flits go out on      link_errors, next_exchange,
       window, not only on data flits         idle links. Added: idle links must       partner_reset, config
                                              stay silent once all flits are
                                              acknowledged.
19     a clear does not mark the spinor in    The port drops every staging entry       not caught
       flight slot 0 of face p                from a clear to the next start, and
                                              no start reaches the link within the
                                              projector latency of a clear, so the
                                              two drops overlap.
23     receive buffer entry 4 of port m       Only a backed-up buffer uses the         next_exchange, contention
       written into entry 12                  entry, and the CRC error was hidden by
                                              NAK and replay. Added: no link error
                                              event on clean links in next_exchange
                                              and contention.
24     port p never flags a duplicate         The partner replays forever when its     link_errors
                                              last acknowledgment is lost. Added:
                                              every acknowledgment of one direction
                                              lost until done, then replays as
                                              duplicates only, no NAK, silence.
90     p/m return arbiter keeps the last      Changes only the order and time of       not caught
       winner first                           returns. The specification states
                                              round robin but no bound that a port
                                              can see.
92     port m drops an owed NAK when no       The replay then came from the timeout.   link_errors
       flit is loaded in that cycle           Added: each corrupted or lost flit
                                              makes the receiving link send a NAK.
96     port m does not pop staged entries     The datapath already drops every         not caught
       while its link is closed               spinor of a closed face and flushes
                                              staging at the clear, so no entry
                                              reaches the head of a closed port.
101    port m never expires its timeout       Every timeout run dropped a flit of a    link_errors, config
                                              p link. Added: the last flit of both
                                              links of x and y dropped.
102    every spinor of face p writes flight   Caught after the send path change of     workload and five more runs
       slot 0                                 the current RTL brings spinors of one
                                              face back to back, and by the runs
                                              with one face of a dimension sending.
103    port m loads an acknowledgment-only    A flit never stalled mid-way while an    contention
       flit while a flit is still being       acknowledgment was owed. Added: the
       sent                                   last flit of xp and of xm stopped
                                              after two beats for want of credits,
                                              with flits of the peer arriving
                                              behind it.
110    port p takes a confirm from the kind   No p link was ever in ANSWERING.         partner_reset
       field of an unchecked window           Added: a partner reset on zp whose
                                              first confirm is corrupted, after
                                              which the unit must go on answering.
=====  =====================================  =======================================  ==============================

2.2 Memory partition
--------------------

The survivors of the first run of the memory partition are given in the following table. The last column names
the runs that caught the mutant when it was repeated on the netlist of the first run.

=====  =====================================  =======================================  ==============================
No.    Change                                 Why it survived, and the test added      Caught after by
=====  =====================================  =======================================  ==============================
11     bit 4 of the forwarded register        No packet used an offset of 16 or        config
       offset of partition z stuck at 0       more. Added: packets to unlisted
                                              addresses, which must be dropped.
13     face zm base resets to 128             Every register was written after each    reset
                                              reset, and the exchanges after a reset
                                              left z and t out. Added: after each
                                              reset of the reset run, registers at
                                              their reset value are left unwritten,
                                              and the exchange takes all links.
14     count2 of face ym written with bit 1   No walk ran past its send count.         config
       set                                    Added: walks that wrap to their first
                                              site.
23     bit 8 of the middle loop counter of    No face had a middle loop of more than   config
       face xm stuck at 0                     256. Added: a walk of 257 rows on xm
                                              that then wraps.
29     bit 8 of the address in the bank map   No mask used address bit 8. The first    config
       of face xp inverted                    lattice of config now uses masks 0x45
                                              and 0x4A.
93     generator y prefers face m after       Changes only the order of the reads of   not caught
       reset                                  one generator.
97     bit 5 of the received count of zm      Caught by the wrapped walks.             config
       inverted
98     a start packet goes to every link      A partition without an included link     not caught
       partition                              ignores it, and the generator loses
                                              one issue cycle. No port difference
                                              beyond timing.
=====  =====================================  =======================================  ==============================

In the second run, mutants 11, 13 and 14 of the first run were drawn again as 11, 19 and 22 and caught by config,
reset and config, and 97 as 100, caught by contention. Mutants 23 and 29 were not drawn again, because their lines
changed. Mutants 93 and 98 were drawn again as 96 and 101 and survived. The new survivors of the second run are
given in the following table. Each changes only which generator or face a bank serves first in a cycle, so a
read is delayed and never lost or misdirected. The specification bounds the exchange time (300 cycles) but fixes no
order between faces, so no test is added for them.

=====  ============================================================================================================
No.    Change
=====  ============================================================================================================
13     generator x counts a face as low on credits from 2 credits instead of 3
15     face zm of generator z never counts as low on credits
16     every grant of bank 0 counts as a grant of a preferred face, so an alternate grant of that cycle is dropped
26     face requests of generator y as the alternate of bank 0 are never made
96     generator y prefers face m after reset (93 of the first run)
101    a start packet goes to every link partition (98 of the first run)
=====  ============================================================================================================

2.3 Top
-------

The second run drew the same mutants as the first. The survivors of the first run are given in the following
table. The last column names the runs that caught the mutant by hand on the netlist of the first run, and the
second run of sign-off agrees, with 3, 91 and 105 surviving.

=====  =====================================  =======================================  ==============================
No.    Change                                 Why it survived, and the test added      Caught after by
=====  =====================================  =======================================  ==============================
3      bit 32 of a beat stored at position    The position holds a beat only with 14   not caught
       13 of the tp receive buffer stuck at   or more beats buffered. A held flit of
       0                                      next_exchange leaves at most 12 behind
                                              it, so only a stalled return path gets
                                              there, and no run did so with a 1 in
                                              that bit. Added: the second run-ahead
                                              of next_exchange sends the complement
                                              of the first.
4      every write to partition y inverts     Two writes between the timeout write     config
       bit 1 of its timeout                   and the replay undid the change.
                                              Added: the offset of the replay from
                                              the timeout must be the same on every
                                              link, with the dimension rewritten
                                              before the start.
13     bit 22 of the xm retry words stuck     No xm flit was replayed. Added: a fault  link_errors
       at 0                                   on every link of link_errors.
91     a NAK one past the flit being loaded   A conforming partner never sends it,     not caught
       is ignored                             and the send pointer is the same
                                              either way.
93     yp base follows every received ack     No partner sent an ack outside the       partner_reset
                                              window. Added: idle links receive an
                                              acknowledgment-only flit outside the
                                              window and must stay silent.
97     xm takes a duplicate as out of order   Caught by the lost acknowledgment        link_errors, next_exchange,
                                              runs, which allow no NAK.                config
98     tm applies the last received ack and   The replay restarted once more. Added:   link_errors
       NAK in every cycle                     no sequence number is sent twice in a
                                              row within two flit times.
105    the clock gate of a zp staging entry   The gated registers hold data without    not caught
       lacks its reset term                   reset, so no run can tell.
=====  =====================================  =======================================  ==============================

3. Checks seen to fail
======================

Every check added above was seen to fail on the mutant of its row. The checks that the bench had before and that
no run had seen fail were run once against a broken copy, built in ``build/tbplus/broken`` from the current RTL
with each fault switched on by a plusarg. The results are given in the following table.

=====================================  =========================================  ================================================
Check                                  Bad input                                  Result
=====================================  =========================================  ================================================
next-exchange stall bound              receiver drops a flit of the next          next_exchange: partner xp sent 111 flits before
                                       exchange instead of holding it             the unit started the exchange
partner's walk-order check             the staging entry of sequence number 5     next_exchange, unit_reset: partner xp accepted
                                       not popped, so it goes out twice           index 5 as flit 6 of its exchange
replay-timing window                   expiry 30 cycles after the timeout         config: replay on xp 81 cycles after the last
                                                                                  acknowledgment, timeout 40
read-return rule after reset           ``fab_rd_rvalid`` gated with the reset     reset: read accepted 7 cycles before the reset
                                       pin                                        edge lost its data
no done while reads remain             done raised without the read-issued        contention: done while face xp still had reads
                                       condition                                  to issue
cut flit in unit_reset                 PHY stand-in that discards the beats of    unit_reset: partner yp saw no cut flit after
                                       a flit cut by the reset of its source      the unit reset
cut flit in partner_reset              the same PHY stand-in                      partner_reset: no link error event for the flit
                                                                                  cut on ym
=====================================  =========================================  ================================================

The check on done while reads remain passed at first on this bad input, because it had never been reached: the
task that waits for the fabric writes returned before the registered write count showed the writes pushed in the
same cycle, so the start packet of that case still queued behind about 500 writes when the 400 cycles of the check
ran out. The task now waits one edge first. The figures of the workload and latency runs are the same with and
without this change (283, 5 and 5 cycles on the RTL of 31387a1, from the bench check of section 1 and from the
bench before these changes on the same RTL).

The two conditions that the new tests of stalled_last_flit and lost_acknowledgments assert on their own set-up
(the stalled link sent 63 flits, the sender replayed at least once) were not seen to fail.

4. Open points
==============

The survivors marked not caught stay open for the reasons given. Survivor 11 of the link partition could be
caught only by a bench at the ports of the link partition, which does not exist. Survivors 8, 19 and 96 of the link
partition and 91 of the top change no port behaviour that a conforming partner can provoke, by the reasoning in
their rows, which no proof has confirmed. Survivor 3 of the top needs a full receive buffer behind a stalled
return path with a 1 in that bit, which no run provides.

The bench and coverage checks of sign-off on the extended bench passed at all three levels, with 12 of 12
bench items each, and the nine runs took 1.5 to 1.9 s of simulation together. The coverage figures of those runs
are given in the following table.

==========  ==========  ==========
Level       Lines       Branches
==========  ==========  ==========
hxu_link    99.8%       98.7%
hxu_mem     99.7%       99.4%
hxu_top     99.8%       99.1%
==========  ==========  ==========

The nine runs also passed in the simulator with four-state values, one run at a time.
