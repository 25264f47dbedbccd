.. ============================================================================
.. design_review.rst: review findings, fixes and their tests
.. ============================================================================

=========================
Cradock-HXU design review
=========================

1. Review of the plan
=====================

The plan was reviewed before any design work, against the requirements alone. Concrete cases were worked through
it step by step: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the
clock and power plans, and the hazards of the design itself. Each finding below was shown with its failing case,
and the plan was changed as its row states. The specification describes the design after these changes.

The tests are runs of the testbench, the Murphi link models and the checks of the reference model. The runs are
stages of the flow, each with a run record. A row is closed when its test passes on the RTL and on the final
netlist, or when its run shows the figure. The states below are those at commit a3f8c88.

In the states, "the RTL" is the bench check of sign-off at commit d08e8a3. There, all nine bench runs pass on the
RTL at every level, branch coverage is 98.7% or more, and the mutant bars are met. "The link netlist" is the
sign-off of the link partition at commit c5ee60a. It ran the bench of that commit on the synthesized and on the
final netlist of the link partition, with the other levels as RTL, and its equivalence check passed. The memory
partition and the top have no final netlist yet, so a row whose fix lies in either of them stays open. The models
pass as given in the Cradock-HXU link protocol findings, section 2, and the 85 tests of ``make test-model`` pass
at commit a3f8c88.

2. First review
===============

The findings of the first review are listed in the following table. DR-15 came up while the fixes were applied.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
DR-1   At LANES = 6 the projector      serious   The projector streams its       workload                  Closed. The sizing run
       delivers the 0.5 half-spinors             additions and delivers          (exchange_cycles at       chose LANES = 12. The
       a cycle that its two links                LANES/12 half-spinors a cycle.  LANES = 12), sizing run   workload run passes on
       drain, so a cycle lost in bank            LANES is at least 8 and is                                the RTL (283 cycles)
       arbitration is never                      chosen among the values that                              and on the link
       recovered. With a fabric write            meet the exchange time.                                   netlist.
       stream during the exchange the
       last beat moved from about
       cycle 264 to 335.
DR-2   Each face holds 4 credits       serious   A read needs a staging credit   contention (every credit  Open. Passes on the
       after reset, so a generator               and a free projector issue      full at the start),       RTL and on the link
       issued reads at edges 0 to 3              slot (budget B).                projector room assertion  netlist. The issue
       and spinors reached the                                                   in the link partition     budget is in the
       projector during its second                                               RTL                       memory partition,
       pass. Half-spinors were lost                                                                        whose netlist is not
       and their staging entries                                                                           simulated.
       never filled.
DR-3   The XOR fold of address pairs   serious   First the map b0 =              workload, config, map     Open. Passes on the
       put one parity of the t faces             a0^a2^a3^a5^a6^a8^a9, b1 =      check of the reference    RTL and on the link
       into two banks, so an even-odd            a1^a2^a4^a5^a7^a8, which R-6    model (make test-model,   netlist, and the 85
       face walk met a conflict on               showed to fail too, then the    85 tests pass)            tests of the reference
       every read and the last beat              mask registers of R-6.                                    model pass. The bank
       moved to about cycle 341.                                                                           map is in the memory
                                                                                                           partition, whose
                                                                                                           netlist is not
                                                                                                           simulated.
DR-4   Halo bank s[1:0] sent flit k    serious   Halo bank s[1:0] ^ s[3:2] ^     workload (origins 64      Open. Passes on the
       of every link to one bank when            s[5:4] ^ s[7:6] ^ {0, s[8]},    slots apart), latency     RTL (receive_latency
       the origins are multiples of              and the 6-cycle bound measured  (receive_latency 5),      5) and on the link
       four. Eight writes met on one             without contention.             halo map check of the     netlist. Return queue
       bank in each flit period, the                                             reference model           occupancy is not
       return queues needed 18                                                                             visible at the ports
       entries against 4, and the                                                                          (W-5). The halo map is
       receive latency reached 27 to                                                                       in the memory
       41 cycles.                                                                                          partition, whose
                                                                                                           netlist is not
                                                                                                           simulated.
DR-5   A reset of the unit alone       serious   The PHYs are reset with the     unit_reset,               Closed. Passes on the
       broke every link for good. A              unit. A link sends init flits   partner_reset, message    RTL and on the link
       flit cut off mid-frame shifted            with a fixed first beat after   model                     netlist. Both cut-flit
       the framing at the partner,               reset, receivers hunt for it,                             checks failed once on
       sequence numbers restarted at             and both ends clear their                                 a broken copy at
       0 fell in its duplicate range,            sequence state, drop                                      commit d08e8a3.
       and credits were lost or                  unacknowledged flits and
       doubled.                                  report a link reset.
DR-6   A neighbour that started        serious   Each flit carries an exchange   next_exchange (partners   Open. Passes on the
       exchange N+1 early overwrote              bit. A flit of the next         stall after 8 flits,      RTL and on the link
       halos that the fabric had not             exchange waits in the receive   bound 10), pipeline       netlist, and the stall
       read, and a tracker cleared               buffer, holding back PHY        model                     bound failed once on a
       later missed those writes, so             credits, until the fabric                                 broken copy at commit
       done could hang.                          starts that exchange, which                               d08e8a3. The tracker
                                                 also clears the tracker.                                  is in the memory
                                                                                                           partition, whose
                                                                                                           netlist is not
                                                                                                           simulated.
DR-7   No port could be kept from      serious   The rule is stated against the  reset                     Open. Passes on the
       accepting a transfer in reset.            reset registers. Ready, link                              RTL and on the link
       The reset reaches the                     valid and receive credit are                              netlist, and the
       partitions three edges after              registered, cleared by the                                read-return rule after
       the pin, and a path from the              first reset register and held                             reset failed once on a
       pin to a ready output needs               low until the last partition                              broken copy at commit
       550 + 550 ps in a 1,000 ps                leaves reset. A transfer at                               d08e8a3. The reset
       cycle.                                    the first edge of reset is                                registers and port
                                                 discarded. The pin is held low                            gates of the top are
                                                 for at least 24 cycles.                                   not simulated as a
                                                                                                           netlist.
