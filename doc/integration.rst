.. ============================================================================
.. integration.rst: notes for integrating the unit into the chip
.. ============================================================================

=============================
Cradock-HXU integration notes
=============================

1. Block
========

Cradock-HXU is a hard block of 692.32 x 198.68 um (137,550 um2) with one clock, one synchronous reset, eight links to PHYs on
its north edge and the fabric ports on its south edge. Its ports, registers and reset cycles are defined in the
Cradock-HXU interface specification, and its floorplan, clock and power plans in the Cradock-HXU specification,
sections 8 to 11. The node chip has one such unit.

2. Views
========

Each level is delivered in the views of the following table. The partitions are delivered with the top so that
the top can be opened for flat timing.

===========================  ===========================================================================
View                         Content
===========================  ===========================================================================
GDS                          layout of ``hxu_top`` with both partitions merged in
LEF                          abstract of ``hxu_top``, ``hxu_link`` and ``hxu_mem``
Liberty                      timing model of each level
Verilog netlist              final netlist of each level, with scan stitched
SPEF                         extracted parasitics of each level
SDC                          constraints of each level for the modes ``func`` and ``shift``
bus plan and budgets         the Cradock-HXU specification, section 9, and the Cradock-HXU bus plan
===========================  ===========================================================================

``make handoff`` collects these views of each level into one folder with a manifest of their checksums and the
commit. The Liberty models are written at SS, TT and FF, one corner a session, from constraints without a driving
cell on the ports. The SRAM and register file models of the kit are abstract and give typical timing only. They are derated by 10%
each way at SS and FF, so any timing figure of a path through a macro is an estimate.

3. Pins
=======

The pins are placed as in the following table, with x counted from the west edge of the die.

======================  ============================================================================
Pins                    Place
======================  ============================================================================
``lnk_x*``, ``lnk_y*``  north edge, above ``u_link_x`` (x = 14.89 to 78.44 um) and ``u_link_y``
                        (x = 108.20 to 171.76 um)
``lnk_z*``, ``lnk_t*``  north edge, above ``u_link_z`` (x = 520.43 to 583.98 um) and ``u_link_t``
                        (x = 614.32 to 677.68 um)
``fab_*``               south edge, under ``u_mem`` (x = 201.13 to 493.74 um)
``core_clk``            south edge, at the centre of the die (x = 346.14 um)
``core_rst_n``          south edge, next to the clock pin (x = 352.04 um)
``scan_in``             south edge, under ``u_link_x`` (x = 33.13 to 34.48 um)
``scan_out``            south edge, under ``u_link_t`` (x = 658.09 to 659.44 um)
``scan_en``             south edge, next to the clock pin (x = 345.32 um)
``VDD``, ``VSS``        M9 straps of 2.0 um over the whole height, one of each rail every 40 um
======================  ============================================================================

Signal pins are on M5, four tracks apart. The PHYs are expected next to the north edge, within the 400 ps port
budget. The fabric ports have 550 ps, because the fabric router lies across the die. The places are read from the
top's final layout (DEF) in the build of commit 4ab28ed. The pin placer orders the pins within their ranges by the
netlist, so they move by up to a few um from one RTL to the next.

4. Clock
========

``core_clk`` runs at 1.0 GHz and the links are synchronous to it. The insertion delay from the pin is at most
595 ps to all flop and SRAM clock pins, and the PHYs and the fabric must be balanced to it. The budget is 250 ps
in the top and 300 ps in a partition, 550 ps in all. Every flop and SRAM clock pin of the unit lies within a
window of 100 ps. In ``shift`` the same pin carries the 100 MHz scan clock.

The top balances the partitions' branches at its clock tree stage, and again on its routed database in the ECO
stage from the sink arrivals that each partition's routed views carry. The figures of the flat run of the release
build, with every tree propagated, are given in the following table.

=================================  ==========  ==========  ===============================================
Figure                             SS          FF          Run
=================================  ==========  ==========  ===============================================
insertion delay                    456.4 ps    302.9 ps    flat timing of the release build
window over every sink             46.3 ps     33.2 ps     the same
spread of the partitions' means    9.5 ps      13.6 ps     the same
memory partition's own tree        292.4 to    n/r         final stage of the memory partition's flow
                                   326.4 ps
=================================  ==========  ==========  ===============================================

