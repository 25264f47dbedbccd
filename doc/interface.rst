.. ============================================================================
.. interface.rst: ports, registers and port-level behaviour
.. ============================================================================

===================================
Cradock-HXU interface specification
===================================

1. Transfers
============

The unit has one clock, ``core_clk``, and all ports are sampled at its rising edge. No transfer crosses
between clocks. The fabric ports use valid/ready. A transfer completes at an edge where valid and ready are both
1, and ready depends only on registers, never on valid. The write channel of the top holds at most 3 items and
passes one a cycle. Read data returns on ``fab_rd_rvalid`` without back-pressure, 7 cycles after the request was
accepted when no halo write contends for its bank and no earlier read waits. ``fab_rd_rdata`` is loaded every
cycle, has no reset and is valid only with ``fab_rd_rvalid``.

The link ports use valid/credit. A beat is sent by holding ``tx_valid`` high for one cycle with the beat on
``tx_data``, and only while the sender holds a credit. A credit is a one-cycle pulse that grants one beat. Event
outputs are one-cycle pulses, and several events of one kind in one cycle give one pulse.

2. Top ports
============

The ports of ``hxu_top`` are listed in the following table. Link ports exist once for each link ``<L>`` in
``xp``, ``xm``, ``yp``, ``ym``, ``zp``, ``zm``, ``tp`` and ``tm``, where ``p`` is the +mu and ``m`` the -mu
direction of the dimension.

=======================  ====  ====  ==========================================================================
Port                     Dir   Bits  Meaning
=======================  ====  ====  ==========================================================================
core_clk                 in    1     clock
core_rst_n               in    1     reset, active low, synchronous (section 5)
fab_wr_valid             in    1     write request
fab_wr_cfg               in    1     1: configuration packet, 0: spinor write
fab_wr_addr              in    10    site address, or register address of a configuration packet
fab_wr_data              in    384   spinor, or register value in the low bits
fab_wr_ready             out   1     write accepted
fab_rd_valid             in    1     halo read request
fab_rd_addr              in    9     halo slot
fab_rd_ready             out   1     read request accepted
fab_rd_rvalid            out   1     read data valid, in request order
fab_rd_rdata             out   192   half-spinor, no reset, valid only with ``fab_rd_rvalid``
fab_evt_done             out   1     pulse: the exchange started by the last start packet is done
fab_evt_link_reset       out   8     pulse on bit L: link L was reset by its partner, its exchange is lost
fab_evt_link_error       out   1     pulse: a link loaded a flit that carries a NAK, after its receiver found a
                                     bad or out-of-order flit
lnk_<L>_tx_valid         out   1     beat valid
lnk_<L>_tx_data          out   64    beat
lnk_<L>_tx_credit        in    1     pulse: the PHY grants one beat
lnk_<L>_rx_valid         in    1     beat valid
lnk_<L>_rx_data          in    64    beat
lnk_<L>_rx_credit        out   1     pulse: the unit grants one beat
scan_en                  in    1     1 in scan shift, and the test enable of the clock gates
scan_in                  in    8     chain inputs, chain k at bit k
scan_out                 out   8     chain outputs, stitched after placement (in the RTL the scan outputs of
                                     ``u_link_t``, tied low)
=======================  ====  ====  ==========================================================================

Link L is numbered L = 2d + m, with d = 0, 1, 2, 3 for x, y, z, t and m = 0 for p and 1 for m. Bit L of
``fab_evt_link_reset`` belongs to link L. Every output comes from a register. The ready, ``tx_valid`` and
``rx_credit`` outputs pass an AND with the port gate of section 5 on their way to the pin, and no input reaches an
output without a register. The port budgets are given in the following table. Delays are against the mean clock
arrival, and each port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

=========================  ===========================  ==============  =====================
Ports                      Edge                         Mode            Input, output delay
=========================  ===========================  ==============  =====================
lnk_*                      north, above the partition   func, shift     400 ps
fab_*, core_rst_n          south                        func, shift     550 ps
scan_*                     south                        func            550 ps
scan_*                     south                        shift           4 ns
core_clk                   south centre                 func, shift     none
=========================  ===========================  ==============  =====================

3. Configuration registers
==========================

3.1 Address map
---------------

The fabric reaches three address spaces, which are given in the following table. The unit has no readable
register, and the halo slots are the only storage that the fabric reads.

==========  ===============================  ==============  ===================================================
Space       Access                           Addresses       Content
==========  ===============================  ==============  ===================================================
sites       ``fab_wr`` with ``fab_wr_cfg``   0x000 to 0x3FF  one spinor a site, written only, in the bank map of
            = 0                                              the Cradock-HXU specification, section 6.1
registers   ``fab_wr`` with ``fab_wr_cfg``   0x000 to 0x3FF  the registers of section 3.2, written only
            = 1
halo slots  ``fab_rd``                       0x000 to 0x1FF  one half-spinor a slot, read only, in the bank map
                                                             of the Cradock-HXU specification, section 6.2
==========  ===============================  ==============  ===================================================

3.2 Registers
-------------

A fabric write with ``fab_wr_cfg`` = 1 is a configuration packet. Packets travel in order with spinor writes, so a
register write takes effect after every earlier write. The memory partition decodes the address of a packet at
the head of its write queue as given in the following table.