DR-8   Every SRAM pin is on one edge   serious   A 14 um channel for each        mem_pin_channels          Closed. No overflow in
       on M4, so only two SRAMs can              facing pair, three columns of   (check-route-hxu_mem),    any channel in the
       face a pin channel, and an 8              94.88 um, pairs back to back    hxu_mem_first_signoff     global routes. The
       um channel carried 384 to 406             0.5 um apart, and cells held                              detailed route at
       nets against 388 raw M3 and M5            to 30% density in the                                     commit fc676fd ends
       tracks.                                   channels during global                                    with no marker, after
                                                 placement.                                                the 6 M4 markers of
                                                                                                           abutting pairs at
                                                                                                           c5ee60a.
DR-9   The storage of the link         serious   Partition sizes derived again   first_synthesis,          Closed. The floorplan
       partition did not fit at 54%.             from the first synthesis and    first_placement,          check at commit
       Its buffers need about 4,200              placement (link partition 84 x  floorplan check           c5ee60a reads 52.9% in
       scan flops, 1,525 um2 of the              181.44 um, die 703.6 x 201.44                             the link partition and
       2,100 um2 that 0.10 um2 a cell            um).                                                      51.8% in the memory
       gave to all 21,000 cells.                                                                           partition at 310 um,
                                                                                                           against 54% and 52%.
DR-10  A 2% IR share for the top       serious   40 um is the pitch of each      ir_estimate_first run,    Open. The early estimate
       failed at the link partitions.            rail, sign-off gets source      sign-off IR check with    of the top gives 2.67% on
       A shared 40 um bump array puts            points under each bump, and     the workload activity     VDD and 3.48% on VSS
       the bumps of one rail about 57            the 3% is shared as 2.5% for                              against 2.5%. The
       um apart, about 3.5% at 1.6               the top and 0.5% for each                                 sign-off IR check of the
       W/mm2.                                    partition.                                                link partition with M5
                                                                                                           straps at 2.7 um (commit
                                                                                                           f8bf2e5) gives 0.451% and
                                                                                                           0.427% (0.70% and 0.66% at
                                                                                                           5.4 um). The memory
                                                                                                           partition's gives 0.526%
                                                                                                           on VSS (fc676fd). The top
                                                                                                           has no sign-off IR run.
DR-11  Zero minimum port delays did    serious   Partition inputs have a         flat_timing_first run     Open. Flat hold at FF
       not make flat hold safe. The              minimum input delay of -40 ps,  (flat hold at FF on the   on the levels placed
       clock of the source partition             the top keeps mean arrivals     spn, ret, credit and      at commit c5ee60a is
       can lead by 20 ps plus OCV,               within 20 ps, and views are     scan crossings)           positive on every
       and the shortest y bus bit has            written without                                           crossing, least 2.5 ps
       about 16 ps of wire at FF,                set_driving_cell.                                         on the link ports.
       failing by 11 to 31 ps.                                                                             Clocks are ideal, so
                                                                                                           the early source clock
                                                                                                           of the failing case is
                                                                                                           not in the figure.
DR-12  The halo index was lost on      minor     Index and exchange bit of each  link_errors (replays      Closed. Passes on the
       replay. The retry buffer holds            unacknowledged flit are kept    across an exchange        RTL and on the link
       only the half-spinor, and on a            beside the retry buffer.        boundary on the t links)  netlist.
       t link one window spans two
       exchanges.
DR-13  Clock gates stayed closed       minor     The clock gate wrapper ORs the  four-state check (make    Open. The check misses
       during synchronous reset, so a            reset into the enable.          xcheck)                   a gate without the
       gated flop saw no edge and                                                                          reset term (W-3).
       kept an unknown value.
DR-14  The longest bus was             minor     Bus lengths and repeaters come  top_bus_plan run (length  Closed. The run at
       understated. The x bus bits               from pin coordinates, with a    and delay of each x and   commit 07ea753 gives
       from the east slice run 320 to            repeater in the channel next    t bus bit at SS)          every x and t bit at
       530 um, not 340 um (590 um on             to u_mem and a station only if                            SS, the longest x bit
       the present die).                         flat timing needs it.                                     631.0 um and 380.1 ps,
                                                                                                           with one channel
                                                                                                           repeater a bit and no
                                                                                                           station. The x bus is
                                                                                                           10.1 ps over the top's
                                                                                                           share of 370 ps, the
                                                                                                           bus pins break their
                                                                                                           slew and capacitance
                                                                                                           limits, and the top's
                                                                                                           global route at
                                                                                                           c5ee60a has 1 overflow
                                                                                                           on M7.
DR-15  The testbench cannot see a      serious   Each bound is tied to port      latency (send_latency 5,  Open. Passes on the
       bank read issue, a staging                events with the offsets         receive_latency 5)        RTL (send_latency 5,
       write or a halo write, the                T_issue, T_beat and T_done,                               receive_latency 5) and
       internal events of the two                measured on the RTL.                                      on the link netlist.
       latency bounds.                                                                                     The offsets run
                                                                                                           through the top and
                                                                                                           the memory partition,
                                                                                                           whose netlists are not
                                                                                                           simulated.
=====  ==============================  ========  ==============================  ========================  ======================

3. Second review
================

The changed plan was reviewed again in the same way. Its findings are listed in the following table.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
R-1    Done could come while a NAK     serious   Done needs the last bank read   contention (done waits    Open. Passes on the
       replay still delayed sending              of every face in the mask to    for the last read of a    RTL and on the link
       and every halo had arrived,               be issued, and a start is held  stalled face)             netlist, and the check
       and the fabric could then                 until done.                                               failed once on a
       overwrite sites that were not                                                                       broken copy at commit
       yet read.                                                                                           d08e8a3. Done is
                                                                                                           raised in the memory
                                                                                                           partition, whose
                                                                                                           netlist is not
                                                                                                           simulated.
R-2    A running receiver stayed       serious   A receiver hunts for init       partner_reset (a partner  Closed. Passes on the
       misframed after the neighbour             flits after any CRC failure as  reset at each of the      RTL and on the link
       was reset in mid-flit.                    well as after reset.            four beat positions)      netlist.
R-3    A restart after the reset of    serious   The exchange bit is kept per    partner_reset (restart    Open. Passes on the
       one node corrupted or hung the            link and cleared at init at     of one link with a link   RTL and on the link
       links that had not been reset.            both ends. The start packet     mask), unit_reset         netlist. The start
                                                 carries a link mask, and a                                mask is handled in the
                                                 restart resends and recounts                              memory partition,
                                                 only the masked links.                                    whose netlist is not
                                                                                                           simulated.
R-4    Repeated init flits reset a     serious   Init request, answer and        partner_reset (a partner  Closed. Passes on the
       link that already carried                 confirm kinds. Requests after   reset twice 6 cycles      RTL and on the link
       data.                                     the first are ignored until     apart), message model     netlist.
                                                 the link is UP again.
