.. ============================================================================
.. bus_strip_eco.rst: strip repeaters on far bus pieces that miss setup
.. ============================================================================

=====================================================================
Strip repeaters on far bus pieces that miss setup, by ECO
=====================================================================

1. Cause
========

On the top of commit b4510c2, built again from synthesis on this machine (build rec, the same flow figures as build
fix), one endpoint missed setup at SS: the far bus bit ``u_mem/spn_y_data[371]`` to ``u_link_y``. Its memory pin
stands on the north edge of ``u_mem`` at x = 455.5 um, and its first piece runs west to its repeater in the channel
beside ``u_link_y`` at x = 189.3 um, a span of 280.5 um pin to pin that the router took 512.9 um (run record Clean
make signoff, and the top's scan pins). The final stage's path reads it as follows:

.. code-block:: text

   441.02  594.36 v u_mem/spn_y_data[371] (hxu_mem)
   535.82 1130.18 v bus_repeater_channel1583/Y (BUFx6f_ASAP7_75t_L)
    48.77 1178.96 v u_link_y/spn_data[371] (hxu_link)
         -11.71   slack (VIOLATED)

Bus nets and their repeaters are held from repair (``flow/bus_plan.tcl``), so that no buffer lands off the bus
plan, and no stage after the plan can shorten a piece that the router lengthened. The rows of the north strip, 6 um
between the memory partition's north edge and the die edge, lie along every such piece whose memory pin is on that
edge.

2. Change
=========

The ECO stage (``flow/eco.tcl``) sources ``flow/bus_strip_eco.tcl`` at a level that sets ``bus_memory``, once the
clock branches are balanced and the routed top is extracted. A held net from or to a memory bus pin whose span pin
to pin is over the piece limit (215 um) and whose receiving pin has less than the ECO's setup margin (30 ps at the
top) at SS gets one repeater of the bus plan's cell, in the strip beside its memory pin, half way along the piece.
Both halves are held again, legalized with every other cell locked and routed again (``flow/eco_edit.tcl``, which
the clock balance now shares). The ECO's list is written to ``reports/15_eco.strip.rpt`` and the router's markers
of these nets to ``reports/15_eco.strip.drc.rpt``, which the stage's check counts. The repeaters take the bus
plan's names, so the bus report (``17_final.bus_pieces.rpt``) lists them as kind ``strip`` and the cell classes count
them as bus repeaters.

3. Trial on the top of commit b4510c2
=====================================

The ECO stage of the changed flow ran outside make on a copy of build rec's ``15_antenna`` database, with the partitions'
routed views of the same build, four threads, and fill and final after it (a scratch build). Two runs of the stage,
before and after the legalize-and-route steps were shared with the clock balance, wrote the same database.

.. code-block:: text

   clock balance: 9 cells added, 3 resized
   eco: before, setup -11.7 ps at ss, hold 8.8 ps at ff
   memory_pin             receiver                      span_um  slack_ps strip
   spn_y_data[371]        bus_repeater_channel1583/A      280.5     -11.7 north at (322.4, 195.2)
   spn_z_data[73]         bus_repeater_channel1683/A      292.6      24.3 north at (360.7, 195.2)
   bus strip: 2 strip repeaters
   eco: after strip repeaters, setup 3.3 ps at ss, hold 8.8 ps at ff
   eco: after, setup 10.8 ps at ss, hold 8.8 ps at ff
   17_final: setup wns ss +14.6 ps, hold wns ff +8.8 ps; router markers 0

The bit's pieces in the bus report:

.. code-block:: text

   before  u_link_y   spn_y_data[371]        u_mem     channel       280.5     512.9    1151.3
   after   u_link_y   spn_y_data[371]        u_mem     strip         136.1     151.4     286.6
           u_link_y   spn_y_data[371]        strip     channel       151.0     165.2     249.9

Sign-off's slack and electrical groups on that scratch top (``signoff run signoff/hxu_top.toml --only
slack,electrical``, its own output folder):

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 225 s
         fail pending/*: nothing fails under the pending row hxu_top:slack: remove the row
   OPEN  electrical   7 of 13 items passed, 225 s
         fail slew/func/SS: 1199 pins over; worst bus_repeater_channel1626/A 1.055 ns (at most 0.32)
   figures: setup/func/SS 0.050096 ns, u_mem/spn_z_data[70] to u_link_z/spn_data[70]; hold/func/FF 0.00852 ns

The slack group's only failure asked to remove the pending row, which the same commit removes. Electrical stays
open: two strip repeaters took two of the 1,201 pins over the limit. The strip holds a handful of repeaters, not
the 786 far bits' (run record Top bus repeaters, section 5.1).

4. Build of record
==================

``make signoff -j2 TOOL_THREADS=8`` on a clean clone of commit e7bbe66 (build rec2, run record Clean make signoff,
and the top's scan pins, section 4) built the same top: its ECO report lists the same two strip repeaters, and its
final DEF has the same checksum as the scratch build's (sha256 d103db58...). There the top's whole sign-off reads
SIGNOFF OPEN on electrical alone (slack 36 of 36 items, setup +50.1 ps at SS, hold +8.5 ps at FF), and flat timing
passes, the spinor crossing at +26.1 ps (-23.8 ps on build fix).
