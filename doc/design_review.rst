=========================
Cradock-HXU design review
=========================

1. Review of the plan
=====================

The plan was reviewed before any design work, against the requirements alone. Concrete cases were worked through
it step by step: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the
clock and power plans, and the hazards of the design itself. Each finding below was shown with its failing case,
and the plan was changed as its row states. The specification describes the design after these changes.

The tests are runs of the testbench, and the runs are stages of the flow, each with a run record. A row is
closed when its test passes on the RTL and on the final netlist, or when its run shows the figure. None of these
tests or runs had been made when this table was written, so every row is open.

2. First review
===============

The findings of the first review are listed in the following table. DR-15 came up while the fixes were applied.

=====  ====================================  ========  ====================================  ===========================
ID     Failing case                          Severity  Fix                                   Test or run
=====  ====================================  ========  ====================================  ===========================
DR-1   At LANES = 6 the projector delivers   serious   The projector streams its additions   workload, first synthesis.
       the 0.5 half-spinors a cycle that               and delivers LANES/12 half-spinors a  The lost arbitration cycles
       its two links drain, so a cycle lost            cycle. LANES is at least 8 and is     of each generator are not
       in bank arbitration is never                    chosen after the first synthesis      visible at the ports and
       recovered. With a fabric write                  among the values that meet the        are not reported.
       stream during the exchange the last             exchange time.
       beat moved from about cycle 264 to
       335.
DR-2   Each face holds 4 credits after       serious   A read needs a staging credit and a   contention (every credit
       reset, so a generator issued reads              free projector issue slot (budget     full at the start),
       at edges 0 to 3 and spinors reached             B).                                   assertion in the link
       the projector during its second                                                       partition
       pass. Half-spinors were lost and
       their staging entries never filled.
DR-3   The XOR fold of address pairs put     serious   First the map b0 =                    workload, config, map check
       one parity of the t faces into two              a0^a2^a3^a5^a6^a8^a9, b1 =            of the reference model
       banks, so an even-odd face walk met             a1^a2^a4^a5^a7^a8, which R-6 showed
       a conflict on every read and the                to fail too, then the mask registers
       last beat moved to about cycle 341.             of R-6.
DR-4   Halo bank s[1:0] sent flit k of       serious   Halo bank s[1:0] ^ s[3:2] ^ s[5:4] ^  workload (origins 64 slots
       every link to one bank when the                 s[7:6] ^ {0, s[8]}, and the 6-cycle   apart), latency, halo map
       origins are multiples of 4. Eight               bound measured without contention.    check of the reference
       writes met on one bank in each flit                                                   model
       period, the return queues needed 18
       entries against 4, and the receive
       latency reached 27 to 41 cycles.
DR-5   A reset of the unit alone broke       serious   The PHYs are reset with the unit. A   unit_reset, protocol
       every link for good. A flit cut off             link sends init flits with a fixed    message model
       mid-frame shifted the framing at the            first beat after reset, receivers
       partner, sequence numbers restarted             hunt for it, and both ends clear
       at 0 fell in its duplicate range,               their sequence state, drop
       and credits were lost or doubled.               unacknowledged flits and report a
                                                       link reset.
DR-6   A neighbour that started exchange     serious   Each flit carries an exchange bit. A  next_exchange
       N+1 early overwrote halos that the              flit of the next exchange waits in
       fabric had not read, and a tracker              the receive buffer, holding back PHY
       cleared later missed those writes,              credits, until the fabric starts
       so done could hang.                             that exchange, which also clears the
                                                       tracker.
DR-7   No port could be kept from accepting  serious   The rule is stated against the reset  reset
       a transfer in reset. The reset                  registers. Ready, link valid and
       reaches the partitions three edges              receive credit are registered,
       after the pin, and a path from the              cleared by the first reset register
       pin to a ready output needs 550 +               and held low until the last
       550 ps in a 1,000 ps cycle.                     partition leaves reset. A transfer
                                                       at the first edge of reset is
                                                       discarded. The pin is held low for
                                                       at least 16 cycles.
DR-8   Every SRAM pin is on one edge on M4,  serious   A 14 um channel for each facing       first placement of u_mem
       so only two SRAMs can face a pin                pair, columns of about 95 um, pairs   (global route overflow on
       channel, and an 8 um channel carried            back to back (285 um of the 312).     M3 and M5 in the channels
       384 to 406 nets against 388 raw M3                                                    must be zero)
       and M5 tracks.