The top's own registers are clocked about 18 ps after the unit's mean arrival, which the output paths of the top
see (section 11).

5. Reset
========

``core_rst_n`` is active low and synchronous, with an input budget of 550 ps. It must be held low for at least 24
cycles, and for at least the round trip of the slowest link (section 6). The fabric and the PHYs must be reset from
the same reset. The neighbouring nodes are not reset. The
unit's links come up again against them with init flits once the fabric has written the exchange counts, and a
neighbour reports a lost exchange on its link reset event only where its part of that exchange was neither
complete nor completed by the unit before the reset.

The ready, read valid, link valid and receive credit outputs fall right after the first edge at which the pin is
sampled low and stay low until four edges after the first edge at which it is sampled high. A transfer that
completes at the first edge of reset is discarded, and under back-pressure a write or read request that is still
in the unit's input channel one edge later is lost. The exact cycles are given in the Cradock-HXU interface
specification, section 5.

After reset all registers hold their reset values and the SRAM contents are undefined for an exchange. The fabric
must then write, in this order:

1. the exchange count of every link (section 7), which lets the links come up,
2. the bank masks, if the lattice needs other masks than the default,
3. the dimension register of each link partition d, with the value d,
4. the face registers of each face in use,
5. all spinors,
6. the start packet.

6. PHY expectations
===================

Each link has one 64-bit beat interface per direction with valid and credit. The PHY must meet the following
rules.

* It is reset with the unit. While in reset it discards every beat that it receives, and its reset outlasts the
  round trip of the link through the partner's receive buffer, as given in the Cradock-HXU specification, section
  5.2. The unit cannot check this, and a PHY that keeps old beats across a reset can lose data.
* It leaves reset with no credit and returns ``tx_credit`` pulses only after it has seen the first
  ``rx_credit`` pulse of the unit.
* It sends a beat on ``rx_valid`` only against a credit that the unit has granted. The unit does not check this.
* It holds at most 63 credits that the unit has not used, because the unit counts them in 6 bits.
* Its credit turnaround is at most 8 cycles, so that 16 beats of receive buffer keep a link at full rate.
* It carries one beat a cycle in each direction. A corrupted or lost beat is recovered by the link protocol.

The PHY latency adds to the exchange time. The workload leaves 44 cycles of the 300 for the fixed latencies at
both ends, the PHYs and lost arbitration cycles, as derived in the Cradock-HXU specification, section 3.3. With
the testbench PHY of 2 cycles the exchange takes 299 cycles on the RTL, which leaves 1 cycle of margin, because
done waits for the acknowledgment of the last half-spinor of every link. The margin with a slower PHY is not
measured; each cycle of PHY latency lies twice on the path to the last acknowledgment.

7. Fabric expectations
======================

The fabric ports use valid/ready. The fabric must meet the following rules.

* It accepts ``fab_rd_rvalid`` in any cycle, because read data has no back-pressure.
* It writes the base, strides, counts and parity of a face only between done and the next start that includes the
  face, and never writes a bank mask during an exchange. The outcome of writing the other face registers during
  an exchange is given in the Cradock-HXU interface specification, section 6.3.
* It reads the halos of an exchange after ``fab_evt_done`` and before it sends the next start packet, because
  the neighbours' flits of the next exchange are written from that start on.
* It starts an exchange again, after its done, with each link reported on ``fab_evt_link_reset`` during that
  exchange. The event comes only for a link whose part of the exchange in flight was lost. A partner reset that
  finds the link's part complete or completed by the partner, or that comes between a done and the next start,
  gives no event, and the fabric goes on with its next exchange as planned.
* It keeps, for each link, the number of exchanges that included the link with a nonzero send or receive count on
  it and that were reported done without the link on ``fab_evt_link_reset``. After every unit reset, the first
  after power-up included, it writes this number modulo 4 to the exchange count of each link before the first
  start that includes the link (Cradock-HXU interface specification, section 3.2). A link stays DOWN until then.
* After its own unit reset, it starts first, on each link, the exchange after the last one reported done at this
  node: an exchange that was in flight at the reset is started again with the same half-spinors. The halos are kept
  across a unit reset (Cradock-HXU interface specification, section 5.3).
* It does not write the internal start register of a link partition or any address that is not listed.