========================  ========================================================================================
Address                   Target
========================  ========================================================================================
addr[9:7] = 0             register addr[3:0] of face L = addr[6:4]
0x080, 0x081, 0x090       bank masks and start
addr[9:8] = 1             register addr[5:0] of link partition d = addr[7:6], forwarded on its spinor bus
any other                 none, the packet is dropped
========================  ========================================================================================

The registers are listed in the following table. Each takes its value from the field of ``fab_wr_data`` that the
table gives, and the other bits are ignored. Access W is write only. A command acts at the edge at which it leaves
the write queue and holds no value. A reserved register is written only by the unit itself.

======================  ==============================  =========================================  ========  ======
Address                 Register                        Field                                      Access    Reset
======================  ==============================  =========================================  ========  ======
0x000 + 16L + 0         base of face L                  [9:0] site address                         W         0x000
0x000 + 16L + 1 to 3    stride0 to stride2 of face L    [9:0] site step, modulo 1024               W         0x000
0x000 + 16L + 4 to 6    count0 to count2 of face L      [9:0] loop count, 0 means 1                W         0x000
0x000 + 16L + 7         parity of face L                [0] enable, [1] phase                      W         0
0x000 + 16L + 8         halo origin of face L           [8:0] halo index of flit 0                 W         0x000
0x000 + 16L + 9         send count of face L            [9:0] half-spinors sent on link L          W         0x000
0x000 + 16L + 10        receive count of link L         [9:0] halos expected on link L             W         0x000
0x000 + 16L + 11        exchange count of link L        [1:0] exchanges done on link L, modulo 4   W         0
0x000 + 16L + 12 to 15  none
0x080                   bank mask m0                    [7:0]                                      W         0x02
0x081                   bank mask m1                    [7:0]                                      W         0x01
0x090                   start                           [7:0] link mask M                          command   none
0x100 + 64d + 0         dimension of partition d        [1:0] selects gamma_mu                     W         0
0x100 + 64d + 1         replay timeout of partition d   [15:0] cycles                              W         0x0100
0x100 + 64d + 2         internal start of partition d   [0] p included, [1] p epoch, [2] m         reserved  none
                                                        included, [3] m epoch, [4] p reset
                                                        parity, [5] m reset parity
0x100 + 64d + 3 to 63   none, forwarded and ignored
======================  ==============================  =========================================  ========  ======

The face registers, the receive counts, the exchange counts, the masks and the start are held in the memory
partition. The bank of a
spinor write is computed with the masks in force when the write reaches the head of the write queue, so a mask
write applies from the next packet on. Packets at 0x100 to 0x1FF are forwarded by the memory partition on the
spinor bus of partition d, in order with the spinors of that bus, with ``spn_cfg`` = 1, ``spn_index`` = the offset
(addr[5:0]), ``spn_data[15:0]`` = data[15:0], and the rest of ``spn_data``, ``spn_face`` and ``spn_epoch`` zero.
Each holds the bus for one cycle (section 9), whether the link partition uses its offset or not.

The internal start is sent only by the memory partition, with each start packet that includes a link of the
partition. A fabric write to it is forwarded like any other packet and sets the exchange bits of the partition's
links without the exchange tracker, so the fabric must not write it.

After reset every link partition serves dimension 0 (x). The fabric must therefore write the dimension register of
each partition d with d before the first exchange. The face walk, the bank map and the projection are defined in
the Cradock-HXU specification, sections 6 and 7. The bank masks must be written before any spinor.

The exchange count of link L counts the exchanges that included L with a nonzero send or receive count on L and
were reported done without L on ``fab_evt_link_reset``. The unit adds 1 to it at each such done, so the fabric
writes it only after a unit reset, for every link and before the first start that includes the link, with its own
count modulo 4 (0 after power-up). A link sends no init request, and so does not come up, until its count has been
written since the reset. The count gives the position that the link sends in its init flits (Cradock-HXU
specification, section 5.6).

3.3 Status
----------

The status of the unit reaches the fabric only as the event outputs, which are listed in the following table.
Each is a registered one-cycle pulse, and each is low from edge a+2 of a reset (section 5).

======================  ====  ==========================================================================
Output                  Bits  Pulses when
======================  ====  ==========================================================================
fab_evt_done            1     the exchange of the last start packet is done (section 4)
fab_evt_link_reset      8     bit L: a reset of link L by its partner lost L's part of the exchange in
                              flight (section 4)
fab_evt_link_error      1     any link loaded a flit that carries a NAK
======================  ====  ==========================================================================

The epoch bits, the received-halo counts and the link states are held inside the unit and cannot be read. The
link partitions' ``sts_link_up`` and ``sts_idle`` (section 8) end at the top.

4. Exchange control and events
==============================

A start packet (address 0x090, mask M) is held at the head of the memory partition's write queue until the
previous exchange is done (section 6.4). It takes effect at the edge S at which it leaves that queue, which is 4
edges after its acceptance at ``fab_wr`` when nothing waits ahead of it. At S, for each link L in M, the epoch bit
e_L of the memory partition becomes bit 0 of the exchange count of L (where L has a nonzero send or receive count),
the walk of face L restarts, and the received-halo count of L clears. At the same edge an internal start carrying
the inclusion bits, the new epoch values and the link reset parities is issued to each link partition with a link
in M. It travels in order on that partition's spinor bus ahead of the
spinors of the new exchange, and it is taken by the staging queues at S+3 and by the link ports at S+4. A link
partition leaves the start out for a link that it reported reset before taking the start, when that reset reaches
the memory partition only after S (section 6.5). A link whose partner's answer showed it one exchange ahead is
counted as complete at once and left out of the internal start (below).

