.. ============================================================================
.. bus_slew_eco.rst: bus pieces over the slew aim, by ECO on the routed top
.. ============================================================================

=====================================================================
Bus pieces over the slew aim, by ECO on the routed top
=====================================================================

1. Cause
========

In the release 1.1 build (commit 56d8c1d, run record Release 1.1 build and sign-off) sign-off read 64 pins of the
top over the slew limit at SS, up to 454.8 ps at ``u_mem/ret_z_index[6]``, and the flow's bus report of the same
route 92 pieces over 320 ps (``runs/feedthrough_bus_pieces.txt``). Every bus piece spans at most 161 um pin to pin,
but the router took them 1.22 times their span on average and up to 2.26 times, and a piece's slew at SS followed
its routed length and its driver, not its span: pieces of 150 to 175 um read 175.6 ps on average and up to 384.4 ps.
The bus nets and their repeaters are held from repair (``flow/bus_plan.tcl``), so no stage after the plan shortened
a piece that the router lengthened.

2. Change
=========

The ECO stage's bus step (``flow/bus_strip_eco.tcl``), which put a strip repeater on far pieces that missed setup,
now also chooses each held piece with a partition bus pin at one end whose receiving pin reads more than
``bus_eco_slew`` (275 ps, 10% under the memory partition's view limit of its bus inputs) at SS on the extracted
route. The repeater stands at the free top site, in a strip or a channel, that splits the piece into the two
shortest halves: points every micron along both L-shaped ways between the pins, each moved out of a partition
outline (with its halo and the site margin) to the nearest edge beyond it. The choice is made again on the
extracted routes after each round, up to ``bus_eco_rounds``.

A piece to or from a feedthrough pin stays whole (trial 1), and where the top's bus repeater drives such a piece
over the aim, the repeater takes ``bus_eco_upsize`` (``BUFx12f_ASAP7_75t_L``) in place. The partitions' bus loads
(``flow/bus_loads.py``) count a memory bus output's piece to its feedthrough pin at 1.83 times its span, the 90th
percentile of those 768 pieces in trial 2, against 1.15 for the other pieces; the feedthrough outputs keep the
plan's factor (trial 3).

3. Trials
=========

All trials ran on this machine from commit 9619f68 with the changes of the trial, the whole flow of every level
rebuilt by make, four to seven threads a run. The top's electrical and slack groups ran alone with ``--only`` on each
build (the report excerpts are given with each trial).

Trial 1: every piece over the aim, feedthrough pieces included
---------------------------------------------------------------

338 pieces were chosen (all by slew). 57 of them ran from a memory bus output to its feedthrough pin, whose route
follows the bit's M6 track over the memory partition's north band: the repeater in the north strip above that track
made the router take one half round the strip, up to 370.3 um for 67.4 um of span, with 774.6 ps of slew at SS.
Setup at SS fell from +71.5 ps to -21.5 ps on that bit's crossing (``u_mem/spn_y_data[257]`` to ``u_link_y``), and
37 pieces were over 320 ps in the flow's bus report. Not taken; sign-off was not run.

Trial 2: feedthrough pieces whole
---------------------------------

With the memory partition of section 4 below and its views, 220 strip repeaters; flow setup +78.2 ps at SS, hold
+8.8 ps at FF, 9 pieces over 320 ps in the bus report. Sign-off, electrical and slack alone:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 9 pins over; worst u_mem/ret_y_data[80] 0.3745 ns (at most 0.3199),
              u_mem/ft_t_in[20] 0.3628 ns (at most 0.3198)
         fail slew/func/TT: 3 pins over;  fail slew/func/FF: 3 pins over
   PASS  slack        36 of 36 items passed      setup_slack_ns=0.083932 hold_slack_ns=0.008249

Five of the nine pins were feedthrough inputs driven by a memory bus output over a piece of 1.6 to 2.2 times its
span; the bus loads had counted 1.15 times.

Trial 3: bus loads with the feedthrough factor on every feedthrough piece
-------------------------------------------------------------------------

``make bus-loads`` from trial 2's placed top, the factor 1.83 also on the feedthrough outputs. The memory
partition's flow read the feedthrough arcs up to 71.7 ps against their 70 ps (-1.7 ps at SS); sign-off read the
partition at setup +1.6 ps and hold +3.4 ps. The top:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 3 pins over; worst u_mem/ft_x_in[132] 0.3294 ns (at most 0.3198),
                      u_mem/ft_y_in[131] 0.3292 ns; bus_repeater_channel2951/A 0.3202 ns
   PASS  slack        setup_slack_ns=0.091487 hold_slack_ns=0.007799

Not taken, since the feedthrough outputs' larger loads broke the partition's arc budget in the flow; their buffer is
fixed, so the load buys nothing there.

Trial 4: feedthrough outputs at the plan's factor, top repeaters upsized on feedthrough pieces
-----------------------------------------------------------------------------------------------

``make bus-loads`` from trial 3's placed top. The partitions' ECO stages read the link partition at +18.2 ps and
+8.1 ps and the memory partition at +10.5 ps and +8.7 ps. The top: 168 strip repeaters and 12 upsized, flow setup
+83.3 ps, hold +8.1 ps, 5 pieces over 320 ps. The bus plan had moved with the new views (the link partitions' bits
through a channel repeater went from 342 to 399 on ``u_link_y``), so some outputs drove other pieces than the loads
were counted for. Sign-off:

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 7 pins over; worst u_mem/ft_y_in[81] 0.3508 ns (at most 0.3197),
                      u_mem/ret_z_data[57] 0.3382 ns (at most 0.3126), u_mem/ft_y_in[117] 0.3344 ns,
                      u_mem/ret_y_data[66] 0.3219 ns, bus_repeater_channel2371/A 0.3291 ns
         fail slew/func/TT: 2 pins over
   PASS  slack        setup_slack_ns=0.087575 hold_slack_ns=0.00717
   link partition, slack and electrical alone: PASS, PASS (setup +20.6 ps, hold +7.5 ps)

Trial 5: two rounds
-------------------

As trial 4, with the choice made again after the first round's routes: 168 and then 12 strip repeaters, 12 upsized;
flow setup +83.4 ps, hold +8.1 ps, 4 pieces over 320 ps.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 5 pins over; worst u_mem/ft_y_in[81] 0.3508 ns (at most 0.3197),
                      u_mem/ret_z_data[57] 0.3381 ns (at most 0.3126)
         fail slew/func/TT: 2 pins over
   PASS  slack        setup_slack_ns=0.087667 hold_slack_ns=0.00717

Every pin left over the limit ends a piece to or from a feedthrough pin whose driver stands inside the memory
partition: a memory bus output or a feedthrough buffer.

Trial 6: with the memory partition's SRAM hold cells
----------------------------------------------------

As trial 5, with the memory partition of section 4's last row and its views: 184 and then 15 strip repeaters, 13
upsized; flow setup +100.6 ps, hold +8.6 ps, 3 pieces over 320 ps.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 2 pins over; worst u_mem/ft_z_in[71] 0.3415 ns (at most 0.3198),
                      u_link_y/scan_en 0.3087 ns (at most 0.3043)
   PASS  slack        setup_slack_ns=0.10522 hold_slack_ns=0.008474

``u_mem/ft_z_in[71]`` is driven by the memory output ``spn_z_data[71]`` over 239.1 um for 124.3 um of span
(1.92 times, with its load counted at 1.83 times); the spinor pieces to feedthrough pins routed up to 2.35 times
their span. ``u_link_y/scan_en`` is the top's own scan enable net, which the top's repairs had aimed at the view's
limit itself (slew margin 0).

Trial 7: loads at the longest factor, top repairs 10% under the limits
----------------------------------------------------------------------

``make bus-loads`` from trial 6's placed top with the factor 2.35 for memory outputs to feedthrough pins, and the
top's ``slew_margin`` 10, as the memory partition's. The memory partition's ECO stage read +11.1 ps and +12.0 ps.
The top's detailed route stopped with 52 markers (17 shorts, 18 end-of-line keep-outs, 10 end-of-line spacings),
all on bus nets over the memory partition's north band at x = 300 and 380 um, where the global route had asked
for up to 162% of the tracks (483 gcell edges over their adjusted capacity). Not taken; which of the two changes
crowded the band was not traced.

Trial 7b: loads at the longest factor alone
-------------------------------------------

As trial 7 with the top's slew margin back at 0: the top routed with 0 markers, 224 and then 23 strip repeaters, 11
upsized, flow setup +59.1 ps and hold +8.4 ps, and no spinor piece to a feedthrough pin over 300 ps.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 3 pins over; worst u_mem/ret_t_data[44] 0.3528 ns (at most 0.3199),
                      u_mem/ret_t_data[3] 0.3394 ns (at most 0.3199)
         fail slew/func/TT: 1 pins over
   PASS  slack        setup_slack_ns=0.071481 hold_slack_ns=0.008319
   memory partition, slack and electrical alone: PASS, PASS (setup +3.1 ps, hold +1.5 ps)

Every pin left over the limit now ends a piece from a feedthrough output, driven by the partition's fixed
``BUFx6f_ASAP7_75t_L`` over 245 to 296 um of route.

Trial 8: feedthrough repeaters sized up
---------------------------------------

As trial 7b, with the memory partition's feedthrough repeaters placed as ``BUFx12f_ASAP7_75t_L``
(``feedthrough_master`` in ``flow/hxu_mem.tcl``).

The memory partition's ECO stage read +13.5 ps and +3.4 ps; the top routed with 0 markers, 212 and then 24 strip
repeaters, 29 upsized, flow setup +77.8 ps and hold +8.2 ps, 1 piece over 320 ps.

.. code-block:: text

   top:     OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_mem/ret_t_data[43] 0.3309 ns (at most 0.3152)
                               fail slew/func/TT: 1 pins over; worst u_mem/ret_t_data[43] 0.3196 ns (at most 0.3152)
            PASS  slack        setup_slack_ns=0.077411 hold_slack_ns=0.007419
   memory:  PASS  equiv        6 of 6 items passed
            FAIL  electrical   fail slew/func/SS: 11 pins over; worst hold16210/A 0.5978 ns (at most 0.32),
                               hold17701/A 0.5143 ns
            FAIL  slack        fail hold/func/FF: -0.0023 ns, u_write.u_fifo.entries[0][146] to
                               g_slice[1].u_slice.g_spinor[0].u_sram.u_macro/wd_in[18]

The top came within one pin of its limit, but the memory partition failed its own electrical and slack groups:
hold cells whose inputs reach 598 ps of slew, and an SRAM input 2.3 ps short of hold. Why the larger repeaters
moved those paths was not traced. Not taken.

5. Taken
========

The release build of commit b8daab4 carries trial 6: two rounds of the bus step (commit 4aed5ea), the bus loads with
the feedthrough factor 1.83 on the memory outputs alone (commit f24c112), and the memory partition's hold trim on
port paths and SRAM delay cells (commit 24c5865). Trials 7b and 8 show what is left of the top's slew misses: the
pieces driven inside the memory partition, whose feedthrough repeaters and bus outputs the top cannot repair, and
which larger drivers there reduce to one pin at the cost of the partition's own electrical and hold checks.

4. The memory partition's slack
====================================

The same builds carry the hold trim for paths from input ports (``flow/hold_trim_eco.tcl``,
``hold_trim_port_margin`` in ``flow/hxu_mem.tcl``). In the release 1.1 build sign-off read
``scan_in[7]`` to ``u_write.capture_data_q[341]/SI`` 0.9 ps short at SS, which the flow read at +10.4 ps. The
flow's reference register for the port budgets was an SRAM clock pin at 290.9 ps at SS, chosen nearest the mean
over all three corners at once; sign-off, one corner a session, chose ``g_ret[1].u_ret.in_entry_q[122]`` at 301.6 ps.
A timing session of the project's own at FF on sign-off's routed database and FF parasitics, with the func SDC,
read the path's hold at +40.1 ps behind its four hold cells. The hold trim now also takes the paths from input ports
under 25 ps at SS (2,000 at most), and trims their hold cells while each keeps 12 ps of hold at FF in the flow.

=======================  ==========================  ================================================
Build                    Hold cells trimmed          Sign-off slack group alone, setup and hold
=======================  ==========================  ================================================
release 1.1 (56d8c1d)    none on port paths          FAIL, -0.9 ps (scan_in[7]) and +4.9 ps
trial 2                  316 on 1,095 ends           PASS, +0.1 ps (wr_data[217]) and +4.9 ps
trial 3                  (bus loads changed)         PASS, +1.6 ps (scan_in[7]) and +3.4 ps
trial 4                  404 on 1,214 ends           FAIL, +1.8 ps and -0.7 ps (an SRAM input, below)
trial 6, SRAM hold       404 on 1,214 ends           PASS, +1.6 ps and +5.1 ps
=======================  ==========================  ================================================

Trial 4's hold miss ended on ``g_slice[0].u_slice.g_spinor[3].u_sram.u_macro/wd_in[67]`` from
``u_write.u_fifo.entries[0][67]``, and all five of sign-off's worst hold paths ended on SRAM inputs. The flow read
that path at +16.5 ps: both read the data's arrival alike (282.0 and 281.4 ps at FF), but sign-off clocked the SRAM
at 226.5 ps and the flow at 209.9 ps, every buffer of the trunk from the hub to the north band reading 10 to 15%
slower in sign-off's extraction. The ECO stage now puts a delay cell before each SRAM input under 29 ps of hold at
FF in the flow (``flow/sram_hold_eco.tcl``, ``sram_hold_margin``), where the input's setup slack is at least 100 ps:
258 inputs took one ``HB2xp67_ASAP7_75t_L`` each, with over 600 ps of setup left on each.

The margin is thin: the trim gains setup only where a port path has hold cells to spare, and the paths without them
still read about 11 ps worse in sign-off than in the flow.