R-5    The initial receive credits     serious   The PHY leaves reset with no    reset (16 rx_credit       Closed. Passes on the
       could be read as held by the              credit, and the unit sends 16   pulses at edges R to      RTL and on the link
       PHY or as sent by the unit, so            one-cycle credit pulses after   R+15)                     netlist.
       they were doubled or missing.             its receiver leaves reset.
R-6    The map of DR-3 put four        serious   The bank map uses two 8-bit     workload, config (other   Open. Passes on the
       consecutive sites of an                   mask registers, with default    lattices and masks), map  RTL and on the link
       even-odd face in two banks                b0 = a0^a3 and b1 = a1^a2.      check of the reference    netlist, and the map
       (sites 0, 2, 5 and 7 in banks             Every supported face shape is   model                     check of the reference
       0, 2, 2 and 0).                           checked in the reference                                  model passes. The
                                                 model.                                                    masks are in the
                                                                                                           memory partition,
                                                                                                           whose netlist is not
                                                                                                           simulated.
=====  ==============================  ========  ==============================  ========================  ======================

4. Review of the first full pass
================================

The sign-off runs and flat timing of the first full pass (commit 25b3ac2) showed the faults DR-16 to DR-20, and a
review of the changed plan showed DR-21 to DR-23. They are listed in the following table, and the states are
given in section 4.1.

=====  ==============================  ========  ==============================  ==========================
ID     Failing case                    Severity  Fix                             Test or run
=====  ==============================  ========  ==============================  ==========================
DR-16  Chain k ran through the top's   serious   The partition-to-partition      the top's equiv and rtl
       own flops before ``u_link_x``,            links of each chain are wired   checks, the scan flush of
       so insertion rewired 8                    in the top's RTL, and the       every top chain
       partition scan inputs and the             top's own flops close each
       top's equivalence and RTL                 chain before ``scan_out[k]``.
       checks failed.
DR-17  The y and z buses had no        serious   Every bus piece between two     the top's electrical check
       repeater, and pieces of up to             drivers is short enough for     in both modes at every
       520 um reached 710 ps of slew             the slew limit at SS, with      corner
       at SS against 320 ps.                     repeater sites where needed.
DR-18  The top's IR check read 12.6%   serious   The top grid is designed again  the top's ir check, the
       on VDD and 15.2% on VSS inside            from the solver's voltage and   early estimate
       ``u_link_t`` against 2.5%.                current maps.
DR-19  The memory partition's tree     serious   A designed clock structure of   the memory partition's
       was 405 ps deep, and its input            at most 300 ps, and input       slack check at SS and FF
       ports missed setup by 36.9 ps             capture registers at their      in both modes
       and hold by 5.6 ps.                       pins.
DR-20  Flat timing used ideal clocks,  serious   Flat timing with every tree     flat setup and hold at SS
       and the partitions' mean                  propagated on extracted         and FF in both modes on
       arrivals were 34.1 ps apart               parasitics, and the branches    the final netlists
       after routing.                            balanced on the routed
                                                 database.
DR-21  An x or t bus bit from the      serious   The repeater rule applies to    the top's electrical
       east slice runs 202 to 297 um             every bus, vertical runs        check, the per-piece
       over ``u_mem`` before the                 included, and repeaters are     length and slew report
       channel, against about 250 um.            not confined to channels.
DR-22  The size table compared         minor     The plan states which count     the count of placed cells
       synthesized cells with an                 each figure is, and placed      by class at every stage
       estimate of placed cells.                 cells are reported by class.    (``make cells-<level>``)
DR-23  Balanced means did not bound    serious   The 100 ps window covers every  the flat insertion delay
       the unit's skew (120 ps from              flop and SRAM clock pin of the  and skew check on the
       ``u_mem`` south-band sinks to             unit, and the balance uses      extracted trees at SS and
       ``u_link_t`` link registers).             each partition's earliest and   FF
                                                 latest sinks.
=====  ==============================  ========  ==============================  ==========================

4.1 States
----------

The states below are those of the build of commit 66647a4, whose levels were each built from synthesis and signed
off by a whole run of their own (run record Partition closure: hold at the source, slew margin and bus loads by
route). The release build's states are in the release record. They are listed in the following table.

=====  ==========================================================================================================
ID     State
=====  ==========================================================================================================
DR-16  Closed. The top's equiv and rtl checks pass 6 of 6 items each, with only ``scan_out`` listed as inserted,
       and the scan flush passes every chain of every level (Top scan chain order record).
DR-17  Open, narrowed. In release 1.1 the 768 far bits pass feedthrough repeaters of the memory partition and
       every piece spans at most 161 um, and sign-off's electrical check of the top reads 64 pins over 320 ps at
       SS (18 at TT, 9 at FF), up to 454.8 ps, on pieces that the router took 1.1 to 2.3 times their span (run
       record Release 1.1 build and sign-off; DR-27). The release build had 1,271 pins over, up to 1,066 ps, and
       the trials before the feedthrough repeaters are given in the run records Far bus bits on the memory
       partition's south edge, Memory partition bus pins grouped by destination and Strip repeaters on far bus
       pieces.
