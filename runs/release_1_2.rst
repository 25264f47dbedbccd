.. ============================================================================
.. release_1_2.rst: layout of the link protocol repair
.. ============================================================================

===============================================
Release 1.2: layout of the link protocol repair
===============================================

1. Cause
========

The RTL of commit 0ceac9c repairs the link protocol and the exchange tracker, and adds three partition ports: the
link partition's ``sts_acked``, and the memory partition's ``sts_link_acked`` and ``evt_link_lost``. Every level was
laid out again by the flows of this machine (``make -j2 TOOL_THREADS=7 all``), and each build was judged with the
sign-off groups ``slack`` and ``electrical`` run alone (``signoff run --only slack,electrical``, an own ``--out``
each). The flows are deterministic, so each fix below was judged on the build that make redid from the stage it
changed.

2. Builds and fixes
===================

**Link partition pins.** The two new ``sts_acked`` pins joined the east edge, and the pin placer ordered the
partition's 600 bus pins anew (``spn_data[56]`` moved from y = 54.2 to 35.8 um). Global placement then left 250 of
the 397 bus input registers more than 40 um from their pins (11 in the release 1.1 build), up to 117.6 um. The
link view gave 27 spinor pins a slew limit under 300 ps, down to 186.6 ps for ``spn_data[56]``, whose pin drove
29.7 fF of wire to its register at (55.6, 125.8) um. The top's flow read 10 pins over the limit at SS, up to
``u_link_z/spn_data[56]`` at 244.1 ps against 186.6 ps. Global placement now moves a register that is the only
load of an input port onto its pin when it stands more than 40 um away (commit 0e5ea75). No register is then more
than 40 um away, and no spinor pin's limit is under 300 ps. Sixteen ``lnk_p_rx_data`` pins have limits of 267 to
285 ps, which the top's short port wires meet.

**Router marker.** With the link partition's new views the top's detailed route stopped after five rounds that
alternated between 1 and 10 markers, with one cut spacing marker on a V6 via of net ``_03348_`` at (380.7, 172.4)
um over ``u_mem``. The nets of the markers left are now routed again, up to two times (commit 0e5ea75). One route
of that net left none.

**Memory partition slack.** Sign-off's slack group of that build failed on the memory partition: setup -3.6 ps on
20 endpoints (``scan_in[0]`` to ``u_write.capture_data_q[26]``, which the flow read at +11.2 ps), and hold -2.4 ps
on 2 SRAM inputs (``u_write.u_fifo.entries[0][21]`` to ``g_slice[0].u_slice.g_spinor[0]`` ``wd_in[21]``, +15.3 ps
in the flow, with the SRAM clocked 17.2 ps later at FF in sign-off). The ECO stage's hold trim and SRAM delay cells
had set those margins, and the routed repair that follows them, which pads and sizes for its own 12 ps of hold,
undid them. The memory partition now takes both passes again after the repair (commit 61dfd6b): 145 hold cells
swapped on 966 ends and 4 more SRAM delay cells (``wd_in[21]`` to +35.6 ps in the flow).

**Top slew.** Sign-off's electrical group of the top read 1 pin over the limit at every corner:
``u_mem/ret_t_data[62]`` at 409.5 ps at SS (386.1 ps at TT, 373.5 ps at FF). Its piece runs from the feedthrough
output ``ft_t_out[190]`` to the memory partition's own return pin, 274.5 um of route for 141.4 um of span, and the
ECO stage keeps such pieces whole and can upsize only a top driver. Pieces that the memory partition drives and that
read over the slew aim now lose their wires and are routed again with the round's edits (commit 332518d): 26 in the
first round and 3 in the second, and that piece ran 186.6 um (217.5 ps at the flow's extraction). The second round's
edits then left a piece into a channel repeater at 326.8 ps in sign-off, and a third round of the stage took it.
The top's scan enable drivers were upsized by none of the rounds, since no partition's ``scan_en`` pin read over
240 ps at the flow's extraction.

3. Results
==========

The sign-off groups of each build are given in the following table (setup at SS and hold at FF, in ps).

==============================  ================  ================  ================================================
Build                           Memory partition  Top               Top electrical
==============================  ================  ================  ================================================
link pins and marker fixed      -3.6, -2.4        +86.5, +8.9       1 pin over: ``u_mem/ret_t_data[62]`` 409.5 ps
(commit 0e5ea75)                                                    at SS
memory passes again, pieces     +0.1, +7.2        +98.6, +9.1       1 pin over: ``bus_repeater_channel420/A``
routed again, two rounds                                            326.8 ps at SS
three rounds (commit 332518d)   +0.1, +7.2        +98.6, +9.1       pass at SS, TT and FF
==============================  ================  ================  ================================================

The link partition read +15.3 ps and +6.7 ps, and its electrical group passed, in every build. The electrical group
of the top then reported that nothing failed under the pending row of its slew misses, so the row was removed. The
build of commit 332518d is the one that the clean ``make signoff`` of commit 4ab28ed rebuilt to the byte (the top's
final DEF and the memory partition's final netlist compared equal).

The flat check on the same build (``make flat-final``) reads FLAT TIMING PASS, FLAT CLOCK PASS (376.7 and 256.4 ps
of insertion, 43.8 and 32.2 ps of skew, 4.9 and 5.3 ps of spread at SS and FF) and FLAT BUDGETS FAIL with 7 shares
over (section 4 of the run record of the clean sign-off).

4. Not checked
==============

The whole sign-off of each level was run only on the final build (run record Release 1.2 of record). The flow's
own extraction read the top's slews differently from sign-off in every build (the channel repeater at 354.6 ps in
the flow, 326.8 ps in sign-off), so a slew aim of the ECO stage is a reading of the flow, not of sign-off. The
memory partition's setup passes by 0.1 ps.