Halos are counted at the edge at which the halo SRAM captures them. When a start clears the count of L at the same
edge as a halo of L is captured, the clear wins. ``fab_evt_done`` pulses once when every L in M meets one of three
conditions:

* its received count equals its receive count, the last bank read of face L was issued at least 7 edges before,
  and every half-spinor of face L has been acknowledged by the partner,
* a link reset of L that lost L's part of the exchange has reached the memory partition since the start (below
  and section 6.5), or
* L's part is counted as complete because the partner's position showed it one exchange ahead (below).

A face with send count 0 issues no read and meets the read condition at once, 7 edges after the start. The memory
partition registers done one edge after the condition holds. When the last halo capture comes after the last
acknowledgment, the pulse reaches ``fab_evt_done`` T_done cycles after that capture (section 7.3). When the last
acknowledgment comes later, the pulse is sampled at ``fab_evt_done`` 7 edges after the edge at which the link port
decides the flit that carries that acknowledgment (edge 1 of the receive path). So no half-spinor of an exchange
reported done is still unacknowledged, and no later clear of the link can lose it. The counts are compared for
equality. A link whose received count passes its receive count before the last read of face L is issued, or whose
receive count is written below the count already received, therefore never meets the first condition, and the
exchange then ends only by a link reset of L or a part counted as complete.

A start with M = 0 gives done at once. There is no exchange timeout. A start that includes a link which is not
UP waits until that link comes up and completes its counts, or is reset by its partner.

The link port of L reports a clear to the memory partition when it takes an init request from its partner in
either of these cases:

* the link is UP, or
* the link is DOWN, and the link port has taken an internal start that includes L since the last clear or reset
  of the link, or takes one at the same edge.

The link port takes an internal start one edge after the staging queues of its partition. A request that is not
reported leaves staging open, so a start that meets it includes L as usual (section 6.5). Without the second case,
a start that reached a DOWN link followed by the partner's request would leave the tracker waiting for a face that
the link port has closed, and the exchange would hang.

A reported clear reaches the memory partition with the position that the partner's request carried. It decides
L's part of an exchange that includes L and is in flight, when L is not yet lost or counted as complete and L's
part is not complete, that is, the received count of L is below its receive count, the last read of face L has not
been issued, or a half-spinor of face L is unacknowledged. When the partner's position is the exchange count of L
plus 1, modulo 4, the partner has completed this exchange on L, and L's part is counted as complete. Otherwise the
clear loses L's part, ``fab_evt_link_reset[L]`` pulses, always before the ``fab_evt_done`` of that exchange, and
the fabric must start the exchange again with L in the mask after that done. A reported clear that finds L's part
complete, or that comes while no exchange including L is in flight (between a done and the next start), gives no
pulse and costs no exchange.

An answer that the link port takes in DOWN or ANSWERING, or a request that clears the link without a report (at a
link that is DOWN and not started), reaches the memory partition with the partner's position, and so does a reported
clear that settles no part. When that position is the exchange count of L plus 1, the partner completed, before this
end's reset, the exchange that this end has in flight or starts next on L. L's part of the exchange in flight, if it
is not yet lost, counted or complete, is then counted as complete, and the walk of face L stops. Otherwise the
position is kept, and the next start that includes L with a nonzero count counts L's part as complete at once and
leaves L out of the internal start. A kept position is used by that start only. A part counted as complete sends no
half-spinor and takes none, gives no event, and adds 1 to the exchange count at done. The partner took this end's
half-spinors of that exchange before the reset, and the halo banks, which a reset keeps, hold the partner's. An init
request in ANSWERING is not reported, so a partner reset twice in quick succession gives one or two reports (both
occur for resets 6 cycles apart).

``fab_evt_link_error`` is the registered OR of the error pulses of all eight links. A link gives one when it loads
a flit that carries a NAK.

The replay timeout T of a link partition is seen at the ports as follows. Time counts from the last change of the
acknowledgment field that a link receives while flits are unacknowledged, at the edge at which beat 0 of the flit
that carries the field is sampled on ``lnk_<L>_rx_data``. The first replayed beat appears on the link's
``tx_data`` between T and T + 24 cycles after that edge. Within that window the replay follows T by a fixed offset,
which is the same on every link. The offset is 11 cycles in the RTL, which replays after 51 cycles for T = 40 and
after 131 cycles for T = 120.

A link that is UP, whose flits are all acknowledged and which owes no acknowledgment, sends no beat until it has a
new half-spinor or a received flit makes it owe an acknowledgment or a NAK. An acknowledgment-only flit whose ack
field lies outside the window of the link frees nothing and leaves the link silent.

5. Reset
========

5.1 Resets
----------

The unit has one reset input, ``core_rst_n``. It has no soft reset, and no register resets the unit or a link. A
link is cleared by an init request of its partner, at one edge and without a length of its own (section 6.5).
Let edge a be the first rising edge at which ``core_rst_n`` is sampled low, and edge b the first edge at which it
is sampled high again. The resets are listed in the following table.

============  ===================================  ===================================  ========================
Reset         Source                               Registers on the way                 Minimum length
============  ===================================  ===================================  ========================
unit          ``core_rst_n`` low, synchronous to   ``rst_q1`` in the top, one of five   24 cycles (b - a >= 24)
              ``core_clk``                         ``rst_q2`` and one register in each
                                                   partition