DR-18  Closed for sign-off. With five bump rows on each rail, the top's ir check reads 2.08% on VDD and 2.21% on
       VSS with each partition at its own run's power (release build). The early estimate, fed at the midpoint
       of each partition supply pin as sign-off feeds it, reads 1.22 and 1.28 times sign-off's drop (2.55% and
       2.82% against 2.09% and 2.21% on build umb) and stays listed (Early IR estimate of the top, fed at the
       partitions' pin midpoints).
DR-19  Open again on the tree depth. The return bus and the spinor credits hold themselves at their source, so
       the memory partition adds no hold buffers to those inputs, and on build s16 its whole sign-off passed,
       setup and hold at every corner and mode among them. With each tap driving the tree builder's first level
       and no pad more than 3 ps past the latest tap, its designed tree reads 262.4 to 299.8 ps at SS against the
       plan's 300 ps on build s16, whose whole sign-off of the partition passes with the constraints read on the
       extracted wires and the hold trim of the ECO stage (run records Memory partition tree, taps driving the
       first level, and Constraints on extracted wires and hold trim). In the first build of release 1.1 the
       memory partition's slack group missed by 0.9 ps on one scan input path, and its tree read 270.3 to 307.3 ps
       at SS; in the release build of commit b8daab4 its slack group passes, and its tree reads 267.3 to 303.2 ps,
       3.2 ps over the plan's 300 ps (pending item mem_tree_depth).
DR-20  Closed for the clock check and the crossings. Flat timing propagates every tree, every crossing meets
       setup and hold (spinor +42.9 ps, scan +8.4 ps least), and the partitions' means lie within 11.3 ps at SS
       and 19.0 ps at FF, with the link partitions aimed 10 ps after the memory partition at SS. The link output
       gated by the top's reset register, 4.1 ps short against the unit's mean arrival on build fb4, meets setup
       at +28.6 ps once the top's repair counts the output budgets from the unit's mean register, and flat
       timing passes inside every level (run record Top repair with output budgets counted from the unit's mean
       register). On build fix, whose top a clean make synthesizes on the current partition models, every level
       inside met and one far bus bit of the spinor crossing missed by 23.8 ps, the DR-17 cause; the ECO stage's
       strip repeaters mend such pieces, and on the build of record (rec2) flat timing passes, the spinor
       crossing at +26.1 ps (run records Clean make signoff, and the top's scan pins, section 4; Strip repeaters on
       far bus pieces that miss setup, by ECO).
DR-21  Open, narrowed, as DR-17: no piece is over the limit of 160 um of span, and 64 pins are over the slew limit.
DR-22  Closed. ``make cells-<level>`` counts placed cells by class at every stage of every build.
DR-23  Closed. The unit's window over every flop and SRAM clock pin is 50.3 ps at SS and 49.9 ps at FF, with an
       insertion delay of 506.5 and 342.6 ps. The top's tree stage builds the tree of its own registers about
       420 ps deep even without the partitions on it (run record Far bus bits on the memory partition's south
       edge, section 4).
=====  ==========================================================================================================

5. Rule changes found by the models and simulation
==================================================

Two counterexamples of the link models and one simulation of two link ports changed rules of the plan. They are
listed in the following table. The rules as they now stand are given in the Cradock-HXU specification, sections
5.2 and 5.6, and in the Cradock-HXU interface specification, section 4.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
M-1    With a PHY that keeps beats     serious   A PHY held in reset discards    message model (the        Open. The rule is an
       across a reset, the partner's             every beat it receives, and     variant without the rule  assumption on the PHY.
       answers from before the reset             its reset outlasts the round    is caught), unit_reset    The bench PHY has a
       brought the link UP in a new              trip of the link through the    (second reset while       2-cycle wire, which is
       session, and acknowledgments              partner's 16-beat buffer        answers are in flight)    no proof for a longer
       of the old session freed flits            (Cradock-HXU specification,                               link.
       that the partner had not                  section 5.2).
       delivered.
M-2    With link_reset reported for a  serious   link_reset also pulses for a    message model (the        Open. The model's case
       request in UP only, a start               request in DOWN once a start    variant with the old      of both ends reset and
       that reached a DOWN link                  has reached the link since its  rule is caught)           a start before the
       followed by the partner's                 last clear, or in the same                                links are UP is not in
       request left e_L at the new               cycle (Cradock-HXU interface                              the bench.
       epoch and the link at 0, and              specification, section 4).
       the exchange hung.
M-3    After a link reset the rest of  serious   From a clear until the next     partner_reset (partner    Closed. Passes on the
       the old face walk reached                 start the port drops every      reset in mid-walk, the    RTL and on the link
       staging with epoch 0 and went             staged entry, and a face is     partner's walk-order      netlist, and the
       out with exchange bit 0, and a            closed from the clear until a   check)                    walk-order check
       partner already in its next               start includes it.                                        failed once on a
       exchange would deliver it in                                                                        broken copy at commit
       the exchange after next. Found                                                                      d08e8a3. Survivors 19
       in a simulation of two link                                                                         and 96 of the link
       ports.                                                                                              partition each remove
                                                                                                           one of the two drops
                                                                                                           and stay alive,
                                                                                                           because the other drop
                                                                                                           covers them.
=====  ==============================  ========  ==============================  ========================  ======================

6. Known weaknesses
===================

The following table lists the weaknesses that were found after the reviews. W-7, W-8 and W-9 failed a testbench run on
the RTL of release 1.0 and are closed by the RTL of release 1.1. W-10 is the part of DR-32 and DR-33 that the
repair of section 8 left open, and DR-38 of section 9 closes it. W-12 and W-13 are the weaknesses that section 9
leaves, and W-14 was found in the runs of its mutants. DR-41 of section 10 closes W-13, and W-15 and W-16 are
weaknesses of its test.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
W-1    A partner that resets while     minor     None. Documented as a limit     none                      Open. Not tested, and
       this end holds a flit of the              (Cradock-HXU interface                                    outside the liveness
       next exchange stays DOWN until            specification, section 6.6).                              assumption of the
       this end's fabric starts that                                                                       models.
       exchange, because the held
       flit sits in front of the
       partner's requests.
W-2    A start and a clear of one      minor     None yet. The difference is     link_reset_window         Open. The run makes
       link in the same cycle are                documented (Cradock-HXU                                   the two coincide at
       taken in opposite order: the              specification, section 5.6).                              staging (C = S+2) and
       link port takes the start as                                                                        at the link port (C =
       later, the datapath gives the                                                                       S+4). It fails at C =
       clear priority (epoch 0, face                                                                       S+2 on a link down
       closed).                                                                                            (W-7) and passes on a
                                                                                                           link up and at C =
                                                                                                           S+4.
W-3    A clock gate without the reset  minor     None to the design. The check   four-state check (seen    Open. Survivor 105 of
       term is not caught by the                 needs a gated register whose    to fail only with a       the top is still alive
       four-state check, because the             value after reset is seen at a  broken port gate)         in the mutant run at
       only gated registers hold data            port.                                                     commit d08e8a3.
       without reset. The mutant
       check of the RTL also left
       this fault alive (survivor
       105).
W-4    Checks never seen to fail on a  minor     Each check needs a run in       none                      Open. The six checks
       bad input: the next-exchange              which a broken design or                                  listed each failed
       stall bound, the partner's                stimulus makes it fail once.                              once on a broken copy
       walk-order check, the                                                                               of the RTL at commit
       replay-timing window, the                                                                           d08e8a3 (run record
       read-return rule after reset,                                                                       Mutant survivors,
       no done while a face still has                                                                      section 3). Two set-up
       reads to issue, and the                                                                             checks added there
       cut-flit checks of unit_reset                                                                       were not seen to fail:
       and partner_reset.                                                                                  the 63 flits of the
                                                                                                           stalled link in
                                                                                                           contention and the
                                                                                                           replay after lost
                                                                                                           acknowledgments in
                                                                                                           link_errors.
W-5    Lost arbitration cycles per     minor     None in the bench. The cycle    exchange_margin run       Open. The exchange
       generator (DR-1) and return               model of the reference model                              margin run counted the
       queue occupancy (DR-4) are not            estimates both.                                           lost cycles of each
       visible at the ports, so the                                                                        generator in a traced
       bench cannot report them.                                                                           copy of the bench, 88,
                                                                                                           68, 67 and 29 at
                                                                                                           commit 31387a1. Return
                                                                                                           queue occupancy was
                                                                                                           not traced, and the
                                                                                                           bench still sees
                                                                                                           neither.
W-6    The mutant check of sign-off    minor     Better tests, not design        mutant check of sign-off  Open. At commit
       on the RTL of hxu_top (commit             changes.                        (90% and 75% caught,      d08e8a3 the top
       d02575b) left 3 of 30 mutants                                             above the limits of 85%   catches 29 of 30 and
       and 5 of 20 control mutants                                               and 70%)                  18 of 20, the link
       alive: the NAK replay and base                                                                      partition 27 and 18,
       update of a transmitter, the                                                                        and the memory
       duplicate test and                                                                                  partition 26 and 18.
       acknowledgment valid of a                                                                           No test catches
       receiver, the reset term of a                                                                       survivors 3, 91 and
       clock gate (W-3), a timeout                                                                         105 of the top, 8, 11,
       register bit, a receive queue                                                                       19, 90 and 96 of the
       bit and a retry buffer data                                                                         link partition, or 13,
       bit.                                                                                                15, 16, 26, 96 and 101
                                                                                                           of the memory
                                                                                                           partition.
W-7    A link reset decided 2 or 3     serious   The staging closes a face only  link_reset_window (link   Closed. The run fails
       edges after a start leaves the            on a link reset that is         down, C = S+2 and S+3)    at both edges on the
       write queue (C = S+2 or S+3),             reported, so a clear that                                 RTL of release 1.0 and
       on a link that is down and has            raises no event leaves the                                passes on the RTL from
       never started: no link reset              start's face open at staging.                             commit 16bf448 on,
       event is raised, the staging                                                                        also in sign-off's
       closes face L with epoch 0 and                                                                      bench at every level
       counts its spinors as issued,                                                                       (run record Link reset
       so the partner never receives                                                                       windows).
       face L and its exchange hangs.
W-8    A link reset decided from 3     serious   Each start carries, for each    link_reset_window (link   Closed. The run fails
       edges before to 1 edge after a            link, a bit that flips on       up, C = S-3 to S+1)       at all five edges on
       start leaves the write queue              every link reset the tracker                              the RTL of release 1.0
       (C = S-3 to S+1), on a link               has applied, and the link                                 and passes from commit
       that is up or started: the                partition takes a start only                              fa07667 on, also in
       tracker stops the walk, but               if its own count of reported                              sign-off's bench at
       the staging and the port                  resets agrees; the port also                              every level (run
       reopen with the new exchange              leaves out a start in the                                 record Link reset
       bit, and up to 4 staged reads             cycle after a reported reset.                             windows).
       are sent after the link comes
       back, ahead of the restarted
       walk. The partner can count
       stale halos toward its
       exchange.
W-9    A link reset decided 2 or 3     serious   The fix of W-8: staging and     link_reset_window with    Closed. The delayed
       edges after a start leaves the            the link port leave out a       +restart_delay=80         run fails at S+2 and
       write queue (C = S+2 or S+3),             start decided against a reset                             S+3 on the RTL of
       on a link that is up: the link            the tracker has applied, so                               release 1.0 and passes
       port takes the start after the            the receiver stays closed                                 from commit fa07667
       clear and opens its receiver              until the restart.                                        on, also in sign-off's
       with the new exchange bit,                                                                          bench at every level.
       while the tracker counts the
       link as finished. Halos that
       the partner sends before the
       fabric restarts the link are
       taken and counted toward the
       lost exchange, the restart
       clears the count, and its done
       never comes.
W-10   A unit reset of either end      serious   Exchange counts that the        partner_reset_after_done  Closed, 9.1.
       between the edge at which one             fabric keeps across a unit      , partner_reset_after_do
       end's part of an exchange on a            reset, and positions in the     ne_lost_ack,
       link is complete and the edge             init flits (DR-38).             unit_reset_after_done,
       at which the other end has the                                            partner_reset_lost_ack,
       acknowledgment of its own last                                            unit_reset_lost_ack
       half-spinor: the survivor goes
       on to the next exchange while
       the reset end's fabric starts
       the exchange again, or the
       other way round, and the two
       ends pair different exchanges.
W-11   The link_reset_window run       minor     None yet. It needs a case at    link_reset_window         Open. Not tested.
       accepts an event or none at               S-4 and S-3 that tells the
       each edge around a start and              first row of the outcome table
       checks the pairing that                   from the second.
       follows, so it does not check
       the edge at which the repaired
       tracker starts to report a
       clear.
W-12   With a PHY latency and credit   serious   None in this RTL. Done waits    exchange_time, run by     Open, listed miss.
       turnaround of 6 and 8 the                 for the acknowledgment of       make exchange-time-miss   Holds up to latency
       exchange takes 302 and 307                every half-spinor, whose round                            and turnaround 4 (300
       cycles, over the 300 of the               trip crosses the PHY twice                                cycles).
       requirements (4 and 8 cycles              (DR-39).
       more than release 1.1).
W-13   A part counted complete on a    minor     A flit is acknowledged once     unit_reset_acked          Closed by DR-41
       partner's answer relies on the            the return path has taken it,                             (section 10).
       halos that the reset end took             and the return path finishes
       before its reset. A flit                  its halo writes within a unit
       acknowledged in the last                  reset (DR-41).
       cycles before the reset whose
       return waits behind contended
       halo writes can miss its slot,
       which then keeps an older
       half-spinor.
W-14   The bench takes its stimulus    minor     None yet. The bench could take  every bench run           Open. Found by a
       data from its own +seed                   its seed from the simulator                               mutant run, not
       argument, 1 unless given, and             when no +seed is given.                                   changed.
       not from the simulator's
       seed, so runs with two
       simulator seeds repeat the
       same stimulus.
W-15   unit_reset_acked passes with    minor     None yet. A case needs both     unit_reset_acked          Open. Found by a probe
       the acknowledgment at the                 ports of one link partition                               on a copy of the RTL
       decision, the rule before                 waiting for return credits                                with the rule
       DR-41, while the drain stays.             behind a halo bank that all                               reverted.
       No case holds a flit in the               four partitions contend for.
       receive output register long
       enough (about 8 cycles) for an
       acknowledgment that covers it
       to leave the unit before a
       reset drops it.
W-16   unit_reset_acked passes with a  minor     None yet. The 20 edges rest on  unit_reset_acked          Open. Found by a probe
       drain of 4, 8 or 12 edges                 the bound of section 2 of the                             on copies of the RTL.
       instead of 20. Its halo writes            Cradock-HXU specification.
       cycle through the four banks,
       so no bank holds the 16
       entries that set the 20 edges.
=====  ==============================  ========  ==============================  ========================  ======================

7. Review of the far-bit and clock-spine revision
=================================================

After release 1.0 the plan's sections 2, 8 and 9 were revised: the far bus bits pass through feedthrough repeaters
of the memory partition, the crossing budgets are derived again from measured shares, and the top's own registers
get a designed clock spine. The revised plan was reviewed against the requirements and the whole plan, and the pin
counts, the outline and the latency bounds were recomputed and held. The findings are listed in the following
table.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
DR-24  With the bus ports' -40 ps      serious   Each feedthrough arc has its    the memory partition's    Open, 7.1
       minimum input delay and 0 ps              own maximum delay from the      whole sign-off (slack),
       minimum output delay, an arc              crossing's budget and a         flat hold at FF over the
       of one buffer (10 to 15 ps at             minimum delay of 0, none of     far bits
       FF) misses hold by about                  the bus ports' delays, and no
       35 ps, and repair would add               hold repair. Hold of the whole
       about three delay cells to                path is checked flat.
       each arc, about 80 ps of top
       share at SS. The 700 ps delays
       would also count inside any
       maximum delay.
DR-25  Shares of 300, 350 and 300 ps   serious   The budget reserves the 30 ps   the flat budget report    Open, 7.1
       pass a rule of 970 ps with                uncertainty, 40 ps between the  and flat setup at SS on
       20 ps of margin, yet with                 partitions' clocks, the derate  every crossing
       ``u_link_x`` clocked 40 ps                on non-common clock paths and
       after ``u_mem`` and the derate            a 20 ps margin, about 885 ps
       on about 230 ps of non-common             for the three shares. A
       top branch on each side, flat             crossing that cannot fit takes
       setup reads about -43 ps.                 a station beside ``u_mem``.
DR-26  A ready output that is a        serious   The plan states the gating by   reset run: a fabric       Closed, 7.1
       register cleared by the first             ``rst_q1`` that the interface   write and a read with
       reset register stays high                 specification, section 5.2,     reset at edge a and at
       until the edge after the pin              already gives.                  a+1
       is sampled low, so a fabric
       write could complete one edge
       into reset.
DR-27  With each slice's pins spread   minor     Pins grouped by destination     the top's per-piece       Open, 7.1
       over its column, about 340                within each column, and the     length and slew report
       middle-column bits lie more               feedthrough set structural:
       than 160 um from their                    every x and y bit of the east
       channel, and a set chosen from            column and z and t bit of the
       routed spans would change the             west column, fixed from the
       RTL after freeze.                         floorplan.
DR-28  A 307 um crossing split at its  minor     Grouping shortens the crossing  the per-piece report      Closed, 7.1
       midpoint leaves 6.5 um per                to 200 to 256 um, and a
       piece for vertical runs under             crossing that one repeater
       a 160 um rule.                            cannot split takes two.
DR-29  The memory partition's outline  minor     The outline stays, and          the floorplan check and   Closed, 7.1
       has about 14 um2 in hand, and             utilization at placement        the die area goal
       the feedthrough buffers add               entry rises about 0.3 point.
       60 to 80 um2.
DR-30  The bank function does not      minor     The claim is withdrawn, and     the exchange run on the   Closed, 7.1
       separate every group of four              the specification states the    RTL and the netlists
       consecutive face sites (t face            conflicts that the exchange
       0, 2, 5, 7 fall in banks 0, 2,            meets.
       2, 0; x face 0, 8, 20, 28 in
       banks 0, 1, 1, 0).
=====  ==============================  ========  ==============================  ========================  ======================

7.1 States
----------

The states below are those of the release build of commit b8daab4, the clean ``make signoff`` of release 1.1
of record (run record Release 1.1 of record: clean make signoff of b8daab4), where they changed from the first
build of release 1.1 at commit 56d8c1d. They are listed in the following table.

=====  ==========================================================================================================
ID     State
=====  ==========================================================================================================
DR-24  Closed. The memory partition's sign-off times each feedthrough arc alone, and its slack group passes in
       the release build (setup +1.6 ps at SS, hold +5.1 ps at FF), with hold cells trimmed on port paths and delay cells at the SRAM
       inputs (run record Bus pieces over the slew aim, section 4). Flat hold over the crossings: +144.0 ps on the spinor buses and +129.4 ps on the return buses at FF, the far bits among them (flat check of the release build).
DR-25  Open. The flat check judges every budget row against its crossing's allowance, 885 ps between two clock
       branches, and the rows derived from the partitions' constraints fit it. The measured shares do not: the
       top's shares of the spinor (404.1 ps), return (318.4 ps) and scan (286.8 ps) crossings against 285 ps, the
       top's wire from the partitions to its registers 612.0 ps against 585 ps and the link ports' top shares 40.5
       and 94.3 ps against 30 ps, so FLAT BUDGETS FAIL with six shares over (nine in the first build of release
       1.1). Every crossing meets setup with margin (spinor +202.4 ps, return +203.6 ps), and no station was added
       (pending item flat_budgets).
DR-26  Closed. The reset run's case at edge a (offset 0) discards a write and a read, and a new case with both first
       valid at a+1 and held through the reset completes neither before R and both at R. Both pass in sign-off's
       bench and gate simulation at every level. The new case failed on a copy of the top's reset module whose port
       gate lacks ``rst_q1`` (run record Link reset windows, section 6).
DR-27  The set is structural, 768 bits fixed from the floorplan's pin coordinates, and every piece spans at most 161
       um (``runs/release_bus_pieces.rpt``). Open on slew: the routed top's ECO stage repeats every other piece
       over 275 ps at SS, and sign-off reads 2 pins over 320 ps at SS, one on a piece from a memory bus output to its feedthrough pin, routed 1.92 times its span, which the stage keeps whole (Cradock-HXU bus plan, section 4.1).
DR-28  Closed. Grouping brings the farthest crossing to 256 um, and the pair shifted by half its drop splits every
       crossing into pieces of at most 154 um of span at the plan, so no bit needs a second repeater.
DR-29  Closed. The memory partition keeps its outline (54,886 um2 against 54,900 um2), and its utilization at
       placement entry is 52.11%, 0.14 point above build s16; the floorplan check passes at every level of the
       release 1.1 build.
DR-30  Closed by the design. The bank map is two mask registers (Cradock-HXU specification, section 6.1), and the
       default masks put every four consecutive sites of every face walk of the 4 x 4 x 4 x 8 lattice in four banks;
       the fixed function of the finding is not used. The exchange run reads 283 cycles in sign-off's bench and gate
       simulation.
=====  ==========================================================================================================

8. Review of the protocol repair
================================

The RTL of release 1.1 failed the link cases below at the top's ports, each on legal input, and three checks of the
flow were weaker than the targets or the hand-off they stand for. The repaired rules are in the Cradock-HXU
specification, sections 5.2 to 5.6, and the Cradock-HXU interface specification, sections 4 and 6.5. The findings
are listed in the following table.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
DR-31  A beat lost by the PHY moves    serious   While hunting, the receiver     lost_beat                 Open, 8.1
       the partner's framing. The                takes any flit with a good CRC
       receiver hunts, but takes a               and a valid kind at a tested
       data flit only at its old                 position and sets the framing
       framing and realigns only on              on it.
       an init flit, which an UP
       partner never sends, so no
       replay is taken and the
       exchange hangs.
DR-32  Done came with flits still      serious   Done needs every half-spinor    partner_reset_ahead       Open, 8.1
       unacknowledged. A partner                 of each face acknowledged
       reset then dropped them, the              (``sts_acked`` of the link
       event was counted against the             partitions), and the
       next exchange, and the two                acknowledgment-only timer is 8
       ends paired n with n+1.                   cycles, which keeps the
                                                 exchange within 300 cycles.
DR-33  A partner reset after both      serious   A reported clear is counted as  partner_reset_done        Open, 8.1
       ends had completed a link's               lost, and reaches the fabric,
       part still reported the link              only while the link's part of
       as lost, so the fabric sent               the exchange in flight is not
       the exchange again while the              complete at this end. After
       partner ran the next one, and             its own unit reset a fabric
       every later exchange paired k             starts first the exchange
       with k+1.                                 after the last one reported
                                                 done.
DR-34  An exchange with send and       serious   A start toggles the exchange    empty_exchange            Open, 8.1
       receive count 0 on a link                 bit only of links with a
       toggled the exchange bit with             nonzero send or receive count.
       no flit to hold the other end
       back, so a partner two
       exchanges ahead had its flits
       taken over halos in use.
DR-35  The hand-off SDC sourced the    serious   ``make handoff`` writes an SDC  the hand-off's SDC load   Open, 8.1
       sign-off command's own file               of each level and mode with     check
       and a ``constraints/`` path,              the bus loads written in and
       and timed the ports from the              the port budgets resolved on
       ideal clock outside it.                   the routed tree, loaded alone.
DR-36  ``scan_en`` is held by case     minor     Its settling time is measured   the scan enable check     Open, 8.1
       analysis in both modes and                on the routed trees and the
       nothing else times it.                    cycles before capture are
                                                 stated.
DR-37  The SLVT share of 35% was       minor     The share is measured on the    the SLVT share check      Open, 8.1
       measured at detailed                      final database of every level
       placement only, before the                in ``make signoff``.
       stages that add most cells.
=====  ==============================  ========  ==============================  ========================  ======================

8.1 States
----------

The states below are those of the release build of commit 4ab28ed, the clean ``make signoff`` of release 1.2 (run
record Release 1.2 of record: clean make signoff of 4ab28ed), with the testbench runs of the run record Protocol
cases. They are listed in the following table.

=====  ==========================================================================================================
ID     State
=====  ==========================================================================================================
DR-31  Closed. lost_beat fails on the RTL of release 1.1 (no done within 600 cycles after a NAK with ack 4) and
       passes on the RTL of commit 0ceac9c in both simulators and in sign-off's bench and gate simulation at every
       level. The pipeline model catches the old framing rule (variant pipeline_framing).
DR-32  Closed. partner_reset_ahead fails on the RTL of release 1.1 (done of exchange 0 before the partner had
       acknowledged its 24 flits) and passes on the repaired RTL. The exchange takes 299 cycles against 300. The
       message model catches done without acknowledgment (messages_done_early).
DR-33  Closed, but for weakness W-10. partner_reset_done fails on the RTL of release 1.1 (a halo of the partner's
       exchange 1 in a slot of exchange 0) and passes on the repaired RTL. The message model catches every clear
       counted as lost (messages_lost_always), and shows the window of W-10 (messages_window and two more).
DR-34  Closed. empty_exchange fails on the RTL of release 1.1 and passes on the repaired RTL. The message model
       catches the toggle for an empty exchange (messages_toggle_empty).
DR-35  Closed at SS. Every hand-off SDC reads alone with 0 faults, and its port setup at SS is within 0.05 ps of
       sign-off's. At FF sign-off takes another reference register, and hold reads up to 4.6 ps apart (run record
       Hand-off SDC).
DR-36  Closed. The scan enable check passes in the release run with 2 cycles: the latest ``scan_en`` arrival is 1,970.0 ps at SS, 150.6 ps inside two cycles, and each partition alone settles within one. It fails on the memory
       partition's parasitics scaled by 8 and on one cycle.
DR-37  Closed. The SLVT share check passes in the release run: link 11.29%, memory 19.52%, top
       3.30%, unit 12.71%. It fails on a memory partition swapped to SLVT.
W-6    Open. In the release run the top catches 29 of 30 mutants and 18 of 20 control mutants, the link partition
       27 and 18, and the memory partition 26 and 19. No test catches survivors 4, 91 and 105 of the top, 8, 11,
       19, 90 and 96 of the link partition, or 14, 16, 17, 28 and 101 of the memory partition. None lies in the
       logic of the protocol repair.
=====  ==========================================================================================================

9. Review of the reset window and the exchange time
===================================================

The RTL of release 1.2 still paired different exchanges of the two ends of a link after a reset inside the window of
W-10, and its done rule put the acknowledgment round trip on the exchange time. The repaired rules are in the
Cradock-HXU specification, sections 5.2, 5.3 and 5.6, and the Cradock-HXU interface specification, sections 3.2, 4
and 6.5. The findings are listed in the following table.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
DR-38  A reset of either end between   serious   Each link keeps an exchange     partner_reset_after_done  Open, 9.1
       the two ends' completion of a             count, which the fabric writes  , partner_reset_after_do
       link's part pairs different               after every unit reset. Init    ne_lost_ack,
       exchanges. A partner reset                requests and answers carry the  unit_reset_after_done,
       after the partner's done (its             sender's position. A clear or   partner_reset_lost_ack,
       acknowledgment of the last                answer whose partner is one     unit_reset_lost_ack
       flit cut or lost) lost the                exchange ahead counts the open
       unit's part, and the restart              part as complete, and the
       took the partner's next                   exchange bit is bit 0 of the
       exchange. A unit reset after              count.
       the unit's done made the
       partner send its exchange
       again into the unit's next
       one.
