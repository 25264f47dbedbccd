.. ============================================================================
.. link_reset_window.rst: link reset windows around a start, release 1.0
.. ============================================================================

==================
Link reset windows
==================

1. Run
======

The testbench run link_reset_window has the link port of xm decide a partner's init request at each edge C from
S-6 to S+6, where S is the edge at which a start packet with mask 0x02 leaves the memory partition's write queue.
It does so on a link that is UP and on one that is DOWN and has never started, 26 cases in all, each after a reset
of the unit and both x partners. The PHY towards the unit holds the partner's flits and releases them so that the
last beat of its request is sampled on ``lnk_xm_rx_data`` at C-1, and the start packet is accepted at S-4. Both
edges are read at the pins in every case and must match the plan. For a link UP the link is first brought up and
then the partner alone is reset. For a link DOWN the partner has already taken the unit's request, and its
answers wait behind its own requests.

After a link reset event the fabric starts xm again, with the halo origin of face xm moved from 256 to 320, so
that a flit of the lost exchange is told apart at the partner. An event sampled at S-1 or earlier has reached the
memory partition before the start, so the first exchange stands and the partner runs a second exchange for the
restart. Each case must reach every expected done within the bound, read back the 16 halos of the partner's last
exchange, and give the partner exactly the 16 flits of the unit's exchange that is paired with its own. The bound
(145 cycles) and the pairing are given in the Cradock-HXU specification, section 13. The run prints one line a
case and fails after the sweep. With ``+restart_delay=80`` the fabric pushes each restart 80 cycles after the
event instead of at once.

2. Commands
===========

The runs were made on the branch ``reset-tb``, whose ``rtl/`` is that of release 1.0, with the commands below. The
file list holds the RTL and bench files of ``designs/hxu_top.json`` and the four models of ``tb/models``.

.. code-block:: text

   tools/simulate.sh build/sim/files.f hxu_tb 1 2 +test=link_reset_window
   tools/simulate.sh build/sim/files.f hxu_tb 1 2 +test=link_reset_window +restart_delay=80
   signoff run signoff/hxu_top.toml --only lock,design,bench -j 2 --out build/so/top_bench
   signoff run signoff/hxu_link.toml --only lock,design,bench -j 2 --out build/so/hxu_link_bench
   signoff run signoff/hxu_mem.toml --only lock,design,bench -j 2 --out build/so/hxu_mem_bench

The four-state simulator and the simulator of sign-off printed the same lines, edge for edge. The bench check read
12 of 14 items passed at every level, with both link_reset_window runs failing under their pending rows (OPEN).
The nine other runs pass with their figures unchanged (exchange_cycles 283, send_latency 5, receive_latency 5),
and the two new runs take 0.31 s and 0.43 s of simulation.

3. Results
==========

The run without delay printed the lines below.

.. code-block:: text

   hxu_tb: done bound 145 cycles after the later of the start's acceptance and C
   hxu_tb: window DOWN C=S-6 S=88: event none, done S+105, partner 16+0 flits, mismatches 0 partner 0 halo, pass
   hxu_tb: window DOWN C=S+1 S=1894: event none, done S+112, partner 16+0 flits, mismatches 0 partner 0 halo, pass
   hxu_tb: window DOWN C=S+2 S=2156: event none, done S+113, partner 0+0 flits, mismatches 16 partner 0 halo, FAIL
   hxu_tb:   partner accepted 0 flits of exchange bit 1, expected 16
   hxu_tb: window DOWN C=S+3 S=2842: event none, done S+114, partner 0+0 flits, mismatches 16 partner 0 halo, FAIL
   hxu_tb: window DOWN C=S+4 S=3528: event S+7, done S+11 S+115, partner 16+0 flits, mismatches 0 partner 0 halo, pass
   hxu_tb: window UP   C=S-4 S=5554: event S-1, done S+127 S+205, partner 16+16 flits, mismatches 0 partner 0 halo, pass
   hxu_tb: window UP   C=S-3 S=6088: event S+0, done S+4 S+128, partner 17+0 flits, mismatches 17 partner 0 halo, FAIL
   hxu_tb:   partner flit 0 of exchange bit 1: index 256, expected 320
   hxu_tb: window UP   C=S+1 S=7922: event S+4, done S+8 S+132, partner 20+0 flits, mismatches 20 partner 0 halo, FAIL
   hxu_tb: window UP   C=S+2 S=8383: event S+5, done S+9 S+133, partner 16+0 flits, mismatches 0 partner 0 halo, pass
   BENCH FAIL link_reset_window: 7 of 26 cases wrong: DOWN C=S+2, DOWN C=S+3, UP C=S-3, UP C=S-2, UP C=S-1, UP C=S+0, UP C=S+1