DR-9   The storage of the link partition     serious   Partition sizes from a flop count     first synthesis (flops and
       did not fit at 54%. Its buffers need            (link partition 55 x 147 um, die 582  cell area of each level),
       about 4,200 scan flops, 1,525 um2 of            x 167 um), derived again after the    floorplan check in CI
       the 2,100 um2 that 0.10 um2 a cell              first synthesis.
       gave to all 21,000 cells.
DR-10  A 2% IR share for the top failed at   serious   40 um is the pitch of each rail,      first top placement (early
       the link partitions. A shared 40 um             sign-off gets source points under     IR estimate), top sign-off
       bump array puts the bumps of one                each bump, and the 3% is shared as    IR check with the workload
       rail about 57 um apart, about 3.5%              2.5% for the top and 0.5% for each    activity
       at 1.6 W/mm2.                                   partition.
DR-11  Zero minimum port delays did not      serious   Partition inputs have a minimum       first top placement (flat
       make flat hold safe. The clock of               input delay of -40 ps, the top keeps  hold at FF on the spn, ret,
       the source partition can lead by 20             mean arrivals within 20 ps, and       credit and scan crossings)
       ps plus OCV, and the shortest y bus             views are written without
       bit has about 16 ps of wire at FF,              set_driving_cell.
       failing by 11 to 31 ps.
DR-12  The halo index was lost on replay.    minor     Index and exchange bit of each        link_errors (bad CRC at an
       The retry buffer holds only the                 unacknowledged flit are kept beside   exchange boundary on a t
       half-spinor, and on a t link one                the retry buffer.                     link)
       window spans two exchanges.
DR-13  Clock gates stayed closed during      minor     The clock gate wrapper ORs the reset  four-state reset check
       synchronous reset, so a gated flop              into the enable.
       saw no edge and kept an unknown
       value.
DR-14  The longest bus was understated. The  minor     Bus lengths and repeaters come from   first top placement (length
       x bus bits from the east slice run              pin coordinates, with a repeater in   and delay of each x and t
       320 to 530 um, not 340 um.                      the channel next to u_mem and a       bus bit at SS from the
                                                       station only if flat timing needs     global route)
                                                       it.
DR-15  The testbench cannot see a bank read  serious   Each bound is tied to port events     latency, on the RTL and
       issue, a staging write or a halo                with the fixed offsets T_issue,       every netlist
       write, the internal events of the               T_beat and T_done, measured on the
       two latency bounds.                             RTL.
=====  ====================================  ========  ====================================  ===========================

3. Second review
================

The changed plan was reviewed again in the same way. Its findings are listed in the following table.

=====  ====================================  ========  ====================================  ===========================
ID     Failing case                          Severity  Fix                                   Test or run
=====  ====================================  ========  ====================================  ===========================
R-1    Done could come while a NAK replay    serious   Done needs the last bank read of      contention
       still delayed sending and every halo            every face in the mask to be issued,
       had arrived, and the fabric could               and a start is held until done.
       then overwrite sites that were not
       yet read.
R-2    A running receiver stayed misframed   serious   A receiver hunts for init flits       unit_reset (the unit
       after the neighbour was reset in                after any CRC failure as well as      survives a partner reset at
       mid-flit.                                       after reset.                          each of the four beat
                                                                                             positions)
R-3    A restart after the reset of one      serious   The exchange bit is kept per link     unit_reset (restart with a
       node corrupted or hung the links                and cleared at init at both ends.     link mask)
       that had not been reset.                        The start packet carries a link
                                                       mask, and a restart resends and
                                                       recounts only the masked links.
R-4    Repeated init flits reset a link      serious   Init request, answer and confirm      unit_reset (repeated init
       that already carried data.                      kinds. Requests after the first are   requests), protocol message
                                                       ignored until the link is UP again.   model
R-5    The initial receive credits could be  serious   The PHY leaves reset with no credit,  reset (16 rx_credit pulses
       read as held by the PHY or as sent              and the unit sends 16 one-cycle       at edges R to R+15)
       by the unit, so they were doubled or            credit pulses after its receiver
       missing.                                        leaves reset.
R-6    The map of DR-3 put four consecutive  serious   The bank map uses two 8-bit mask      workload, config (other
       sites of an even-odd face in two                registers, with default b0 = a0^a3    lattices and masks), map
       banks (sites 0, 2, 5 and 7 in banks             and b1 = a1^a2. Every supported face  check of the reference
       0, 2, 2 and 0).                                 shape is checked in the reference     model
                                                       model.
=====  ====================================  ========  ====================================  ===========================