DR-39  The exchange took 302, 304 and  serious   The acknowledgment-only timer   exchange_time             Open, 9.1
       306 cycles at a PHY latency               is 2 cycles, so the exchange
       and credit turnaround of 4, 6             holds up to latency 4. The
       and 8, since done waits for               rest is W-12.
       the acknowledgment of the last
       half-spinor of every link.
=====  ==============================  ========  ==============================  ========================  ======================

9.1 States
----------

The states below are those of the build of commit 9b5aa73, the ``make signoff`` of the run record Port buffers, SRAM
hold passes and slew splits, with the testbench runs and the message model of the run record Exchange counts. Every
level reads SIGNOFF PASS there. They are listed in the following table.

=====  ==========================================================================================================
ID     State
=====  ==========================================================================================================
DR-38  Closed. partner_reset_after_done, its lost_ack case and unit_reset_after_done fail on the RTL of release 1.2
       (the halos of one end's exchange hold the other end's next or previous exchange) and pass on the RTL of
       commit 2a65861 in sign-off's bench and gate simulation at every level, with partner_reset_lost_ack,
       unit_reset_lost_ack, both_reset_answer_only and answer_before_count. The message model passes with a reset
       of either end at any point and with two resets (messages_window, messages_window_resets) and catches each
       rule left out (messages_position_ignored, messages_request_position, messages_rx_bit_own). W-10 is closed
       with it.