link clear    init request taken by the link port  none                                 one edge
              of L while DOWN or UP
============  ===================================  ===================================  ========================

The unit has no reset synchronizer. ``rst_q1`` samples the pin, which must meet the input budget of section 2
like any fabric input, so a chip whose reset is asynchronous must synchronize it to ``core_clk`` before the pin.
``rst_q1`` resets the top logic. Each of the five copies of ``rst_q2`` samples ``rst_q1`` for one partition, so
that it can stand beside that partition's clock pin, and each partition registers its copy once more before it
fans out as the partition's synchronous reset. Every clock gate is open while its partition is in reset.

The length that the design itself needs follows from its reset registers:

* The top is in reset at edges a+1 to b, and the partitions, two register stages later, at a+3 to b+2.
* The top's event and read-return registers leave reset at b+1 and then sample the partitions' outputs. Those
  hold their reset values only from a+3, so b - a >= 3 keeps an event of the partitions' last cycles before the
  reset from reaching the event outputs.
* Every valid, count and state register has a reset, and the registers without one hold data that those
  qualify. One reset edge at each level clears the unit, apart from the return path of the memory partition.
* The memory partition's return queues and halo write arbiters are reset at a+24 to b+3, so that the halo writes
  on that path at a+3 finish by a+20 (Cradock-HXU specification, section 2). Their reset must come at least once,
  so b - a >= 21.
* The assertions in the RTL arm only after their level's reset has been sampled low at four edges in a row, so a
  simulation checks them only with b - a >= 4.

The minimum of the table is the length for which the testbench and the four-state check reset the unit in every
run, so it is the tested length, 3 cycles above what the design needs. A PHY that is reset with the unit sets a
further bound (Cradock-HXU specification, section 5.2).

5.2 Reset cycles
----------------

The outputs ``fab_wr_ready``, ``fab_rd_ready``, ``fab_rd_rvalid``, ``lnk_*_tx_valid`` and ``lnk_*_rx_credit`` are
each the AND of an internal register, the port gate ``ports_open`` and ``rst_q1``. The cycles are given in the
following table.

==========  ====================================================================================================
Edge        Event
==========  ====================================================================================================
a           ``rst_q1`` samples the pin low. The gated outputs fall right after this edge.
a+1 to b    top logic in reset. ``ports_open`` is cleared. Event outputs are low from a+2.
a+3 to b+2  partitions in reset. All links go DOWN.
b           the pin is sampled high
b+3         ``ports_open`` is set by a 2-bit count that runs once ``rst_q1`` is high, at the edge at which the
            partitions leave reset. The gated outputs may rise right after this edge.
R = b+4     first edge at which a transfer can complete, and the first of 16 ``rx_credit`` pulses
R to R+15   the 16 initial ``rx_credit`` pulses of each link
==========  ====================================================================================================

5.3 Transfers around reset
--------------------------

The outcome of a transfer depends on the edge at which it completes, as given in the following table.

===========================  ==============================  ====================  ========================  =============
Transfer                     before a                        at a                  a+1 to R-1                at R or later
===========================  ==============================  ====================  ========================  =============
fabric spinor write          written, or lost if still in    discarded             not possible (ready low)  accepted
                             the top's channel at a+1 or
                             behind the head of the memory
                             partition's queue at a+3
fabric configuration write   takes effect, then reset, or    discarded             not possible              accepted
                             lost in the same cases as a
                             spinor write
fabric read request          returns data if its rvalid is   discarded, no data    not possible              accepted
                             at or before a, else lost
read data on rvalid          delivered                       delivered (last)      none                      after a read
link beat sent (tx_valid)    sent                            sent, the flit is     none                      with a PHY
                                                             cut off                                         credit only
link beat received           taken                           discarded             dropped up to b+2,        with a unit
                                                                                   taken at b+3              credit only
PHY credit (tx_credit)       counted, lost at reset          lost                  ignored up to b+2,        counted
                                                                                   counted at b+3
===========================  ==============================  ====================  ========================  =============

A write request is lost before reset only under back-pressure, when it is still in the top's channel at a+1 or
waits at a+3 behind a held start in the memory partition's queue. A read request returns data only if its rvalid
is sampled at or before a, which needs its acceptance at a-7 or earlier and no wait for its bank. A write or read
request that is valid before R and meets an idle unit completes exactly at R. A beat taken at b+3 arrives before
the unit's first credit and is a PHY error. A received flit reaches its halo slot if it has left the link
partition's receive output register by a+2, which it has without contention if its last beat is sampled before a.
Every flit that the unit has acknowledged on a flit sent whole before the reset has left that register, so its halo
is written whatever the contention.

The PHY returns credits only after it has seen the first ``rx_credit`` pulse of the unit, at R, so the unit sends
no beat before it has sampled a credit after R. The ready, valid and credit outputs are never unknown from a+1 of
the first reset on, and the event outputs from a+2 on. After reset the configuration registers hold their reset
values, the exchange tracker is idle and all links are DOWN. SRAM contents are kept. The halos written before the
reset can still be read, but the spinors are undefined for the next exchange, so the fabric must write all spinors
again. A flit cut off by the reset is found bad by the partner, which hunts for framing and finds the unit's first
init flit.