A start packet holds ``fab_wr_ready`` low until the previous exchange is done, and writes queue behind it. There is
no exchange timeout. A start that includes a link that never comes up waits until a reset.

8. Scan
=======

Every flop is a scan flop. The unit has eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through
``u_link_x``, ``u_link_y``, ``u_mem``, ``u_link_z`` and ``u_link_t`` in that order and then through the top's own
flops. Shift runs in the ``shift`` mode at 100 MHz with ``scan_en`` = 1, with a port budget of 4 ns (550 ps in
``func``). Capture runs at the functional clock and is timed in ``func``. A chain holds about 5,457 flops (230 or 231
in the top, 981 or 982 in each link partition, 1,299 or 1,300 in the memory partition, in the final netlists of the
release build), a load of about 55 us. The scan flops have an inverted output only, so the data is inverted at each
flop of a chain. The order of the flops is known only from the final netlist, because the chains are stitched by
placement.

The constraints hold ``scan_en`` constant in both modes, so sign-off does not time its edge. The tester must leave
at least 2 functional cycles between a ``scan_en`` edge at the top's port, counted from a ``core_clk`` edge, and the
capture pulse. The scan enable check (``make scan-enable``) measures the latest arrival of ``scan_en`` at every
scan and test enable pin of the unit on the final netlists and extracted parasitics at SS and FF, and fails when a
pin needs more cycles than these 2 (run record scan_en settling before capture, and the README for the build of
record). The edge that ends capture and starts the next shift is not judged.

9. Power
========

Each partition carries its grid up to M5, where its supply pins are. The top joins them on M6 and M7 and carries
its mesh on M8 and M9. The straps of the top are given in the following table.

======  =============  ============
Layer   Width (um)     Pitch (um)
======  =============  ============
M6      0.288          10.8
M7      0.544          4.32
M8      2.0            6.4
M9      2.0            40
======  =============  ============

The M6 straps cross the midpoint of the partitions' M5 supply pins, where sign-off feeds each partition's current.
Each rail is fed from bumps of 16 um on a 40 um pitch along its M9 straps, in five rows on each rail, the rows of
the two rails half a pitch apart (rows at y = 9.1 to 169.1 um for VDD and 29.1 to 189.1 um for VSS). Sign-off takes
each bump as source points along the strap under it. The static IR drop of 3% per rail is shared as 2.5% for the
top and 0.5% for each partition. The sign-off of the release build reads the figures of the following table, with
each partition at the power of its own run at the workload.

==================  ==========  ==========  ==========  ============
Level               Power       VDD drop    VSS drop    Share
==================  ==========  ==========  ==========  ============
``hxu_link``        54.6 mW     0.44%       0.43%       0.5%
``hxu_mem``         131.4 mW    0.24%       0.22%       0.5%
``hxu_top``         356.4 mW    2.08%       2.21%       2.5%
==================  ==========  ==========  ==========  ============

The power of the top is that of the whole unit, the four link partitions and the memory partition at their own
runs' power and the top's own cells (about 6.7 mW). These shares hold only if the chip places the bumps of each rail on that plan over the unit. The power of the SRAMs
and register files is that of the specification at full rate, since their models carry none, so every power and
drop figure is an estimate.

10. Estimates
=============

The following figures rest on estimates, and are marked so wherever they are used.

===================================  =====================================================================
Figure                               Basis
===================================  =====================================================================
macro power                          the specification's figures at full rate, since the kit's SRAM and
                                     register file models carry none
timing through a macro               typical-only abstract models, derated 10% each way at SS and FF
SS and FF Liberty of the partitions  written from those macro models, so every arc through a macro is an
                                     estimate
power and IR drop                    the macro power above, added to the cells' power at the workload
===================================  =====================================================================

11. Known misses
================

The following misses are known in the release build. Each is given with the run that found it, and the sign-off
verdicts are those of the run record Release build and sign-off.

=================================  ==================================================================================
Miss                               Figure and run
=================================  ==================================================================================
slew of the far bus bits           1,271 pins over 320 ps at SS, up to 1,066 ps, nearly all on the first piece of the
                                   786 bus bits whose memory pin lies over 215 um from every channel (top sign-off,
                                   Cradock-HXU bus plan, section 4)
spinor bits over the top's share   slowest bit 533.6 ps pin to pin against 285 ps (the same plan, section 4)
memory partition input hold        -8.6 ps at FF on 265 ``ret_?_data`` endpoints and -1.1 ps of setup at SS on one
                                   (memory partition sign-off)
