.. ============================================================================
.. specification.rst: design, floorplan, clock and power plans
.. ============================================================================

=========================
Cradock-HXU specification
=========================

1. Design
=========

Cradock-HXU is the halo exchange unit of a lattice QCD torus node. The node fabric writes site spinors into the
unit, starts an exchange, and reads back the half-spinors that the eight neighbours sent. For each torus dimension
mu the unit gathers the sites of the +mu and -mu faces, projects each spinor with (1 + gamma_mu) or
(1 - gamma_mu) to a half-spinor, frames the half-spinor as a 256-bit flit with sequence number, acknowledgment and
CRC-32, and sends it on the link of that direction. Flits received on the same links are checked and their
half-spinors are written to the halo banks, where the fabric reads them.

A spinor holds 4 spin by 3 colour components of complex FP16 (384 bits). A half-spinor holds two spin components
(192 bits). The memory holds 1,024 sites and 512 halo slots. Each of the eight links is a 64-bit valid/credit
interface per direction to an external PHY and carries one flit in four cycles each way. A link keeps up to 64
unacknowledged flits and replays them go-back-N on a NAK or a timeout.

1.1 Levels
----------

The unit is built as three levels. The top places one memory partition and four identical copies of the link
partition, one per dimension, and holds the fabric interface, the reset registers and the clock root. The levels
are listed in the following table, with the cell and register counts of the first synthesis run.

==========  =========  ============================  ==================  ===================================
Level       Module     Instances                     Cells (registers)   Macros
==========  =========  ============================  ==================  ===================================
top         hxu_top    one                           4,592 (1,842)       none of its own
link        hxu_link   u_link_x, u_link_y,           39,227 (7,853)      6 x fakeregfile_64x64 each
                       u_link_z, u_link_t            each
memory      hxu_mem    u_mem                         40,375 (10,231)     12 x fakeram_256x128,
                                                                         12 x fakeram7_128x64
==========  =========  ============================  ==================  ===================================

The plan estimated 21,000 cells for a link partition and 23,000 for the memory partition. Each link port holds
two CRC-32 trees over 224 bits and a receive buffer of 1,024 flops, and the four return queues of the memory
partition hold about 3,200 flops, so both partitions came out near twice the estimate. The floorplan of section 8
is derived from the area of the netlist that enters placement.

The link partitions are instantiated without parameter overrides. The dimension that a copy serves is held in a
configuration register. All shared constants, including the projector width ``LANES``, are set in the package
``hxu_pkg``.

1.2 Targets
-----------

The unit is designed to the targets in the following table.

======================================  =====================================================
Target                                  Value
======================================  =====================================================
clock core_clk                          1.0 GHz, setup at SS 0.63 V 100 C, hold at SS and FF
setup and hold uncertainty              30 ps and 8 ps
link port input and output delay        400 ps
fabric port input and output delay      550 ps
clock insertion delay                   at most 595 ps to every flop and SRAM clock pin
clock skew                              at most 100 ps
SLVT cells                              at most 35% of cells
static IR drop                          at most 3% per rail, shared between the levels
exchange of 448 half-spinors            at most 300 cycles on clean links
send latency                            at most 7 cycles
receive latency                         at most 6 cycles without contention
======================================  =====================================================

2. Clocking, reset and modes
============================

There is one clock, ``core_clk``, at all levels. The links are synchronous to it and the unit has no clock-domain
crossing.

The reset ``core_rst_n`` is active low and synchronous at all levels, and the unit has no reset synchronizer and
no soft reset. The top samples the pin into ``rst_q1`` at the south edge. Five copies of ``rst_q2``, one for each
partition, each sample ``rst_q1``, and each partition registers its copy once more before it fans out. The top
logic is therefore reset two edges before the partitions. A link is cleared only by an init request of its
partner (section 5.2). The node fabric and the PHYs are reset with the unit, but the neighbouring nodes are not.

The minimum length of the reset, derived from these registers, and the exact cycles at the ports are given in the
Cradock-HXU interface specification, section 5. A PHY sets a further bound, because its reset must outlast the
round trip of its link (section 5.2). The port rules are stated against the reset registers, because a
combinational path from the pin to a ready output cannot meet the port budgets. The ready, link valid and receive
credit outputs are driven from registers, fall right after the pin is first sampled low, and stay low until the
last partition has left reset. After reset the configuration registers hold their reset values, the exchange
tracker is idle and all links are down. Data registers have no reset. SRAM contents, halos included, are kept, but
the spinors are undefined for the next exchange.

The memory partition's return queues and halo write arbiters take a reset of their own, ``drain_rst_n``, which
acts from the 22nd edge of the partition's reset on. The halo writes already on the return path finish before it. At
most 4 entries of each link partition are on that path, because its return credits count them, and 16 entries to
one halo bank take 16 edges. The delay is a 20-stage history of the partition's reset without a reset of its own,
so that it fills with the reset level from any start. The reset must therefore last 24 cycles.

Clock gates are ``ICGx1`` cells behind the wrapper ``hxu_clock_gate``. Only the link partition has them, on its
return register and staging entries, and below ``LANES`` = 12 also on its spinor input register and the
projector's hold slot and assembly register. The wrapper ORs the reset into the enable, because a gated flop that
sees no edge during a synchronous reset keeps an unknown value.

The unit has two modes, and all constraints, limits and sign-off configurations use their names.

=====  ======  =======  ==========================================================
Mode   Period  scan_en  Use
=====  ======  =======  ==========================================================
func   1.0 ns  0        functional operation and scan capture
shift  10 ns   1        scan shift at 100 MHz
=====  ======  =======  ==========================================================

3. Pipelines and latency
========================

3.1 Send path
-------------

The send path is a fixed pipeline. An address generator issues a bank read only when it holds a staging credit
for the face, the projector has a free issue slot and no configuration packet for its partition leaves the write
queue at that edge, and no stage after the issue can stall. Cycle 0 is the edge at which the SRAM captures the
read address. The stages are listed in the following table.

======  ==================================================================================================
Edge    Send path stage
======  ==================================================================================================
0       bank read issued, with the grant and crossbar select registered
1       read data through the crossbar slice into the ``spn`` output register of ``u_mem``
2       spinor input register of the link partition
3, 4    projector adder stages (two-stage FP16 adders)
5       half-spinor written into the staging entry of its link
======  ==================================================================================================

At ``LANES`` = 12 the path takes 5 cycles against the bound of 7. Below 12 a half-spinor needs a second pass
through the adders, and the staging write moves to edge 6 when the projector is empty. A spinor that arrives
behind a busy projector at the budget limit waits in the spinor input register for a lane. Its staging write is
then at edge 7 for ``LANES`` = 8 to 11, and at edge 8 for ``LANES`` = 6 and 7, which is over the bound. The spare
cycles are kept for a bus station on the x and t buses in case flat timing needs one. All four buses then keep
the same latency.

The projector takes the 12 additions of each half-spinor as a stream and finishes ``min(LANES, pending)``
additions a cycle, so it delivers ``LANES``/12 half-spinors a cycle. It has two slots. The hold slot keeps the
selected operands of a spinor whose additions have started, and the spinor input register keeps the next spinor
until a lane is free. Together they hold 24 pending additions. The memory partition models the free issue slots as
a budget B, which starts at 24. Each cycle it computes B' = min(24, B + ``LANES``). A read may issue only if
B' >= 12, and then B = B' - 12, otherwise B = B'. The link partition asserts that a spinor never enters the
projector without room. At ``LANES`` = 12 the budget never blocks.

3.2 Receive path
----------------

The receive path has a fixed latency without contention. Cycle 0 is the edge at which the last beat of a good
flit enters the link input register.

====  ==================================================================
Edge  Receive path stage
====  ==================================================================
0     last beat in the link input register
1     CRC-32, sequence and exchange decision registered
2     ``ret`` output register, after the p/m return arbiter
3     return input register of ``u_mem``
4     halo write grant registered
5     halo SRAM captures the write
====  ==================================================================

The path takes 5 cycles against the bound of 6. The p/m return arbiter is round robin, with p first after reset, and
grants only while the link partition holds a return credit. The testbench cannot see the internal events of either
bound, so both are measured from port events with fixed offsets, as given in the Cradock-HXU interface
specification, section 7.

3.3 Exchange time
-----------------

The workload is one parity of a 4 x 4 x 4 x 8 lattice stored lexicographically (site a = x + 4y + 16z + 64t). The
x, y and z faces of one parity hold 64 sites each and the t faces 32, 448 half-spinors in all. At one flit in 4
cycles the x, y and z links need 256 cycles of beats. This leaves 44 cycles of the 300 for the fixed
latencies at both ends, the PHY and the arbitration cycles lost to the fabric write stream.

The banks have capacity to spare. The gather needs 448 reads in about 256 cycles (1.75 a cycle) and the fabric
write stream at most one write a cycle, against four single-port banks. The halo banks take 2 writes a cycle at
full rate out of 4.

3.4 Measured figures
--------------------

The bench check of sign-off ran the runs of section 13 on the RTL of commit 666a062, with the testbench of commit
df5898c, at every level and gave the figures in the following table. The gate simulation group of each level's
sign-off runs the same bench on that level's synthesized and final netlists, with the other levels as RTL.

=====================  ========  =====  ==========================================================
Figure                 Measured  Bound  Run
=====================  ========  =====  ==========================================================
exchange_cycles        298       300    workload, with the fabric stream
exchange_cycles_phy2   298       300    exchange_time, first exchange after reset, ``make
                                        exchange-time-miss``
exchange_cycles_phy4   300       300    the same, PHY latency and credit turnaround 4
exchange_cycles_phy6   302       300    the same, 6 (a listed miss)
exchange_cycles_phy8   307       300    the same, 8 (a listed miss)
send_latency           5         7      latency
receive_latency        5         6      latency
=====================  ========  =====  ==========================================================