6. Requests that meet
=====================

6.1 Banks
---------

Each spinor bank serves one access a cycle. A fabric write and a gather read of the same bank in one cycle give the
bank to the write, and the read is granted in a later cycle. The bank's arbiter then grants nothing and keeps its
round-robin pointer. The generators share the rest of the cycles as given in the Cradock-HXU specification,
section 6.4. A generator also issues no read at the edge at which a configuration packet for its partition leaves
the write queue (section 9). These cases cost cycles only.

A fabric write to a site of a face in the running exchange, accepted after the start packet, meets the gather of
that site. The order is free, and the gather sends either the old or the new spinor, never a mix of the two,
because the three slices of a bank are written and read at one edge. Writes accepted before the start packet are
always seen by the gather, and writes to sites outside the faces of the running exchange never meet it.

6.2 Halo banks
--------------

Each halo bank takes one access a cycle. A halo write is granted one edge before the SRAM captures it, and a
fabric read of that bank waits at the head of the read queue at the capture edge, so halo writes have priority
over reads. A read and a write of one slot never reach the SRAM at the same edge, and a read returns the
half-spinor of the last write captured before it. Reads behind a waiting read wait too, because they return in
request order.

A read of a slot of link L accepted after the start packet that includes L meets the halo writes of that exchange.
The order is free, and the read returns either the old or the new half-spinor, never a mix. A read accepted before
that start packet returns the half-spinor of the previous exchange, because a flit of the new exchange waits in the
receive output register of its link until the start reaches the link port. A read accepted after
``fab_evt_done`` returns the new half-spinor for each slot that was counted.

The two links of a link partition share its return bus, and its arbiter grants them in turn, p first after reset
(Cradock-HXU specification, section 3.2). Links of different partitions that write one halo bank in one cycle are
served one after the other by that bank's round-robin arbiter over the four return queues. The order between
links is free, and the return queue of 4 entries for each link partition absorbs the delay. Two links that write
the same slot in one exchange are a configuration error, and the value of the later write remains. Which write is
later is free. Receive latency is bounded only without such contention.

6.3 Configuration during an exchange
------------------------------------

The outcome of a configuration packet that leaves the write queue while an exchange runs is given in the following
table.

=========================================  ====================================================================
Packet                                     Outcome
=========================================  ====================================================================
base, strides, counts or parity of a face  the walk takes the new value from a site that depends on the cycle
in the exchange                            of the write (order free), so these must be written only between
                                           done and the next start
halo origin or send count of a face in     read only by a start, so it applies from the next start
the exchange
receive count of a link in the exchange    compared at every edge, so it applies at once (section 4)
face registers of any other face           take effect in order and are used by the next start
bank mask                                  applies to every later spinor write and to every site that a walk
                                           loads from then on, so spinors written under the old map are read
                                           from the wrong bank. It must not be written during an exchange.
dimension of a link partition              forwarded in order on its spinor bus. Spinors that reach the
                                           projector before the packet are projected with the old dimension
                                           and later ones with the new (order free against the gather)
replay timeout                             forwarded in order and compared with the running count from the edge
                                           it arrives, so a value at or below the count expires at once
internal start                             not allowed (section 3.2)
start                                      held until the exchange is done (section 6.4)
=========================================  ====================================================================

6.4 Start while an exchange runs
--------------------------------

A start packet that arrives while an exchange runs is held at the head of the memory partition's write queue until
done. Later writes, spinor or configuration, wait behind it in order. Up to five of them are accepted at
``fab_wr``, two in that queue and three in the top's channel, and ``fab_wr_ready`` then stays low. The held start
leaves the queue at the edge after the memory partition registers done, one edge before ``fab_evt_done`` is
sampled high, and the next done belongs to it. Halo reads go on meanwhile.

6.5 Link reset during an exchange
---------------------------------

A link reset of L (section 4) is decided by its link port at an edge C, edge 1 of the receive path of the
Cradock-HXU specification, section 3.2. The clear is reported as a link reset in the cases of section 4, and its
effects follow at the edges given in the following table.