memory partition slew              5 logic pins at up to 332 ps against 320 ps at SS (the same)
memory partition tree depth        292.4 to 326.4 ps of insertion against its 300 ps budget (final stage of its flow)
top output paths in flat timing    the link valid outputs miss their 400 ps output delay by 20.7 ps at SS, counted
                                   from the unit's mean arrival (flat timing of the release build)
early IR estimate                  0.45% on VDD and 0.55% on VSS where sign-off read 2.16% and 2.29% on the grid's own
                                   build, so the estimate cannot stand in for sign-off (run record Static IR drop of
                                   the top grid, section 5)
=================================  ==================================================================================

Timing through an SRAM or register file rests on their typical-only models (section 10).

12. After release 1.0
=====================

The build of commit 66647a4 changes the following against the release build (run record Partition closure: hold
at the source, slew margin and bus loads by route). Its views were not collected by ``make handoff``.

- The link partition's return and spinor credit outputs hold their data 40 ps past its clock at FF (minimum output
  delay -40 ps), and the memory partition's matching inputs have a minimum input delay of 0. A block that stands in
  for either partition must keep the same budgets.
- The partitions' bus outputs are loaded by the capacitance and routed length that the release build's final
  route measured (27.0 to 50.7 fF on the link partition, 37.3 to 82.0 fF on the memory partition).
- The link partitions' mean clock arrivals are aimed 10 ps after the memory partition's at SS, which keeps both
  corners within 20 ps: 11.3 ps at SS and 19.0 ps at FF, with an insertion delay of 506.5 and 342.6 ps and a window
  of 50.3 and 49.9 ps over every sink.
- The memory partition's sign-off passes, and the top's misses are the slew of the far bus bits (1,204 pins over
  320 ps at SS, up to 966 ps) and, in flat timing, one reset-gated link output 4.1 ps short of its 400 ps output
  delay. The top built again at commit d0128ee on the same partitions, whose repair counts the output budgets from
  the unit's mean register, meets that output at +28.6 ps in flat timing; its views were not collected by
  ``make handoff`` either. The top that a clean make synthesizes on the current partition models, with its scan
  pins under ``u_link_x`` and ``u_link_t`` (build fix), misses one far bus bit's setup by 14.7 ps in sign-off and
  23.8 ps in flat timing. With strip repeaters from the ECO stage on such pieces (build rec2), the top meets setup
  in sign-off and flat timing passes; ``make handoff`` collected the views of every level of that build, whose
  manifests stand in ``runs/handoff_manifests_rec2.txt``.

13. Release 1.1
===============

Release 1.1 (commit b8daab4; the RTL of commit 56d8c1d) keeps the top's ports, their budgets and the unit's latencies of release 1.0. The
following changes concern integration.

- The die is 692.32 x 198.68 um (137,550 um2). The north strip grew from 6.0 to 6.48 um, so the link pins on the
  north edge stand 0.48 um higher against the south edge than in release 1.0.
- A link reset decided around a start now leaves face L either in the exchange as usual or closed with a
  ``fab_evt_link_reset`` event at both partitions, at every edge (Cradock-HXU interface specification, section 6.5).
  A fabric that restarts the exchange after each event gets a complete exchange at both ends.
- The top's own registers and the partition clock pins are clocked from a designed spine along the south strip.
  On the release build of commit b8daab4 the unit's insertion delay is 375.5 ps at SS and 256.9 ps at FF
  (381.8 and 260.9 ps in the first build of release 1.1, 481.2 and 317.7 ps in build s16), with a window of 53.2
  and 39.0 ps over every flop and SRAM clock pin and the partitions' mean arrivals within 11.6 and 5.1 ps (flat
  check of that build). The PHYs and the fabric, which are balanced to the
  insertion delay, must be balanced to these figures.
- The memory partition has 768 feedthrough port pairs for the far bus bits, which the top wires internally; a
  block that stands in for ``hxu_mem`` must have them (Cradock-HXU interface specification, section 9).

The known misses of release 1.1 are those of the release note, section 5.

14. Link protocol repair
========================