The send latency is taken with T_issue = 5. The memory partition of commit 31387a1 offers both faces of a
generator to the bank arbiters, spends a staging credit in the cycle that it arrives and loads the first site of a
face at the start. This brought the exchange from 297 to 283 cycles and T_issue from 6 to 5 (run record Exchange
time margin, section 4). Done waits for the acknowledgment of the last half-spinor of every link (Cradock-HXU
interface specification, section 4), which took the exchange from 283 to 299 cycles. The acknowledgment round trip
crosses the PHY twice, so the exchange exceeds 300 cycles with a PHY latency and turnaround above 4. The
acknowledgment-only timer of 2 cycles holds it at 300 with 4 (run record Exchange counts, section 5).

The layout figures of the build of commit df5898c are given in the following table. They come from the run record
Acknowledgment after the return, reset drain and empty starts, and the README's table of targets gives the rest.

==================================  ======================  ==================  ===================================
Figure                              Measured                Limit               Run
==================================  ======================  ==================  ===================================
link partition, setup and hold      +9.6 ps, +7.2 ps        0                   the partition's sign-off
memory partition, setup and hold    +1.2 ps, +6.0 ps        0                   the same
top, setup and hold                 +100.6 ps, +8.9 ps      0                   the same, partitions by their views
flat setup, least over crossings    +117.9 ps (link ports)  0                   flat timing of the routed levels
flat setup, least inside a level    +31.9 ps (links)        0                   the same
flat hold, least                    +8.1 ps (inside the     0                   the same
                                    links)
unit insertion delay and skew       372.0 ps, 45.8 ps (SS)  595 ps, 100 ps      the same
                                    255.3 ps, 33.6 ps (FF)
partitions' mean arrivals           13.1 ps (SS),           20 ps               the same
                                    6.5 ps (FF)
==================================  ======================  ==================  ===================================

4. Loops and buffer depths
==========================

Four loops set the buffer depths. Each is derived in the following table at full rate, where a link drains one
staging entry and fills one return entry every 4 cycles.

=================  ===========================================  ======  ========  ========
Loop               Path                                         Cycles  Needed    Given
=================  ===========================================  ======  ========  ========
staging credit     entry freed, credit register in each         8       3         4 per
                   partition, generator, send path                                face
return credit      ``ret`` output, ``u_mem`` return queue,      5       3         4 per
                   credit register in each partition                              link
                                                                                  partition
receive credit     ``rx_credit`` register, PHY turnaround,      12      12 beats  16 beats
                   link input register, receive buffer
retry window       flit out, neighbour, acknowledgment back     < 256   64 flits  64 flits
=================  ===========================================  ======  ========  ========

The staging loop takes two register stages to carry a credit back and then the send path. The generator can spend a
credit in the cycle that it arrives, and the loop takes 8 cycles at ``LANES`` = 12 (run record Exchange time margin,
section 3). Since a link drains one entry every 4 cycles, 3 entries keep it busy and the fourth absorbs a bank
conflict. The spare entry helps only if the projector can run ahead of the two links, which drain 0.5 half-spinors a
cycle. At ``LANES`` = 6 it cannot, and a lost arbitration cycle stays lost to the end of the exchange. ``LANES`` is
therefore at least 8, which section 3.1 also requires. Every value from 8 to 12 keeps the workload, fabric stream
included, at least 16 cycles under 300 and the send latency within 7 cycles. ``LANES`` is 12, because it gives the
smallest link partition (39,227 cells) and the shortest send latency (run record LANES sizing, section 5).

The return loop carries 0.5 returns a cycle from each link partition and needs 3 entries. A link receives one
beat a cycle at full rate. Its credit loop takes one cycle in the ``rx_credit`` register, up to 8 cycles of PHY
turnaround, one cycle in the link input register and two in the receive buffer. 12 beats keep it busy. The
receive buffer holds 16 beats, which are granted to the PHY by 16 credit pulses after reset. The retry window
of 64 flits covers 256 cycles of acknowledgment delay at full rate, far above the loop through a neighbour, where
an acknowledgment is owed at most 2 cycles after the link's last loaded flit before an acknowledgment-only flit
carries it.

The cycle model of the reference model estimates the exchange time for each value of ``LANES``. The rest of this
section is generated from it.

.. include:: generated/exchange_estimate.rst

5. Link protocol
================

5.1 Flit format
---------------

A flit is 256 bits, sent as four 64-bit beats. Beat b is flit[64b+63:64b], and beat 0 goes first. The fields are
listed in the following table.

=========  ==========================================================================================
Bits       Field
=========  ==========================================================================================
2:0        kind: 1 data, 2 acknowledgment only, 4 init request, 5 init answer, 6 init confirm
9:3        seq, the 7-bit sequence number (data flits, 0 in others)
16:10      ack, the next sequence number expected by the sender's receiver (cumulative)
17         nak, a request to replay from ack
18         exch, the exchange bit of the half-spinor (data flits)
27:19      index, the halo slot at the receiver (data flits)
31:28      zero
223:32     data flits: the half-spinor. Init flits: marker 32'h9E37_79B9 in 63:32, and in 65:64 of
           requests and answers the sender's position on the link (section 5.6), zero above
255:224    CRC-32 over flit[223:0]
=========  ==========================================================================================