DR-39  Partly closed. The exchange takes 298 cycles at PHY latency 2 and 300 at a latency and credit turnaround of
       4, and 302 and 307 at 6 and 8. The rest is weakness W-12, kept in CI as the listed miss of
       ``make exchange-time-miss``.
W-6    Open. In this build the link partition catches 26 of 30 mutants and 18 of 20 control mutants, the memory
       partition 26 and 18, and the top 29 and 18. No test catches survivors 8, 11, 20 and 26 of the link
       partition and its control survivors 90 and 91, survivors 14, 16, 17 and 29 of the memory partition and its
       control survivors 97 and 102, or survivor 5 of the top and its control survivors 91 and 106. Survivor 26
       of the link partition lies in the logic of this work, and no legal stimulus reaches it by the reasoning of
       the run record Exchange counts, section 7, which no proof has confirmed. Survivors 4 and 105 of the top,
       in the same logic on ``u_link_z``, are caught since both_reset_answer_only runs on every link.
=====  ==========================================================================================================


10. Review of the return path and empty starts
==============================================

Two faults of the link positions of section 9 lost or overwrote halos without an event, one after an empty first
start and one after a unit reset that cut queued halo writes. The repaired rules are in the Cradock-HXU
specification, sections 2, 5.3 and 5.6, and the Cradock-HXU interface specification, sections 5.1 and 5.3. The
findings are listed in the following table.