======  ===================================================================================================
Edge    Effect
======  ===================================================================================================
C       receiver cleared (expected sequence number 0, no NAK pending, receive exchange bit the inverse of
        bit 0 of this end's position), partner's position recorded, link in ANSWERING
C+1     transmitter cleared (next sequence number 0, no unacknowledged flit, no acknowledgment or NAK owed,
        timeout count 0) and face L closed at the link port. A reported clear also closes face L at staging
        with epoch 0, drops its staged entries and returns their credits, and marks the spinors inside the
        projector for dropping.
C+3     a reported clear sampled at the memory partition's ``evt_link_reset`` input
C+4     the memory partition stops the walk of face L, and counts L as lost or as complete where the
        clear decides L's part of the exchange (section 4)
C+6     ``fab_evt_link_reset[L]`` sampled high, for a clear that lost L's part
C+13    first answer flit loaded, with this end's position after the clear
======  ===================================================================================================

A clear that is not reported leaves staging open, because the memory partition goes on with the walk of face L.
The clear keeps the PHY credits, the receive buffer and its credits, the framing, a flit already loaded for
sending, the retry buffer words, the dimension and timeout registers, and the halos. After a reported clear,
every spinor of L that reaches staging is dropped and its credit returned until the link partition takes a start
of L.

The memory partition applies a reported clear before a start when the event reaches it at or before S, and
otherwise counts L as finished for that start. The link partition follows the same order. Each internal start
carries, for each link of the partition, the parity of the link resets that the memory partition has applied,
and the link partition keeps the parity of the resets that it has reported. Where the two differ, a reset is
still on its way to the memory partition, and staging and the link port leave the start out for that face. The
link port also leaves out a start that it takes one edge after a reported clear (C = S+3), because the parity
does not show that clear yet. The parity is exact while at most one reported clear of a link falls in the 6
edges from S-3 to S+2. Between two reported clears the link must come UP again on a further flit of the partner,
and an assertion in the link partition fails on two reported clears of one link within 6 edges.

The outcome against a start that includes L depends on C relative to the edge S at which the start leaves the
write queue (section 4). It is given in the following table.

============  ====================================================  =============================================
C             Link UP, or started since its last clear              Link DOWN and not started
============  ====================================================  =============================================
S-4 or        The clear reaches the memory partition at or before   no event, and the start includes L as usual
before        S and is applied first, the walk of face L
              restarts, L is not counted as finished, and the
              start includes L as usual. An event only where the
              clear loses L's part of the exchange still in
              flight at C+3.
S-3 to S+3    event, unless the partner's position is one ahead     no event, and the start includes L as usual
              (then L is counted as complete). The memory
              partition counts L as finished at C+4 and stops
              the walk. Staging and the link port leave the
              start out, so face L stays closed at both and the
              receive exchange bit stays that of the position.
              For C = S+3
              staging takes the start and closes face L again at
              S+4, before any spinor of the start reaches it.
              Every spinor of face L is dropped at staging, and
              none is sent. With both counts of L at 0 the part
              is complete only 7 edges after the start (section
              4), so the clear still gives an event, and the
              restart has nothing to send.
S+4 or later  event where L's part is not complete at C+3 and the     event, as in the first column
              partner's position is not one ahead.
              Staging and the link port take the start and close
              face L again at C+1. Staged entries are dropped.
              After the clear no half-spinor of face L is sent
              but a flit already loaded, which the partner drops
              because it is DOWN. A clear that finds L's part
              complete gives no event and costs nothing.
============  ====================================================  =============================================

In every row a start without an event includes L at staging, at the link port and in the memory partition. A
start with an event in the second or third row leaves face L closed at staging and at the link port, with every
spinor of L dropped and its credit returned, until the next start that includes L, while the memory partition
counts L as finished. In the first row an event belongs to the exchange in flight at C, and the start is not
affected.

After an event the fabric starts the exchange again with L in the mask. The lost part did not raise the exchange
count of L, so the restart has the exchange bit of that exchange. The partner sent its init requests after a reset
of its unit, wrote its exchange counts, and starts first the exchange after the last one reported done at the
partner (Cradock-HXU integration notes, section 7), which is the same exchange with the same bit. Its flits wait in
the receive output register until the restart (section 6.6), and the restarted exchange completes at both ends with
the halos of the restarted walks.

Done needs every half-spinor acknowledged, so the ends can disagree about a link's part only between the edge at
which one end's part becomes complete and the edge at which the other end has the acknowledgment of its own last
half-spinor. A reset of either end inside that window is resolved by the positions, as follows.

* A partner that completed its part, reported done and was then reset requests with its position one ahead. The
  unit counts its own part as complete, gives no event, and the partner's flits of the next exchange wait for the
  unit's next start.
* A unit reset after the unit's done requests with the count after that done. The partner counts its own part as
  complete and answers with the same position, and both ends run the next exchange.
* An end reset before it completed its part, while the other end had, takes the other end's answer with a position
  one ahead. It counts its part of that exchange as complete at its next start, and sends and takes no flit of it.

The testbench run link_reset_window checks every row for C from S-6 to S+6, with the link UP and DOWN, and again
with the restart 80 cycles after the event. On the RTL of release 1.0 it failed in the second row (UP) and the
third row (DOWN, and UP with the later restart), where face L was left open or closed at one place and counted at
another (Cradock-HXU specification, section 13).

6.6 Next exchange from a neighbour
----------------------------------

A good in-sequence data flit whose exchange bit differs from the receive exchange bit of its link waits in the
receive output register until the fabric starts the next exchange with that link in the mask. The four credits
of its beats are held back meanwhile, and the receive buffer behind it fills, so the partner stops sending once
the 16 beats are used. With the PHY buffer of 16 beats of the testbench, a partner that runs ahead therefore sends
at most 10 flits of the next exchange before it stalls (8 in the RTL).

A partner that resets while its link holds such a flit stays DOWN until the fabric starts that exchange, because
the held flit sits in front of the partner's init requests. This is a known limit of the protocol.

6.7 Credits
-----------

Every credit counter can take a credit and spend one at the same edge. The credits are given in the following
table.

=================  ===================  =======  ==================================================================
Credit             Counter              Reset    Behaviour
=================  ===================  =======  ==================================================================
staging, one for   memory partition,    4        a pulse is registered on arrival and can be spent by a read at the
each face          per face, 3 bits              next edge. Several entries freed in one cycle, by pops, drops or a
                                                 clear, are returned as pulses on consecutive cycles.
return, one for    link partition,      4        a pulse is registered on arrival and counted one edge later. A
each link          per partition,                return is granted only with a counted credit. The memory partition
partition          3 bits                        returns at most one a cycle.
PHY transmit       link port, 6 bits    0        a ``tx_credit`` sampled at edge E can send a beat at E+1, so the
                                                 beat is sampled on ``tx_data`` at E+2. A PHY that grants more than
                                                 63 unused credits wraps the counter.
receive            link port, 5 bits    16 owed  the 16 owed after reset go out as pulses on consecutive cycles.
                                                 The four of each flit that leaves the buffer follow one a cycle,
                                                 the first in the ``rx_credit`` register two edges after the pop,
                                                 and those of a held flit only at its release. A beat that finds
                                                 the 16 beats full is not stored.
=================  ===================  =======  ==================================================================

7. Latency measurement
======================

7.1 Port events
---------------

Because the testbench sees only the top ports, each latency bound is tied to port events by a fixed offset. The
offsets are defined in the following table. Each is measured without contention.

=======  =====================================================  =====================================================
Offset   From                                                   To
=======  =====================================================  =====================================================
T_issue  the edge S at which the start packet is accepted at    the first bank read issue of a face (edge 0 of the
         ``fab_wr``                                             send path)
T_beat   the edge F at which a half-spinor is written into the  the edge at which its first beat is sampled on
         empty staging queue of an idle UP link that holds      ``lnk_*_tx_data`` with ``tx_valid``
         credits
T_done   the edge at which the halo SRAM captures the last      the edge at which ``fab_evt_done`` is sampled high
         halo write of the exchange
=======  =====================================================  =====================================================

With E_tx the edge of the first beat sent on the link under test and E_rx the edge at which the last beat of its
last received flit is sampled on ``lnk_*_rx_data``, the latency run reports

* send_latency = (E_tx - S) - T_issue - T_beat, at most 7 cycles
* receive_latency = (E_done - E_rx) - T_done, at most 6 cycles

where E_done is the edge of the ``fab_evt_done`` pulse. The run sends on one link at a time and meets no
contention. For the receive latency the link under test receives from a partner and sends nothing, so that done
follows the last halo capture and not an acknowledgment (section 4).

7.2 Offset measurement
----------------------

Each offset is measured on the RTL, in a simulation that observes the internal event, and is entered in the
testbench as a fixed value. The same values hold for any netlist that is equivalent to the RTL. An offset is
measured again whenever a pipeline between its two events changes.

7.3 Offset values
-----------------

The measured values and the stages that make them up are given in the following table.

=======  ======  =================================================================================================
Offset   Cycles  Stages
=======  ======  =================================================================================================
T_issue  5       start packet accepted at ``fab_wr`` at edge S, in the top's ``wr_*`` register at S+1, taken by
                 ``u_mem`` at S+2, first bank read issue 3 edges after that
T_beat   3       staging entry written at edge F, loaded into the flit register at F+1, beat 0 in the
                 ``tx_data`` register at F+2, sampled by the PHY at F+3
T_done   3       last halo SRAM capture at edge W, done set in ``u_mem`` at W+1 and sampled at its port at W+2,
                 ``fab_evt_done`` at W+3
=======  ======  =================================================================================================

8. Link partition ports
=======================

The ports of ``hxu_link`` are listed in the following table. Every output is driven by a register, and each
input goes first to a register except the clock and scan. The memory partition has the same buses once per
dimension.

=======================  ====  ====  ==========================================================================
Port                     Dir   Bits  Meaning
=======================  ====  ====  ==========================================================================
core_clk                 in    1     clock
core_rst_n               in    1     the top's ``rst_q2``, registered once inside
scan_en                  in    1     scan shift, and the test enable of the clock gates
scan_in                  in    8     chain inputs
scan_out                 out   8     chain outputs, tied low in the RTL
spn_valid                in    1     spinor bus valid
spn_face                 in    1     0 p, 1 m
spn_cfg                  in    1     1: configuration packet
spn_epoch                in    1     transmit exchange bit of the spinor
spn_index                in    9     halo index of the flit, or register offset when ``spn_cfg``
spn_data                 in    384   spinor, or register value in [15:0]
spn_credit_p             out   1     pulse: a staging entry of face p is freed, or a spinor of face p dropped
spn_credit_m             out   1     pulse: the same for face m
ret_valid                out   1     a checked half-spinor for the halo banks
ret_link                 out   1     0 p, 1 m
ret_index                out   9     halo slot
ret_data                 out   192   half-spinor
ret_credit               in    1     pulse: a return queue entry of the memory partition is freed
sts_link_up              out   2     level, [0] p, [1] m
sts_link_reset           out   2     pulse: the link was reset by its partner, as in section 4
sts_error                out   2     pulse: a flit carrying a NAK was loaded
sts_idle                 out   1     level: on both links no unacknowledged flit and nothing in the receive
                                     buffer or its output register, staging and projector empty, no
                                     ``ret_valid``, 0 in reset
sts_acked                out   2     level, [0] p, [1] m: no half-spinor of the face in the spinor register or
                                     staging and none unacknowledged on its link, 0 in reset
sts_partner              out   4     [1:0] p, [3:2] m: the partner's position from the last request that
                                     cleared the link or answer taken outside UP, valid with the pulses
sts_heard                out   2     pulse, [0] p, [1] m: a partner's position was taken outside a reported
                                     clear, from an answer in DOWN or ANSWERING or from a request that
                                     cleared the link without a report
sts_position             in    6     [2:0] p, [5:3] m: this end's position on the link, bit 2 set once
                                     the exchange count has been written since reset
lnk_p_tx_valid           out   1     +mu link, as at the top
lnk_p_tx_data            out   64
lnk_p_tx_credit          in    1
lnk_p_rx_valid           in    1
lnk_p_rx_data            in    64
lnk_p_rx_credit          out   1
lnk_m_*                  same        -mu link, as ``lnk_p_*``
=======================  ====  ====  ==========================================================================

After reset the memory partition holds 4 staging credits for each face and the link partition holds 4 return
credits. Several credits freed in one cycle are returned as pulses on consecutive cycles (section 6.7). A spinor
whose epoch differs from the transmit exchange bit of its face, or whose face is closed, is dropped at the staging
write, and its credit is returned. Configuration packets bypass the projector and take no credit. The top uses
neither ``sts_link_up`` nor ``sts_idle``.

9. Memory partition ports
=========================

The ports of ``hxu_mem`` are listed in the following table, where ``<d>`` is ``x``, ``y``, ``z`` or ``t``.

=========================  ====  ====  ========================================================================
Port                       Dir   Bits  Meaning
=========================  ====  ====  ========================================================================
core_clk                   in    1     clock
core_rst_n                 in    1     the top's ``rst_q2``, registered once inside
scan_en                    in    1     scan shift, unused in the RTL, which has no clock gate here
scan_in                    in    8     chain inputs
scan_out                   out   8     chain outputs, tied low in the RTL
wr_valid                   in    1     write channel from the top's fabric registers
wr_cfg                     in    1     configuration packet
wr_addr                    in    10    site or register address
wr_data                    in    384   spinor or register value
wr_ready                   out   1     registered
hrd_valid                  in    1     halo read request
hrd_addr                   in    9     halo slot
hrd_ready                  out   1     registered
hrd_rvalid                 out   1     read data valid, in request order, no back-pressure
hrd_rdata                  out   192   half-spinor, no reset
spn_<d>_valid              out   1     spinor bus of link partition d, as in section 8
spn_<d>_face               out   1
spn_<d>_cfg                out   1
spn_<d>_epoch              out   1
spn_<d>_index              out   9
spn_<d>_data               out   384
spn_<d>_credit_p           in    1     staging credit of face 2d
spn_<d>_credit_m           in    1     staging credit of face 2d + 1
ret_<d>_valid              in    1     return bus of link partition d
ret_<d>_link               in    1
ret_<d>_index              in    9
ret_<d>_data               in    192
ret_<d>_credit             out   1     pulse: a return queue entry is freed
ft_<d>_in                  in    192   far bus bits into the feedthrough repeaters (below)
ft_<d>_out                 out   192   ``ft_<d>_in`` through one buffer each, no register
evt_link_reset             in    8     registered copy of the links' ``sts_link_reset``, by L
sts_link_acked             in    8     registered copy of the links' ``sts_acked``, by L
sts_link_partner           in    16    registered copy of the links' ``sts_partner``, 2 bits by L
sts_link_heard             in    8     registered copy of the links' ``sts_heard``, by L
sts_link_position          out   24    registered, 3 bits by L: position of L and whether its exchange
                                       count was written, to the links' ``sts_position``
evt_link_lost              out   8     pulse, by L: a clear lost L's part of the exchange (section 4)
evt_done                   out   1     pulse: the exchange is done
=========================  ====  ====  ========================================================================

The feedthrough ports carry the far bus bits across the partition, each through one buffer and no register, so
they add no cycle. The far bits are every bit of the x and y buses in the east slice and of the z and t buses in
the west slice. The top wires them as given in the following table, where index i counts from 0.

============  ==========================  =================================================================
Dimension     ``ft_<d>`` index            Bus bit
============  ==========================  =================================================================
x, y          0 to 127                    ``spn_<d>_data[256+i]``, from ``u_mem`` to the link partition
x, y          128 to 191                  ``ret_<d>_data[i]``, from the link partition to ``u_mem``
z, t          0 to 127                    ``spn_<d>_data[i]``, from ``u_mem`` to the link partition
z, t          128 to 191                  ``ret_<d>_data[i-128]``, from the link partition to ``u_mem``
============  ==========================  =================================================================

The memory partition issues a read of face L only while it holds a staging credit of L and the projector has a
free issue slot, as defined in the Cradock-HXU specification, section 3.1. Generator d issues no read at the edge
at which a configuration packet for partition d leaves the head of the write queue, so the packet is alone in the
``spn_<d>`` output register one edge later.

The write and halo read channels each have a port register and a queue of 3 entries, and their ready outputs
depend on registers only. A write packet is handled 2 edges after it is accepted. The top's channel adds one
register stage each way, as given in the following table.

==============================================  ==============================================================
Top port event at edge E                        Memory partition event
==============================================  ==============================================================
fabric write or read request accepted           in the top's ``wr_*`` or ``hrd_*`` register at E+1, accepted
                                                by ``u_mem`` at E+2
``fab_rd_rvalid`` and ``fab_evt_done``          ``hrd_rvalid`` and ``evt_done`` at E-1
``fab_evt_link_error``                          the links' ``sts_error`` pulses at E-1
``fab_evt_link_reset``                          ``evt_link_lost`` at E-1, which follows the links'
                                                ``sts_link_reset`` pulse at E-4 through ``evt_link_reset``
                                                at E-3
==============================================  ==============================================================