Other kind values are invalid. A flit with a good CRC and an invalid kind, or with an init kind and a first beat
that is not exactly one of the three values below, is a bad flit. Init flits carry zero in seq, ack and nak. The
first beat of an init flit is therefore one of three fixed values (64'h9E37_79B9_0000_0004, ..._0005 and ..._0006).
Acknowledgment-only flits carry ack and nak, with seq, exch, index and payload zero.

The CRC uses the polynomial 0x04C11DB7 with the register preset to all ones, no reflection and no final
inversion. Bits are fed in the order flit[0], flit[1] up to flit[223]. For each bit, fb = crc[31] ^ bit and
crc = {crc[30:0], 1'b0} ^ (fb ? 0x04C11DB7 : 0).

5.2 Link initialization
-----------------------

A link is in one of three states: DOWN, ANSWERING and UP. It is DOWN after reset. In DOWN the transmitter sends init
request flits back to back as credits allow, once the exchange count of the link has been written since the reset
(section 5.6). In ANSWERING it sends answer flits back to back from 12 cycles after the clear, so that every answer
carries the position that follows from the clear. The receiver hunts for framing (section 5.5). A flit that has been
loaded is always sent whole, even when the state changes while it is serialized. The response to each received init
flit is given in the following table.

=========  ==========  ===================================================================================
Received   State       Action
=========  ==========  ===================================================================================
request    DOWN, UP    clear the link (below), record the partner's position, pulse ``link_reset`` as given in
                       the Cradock-HXU interface specification, section 4, go to ANSWERING
request    ANSWERING   ignored, taken as the same request, clears nothing
answer     DOWN,       record the partner's position, go to UP and owe one confirm flit, once the exchange
           ANSWERING   count has been written since the reset (before that the answer is ignored, since it can
                       only answer a request of an earlier session)
answer     UP          owe a confirm flit (one for all the answers taken before it is loaded), because the
                       first may have been lost
confirm    ANSWERING   go to UP
confirm    DOWN, UP    ignored
good data  ANSWERING   go to UP (the confirm was lost) and process the flit as in UP
=========  ==========  ===================================================================================

Clearing a link sets the next sequence number to 0, drops all unacknowledged flits, makes the receiver expect
sequence number 0, clears the NAK state and closes the face at the link port. Until the next start that includes the
link, the receiver expects the exchange bit after this end's position (section 5.6), or the bit of that position
itself while a kept partner position shows the partner one exchange ahead (below), so that the partner's flits of
its next exchange wait. A clear that is reported as a link reset also clears the transmit exchange bit and closes
the face at staging. A clear that is not reported, on a link that is DOWN and not started, leaves staging open,
because the exchange tracker goes on with the walk of the face. From the clear until the next start of the link, the
link port pops every entry that reaches the head of its staging queue, drops it and returns its credit. Without
this, the rest of the old face walk would go out after the clear and could be delivered by a partner as data of a
later exchange. Data and acknowledgment-only flits are sent only in UP and are accepted only in UP, apart from the
good data flit in ANSWERING of the table. Others are dropped.

The outcome of a reported clear for the exchange in flight depends on the position that the partner's request
carries. When the partner's position is this end's exchange count plus 1, the partner has completed this exchange
on the link with every half-spinor of this end, and every half-spinor of the partner has been taken here, so the
exchange tracker counts the link's part as complete. Otherwise a part that is not complete at this end, with a
half-spinor of the face unacknowledged or the link's receive count not met, is lost. The tracker counts the link as
lost and reports it on ``fab_evt_link_reset``, and the fabric must start the exchange again with that link. A clear
that finds the link's part complete, or that comes while no exchange including the link is in flight, is not
reported to the fabric and costs no exchange.

An answer taken in DOWN or ANSWERING whose position is this end's exchange count plus 1 shows that the partner
completed, before this end's reset, the exchange that this end has in flight or starts next on the link. That part
is counted as complete at once. The link sends none of its half-spinors and expects none, because the partner took
them before the reset and the halo banks, which a reset keeps, hold the partner's. Every half-spinor that the
partner saw acknowledged reaches its halo slot, however late its write, because the return path finishes its writes
within the reset (section 5.3). The tracker applies such an answer
to the exchange in flight, or else to the next start that includes the link, and to no later one. The position
of a request that clears the link is kept the same way when the clear settles no part in flight, so that an end
that only answers after both ends were reset still learns that its partner is ahead.

The PHYs are reset with the unit. A PHY held in reset must discard every beat it receives, and its reset must
outlast the round trip of the link: the flight of the last flits sent before the reset, the partner's receive
buffer of 16 beats and its decision, and the flight of the partner's flits already queued behind them. Otherwise
an answer that the partner sent before the reset reaches the unit after it and brings the link UP, although the
partner has seen no request of the new session. The partner then goes UP on the unit's old confirm, and its
acknowledgments of the old session free flits of the new one. No rule without state kept across a reset can tell
such an answer from a fresh one, so the protocol relies on the PHY. The minimum reset length of the Cradock-HXU
interface specification, section 5, covers the unit itself. Whether it also covers the round trip depends on the
PHY and its link, which this unit does not define.

5.3 Sequence numbers and acknowledgment
---------------------------------------

Sequence numbers are 7 bits and the window is 64 unacknowledged flits. The transmitter writes each new
half-spinor into its retry buffer (three ``fakeregfile_64x64``, word seq[5:0], 192 bits) and keeps the index and
exchange bit of each unacknowledged flit in flops beside it (64 x 10 bits). The index is kept with each flit, because a
replay cannot derive it from the sequence number. A replay sends the same seq, index, exch and
payload, with ack, nak and CRC rebuilt.

In UP the transmitter loads the next flit in this order of priority:

1. the confirm that is owed,
2. a replay flit, once its retry word has been read at the current send pointer,
3. a new half-spinor from staging, when no replay is pending and fewer than 64 flits are unacknowledged,
4. an acknowledgment-only flit, for an owed NAK at once when no other flit is ready, or for an owed acknowledgment
   after 2 cycles without a loaded flit.

An ack field a from any good data or acknowledgment-only flit received in UP frees every flit before a, provided
a lies in (base, next_seq] modulo 128. Acknowledgments ride on all data flits. An owed NAK rides on the next data,
replay or acknowledgment-only flit that is loaded.

The receiver accepts a data flit only with a good CRC, seq equal to the expected number and exch equal to its
receive exchange bit. It then increments the expected number and owes an acknowledgment. A duplicate (seq in the
64 numbers below the expected one) is dropped and an acknowledgment is owed again. Any other sequence number is
out of order.

The ack field is the expected number, less 1 while the last accepted flit still waits in the receive output
register for a return credit. An acknowledgment therefore covers only flits that the return path has taken, and a
unit reset lets the return path finish their halo writes (section 2). Every half-spinor that a partner has seen
acknowledged is in its halo slot after a reset of this end. On clean links the flit leaves the register at the edge
after its decision, and no acknowledgment waits.

5.4 NAK, timeout and go-back-N
------------------------------

In UP, the first bad or out-of-order flit makes the receiver drop it, owe one NAK (nak = 1, ack = expected) and
drop every flit until a good flit with the expected sequence number arrives. A further error while the NAK is
pending owes no new NAK, and a duplicate dropped while the NAK is pending still owes an acknowledgment. When the
expected flit arrives before the owed NAK is loaded, the NAK is still sent, with the expected number at its load as
ack. In DOWN and ANSWERING a bad flit only starts hunting. The link partition pulses ``sts_error`` when it loads a
flit that carries a NAK.

A NAK with ack a makes the transmitter replay from a, once per NAK received, if a lies in [base, next_seq]. The
timeout count runs while flits are unacknowledged in UP, and clears on acknowledgment progress, on the start of a
replay and when no flit is unacknowledged. Two edges after the count reaches the timeout register, the send pointer
returns to the oldest unacknowledged flit, and the first replay flit is loaded two edges later. A timeout of 0
replays whenever a flit is unacknowledged. The timeout register resets to 256 cycles, the time the window takes
to drain at full rate.

The retry word is read at every edge of a replay from the current send pointer, and it is used only if the pointer
has not moved since that read. Without this check a NAK or timeout that moves the pointer would let the next
replay carry the payload of another sequence number. A word read at the edge at which it is written returns its
old contents, and that read is not used either.

Requests for the send pointer that meet at one edge take effect in this order: a NAK replay, a timeout expiry,
an acknowledgment that moves the base past the pointer, and the pointer's own step for a loaded flit. A NAK and an
expiry at one edge therefore replay from the NAK's ack, and an expiry returns the pointer to the base that the
acknowledgment of that edge leaves. The NAK window [base, next_seq] counts a new flit loaded at the same edge.

5.5 Framing
-----------

The receiver frames beats in groups of four, counted from the last good flit. When framed, it decides every window
once and pops it at the next edge. It hunts after reset and after any CRC failure. While it hunts, it tests one
beat position every second cycle, so that the pop never depends on a CRC computed in the same cycle. A window with
a good CRC and a valid kind at the tested position (a data or acknowledgment-only flit, or an init flit with one of
the three first beats) is taken as a flit and sets the framing, which ends the hunt. After a lost beat the receiver
therefore finds the partner's framing on the next flit that arrives whole, at the latest on the replay that its NAK
or the partner's timeout starts. A receiver that was cut off mid-flit by the neighbour's reset finds the frame again
on the neighbour's first init flit.

5.6 Exchange bit and start mask
-------------------------------

Each link has a transmit exchange bit (the epoch of its staging queue) and a receive exchange bit. The memory
partition keeps an exchange count of 2 bits for each link L, which the fabric writes after every unit reset
(Cradock-HXU interface specification, section 3.2). The count rises by 1 at the edge at which the memory partition
registers done, for each link of the exchange that had a nonzero send or receive count and was not lost. A start
packet carries a link mask M. For each L in M whose send count or receive count is nonzero, the epoch bit e_L
becomes bit 0 of the count, and the memory partition sends the values of every L in M to each link partition that
serves a link in M, in order on its spinor bus. Both ends count the same exchanges of a link, so the k-th exchange
that carries flits on a link has exchange bit k[0] at both ends. A link of M with both counts 0 keeps its count,
and e_L becomes the complement of bit 0 of the count, which is the receive exchange bit that the link expects
before a start. The link is finished 7 edges after the start. Its partner's counts on the link are 0 as well, so the
partner's next exchange with flits carries bit 0 of the count, and its flits are held until this end starts that
exchange. A partner cannot run two exchanges ahead on a link that carries no flit to hold it back. The link partition sets the transmit and receive exchange bits of each included link to the value given,
so that a link reset racing the start packet cannot leave the two sides of the partition boundary out of step for
more than one exchange.

The position of an end on a link is its exchange count, plus 1 while an exchange that carries flits on the link is
in flight and the link's part of it is complete or counted as complete, modulo 4. The memory partition sends it to
the link partitions, and init requests and answers carry it. After a reset of either end, the two positions tell
which end is ahead. A partner whose position is this end's count plus 1 has completed the exchange that this end
has in flight or runs next on the link (section 5.2). A start that the tracker counts as complete at once, on such
an answer, is left out for that link at staging and at the link port. The
start reaches the link port one edge after the staging epoch changes, because it is registered. The start also
carries, for each included link, the parity of the link resets that the exchange tracker has applied.

Each spinor carries e_L of its face on ``spn_epoch``, which is compared with the transmit exchange bit when the
spinor enters the projector, in order with start packets. A face is open from a start packet that includes it
until the next reported link reset or unit reset. A spinor whose epoch differs, or whose face is closed, is dropped
at the staging write, and its staging credit is returned then. Spinors inside the projector when a clear arrives are
dropped the same way. This keeps the spinors of an old walk that arrive after a clear from being sent.

A reported link reset and a start of the same link must be taken in the same order on both sides of the partition
boundary. The exchange tracker applies the reset first when the event reaches it at or before the start, and
otherwise counts the link as finished for that start. The link partition keeps the parity of the resets that it has
reported for each face and takes a start for the face only when the start's parity agrees, so staging and the link
port leave out a start that the tracker sent before the reset reached it. The link port also leaves out a start that
reaches it one edge after a reported reset, which no parity shows yet and which closes staging one edge later. A
start that includes L therefore either opens face L at staging, at the link port and in the tracker, or leaves it
closed at staging and at the link port until the next start that includes L, while the tracker counts L as finished
after the event. The outcome of a clear at each edge around a start is given in the Cradock-HXU interface
specification, section 6.5.

A good in-sequence data flit whose exch differs from the receive exchange bit belongs to the next exchange. It is
held in the receive output register with ``rx_valid`` low until the fabric starts that exchange, and the receive
buffer behind it fills and holds back PHY credits. Its acknowledgment field is processed when it is held. The
expected sequence number advances only when the start releases it, so the partner may time out and replay it, and
the credits of its four beats are returned only then. Returning them at the pop would let the partner send four
beats more than the buffer holds. A fast neighbour therefore cannot overwrite halos that the fabric is still
reading.

5.7 Credits
-----------

Each ``lnk_*_tx_credit`` pulse grants one beat slot in the PHY. The transmitter holds no credit after reset and
sends a beat (``tx_valid`` high for one cycle) only while it holds a credit, and a credit sampled at one edge can
send a beat at the next. Its credit counter has 6 bits, so the PHY may grant at most 63 credits that the unit has
not used. The receive buffer holds 16 beats. After reset the unit sends 16 one-cycle ``rx_credit`` pulses. It then
returns the credits of the beats that leave the buffer one a cycle, the first in the ``rx_credit`` register two
edges after the pop, and the four credits of a held flit only at its release. The PHY leaves reset with no credit.
A beat that arrives without a granted credit is a PHY error and is not checked, and a beat that finds the buffer
full is not stored.

5.8 Protocol models
-------------------

The protocol is model-checked in Murphi at the smallest size at which sequence numbers wrap and requests collide.
The message model holds both ends of one link, each direction a channel that can corrupt or lose a flit, the
timeout, NAK, duplicates, acknowledgment-only flits, the three init kinds with the sender's position in requests and
answers, and a reset of either end at any point. Each end also has its epoch e_L, its exchange count, its exchange
tracker with the rules of section 5.2 and the Cradock-HXU interface specification, section 4, and a fabric. The
fabric starts three exchanges in order, the second with no flit on the link, restarts an exchange after an event,
keeps its count of done exchanges across its own unit reset and writes the link's exchange count from it after the
reset. A message that a state does not expect is an error. The pipeline model steps the transmit and receive
pipelines of the RTL one edge at a time, with the staging head, flit register, serializer, PHY credits, retry word
read, header table, receive buffer with its window, hunting with the framing rule of section 5.5, and the held
next-exchange flit, and only the stalls and bypasses stated here. The models check these properties:

* every exchange that completes at both ends delivers the half-spinors of that same exchange in both directions,
  exactly once and in order,
* a part counted complete on the partner's position finds the half-spinors of that exchange in both halo banks,
* the exchange count agrees with the fabric's,
* a retry slot is never overwritten while unacknowledged, and credits add up to the 16 beats of the receive buffer,
* every exchange is done at both ends once faults and resets stop.

They run with ``make model``, outside CI. The passing variants are given in the following table, from the run of
the Cradock-HXU link protocol findings, section 2.

========================  ====================================================  ===========  ==========
Variant                   Size                                                  States       Run time
========================  ====================================================  ===========  ==========
messages                  2-bit sequence, window 2, 3 exchanges (2, 0 and 2     2,717,846    82 s
                          half-spinors each way), 2 faults, 1 reset outside
                          the window of W-10
messages_wrap             3 half-spinors an exchange, so sequence numbers       4,510,604    134 s
                          repeat
messages_one_way          the third exchange sent by one end only               1,766,329    58 s
messages_resets           2 resets, 1 fault                                     3,039,299    98 s
messages_window           1 reset at any point                                  3,460,562    106 s
messages_window_complete  1 reset at an end whose part is complete before its   1,250,762    34 s
                          done
messages_window_done      1 reset at an end that has reported done while the    802,320      22 s
                          partner's part is open
messages_window_resets    2 resets at any point, 1 fault                        5,443,097    160 s
pipeline                  2 beats a flit, 4-beat buffer, 2 exchanges of 2       649,427      172 s
                          flits one way, 2 faults including a lost beat
========================  ====================================================  ===========  ==========

Thirteen variants with a fault put in were each caught: a PHY that keeps flits across a reset, a clear in DOWN that
is not reported, done without acknowledgment, every clear in flight counted as lost, the count raised for an
exchange with no flit, the partner's position ignored, a request's position used only at its own clear, a link that
comes UP before its count is written with the receive exchange bit from its own position, the receive exchange bit
before a start from the own position alone, a window check off by one, a retry word used without its pointer check,
the credits of a held flit returned at once, and a hunting receiver that takes data only at its old framing. A link
that comes UP before its count is written was not caught on its own, with the receive bit of section 5.2, so the
rule rests on the testbench run answer_before_count.

The models leave out the following, which are covered only by simulation or not at all:

* beats, framing and hunting in the message model (a flit cut by a reset is a flit with a bad CRC), and init
  flits, positions, resets and the exchange tracker in the pipeline model,
* the exact acknowledgment-only timer, the tracker's 7-edge wait for the acknowledged status, the reset parity, the
  12-cycle answer delay (a clear and its outcome are one step) and a timeout shorter than the round trip,
* the wrap of the exchange count, which reaches 2 in the model, and more than two unit resets,
* the other links of a node, which appear only as a done that can come late,
* the return path, its contention and its drain in reset, since the message model writes a flit's halo when it
  accepts the flit,
* the memory partition's epoch register, since a start of a link with both counts 0 leaves the message model's
  receive exchange bit where the position puts it,
* the PHY rule of section 5.2, which the message model assumes.

6. Memory maps and face walk
============================

6.1 Site bank map
-----------------

A site address a[9:0] selects word a[9:2] in bank {b1, b0}, where

* b0 = a0 ^ parity(a[9:2] & m0)
* b1 = a1 ^ parity(a[9:2] & m1)

and m0 and m1 are the two 8-bit mask registers. A bank is three ``fakeram_256x128`` side by side, one for each
128-bit slice of the spinor. The default masks m0 = 0x02 and m1 = 0x01 give b0 = a0 ^ a3 and b1 = a1 ^ a2. They
put every four consecutive sites of every face walk of the 4 x 4 x 4 x 8 lexicographic lattice, of either parity,
in four different banks. The even sites 0, 2, 5 and 7, the first four of the t = 0 face, fall in banks 0, 2, 3
and 1. No fixed map serves all face shapes, which is why the masks are registers. The masks must be written
before any spinor, because a spinor written under another map cannot be read back.

The map check of the reference model generates the rest of this section.

.. include:: generated/bank_masks.rst

6.2 Halo bank map
-----------------

A halo slot s[8:0] selects word s[8:2] in halo bank s[1:0] ^ s[3:2] ^ s[5:4] ^ s[7:6] ^ {0, s[8]}. A halo bank is
three ``fakeram7_128x64``, one for each 64-bit slice of the half-spinor. Links whose halo origins are 64 slots
apart then write flit k to different banks, whereas bank s[1:0] would put flit k of all links in one bank.

6.3 Face walk
-------------

Face L is the face whose sites are sent on link L. Links and faces are numbered L = 2d + m, with d = 0 to 3 for
x, y, z and t, and m = 0 for the +mu link (p) and 1 for the -mu link (m). Each of the four address generators
walks faces 2d and 2d + 1 of its dimension and issues at most one read a cycle. A face is low when it holds 3 or 4
staging credits, which leaves at most one half-spinor staged or in flight. When both faces may issue, the
preferred face is the low one, and the faces alternate when both or neither are low (face p first after reset).
The walk of a face visits

    addr = base + i0 * stride0 + i1 * stride1 + i2 * stride2 (mod 1024)

with i2 outermost and i0 innermost, each index running from 0 to its count minus one. With parity enabled, i0
runs only over values with i0 + i1 + i2 + phase even, and count0 must then be even (an odd count0 is not
supported). The walk stops after send count sites, and wraps to its first site if the send count is larger than
the walk. A send count of 0 issues no read. Flit k of the face carries halo index origin + k (mod 512), which names
the slot at the receiving node. Each face has a second site register behind its issue register, and the walk
advances only while that register is free, so the grant does not reach the walk registers. A start writes the
first site of a face straight into its issue register, and the first read is issued one edge after the start
packet leaves the write queue.

6.4 Arbitration and the exchange tracker
----------------------------------------

Each spinor bank serves one access a cycle, and every generator offers both of its faces to the bank arbiters. A
fabric write takes its bank first. The other requests of a bank fall into three classes, and only the first class
present at that bank competes: the preferred faces of generators whose preferred face is low, the other preferred
faces, and the other faces. Each bank has one round-robin pointer over the four generators, shared by the classes.
It moves past every winner and stays where it is in a cycle of a fabric write. A generator that wins banks for
both faces keeps its preferred face, and the other bank is not enabled in that cycle. The crossbar selects are
one-hot registers, so an idle ``spn`` bus carries zero data.

Each link partition's returns enter a return queue of an input register and 4 entries, and an empty queue passes
its entry straight through. ``ret_credit`` is a registered pulse one edge after the queue entry is granted. Each
halo bank arbitrates round robin among the four return queues, and halo writes have priority over fabric halo
reads, because a registered halo write blocks halo reads of its bank in that cycle. Each halo arbiter has one
round-robin pointer over the four queues, which moves past every winner. The outcomes of these and the other
requests that meet at the ports are given in the Cradock-HXU interface specification, section 6.

The exchange tracker counts halos per link at the edge at which the halo SRAM captures them, against the receive
count of that link, and raises ``fab_evt_done`` as given in the Cradock-HXU interface specification, section 4.
Each link partition reports for each face whether any of its half-spinors is in the spinor register, in staging or
unacknowledged on the link (``sts_acked``). The report passes the link partition's status register, the top's
event register and the memory partition's input register, so the tracker takes it only once the last read of the
face has been issued for 7 edges, by which time the last spinor is in the link partition and counted in the report
seen. The tracker also decides which reported clears lose a link's part of an exchange (section 5.2) and drives
``fab_evt_link_reset`` with those alone.

7. Projection
=============

The projector uses the DeGrand-Rossi basis. Link p of dimension mu sends (1 + gamma_mu) psi and link m sends
(1 - gamma_mu) psi. The sign S is +1 for p and -1 for m. Only the upper two spin components h0 and h1 are sent,
because the lower two are dependent. The components are given in the following table, where i(a + ib) = -b + ia.

=====  ========================  ========================
Dim    h0                        h1
=====  ========================  ========================
x      psi0 + S i psi3           psi1 + S i psi2
y      psi0 - S psi3             psi1 + S psi2
z      psi0 + S i psi2           psi1 - S i psi3
t      psi0 + S psi2             psi1 + S psi3
=====  ========================  ========================

A spinor holds component (s, c, ri) at spinor[16k+15:16k] with k = (3s + c) * 2 + ri, where s is the spin 0 to 3,
c the colour 0 to 2 and ri is 0 for the real and 1 for the imaginary part. A half-spinor holds (h, c, ri) at
half[16k+15:16k] with k = (3h + c) * 2 + ri.

Each of the 12 outputs is one FP16 addition a + b, where b is a spinor component with its sign flipped, its real
and imaginary parts swapped, or both. A sign flip inverts bit 15 and does not round. The addition follows IEEE 754
binary16 with round to nearest even. Subnormals are kept, overflow gives infinity, x + (-x) gives +0, and any
NaN result is the quiet NaN 16'h7E00. The reference result is the binary64 sum of the two operands rounded once
to binary16, with that NaN rule.

8. Floorplan
============

8.1 Partition sizes
-------------------

Every partition is 178.2 um high (660 rows of 0.27 um), with a core of 176.04 um inside a margin of 1.08 um. The
memory partition sets this height. Its width is fixed by its three bank columns (section 8.2), and its area at 52%
then needs a core of about 176 um in height. The link partitions take the same height, which keeps the die near
3.5:1.

Utilization is the standard-cell area of the netlist that enters placement, after the scan flop swap, plus the
macro area, over the core area. Tap cells, fillers and the cells that placement, repair and the clock tree add are
not counted. The floorplan check measures it on the database of the scan flop swap and holds it within 0.5 point of
54% in the link partition and of 52% in the memory partition. The utilization of the placed database is reported as
a figure only. The previous outline (84 x 181.44 um and 310 x 181.44 um) was sized on the placed area with taps, as
the router reports it, and came out about 2 points below the targets on the present definition.

The two partitions are derived in the following table, with the areas of the floorplan check of build s7. The cell
area is the check's utilization times the core area, less the macros.

================================================  ==================  ==================
Item                                              Link partition      Memory partition
================================================  ==================  ==================
standard cells at placement entry (um2)           6,194               6,752
macros (um2)                                      1,404               21,188
total (um2)                                       7,599               27,939
core needed at the target (um2)                   14,072 at 54%       53,729 at 52%
outline (um)                                      82.08 x 178.2       308 x 178.2
core (um)                                         79.92 x 176.04      305.80 x 176.04
core area (um2)                                   14,069              53,833
utilization at placement entry                    54.01%              51.90%
utilization placed, with taps and fillers         55.1%               53.6%
================================================  ==================  ==================

The macros are six ``fakeregfile_64x64`` of 8.36 x 28.0 um in a link partition, and twelve ``fakeram_256x128`` of
16.72 x 84.0 um and twelve ``fakeram7_128x64`` of 16.72 x 21.6 um in the memory partition. At 54% the link
partition needs a core 79.94 um wide. It is 82.08 um wide (1,520 sites), because at 82.0 um no position on the
top's site grid put the pins of the mirrored ``u_link_z`` and ``u_link_t`` on the top's M5 tracks, and the top's
floorplan stopped (run record Top bus repeaters and slews, section 5.3). The memory partition's core width is set
by its bank columns, and at 52% its area needs 175.7 um of height, which is rounded up to the 652 rows of 176.04 um.

``make cells-<level>`` counts the placed cells of a build by class at every stage. The link partition of build s7
is given in the following table.

====================  ===========  ==============  ==============  ============
Class                 Scan swap    Detail place    Hold repair     Final
====================  ===========  ==============  ==============  ============
logic                 38,871       39,208          39,235          39,248
clock tree            0            0               311             311
hold buffers          0            73              2,371           3,517
port buffers          0            0               890             865
repair buffers        0            1,172           1,035           1,165
placed cells          38,871       40,453          43,842          45,106
====================  ===========  ==============  ==============  ============

8.2 Memory partition
--------------------

Every SRAM pin is on one edge on M4, and the SRAMs block M1 to M4. Horizontal routing inside the partition is
therefore possible only outside the macro rows, and only two SRAMs can face one pin channel. The partition is
bit-sliced into three columns, one per 128-bit slice. Each column holds the four banks' spinor SRAMs of its slice
as two pairs. In a pair the west SRAM is mirrored (MY) and the east one is not, so that both face the pin channel
between them. The two pairs of a column stand back to back, 0.5 um apart, because wide M4 over the SRAM outlines
needs 72 nm of spacing. The halo SRAMs of the matching 64-bit slice repeat the pairs under the same channels.

A pin channel carries up to 406 nets: 256 read data bits, 128 shared write data bits, and 11 address and control
pins of each SRAM. M3 (36 nm pitch) and M5 (48 nm pitch) give 48.6 vertical tracks per um. The channel width is
derived in the following table.

=============  ===========  ====================  ======================
Channel width  Raw tracks   Tracks at 60%         Result for 406 nets
=============  ===========  ====================  ======================
8 um           389          233                   fails
14 um          681          408                   fits
=============  ===========  ====================  ======================

The 14 um channel also leaves room for hold buffers at the SRAM inputs. A pair is then 16.72 + 14 + 16.72 =
47.44 um wide and a column 95.38 um. The three columns take 286.14 um of the 305.80 um core, which leaves four gaps
of about 4.9 um, at both sides and between the columns. The SRAM rows stand on multiples of 2.16 um in the die, so
that every SRAM pin meets an M4 track. The rows of the partition are given from south to north in the following
table.

================  ===========  =========================================================
Band              Height (um)  Contents
================  ===========  =========================================================
south band        11.88        fabric registers
halo SRAM row     21.60        12 x fakeram7_128x64, paired under the pin channels
gap               4.32         routing between the two SRAM rows
spinor SRAM row   84.00        12 x fakeram_256x128
north band        54.24        crossbar slices, bus registers and feedthrough repeaters
total             176.04
================  ===========  =========================================================

The spinor and return data pins of a slice sit on the north edge above its column, and its fabric write and halo
read data pins on the south edge below it. Data then moves vertically through a column on M5, and only control
crosses the partition. The floorplan script places the north pins grouped by destination within each column. The
x and y bits fill the column's west part from its west edge, and the z and t bits its east part from its east
edge. Each pin stands two free M5 tracks (0.096 um) from the next, on tracks clear of the M5 straps. The control
and credit pins of the spn and ret buses stand at the partition's centre, at the inner ends of the middle column's
two groups, which reach into the gaps beside that column. The fabric data pins are spread evenly under their
column, two write bits to one read bit, because the pin placer bunched them at the column's west end and the
global route came up short there. The pin groups are given in the following table, in partition coordinates.

===============================  ================  =====  ==========================
Pins                             x (um)            Count  Place
===============================  ================  =====  ==========================
west column, x and y data        6.1 to 49.5       384    north edge
west column, z and t data        57.7 to 101.1     384    north edge
middle column, x and y data      101.6 to 145.1    384    north edge
x and y control and credits      145.2 to 151.1    54     north edge
z and t control and credits      156.8 to 162.7    54     north edge
middle column, z and t data      162.8 to 206.4    384    north edge
east column, x and y data        206.9 to 250.3    384    north edge
east column, z and t data        258.7 to 302.0    384    north edge
x and y feedthrough pairs        105.8 to 148.2    768    north band
z and t feedthrough pairs        160.1 to 201.0    768    north band
fabric write and halo read data  7.1 to 300.5      576    south edge
===============================  ================  =====  ==========================

The far bus bits, every x and y bit of the east column and every z and t bit of the west column, cross the
partition through feedthrough pairs (Cradock-HXU interface specification, section 9). A pair is an input and an
output pin joined by one ``BUFx6f`` and no register. Its pins are M5 bars of 0.024 x 1.0 um inside the outline,
placed where the top's M6 track of the bit passes, so that the top reaches them through one via. A pair stands half
way between the bit's edge pin and the centre of the top's channel beyond the partition, 5.75 um outside its edge,
and is then moved towards the edge pin by half its drop from the edge, so that the two pieces of the crossing are
equal. The pairs are dealt in order of position over 18 rows, so that neighbours stand in different rows. The rows
lie on a 1.6 um grid with pin centres from y = 167.6 um down to 132.4 um: the top row ends 9 um under the core's
north edge, clear of the bus pins' own descent, the lowest keeps 9 um above the SRAM row, where the pin channels'
wires turn into the band, and no row lies within 1.1 um of a pair of the top's M6 power straps, which cross the
partition at y = 1.38 + 10.8 k um and would leave a pin under them without a free M6 track. The pins use every fourth M5 track only, so that the partition's own wires keep
most M5 tracks of the north band whole, and keep 2 um clear of the pin channels, whose wires climb into the band.
The input pin faces the source of the bit. Each repeater is fixed on the free sites nearest the middle of its pair
before global placement, and the repeater and its two nets are held, so that no repair edits the arc
(section 9.3).

In global placement the pin channels take cells only up to 20% density, so that their tracks stay free for the
SRAM nets. At 30% the partition's global route came up short beside the middle column's channels. The placement
density is 0.40, so that the logic of the north band spreads over the whole width. The density limit is removed
after global placement, so that repair can still put hold buffers into the channels.

8.3 Link partition
------------------

The six register files stand in two columns of three, one column for each link port. The column of port p is on
the west side and mirrored (MY), and that of port m on the east side, so that both columns face the logic between
them. Each column is filled from 157.84 um downwards on the row grid, and the files span y = 73.44 to 157.60 um.
The stack top lies a multiple of 2.16 um from the earlier 160 um, so that the file pins stay on the M4 tracks. At
157 um the router moved its M4 tracks onto the file pins, and the bus pins of the east edge, placed on the old
tracks, were left with about 5,500 markers. The link pins and the link logic are at the north edge. The bus pins
(``spn_*``, ``ret_*`` and ``sts_*``) are on the east edge on M4 between 2 and 71 um, below the register files, and
the projector lies between the two. The reset and scan pins are on the south edge. The placement density is 0.65.
A strip of 12 um beside the bus pins takes cells only up to 50% density in global placement, like the pin channels
of the memory partition, because the bus nets need its tracks. Without it one placement put 65 to 71% of the strip
under cells and asked for 146% of the tracks near y = 42 um, and the detailed route ended with 137 markers there.

8.4 Die
-------

The partitions are placed west to east in the order x, y, mem, z, t. ``u_link_z`` and ``u_link_t`` are mirrored
(MY), so that the bus pins of all link partitions face the memory partition. Each partition has its clock pin on
its south edge. The regions of the die are planned as in the following table.

=================================  =====================  ==============================================
Region                             Width x height (um)    Contents
=================================  =====================  ==============================================
north strip                        693.92 x 6.48          link port buffers, bus wires along ``u_mem``
``u_link_x``, ``u_link_y``,        82.08 x 178.2 each     link partitions
``u_link_z``, ``u_link_t``
``u_mem``                          308 x 178.2            memory partition
channels, four                     11.9 x 178.2 each      bus repeaters, hold buffers, a station if needed
edge margins, two                  5 x 178.2 each         none
south strip                        693.92 x 14            fabric interface, reset registers, clock root
=================================  =====================  ==============================================

The width is 2 x 5 + 4 x 82.08 + 308 + 4 x 11.9 = 693.92 um and the height 14 + 178.2 + 6.48 = 198.68 um. The
built die is 692.32 x 198.68 um, 137,550 um2 and 3.48:1, with 11.5 um channels; the north strip was 6 um until the
feedthrough pins drew more bus wires along ``u_mem``'s edge (section 9.1). Each partition is first put on the site grid, and then moved by the least
amount that puts its pins on the top's tracks. With the die origin at the south-west corner, the layouts of the
builds s7 and bus place the partitions as in the following table.

==============  ================  ====================  ==============================
Instance        West edge (um)    Span in y (um)        Move onto the tracks (um)
==============  ================  ====================  ==============================
``u_link_x``    5.184             12.96 to 191.16       +0.162 in x, -1.08 in y
``u_link_y``    98.928            12.96 to 191.16       -0.108 in x, -1.08 in y
``u_mem``       193.104           14.04 to 192.24       +0.054 in x
``u_link_z``    513.000           12.96 to 191.16       -1.08 in y
``u_link_t``    607.176           12.96 to 191.16       +0.162 in x, -1.08 in y
==============  ================  ====================  ==============================

The channels then measure 11.66, 12.10, 11.90 and 12.10 um from west to east. The moves reach three sites
(0.162 um) either way, where the 11.9 um plan allows one site east, so the channels beside ``u_link_y`` and
``u_link_t`` exceed the limit of 12 um and the floorplan check of the placed top of build s7 fails on them. The
north strip is 7.04 um high over the link partitions and the south strip 12.96 um under them.

9. Bus plan and budgets
=======================

9.1 Routing
-----------

Each link partition has a 397-bit spinor bus, a 203-bit return bus and three credit bits, 603 bits in all and
2,412 for the four. Every bit runs between a pin of ``u_mem`` on its north edge (M5) and a pin of a link partition
on the edge that faces ``u_mem`` (M4, 2 to 71 um above the partition's south edge). The top routes them on M6 and
M7 over the partitions. M2 to M5 are open only in the channels and strips, where the cell pins are, and the
channels keep 20% of M2 and M3, which the repeater pins need, so that the pieces climb to M6 and M7. The x and t
buses pass over ``u_link_y`` and ``u_link_z``, which have no feedthrough ports. The 768 far bits, the x and y bits
of the memory partition's east column and the z and t bits of its west column, cross ``u_mem`` through its
feedthrough repeaters (section 8.2), whose pins the top reaches from M6. The north strip is 6.48 um high, because
at 6.0 um the bus wires along the north edge of ``u_mem`` filled its top row of the global route. The status, reset
and scan nets join the partitions to the south strip and to each other. The plan of every bus, with its pieces and
crossings, is given in the Cradock-HXU bus plan.

9.2 Repeaters
-------------

A ``BUFx6f`` repeater is put in the channel beside ``u_mem`` wherever a bit's next piece spans more than 160 um
pin to pin, vertical runs included, and a second one in the channel beside its link pins where the rest of its way
still does. A far bit passes its feedthrough repeater on the way. A far spinor bit runs from its memory pin to the
feedthrough input and on from the output, and a far return bit reaches the feedthrough input from its link side
and runs from the output to its memory pin. The piece between a bus pin and a feedthrough pin lies within the limit
by the floorplan of section 8.2. It takes no repeater and is held, and the bus report lists it with the other
pieces. The plan therefore counts a far bit twice, once on each side of its repeater.

The limit is read from the final route of the release build, which had no feedthrough repeaters. There the pieces
of up to 170 um of span stayed under 254 ps of slew at SS, against 320 ps, although the router took them up to
1.95 times their span, and up to 1.6 times at 160 to 170 um (Cradock-HXU bus plan, section 4).

On the floorplan of section 8.2, the plan report of the top's detailed placement in the release 1.1 build lists
the 2,412 bits, 768 pieces to feedthrough pins, 2,249 repeaters beside ``u_mem`` and 683 beside the link pins, and
no bit out of reach of the channels. On that build's final route the pieces are routed 1.22 times their span on
average and up to 2.26 times, and 92 of 5,137 pieces over 100 um of span reach more than 320 ps of slew at SS, up
to 478 ps, all with a span of 123 to 161 um (Cradock-HXU bus plan, section 4.2). The routed top's ECO stage
repeats every other piece over 275 ps at SS in the strips and channels, and on the release build of commit b8daab4
3 of 6,445 pieces are over 320 ps, up to 333.9 ps, each to or from a feedthrough pin with its driver inside
``u_mem`` (Cradock-HXU bus plan, section 4.1).

The partitions' bus outputs and the memory partition's feedthrough outputs are loaded by port from the plan. A
load is the first piece's wire at the capacitance that the release build's final route measured on its bus
(0.210 fF/um for the spinor bus and 0.173 fF/um for the return bus, a feedthrough port taking that of the bit it
carries) times its routed length over pin to pin (1.15 within the 160 um limit and 1.30 beyond it), and the input
pin of the repeater or partition that receives it (run record Partition closure: hold at the source, slew margin
and bus loads by route, section 2). The link partition takes the largest load of its four instances. Generated
from the plan of the top's detailed placement on the floorplan of section 8.2, the loads are 24.1 to 47.4 fF on
2,360 ports of the memory partition (28.2 to 47.4 fF on its 1,592 bus outputs, 24.1 to 39.8 fF on its 768
feedthrough outputs) and 21.0 to 36.5 fF on the 205 bus outputs of the link partition.

9.3 Budgets
-----------

Every bus bit is registered on both sides of each crossing, with no top-level logic in the path. The cycle is
shared as in the following table. A share counts from the clock arrival at the launch register, so the skew between
the launch and capture clocks falls in the destination's share. The allowance is the most that the unit's shares of
a crossing may add up to.

==============================  =======================  ==========  =======================  ==========
Crossing                        Source                   Top         Destination              Allowance
==============================  =======================  ==========  =======================  ==========
partition to partition          300 ps (output delay     285 ps      300 ps (input delay      885 ps
                                700 ps)                              700 ps)
partition to top register       300 ps (output delay     585 ps      in the top's share       885 ps
                                700 ps)
top register to partition       in the top's share       300 ps      300 ps (input delay      885 ps
                                                                     700 ps)
link port to link partition     PHY, 400 ps              30 ps       520 ps (input delay      550 ps
                                                                     450 ps)
link partition to link port     520 ps (output delay     30 ps       PHY, 400 ps              550 ps
                                450 ps)
``scan_in`` pin to partition    tester, 550 ps           50 ps       300 ps (input delay      none
                                                                     700 ps)
==============================  =======================  ==========  =======================  ==========

The allowance between two clock branches is 885 ps, the 1,000 ps cycle less the 30 ps setup uncertainty, the 40 ps
allowed between two partitions' clocks, about 25 ps of derate on the clock paths that the two ends do not share, and
a 20 ps margin. At a link port the allowance is 550 ps, the cycle less the PHY's 400 ps, the setup uncertainty and
the margin. A partition's share is the part of the cycle that its port delay leaves, 300 ps beside a delay of 700 ps
and 520 ps beside a link port's 450 ps (550 ps less the setup uncertainty). The top takes what the allowance leaves,
and its 285 ps between partitions cover the wire and the repeaters. The flat check (Cradock-HXU bus plan, section
5.1) judges the largest share of each kind against these budgets and the budgets of each row against its allowance.
A partition or top that is closed again must keep its shares within these budgets to pass it.

The ``core_rst_n`` input of a partition has a delay of 700 ps, and so do the ``sts_*`` outputs of a link
partition. The partitions' ``scan_in`` and ``scan_out`` ports are timed as crossings, with delays of 700 ps. In
shift a partition keeps the port budgets of func.

A far bit's feedthrough repeater lies inside the top's 285 ps. The memory partition times each arc from
``ft_<d>_in`` to ``ft_<d>_out`` alone, pin to pin, with a maximum delay of 100 ps, the 30 ps setup uncertainty
included, and a minimum delay of 0. The arc has input and output delays of 0 and none of the bus ports' delays,
because their 700 ps would count inside the top's share a second time and their -40 ps minimum would ask for hold
buffers on every arc. Repair leaves the arcs alone, and flat timing checks the hold of the whole crossing, from the
source register through the repeater to the destination register. The partition's sign-off takes the feedthrough
ports with the same delays of 0.

On the final route of the plan before the feedthrough repeaters, the slowest bit pin to pin at SS took 466.1 ps
on the spinor buses and 325.5 ps on the return buses (run record Top bus repeaters and slews, section 6). The far
spinor bits therefore exceeded the top's share, and they met timing only because the partitions' own paths are
shorter than their shares. The top's timing on the partitions' views read at least +66.4 ps at their receiving
pins. The shares as measured, and the budgets that the measured pieces call for, are derived in the Cradock-HXU
bus plan, section 5.

A partition alone cannot see the skew between partitions. Its inputs other than the feedthrough inputs, scan inputs
included, are therefore held to a minimum input delay of -40 ps and its outputs to a minimum output delay of 0. A
partition then tolerates data that leaves a partition whose clock is up to 40 ps early, which covers the 20 ps
spread of mean arrivals (section 10) and OCV on the clock paths. The return bus and the spinor credits hold
themselves at their source instead: the link partition's ``ret_*`` and ``spn_credit_*`` outputs have a minimum
output delay of -40 ps, and the memory partition's matching inputs a minimum input delay of 0, so that the memory
partition adds no hold buffers to the inputs whose setup window they closed (run record Partition closure: hold at
the source, slew margin and bus loads by route). With zero minimum delays the shortest y bus bit, about 16 ps of
wire at FF, failed hold by 11 to 31 ps. Partition views are written without ``set_driving_cell``, one corner per
session, and flat timing across the levels checks the real paths at the fast corner.

The register files and SRAMs have a typical timing view only. The same view serves both corners, with its cell
delays derated by 10% each way, so every timing figure of a path through a macro is an estimate.

10. Clock plan
==============

10.1 Top
--------

The ``core_clk`` pin is at the south centre of the die (x = 346.14 um), and the partition clock pins lie on the
south edges of the partitions at about x = 46.2, 139.5, 346.2, 552.7 and 646.5 um. The outer link pins are about
300 um and the inner ones 207 um from the root, while ``u_mem`` sits on it. The top's own registers lie in the south
strip, most of them under ``u_mem``, and its reset copies beside the link partitions. SRAM and register file clock
pins hang on the register tree of their partition, not on a separate macro tree. The budgets are given in the
following table.

===================  ==========  ===============  =======  ========
Quantity             Top         Each partition   Limit    Margin
===================  ==========  ===============  =======  ========
insertion delay      250 ps      300 ps           595 ps   45 ps
skew                 40 ps       60 ps            100 ps   0 ps
===================  ==========  ===============  =======  ========

The skew limit of 100 ps is a window over every flop and SRAM clock pin of the unit, and the insertion limit holds
for each of them, because the PHYs and the fabric are balanced to it. The partitions' mean register arrivals must
agree within 20 ps. The top's insertion budget applies to the partition clock pins. The top's registers are balanced
to the partitions' mean arrival, since they exchange data with the partitions, and so lie beyond it.

The top distributes the clock by a structure of its own, found by query from the placed database, which replaces
the tree builder's 11 to 15 levels. The tree builder's depth had moved by up to 17 ps between two builds on
different partition views. The parts are listed in the following table.

==================  ==================  =============================================================
Part                Cells               Place and load
==================  ==================  =============================================================
root                BUFx24              at the clock pin, drives both arms, the memory partition's
                                        branch and the register branch
spine               BUFx24, two a side  along the south strip, 100 um apart, the last leg ending at
                                        the outer link pin's driver
pin drivers         BUFx8               beside each partition clock pin, on the spine net that passes
                                        it
register branch     BUFx16f             at the root, behind a delay chain, drives the strip taps
strip taps          BUFx12              at the centroid of each group of the top's registers in the
                                        strip, a group ending at a gap over 15 um or a span of 60 um
side taps           BUFx12              one a reset copy beside a link partition, behind a delay chain
                                        from the spine beside it
leaves              BUFx8 and BUFx12    the tree builder on the strip tap nets, each tap driving the
                                        builder's first level
pads                BUFx4, the last     in front of each pin driver, each tap and the register branch
                    one sized
==================  ==================  =============================================================

Every link partition pin lies behind the root, two spine buffers and its driver, and the inner ones behind one pad
more. A partition's mean register arrival is taken as its pin arrival plus the mean from the sink file that the
partition's final stage writes into its routed views, and the link partitions are aimed 10 ps later than the memory
partition at SS. The latest partition without pads sets the aim at each corner. Pads bring every other branch to
it, whole ``BUFx4`` cells at SS first, after which the last pad is resized, taken out or joined by one more, to the
least sum of the squared distances from the aims at SS and FF. The register branch is balanced on its latest strip
tap and then each strip tap on its own. The top's registers reach the partitions' mean through about 15 cells, of
which 9 to 12 are pads. The clock tree stage times on placement estimates that read the extraction rules, which
came within 5 ps of the routed top's extraction on the spine. With the kit's wire values the link pins read 28 to
41 ps late.

The top's ECO stage balances again on the routed top. It reads the partitions' sink files, extracts the top and
times every branch, that is each partition clock pin and each top clock cell whose subtree holds only the top's own
registers. In each round it adds a delay cell in front of a branch or resizes one that it added before, and keeps
the edit that most reduces the spread of the means, the distance of every branch from the latest partition mean
and any window over 90 ps. It routes the changed nets again and extracts once more. Its aims are 10 ps of spread and 90 ps of window,
to leave the flat check some room. On both builds of the following table it found no edit that gained.

The figures of the flat check with every tree propagated, on the routed top built on build s16's partition views
and on build rec2's, are given in the following table (run record Top clock spine, section 4).

==================================  ===================  ===================  =======
Figure                              s16 views, SS / FF   rec2 views, SS / FF  Limit
==================================  ===================  ===================  =======
insertion delay                     403.2 / 273.9 ps     401.1 / 274.1 ps     595 ps
window over every sink              49.5 / 32.5 ps       43.7 / 36.2 ps       100 ps
spread of the partitions' means     5.8 / 3.7 ps         4.7 / 3.6 ps         20 ps
top's mean register arrival         380.4 / 246.5 ps     379.0 / 242.8 ps     n/a
==================================  ===================  ===================  =======

Every partition's mean and the top's mean register arrival repeat within 3.7 ps between the two builds, where the
tree builder's differed by up to 17.0 ps. The top's registers lie 10 to 18 ps before the partitions' means at FF,
because their path is all cells while the partitions' pins lie behind the spine's wire, whose delay is the same at
both corners.

10.2 Memory partition
---------------------

The memory partition distributes its clock by a structure of its own, found by query from the placed database. The
stock tree builder gave 13 levels of buffers, most with a fanout of one to three, at 28 to 38 ps each at SS. The
parts of the structure are listed in the following table.

==================  ==================  =============================================================
Part                Cells               Place and load
==================  ==================  =============================================================
root                BUFx24              at the clock pin (south centre), drives the trunk and the
                                        south branch
trunk               BUFx24              up the pin channel at x = 130 um, at most 100 um apart
hub                 BUFx24              middle of the north band, drives three north branches
north branches      BUFx16f             one a third of the width, four taps each
south branch        BUFx16f             beside the root, drives four south taps and one branch a lane
lane branches       BUFx16f             south band below each lane, one lane tap each
taps                BUFx12              at the centroid of their registers, 12 in the north band
                                        (6 x 2), 4 in the south band, 8 in the lanes
leaves              BUFx4 to BUFx12     the tree builder on the 24 tap nets, each tap driving the
                                        builder's first level
pads                BUFx4               in front of early taps, until each tap's mean arrival is
                                        within 10 ps of the latest and none more than 3 ps after it
SRAM clock pins     BUFx12 each         on the parent net of the nearest leaf
==================  ==================  =============================================================

The registers of the north band are reached in six cells. The results of the stock tree, of the structure on
the partition of build memclk at the previous outline (run record Memory partition, designed clock structure,
section 3) and of the structure with the taps driving the first level on build s16 (run record Memory partition
tree, taps driving the first level) are given in the following table.

=====================================  ===============  ===============  ===============
Figure                                 Stock tree (s5)  Structure        Taps to first
                                                        (memclk)         level (s16)
=====================================  ===============  ===============  ===============
insertion delay, clock tree stage      415.4 ps         329.1 ps         294.5 ps
insertion delay, final (extracted)     405.1 ps         327.0 ps         299.8 ps
skew, final                            28.3 ps          42.4 ps          37.4 ps
=====================================  ===============  ===============  ===============

Build s16 met the partition's 300 ps with 0.2 ps in hand, its latest pin a register, and the SRAM clock pins lay
within the registers' spread. On the floorplan of release 1.1, with the feedthrough repeaters in the north band,
the final tree reads 270.3 to 307.3 ps at SS (skew 37.1 ps), 7.3 ps over, its latest pin a bus register of the
middle column; the miss stands in the pending list, and the unit's insertion delay is 381.8 ps at SS.

11. Power plan
==============

The partitions carry their grid up to M5, where their supply pins are, with straps of 0.12 um at 2.7 um. The drop
of a partition is set inside its macros, along their M4 supply bars and through the vias to the straps over them,
so the straps run at half the top's pitch, three of each net over each register file. The top has M5 straps for
its own rows, joins the partitions from M6 and M7, and carries its mesh on M8 and M9. Each rail is fed from bumps
on a 40 um pitch of its own, which are given to sign-off as source points along the M9 straps under each bump. The
straps of the top are given in the following table.

======  =============  ============  ==========================================================
Layer   Width (um)     Pitch (um)    Place
======  =============  ============  ==========================================================
M5      0.12           5.4           the top's own rows
M6      0.288          10.8          a VDD strap across the midpoint of the partitions' supply
                                     pins, its VSS strap 0.48 um below
M7      0.544          4.32          whole die
M8      2.0            6.4           whole die, within every bump pad of both rails
M9      2.0            40            one strap of each rail on the bump pitch
======  =============  ============  ==========================================================

Sign-off feeds the whole current of a partition into the midpoint of each of its M5 supply pins. A pin strap of
0.12 um has 3.9 ohm a micron, so the distance from that point to the nearest M6 strap of its rail sets most of the
top's drop. On the earlier grid (M6 at an offset of 1.0 um, M7 at 21.6 um, M8 at 40 um) sign-off read 12.58% on
VDD and 15.22% on VSS. The M6 straps are now placed from the database across that midpoint, and M7 at 4.32 um and
M8 at 6.4 um carry the feed row's current into the mesh. M6 keeps 10.8 um, because a second pair in the 6 um north
strip pushed its wires down to M2 and M4, which overflowed there (run record Static IR drop of the top grid,
sections 2 and 3).

The static drop of 3% per rail is shared as 2.5% for the top and 0.5% for each partition, because the drops of the
levels add. The figures are given in the following table.

====================  ==========  ==========  ======  ==================================================
Level                 VDD         VSS         Share   Run
====================  ==========  ==========  ======  ==================================================
top                   2.16%       2.29%       2.5%    sign-off ``ir``, run record Static IR drop of the
                                                      top grid, section 4
link partition        0.451%      0.427%      0.5%    sign-off of the link partition at commit f8bf2e5
memory partition      0.19%       0.18%       0.5%    run record Partitions, second route with bus loads
                                                      and the ECO stage, section 2
====================  ==========  ==========  ======  ==================================================

The top's figures were solved on the partitions of build s5 at the previous outline, each partition at the power
of its own sign-off run (54.59 mW for a link partition, 133.29 mW for the memory partition, 357 mW in all). The
M6 straps follow whatever partitions are placed, and the new outline has not been solved. The partitions' drops are
those of the previous outline too. The early estimate (``make ir-estimate``) reads the same inputs as sign-off but
gave 0.45% on VDD and 0.55% on VSS on the same grid, about a fifth of sign-off's drop at the partitions' pins,
since it spread each partition's power over every crossing of its pins. Fed at the midpoint of each supply pin, as
sign-off feeds it, it reads 2.55% and 2.82% on build umb where sign-off reads 2.09% and 2.21%, 1.22 and 1.28 times
sign-off, and no closer tolerance can be stated yet.

The SRAM power is the specification's estimate at full rate, as given in the following table.

==================  ==========  ==========  =================
Macro               Count       mW each     mW total
==================  ==========  ==========  =================
fakeram_256x128     12          2.0         24.0
fakeram7_128x64     12          0.8         9.6
fakeregfile_64x64   24          1.2         28.8
total                                       62.4
==================  ==========  ==========  =================

Cell power is taken from the activity of the workload run at the 1 ns period.

12. Scan
========

Every flop is a scan flop, and clock gates take their test enable from ``scan_en``. Synthesis uses only flops that
have a scan twin (``DFFHQNx1`` to ``DFFHQNx3``), and the flow swaps each for the ``SDFHx`` cell of the same drive
and flavour. These cells have an inverted output only, so the data is inverted at every flop of a chain.

Each level has eight chains, stitched by placement. Chain k holds the flops of the k-th of eight columns, counted
west to east. A partition has its scan pins on its south edge in the order ``scan_en``, ``scan_in[0]``,
``scan_out[0]``, ``scan_in[1]`` and so on. The top has them on its south edge, the ``scan_in`` pins under
``u_link_x`` (x = 33.13 to 34.48 um), where the chains enter, the ``scan_out`` pins under ``u_link_t`` (x = 658.09
to 659.44 um), where they leave, and ``scan_en`` next to the clock pin (x = 345.32 um). These places are read from
the top's final layout in the build of commit 4ab28ed. At the top, chain k runs from ``scan_in[k]`` through
``u_link_x``, ``u_link_y``, ``u_mem``, ``u_link_z`` and ``u_link_t``, and then through the top's own flops to
``scan_out[k]``. The links from one partition to the next are wired in the top's RTL, and the scan outputs of
``u_link_t`` drive a net of their own. The stitch at the top starts chain k at that net and ends it at
``scan_out[k]``, so it rewires only the ``scan_out`` ports and every partition scan input stays as the RTL has it.
In the RTL the chains are wiring only. The floorplan check fails a top chain that passes the partitions out of this
order or has top flops ahead of ``u_link_t``. The chain lengths at the new outline are given in the following table,
from the floorplan checks of build s7.

==============  ==========================  ===========
Level           Flops in each chain         Instances
==============  ==========================  ===========
top             230 or 231                  1
link partition  981 or 982                  4
memory          1,299 or 1,300              1
unit            about 5,457
==============  ==========================  ===========

A load of 5,457 flops takes about 55 us at 100 MHz. The scan flush of the top built on the partitions of build s5
measured 5,453 to 5,459 flops a chain (run record Top scan chain order, section 3).

LVT is the base flavour. SLVT is used only where timing needs it, on at most 35% of cells. The detailed placements
of build s7 use 7.6% in the link partition, 13.5% in the memory partition and 0.9% in the top.

13. Verification
================

The testbench ``hxu_tb`` tests the top through its ports only, and drives and samples the pins at the falling
edge. Every halo read back through ``fab_rd`` is compared with the projection of the sent spinor at the slot that
its face walk gives, and a partner checks that it receives the flits of its exchange in walk order. The runs are
listed in the following table.

========================  ========================================================================================
Run                       Content
========================  ========================================================================================
workload                  the exchange of section 3.3 on clean looped-back links, halo origins 64 slots apart, a
                          fabric write stream into sites 512 to 1023, prints ``FIGURE exchange_cycles`` (at most
                          300)
latency                   one link at a time, prints ``FIGURE send_latency`` (at most 7) and ``FIGURE
                          receive_latency`` (at most 6), the receive side from partners that send to a face that
                          sends nothing, so that done follows the last halo write
link_errors               bad CRC, lost flits and acknowledgments, NAK and timeout replay, replays on the t links
                          at the start of an exchange, a bad CRC on the first flit of an exchange, sequence wrap
unit_reset                the unit reset against partners that keep running, at each beat position of a flit, and
                          reset again while the partners still answer its first init requests
partner_reset             a partner reset at each beat position with the unit surviving, a partner reset twice 6
                          cycles apart, a restart of one link with a link mask
next_exchange             the partners start exchange N+1 while the fabric still reads the halos of N, and the
                          unit runs ahead of the partners
contention                bank and halo contention, fabric back-pressure and reads, a start held behind an
                          exchange, every credit full at the start
reset                     reset in mid-traffic, at its minimum length, in each cycle of a write, a read and a link
                          flit, a write and a read first valid at edge a+1 and held through the reset, and an
                          access in the first cycle after reset
config                    other lattice shapes and parities, other bank masks, a start with mask 0, packets to 16
                          unlisted addresses, the timeout and dimension registers
link_reset_window         a partner's init request decided at each edge C from S-6 to S+6 around a start on xm, on
                          a link UP and on one DOWN and never started, 26 cases; ``+restart_delay=80`` restarts
                          the link 80 cycles after each link reset event instead of at once
lost_beat                 a beat lost by the PHY with its credit kept; this run and the three below face partner
                          nodes that follow the protocol and check their own halos, and stand in the bench list as
                          one entry, the protocol entry, with every run of this table down to unit_reset_acked
                          (run records Protocol cases and Exchange counts)
partner_reset_ahead       a partner reset while 5 of 24 half-spinors are unacknowledged
partner_reset_done        a partner reset after both ends completed a link's part, while the unit waits on another
                          link
empty_exchange            a partner that runs an exchange with no flit on the link and one of 8 before the unit
                          starts either
partner_reset_after_done  a partner reset as soon as it completes an exchange of 40 half-spinors from the unit,
                          which cuts its acknowledgment-only flit for the last one; ``_lost_ack`` loses that flit
                          in the PHY and resets the partner 30 cycles later; ``unit_reset_after_done`` resets the
                          unit after its done while the partner lacks its last acknowledgments
partner_reset_lost_ack    the partner reset after the unit's done while the partner lacks its last
                          acknowledgments, with the unit's next start before and after the reset;
                          ``unit_reset_lost_ack`` resets the unit after the partner's done with its last
                          acknowledgment lost, with the partner's answer taken before the start, in flight, and
                          with the partner's next exchange sent during the reset
both_reset_answer_only    the partner one exchange ahead, then both ends reset with the unit's counts written
                          late, so that the unit only answers; its start of that exchange must be counted complete
                          on the request's position; on every link in turn, and the case of unit_reset_lost_ack
                          with its answer in flight on xp as well
answer_before_count       answers of the partner reaching the unit after a second unit reset and before its counts
                          are written; the link must stay DOWN until the write and come up on a new request
empty_first_start         the first start on every link with both counts 0, after power-up and after a unit reset
                          with a count of 2, and a first start with only the +mu links empty; the partners' flits of
                          their next exchange must wait for the unit's start of it and leave the halos of earlier
                          exchanges alone
unit_reset_acked          the eight links write flit k of every partner into one halo bank at full rate, and the unit
                          is reset at five edges around a partner's decision of the acknowledgment of its last flit
                          (64-cycle reset) and of its 9th flit (64 and 24 cycles), on every link, 120 cases; every
                          flit that the partner saw acknowledged must be in its halo slot after the reset, and every
                          halo after the done of the exchange started again
exchange_time             the workload as the first exchange after reset at PHY latency 2 and at latency and
                          credit turnaround 4, 6 and 8, prints ``FIGURE exchange_cycles_phy<N>`` (at most 300);
                          outside the bench, run by ``make exchange-time-miss`` as a listed miss
========================  ========================================================================================

The bench PHY model holds 16 beats and has a latency of 2 cycles (4 in link_errors and 6 in contention). When an
end is reset, the PHY still delivers the beats that end has already sent, loses the beats travelling towards it,
and gives credits to a transmitter only after that transmitter's first ``rx_credit`` pulse. The workload run also
gives the activity for power.

Each case of link_reset_window resets the unit and both x partners, holds the partner's flits in the PHY towards
the unit and releases them so that the last beat of its request is sampled on ``lnk_xm_rx_data`` at C-1, the
request being decided one edge later (section 3.2). The start packet is accepted at S-4 (Cradock-HXU interface
specification, section 4). Both edges are checked as reached. After a link reset event the fabric starts xm again
with another halo origin, so that the partner can tell a flit of the lost exchange. When the event is sampled at
S-1 or earlier, the reset reaches the memory partition before the start, the first exchange stands and the
partner runs a second exchange for the restart. Otherwise the partner's one exchange belongs to the restart. Each
case must reach every expected done within the bound below, read back the 16 halos of the partner's last exchange,
and give the partner exactly the 16 flits of the unit's exchange that is paired with its own.

The done bound is 150 cycles after the later of the start's acceptance and C, with the 2-cycle PHY. The partner is
UP within 20 cycles of C: the unit loads its first answer 12 cycles after C (section 5.2), the answer's last beat is
sampled 5 cycles later, and a PHY flight and the decision follow. The partner then finishes at most two flits already loaded (8 cycles) and sends one confirm for each answer of the
unit that it takes, at most 12 (48 cycles), because the unit answers until it takes the partner's first confirm,
at most 31 cycles after the partner is UP (two flits, 16 beats in the PHY, a flight and the decision). Its 16
data flits (64 cycles), a PHY flight, the receive path (5) and T_done (3) end the exchange. A restart is bound
from the later of its acceptance, the first done and C.

A four-state simulation from unknown state (``make xcheck``) checks that no control output of ``hxu_top`` is
unknown after reset, and ``make xcheck-broken`` shows it failing with a broken port gate. The scan flush
(``make scan-flush``) shifts through every chain of every level on the final netlists, the top with its
partitions, and ``make scan-flush-broken`` shows it failing on a link partition netlist with one chain tied low
and another cut short. The link_reset_window run places a link reset at each edge around a start that the
Cradock-HXU interface specification, section 6.5, lists, with the restart at once and 80 cycles after the event.
On the RTL of release 1.0 it failed in the windows W-7, W-8 and W-9 of the design review table, and it passes on
the present RTL (run record Link reset windows).