The RTL of commit 0ceac9c repairs the link protocol and the exchange tracker (Cradock-HXU specification, sections
5.2 to 5.6, and Cradock-HXU interface specification, sections 4 and 6.5). The top's ports, their budgets and the die
stay as in release 1.1. The following changes concern integration.

- ``fab_evt_done`` comes only once every half-spinor of the exchange is acknowledged by the partner, so the
  exchange takes 299 cycles on the bench PHY of 2 cycles (section 6).
- ``fab_evt_link_reset[L]`` pulses only for a partner reset that lost L's part of the exchange in flight, and is
  sampled 6 edges after the link port decides the request (3 edges later than in release 1.1), always before the
  ``fab_evt_done`` of that exchange. The fabric rules of section 7 say what the fabric does with it and after its
  own unit reset.
- An acknowledgment-only flit goes out after 8 cycles without a loaded flit (32 in release 1.1), and a start leaves
  the exchange bit of a link with send and receive count 0 as it is. A neighbour of release 1.1 toggles that bit and
  therefore cannot run an exchange with no flit on the link against a unit of this RTL (run record Protocol cases,
  section 6).
- The link partition has a new output ``sts_acked`` and the memory partition the inputs ``sts_link_acked`` and the
  outputs ``evt_link_lost``, which the top wires through its event register (Cradock-HXU interface specification,
  sections 8 and 9). A block that stands in for either partition must have them.
- A unit reset of either end between the edge at which one end's part of an exchange is complete and the edge at
  which the other end has its last acknowledgment could still pair different exchanges in this RTL (weakness W-10
  of the Cradock-HXU design review). Section 15 closes it.

15. Exchange counts and link positions
======================================

The RTL of commit 03edd8b closes the reset window of section 14 with exchange counts and link positions
(Cradock-HXU specification, sections 5.2 and 5.6, and Cradock-HXU interface specification, sections 3.2, 4 and
6.5). The top's ports and budgets stay as in release 1.2. The following changes concern integration.

- The fabric writes the exchange count of every link after every unit reset, before the first start that includes
  the link (section 7). A link sends no init request until then, so the links come up only after that write.
- The exchange bit of the k-th exchange that carries flits on a link is k[0] at both ends, so the first exchange
  after power-up carries bit 0. A neighbour of release 1.2 starts with bit 1 and writes no count, and cannot run
  against a unit of this RTL.
- Init requests and answers carry the sender's position in flit bits 65:64, and an answer is sent from 12 cycles
  after the clear. A partner reset that finds the partner one exchange ahead gives no ``fab_evt_link_reset``, and a
  unit whose partner was ahead before the unit's own reset counts the exchange that it starts first on that link as
  complete at once, so its ``fab_evt_done`` may follow the start within a few cycles.
- An acknowledgment-only flit goes out after 2 cycles without a loaded flit (8 in release 1.2). The exchange takes
  298 cycles on the bench PHY of latency 2, and 300 with a PHY latency and credit turnaround of 4. With 6 and 8 it
  takes 302 and 307 cycles, above the bound of 300 (weakness W-12 of the Cradock-HXU design review).
- The link partition has the new outputs ``sts_partner`` and ``sts_heard`` and the input ``sts_position``, and
  the memory partition their counterparts ``sts_link_partner``, ``sts_link_heard`` and ``sts_link_position``,
  which the top wires through its event register (Cradock-HXU interface specification, sections 8 and 9). A block
  that stands in for either partition must have them.

16. Acknowledgment after the return and the reset drain
========================================================

The RTL of commit 666a062 keeps the halos of a part that a partner completed across a unit reset, and holds a
neighbour's flits after a start with no flit on the link (Cradock-HXU specification, sections 2, 5.3 and 5.6, and
Cradock-HXU interface specification, sections 5.1 and 5.3). The ports, budgets and flit format stay as in section
15. The following changes concern integration.

- ``core_rst_n`` must be held low for at least 24 cycles (16 before), because the memory partition finishes the
  halo writes on its return path within the reset.
- A link acknowledges a received flit only once the flit has left its receive output register for the return path.
  Under halo bank contention the acknowledgment can come a few cycles later than before. On clean links nothing
  changes, and the exchange takes the cycles of section 15.
- A start that includes a link with send and receive count 0 leaves that link expecting the exchange bit before
  its count, so a neighbour that starts its next exchange with flits first waits for this unit's start, also as the
  first exchange after power-up or a unit reset.