=====  ==============================  ========  ==============================  ========================  ======================
ID     Failing case                    Severity  Fix                             Test or run               State
=====  ==============================  ========  ==============================  ========================  ======================
DR-40  A start that includes a link    serious   Such a start gives the link     empty_first_start         Closed, 10.1
       with both counts 0 set the                the complement of bit 0 of its
       link's receive exchange bit to            count, the bit that the
       the memory partition's epoch              receiver expects before a
       register, which is 0 after                start.
       reset whatever the count. A
       neighbour's next exchange with
       bit 0 then went into the halo
       banks before the unit's own
       start, and no done followed.
DR-41  A flit was acknowledged at its  serious   The ack field leaves out a      unit_reset_acked          Closed, 10.1
       decision, and a unit reset                flit still in the receive
       dropped the halo writes that              output register, and the
       still waited behind contended             memory partition's return
       banks. A partner that                     queues and halo write arbiters
       completed on those                        drain for 20 edges of a unit
       acknowledgments was one                   reset. The reset must last 24
       exchange ahead after the                  cycles.
       reset, and the unit counted
       its part complete without the
       halos (W-13).
=====  ==============================  ========  ==============================  ========================  ======================

10.1 States
-----------

The states below are those of the build of commit df5898c, the ``make signoff`` of the run record Acknowledgment
after the return, reset drain and empty starts. Every level reads SIGNOFF PASS there. They are listed in the
following table.

=====  ==========================================================================================================
ID     State
=====  ==========================================================================================================
DR-40  Closed. empty_first_start fails on the RTL of commit 2a65861 (a partner's flit in halo slot 0 of xp before
       the unit's start) and passes on the RTL of commit 666a062 in sign-off's bench and gate simulation at every
       level.
DR-41  Closed. unit_reset_acked fails on the RTL of commit 2a65861 (halo slot 15 of xp never written after a
       reset, although the partner saw it acknowledged), 117 of its 120 cases, and passes on the RTL of commit
       666a062 in sign-off's bench and gate simulation at every level. W-13 is closed with it. The test does not
       show the acknowledgment rule or the length of the drain to be needed (W-15, W-16).
DR-39  Partly closed, as in 9.1. The exchange takes 298, 300, 302 and 307 cycles at PHY latency 2, 4, 6 and 8 on
       this RTL. The rest is weakness W-12.
W-6    Open. The link partition catches 26 of 30 mutants and 18 of 20 control mutants, the memory partition 26 and
       18, and the top 29 and 18, with the survivors of 9.1.
=====  ==========================================================================================================
