.. ============================================================================
.. exchange_margin.rst: lost cycles of the workload exchange
.. ============================================================================

======================
Exchange time margin
======================

1. Run
======

The workload run of the testbench exchanges a 4 x 4 x 4 x 8 lattice with every link looped back, while the fabric
streams 512 spinors into the upper half of the spinor banks. At commit d02575b, with ``LANES`` = 12, the bench
check of sign-off on ``hxu_top`` reported ``FIGURE exchange_cycles 297`` against the bound of 300.

Without any lost cycle the exchange takes 280 cycles, made up as in the following table. The x, y and z links
each carry 64 flits of four beats, so they set the time. The t links carry 32.

==============================================  ======
Part                                            Cycles
==============================================  ======
start packet to the first bank read (T_issue)   6
send path, read issue to staging write          5
staging write to the first beat (T_beat)        3
beats of 64 flits                               256
PHY latency                                     2
receive path, last beat to halo write           5
halo write to ``fab_evt_done`` (T_done)         3
total                                           280
==============================================  ======

2. Diagnosis
============

The cycles were traced in a copy of the testbench in the build folder (not in the repository). Monitors on each
transmitter and address generator recorded, every cycle of the exchange, whether a beat went out and, if not,
whether the staging queue was empty, the serializer waited for a PHY credit, the retry window was full or a
replay was pending. The generators were traced alike: read issued, bank lost to another requester, or no staging
credit.

Every gap on ``tx_data`` of the x, y and z links came from an empty staging queue. No beat waited for a PHY
credit, for the window or for a replay, and no acknowledgment-only flit was sent on these links during the
exchange. The t links send one acknowledgment-only flit, 30 cycles after their last data flit, which is outside
the critical time.

The staging queues ran empty because the generators lost bank arbitration on about 45% of the cycles in which
they asked for a read. The count per generator is given in the following table.

==========  ============  ======================  ==================
Generator   Reads issued  Cycles lost in a bank   Cycles without credit
==========  ============  ======================  ==================
x           128           104                     23
y           128           131                     0
z           128           122                     15
t           64            76                      1
==========  ============  ======================  ==================

Three causes were found.

- Each generator chose one face before arbitration, by alternation, and asked for that face's bank only. When
  that bank was taken, the other face could not be served in its place, even from a free bank.
- The fabric write stream takes one bank in every cycle. The face walks of all dimensions pass through the banks
  in step, so the chosen faces of several generators often met on the same bank, with the fabric write on
  another.
- A face needs one half-spinor every 4 cycles, and a staging credit took 9 cycles from the freed entry to the
  next half-spinor in it, so a face had little reserve against a run of lost cycles. A face whose queue had run
  low got no precedence over a face with a full queue.

A staging queue that runs empty costs one cycle more than its gap, because the entry is loaded into the flit
register one edge after it is written.

3. Fix
======

The memory partition was changed in ``hxu_mem`` and ``hxu_mem_gen``. The link partition and the top are
unchanged.

- Each generator offers both faces to the bank arbiters. Every bank serves, in this order: a fabric write, the
  preferred face of a generator whose preferred face is low, other preferred faces, and then the other faces.
  The arbiter is round robin within each class. A face is low when it holds 3 or 4 staging credits, which leaves
  at most one half-spinor staged or in flight. A generator that wins banks for both faces keeps its preferred
  face, and the other bank is not enabled in that cycle.
- When both faces may issue, the preferred face is the low one, and faces alternate when both or neither are low.
- A staging credit that arrives at the generator can be spent in the same cycle. The staging credit loop is
  now 8 cycles.
- Each face has a second site register behind its issue register. The walk advances only while that register
  is free, so the grant does not reach the walk registers.
- A start writes the first site of a face straight into its issue register, and the first read is issued one
  edge after the start packet leaves the write queue. T_issue is therefore 5, and the bench's offset ``T_ISSUE``
  was changed from 6 to 5.

4. Results
==========

The figures from the bench check before and after the fix are given in the following table. Both runs were made
with ``signoff run signoff/hxu_top.toml --only bench``, at ``LANES`` = 12.

=====================  ===============  ===============
Figure                 d02575b          After the fix
=====================  ===============  ===============
exchange_cycles        297              283
send_latency           5                5
receive_latency        5                5
T_issue                6                5
=====================  ===============  ===============

The trace of the workload gives the following beats per link, counted from the edge at which the start packet was
accepted. The ideal first beat is at edge 14 before the fix and 13 after it. Lost cycles are the cycles between
the first and the last beat in which no beat went out.

======  ======================  ======================  ======================  ======================
Link    First beat, before      Last beat, before       First beat, after       Last beat, after
======  ======================  ======================  ======================  ======================
xp      15                      276 (6 lost)            13                      269 (1 lost)
xm      16                      278 (7 lost)            14                      270 (1 lost)
yp      14                      277 (8 lost)            13                      271 (3 lost)
ym      15                      279 (9 lost)            15                      270 (0 lost)
zp      16                      284 (13 lost)           15                      270 (0 lost)
zm      18                      286 (13 lost)           16                      271 (0 lost)
======  ======================  ======================  ======================  ======================

After the fix the generators lost 88, 68, 67 and 29 cycles in the banks. The exchange now ends 4 cycles after the
ideal of 279, from the late first beats of the z links and three single gaps on yp.

The memory partition was synthesized with ``make -f flow.mk synth-hxu_mem`` before and after the fix. The lines of
``1_synth.log`` and ``1_synth/results.rpt`` are summarized in the following table.

=====================================  ===============  ===============
Figure                                 d02575b          After the fix
=====================================  ===============  ===============
cells                                  40,375           40,950
registers                              10,231           10,399
area (um2)                             26,469.5         26,629.0
slack estimate (FLOW-040)              +1 ps            0 ps
worst slack before repair              -136.4 ps        -175.7 ps
=====================================  ===============  ===============

The latest path of the estimate now runs from an ``spn`` index register to its port. Before repair, the worst path
runs from the head of the write queue through the start decode to the walk registers, where the restart now also
loads the issue register and so drives about twice the fanout.

The bench check passed all 12 items, and ``make xcheck`` and ``make xcheck-broken`` passed. The workload run also
passed in the simulator in four states, with 283 cycles.

5. Not checked
==============

- No layout was made of the changed memory partition, so the estimate of 0 ps is the only timing figure for it,
  and equivalence was not run.
- The staging bypass that would bring T_beat from 3 to 2 was not made.
- The lost arbitration cycles of each generator are taken from the trace copy of the bench, not from the
  committed bench, which cannot see them.
- The arbiter's classes are not covered by a directed test of their own. The bench shows them only through the
  exchange time.