The outcome at each edge is given in the following table. A stale flit is one of the lost exchange that the
partner accepted ahead of the restarted walk. Every case reached the edges that it planned, and every link
reset event came at C+3.

=====  ===========================  ==========================  ===============================
C      Link UP                      Link DOWN, never started    Link UP, restart 80 cycles late
=====  ===========================  ==========================  ===============================
S-6    pass, two exchanges          pass, no event              pass
S-5    pass, two exchanges          pass, no event              pass
S-4    pass, two exchanges          pass, no event              pass
S-3    FAIL, 1 stale flit           pass, no event              FAIL, restart never done
S-2    FAIL, 1 stale flit           pass, no event              FAIL, restart never done
S-1    FAIL, 2 stale flits          pass, no event              FAIL, restart never done
S+0    FAIL, 3 stale flits          pass, no event              FAIL, restart never done
S+1    FAIL, 4 stale flits          pass, no event              FAIL, restart never done
S+2    pass                         FAIL, no flit of face xm    FAIL, restart never done
S+3    pass                         FAIL, no flit of face xm    FAIL, restart never done
S+4    pass                         pass, event                 pass
S+5    pass                         pass, event                 pass
S+6    pass                         pass, event                 pass
=====  ===========================  ==========================  ===============================

The link DOWN gave the same outcome with the delayed restart. The longest done of a passing case came 131 cycles
after the later of the start's acceptance and C (UP, C = S-4), within the bound of 145.

4. Failing windows
==================

The run fails in exactly the two windows of the design review. In W-7 (link DOWN, C = S+2 and S+3) no event is
raised, done comes at S+113 and S+114 because the memory partition counts every dropped spinor as issued, and the
partner accepts none of the 16 flits of face xm. In W-8 (link UP, C = S-3 to S+1) the event comes at C+3 and the
restart reaches done, but the partner accepts 1, 1, 2, 3 and 4 flits of the lost exchange, with halo origin 256,
ahead of the restarted walk. The count grows with the edges that the walk ran before the stop reached the memory
partition at C+4, up to the 4 staging credits. Both belong to the RTL.

The delayed restart shows a third window, W-9 of the design review. On a link UP with C = S+2 or S+3 the link port
takes the start after the clear, so its receiver holds the new exchange bit while the memory partition counts xm
as finished. The partner's first halo reached the unit 63 cycles after C, and halos that arrive before the restart
are counted toward the lost exchange. The restart clears that count and never reaches done. With
``+restart_delay`` set to 20, 40, 50 and 55 both edges passed, and with 60, 65, 70 and 80 they hung. The W-8 edges
hang the same way once the restart is late.

5. RTL of the branch reset-rtl
==============================

The RTL of commit 3d14f43 on the branch ``reset-rtl``, which changes the staging and the start of the link
partition and the exchange tracker, was copied into the build folder and run with this bench in the four-state
simulator. The results before and after are given in the following table.

=========================================  ===============  ===================
Run                                        Release 1.0      reset-rtl, 3d14f43
=========================================  ===============  ===================
link_reset_window                          7 of 26 wrong    0 of 26 wrong
link_reset_window, restart 80 cycles late  9 of 26 wrong    0 of 26 wrong
the nine other runs                        pass             pass
=========================================  ===============  ===================

Done came at the same edges as on release 1.0 in every case that passed there. That RTL was not run in the
simulator of sign-off.

6. Checks seen to fail, and what was not checked
================================================

The partner check failed on release 1.0 as section 3 shows. The done count and the halo reads failed on an
earlier version of the case that set the partner's plan after its reset, so that the partner staged four flits
with exchange bit 0 ahead of its start ("0 done events, expected 1", 16 halo slots read unknown). The done bound
failed at its first derivation of 112 cycles, which left out the confirms owed for the init flits ("first done 121
cycles after edge 4635"), and section 13 of the specification now counts them. The timing check failed in every
case of a bench copy that released the PHY one edge late ("case missed its timing ... C at S-5"). The check on
more than one link reset event in a case was not seen to fail.

The reset run gained a write and a read first valid at edge a+1 and held through the reset. Its check failed with
a copy of the top's reset module whose port gate lacks ``rst_q1``, in a bench copy with the port rule check off
and the earlier reset cases removed ("2 transfers taken inside the reset from edge a+1=1434"). With the bench as
committed the port rule check fails first ("port active at edge 1480 inside reset"). Its set-up check failed with
the requests pushed one edge early ("write and read valid 11 at edge a and 00 at a+1").

The mutant, gate simulation and coverage checks were not run. Sign-off requires every run to pass with no mutant
on and on the netlists, so those checks cannot pass while these runs fail, and no pending row covers them. The
cases cover link xm only, the 2-cycle PHY, and an epoch of 0 before the start. A start after a completed
exchange, where the stale flits of W-8 would carry bit 0 and be held at the partner, was not run.
