.. ============================================================================
.. hxu_link_first_signoff.rst: first routed link partition and its sign-off
.. ============================================================================

==================================
Link partition, first sign-off
==================================

1. Run
======

The link partition was built from the RTL of the working tree, through placement and then the stages after it:
clock tree, repair with the tree built, hold repair, global route, detailed route, antenna check, fill, final
database and GDS (``make finish-hxu_link gds-hxu_link``). The routed views were then written with ``make
views-routed-hxu_link``, and the sign-off ran whole with ``signoff run signoff/hxu_link.toml``. The layout
figures below are the flow's own, from ``reports/<stage>.rpt`` and ``reports/<stage>.tree.rpt`` of each stage.

The figures of the stages are given in the following table. Timing after the detailed route is taken on
extracted parasitics, and before it on estimates. Insertion delay and skew are the late arrivals at SS, derates
included, over every flop and register file clock pin.

====================  ===========  ===========  ==============  =========  ========  ============
Stage                 Setup WNS    Hold WNS     Insertion       Skew       Overflow  Router
                      SS (ps)      FF (ps)      delay (ps)      (ps)                 markers
====================  ===========  ===========  ==============  =========  ========  ============
clock tree            n/r          n/r          276.4           33.6       n/r       n/r
hold repair           +23.4        +5.0         276.4           33.6       n/r       n/r
global route          +22.0        +6.8         286.0           38.5       0         n/r
final (extracted)     +24.0        +4.3         217.4           23.7       0         0
====================  ===========  ===========  ==============  =========  ========  ============

Setup TNS at SS and hold TNS at FF were 0.0 at every stage from hold repair on. The final hold slack of +4.3 ps
is 0.7 ps short of the 5 ps that the block keeps for flat timing.

2. Detailed route
=================

The first detailed route ended with 90 markers (23 shorts, 37 end-of-line keep-outs, 12 cut spacings, 11 metal
spacings, 7 end-of-line spacings), all at the north edge (y = 181.36 to 181.44 um) among the link pins. A
second call from those wires left the same 90. The router's report read as follows.

.. code-block:: text

   22 at ( 66.01 181.36 ) - ( 66.24 181.44 ): more nets than tracks
   13 at ( 33.84 181.36 ) - ( 34.01 181.44 ): more nets than tracks
   [WARNING DRT-9910] 90 violations are left after 5 rounds; this call does not close the route.

The M5 supply straps, and the supply pins on them, run to the die edge, and the link pins on M5 are placed one
track apart on the tracks beside and over them (for example ``lnk_m_tx_data[33]`` at x = 66.300 um against the
VSS strap from 66.312 um). The global route stage now cuts the M5 straps and the supply pins back to the core,
which leaves the 1.08 um band at the edge to the signal pins. With the straps alone cut back, the pins that the
straps had covered gave 96 markers of a supply port without metal. With both cut back, the route closed with 0
markers. The proper place for this is the power grid or the pin placement of the floorplan, and the fix in the
route stage stands until then.

3. Sign-off
===========

The groups lock, placement, size, structure, design, grid, bench, macros, crossings, equiv, coverage,
parasitics, slack, corners, lvs, routing, gatesim and drc passed. Two groups failed, with the following lines.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 346 s
         fail port_buffers: 135 ports meet logic with no buffer or pad between: lnk_m_rx_data[0],
         lnk_m_rx_data[10], lnk_m_rx_data[11], lnk_m_rx_data[12], lnk_m_rx_data[13] and 130 more
   FAIL  mutants      2 of 3 items passed, 891 s
         fail pending/*: nothing fails under the pending row hxu_link:mutants: remove the row

No stage of the flow buffered the ports. The repair after the tree now runs ``buffer_ports`` on the inputs and
outputs ahead of its repair. That stage and all after it were not run again, so the fix is not yet seen to
pass. The mutants group failed only because its pending row no longer covers a miss, and the row stays until
the pending list is next revised.

4. Second run, whole
====================

The flow ran again from placement with the port buffers in the repair after the tree (``make finish-hxu_link
gds-hxu_link`` at commit c5ee60a), and the sign-off ran whole on it (``signoff run signoff/hxu_link.toml -D
build=<build>``). The figures of the two runs are compared in the following table.

==============================  ===========  ===========
Figure                          First run    Second run
==============================  ===========  ===========
setup WNS at SS (ps)            +24.0        +11.2 (sign-off: +12.5)
hold WNS at FF (ps)             +4.3         +5.9 (sign-off: +5.5)
insertion delay at SS (ps)      217.4        217.3
skew at SS (ps)                 23.7         24.0
router markers                  0            0
port buffers                    135 missing  none missing
power (mW)                      n/r          54.2
==============================  ===========  ===========

Of the sign-off's groups 25 passed, among them bench, gatesim, coverage, equiv, rtl, slack, clocks, electrical,
sdc, constrained, routing, drc and lvs. Three failed, with the following lines.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1374 s
         fail pending/*: nothing fails under the pending row hxu_link:mutants: remove the row
   FAIL  ir           0 of 2 items passed, 1591 s
         fail drop/VDD: 0.69686 % (at most 0.5), 4.88 mV at u_port_p.u_tx.u_retry.g_slice[0].u_regfile.u_macro (5.26, 145.68)
         fail drop/VSS: 0.66086 % (at most 0.5), 4.63 mV at u_port_m.u_tx.u_retry.g_slice[0].u_regfile.u_macro (78.7, 145.68)
   ERROR record       0 of 1 items passed, 0 s

The mutant row has since left the pending list, since the bench now catches 27 of 30 and 18 of 20. The drop is
worst at the top corners of the two register file columns, which are fed only through the M5 straps and lie
farthest from the supply pins, now cut back to the core by the route stage. The next run gives the partition
denser M5 straps over the register files and its supply pins back on the die edge once the link pins are kept
off them. The record check has no runs/signoff.csv yet, which a run with --record writes once the level passes.

5. Static drop
==============

5.1 Cause
---------

The drop report of the second run gives each register file one node, at the centre of the macro, and the three
files of a column read the same drop: 4.74 mV (east) and 4.88 mV (west) on VDD, 4.63 mV and 4.48 mV on VSS. The
point at y = 145.68 um is the centre of the top file, not its corner. Sign-off feeds each net over its M5 pins,
which cover every strap over the full height of the core, so the straps carry no drop (every M5 segment in
``ir/VDD.current.csv`` carries 0 A). Where the supply pins end, at the core edge or at the die edge, does not
change the figure.

The drop lies in the files' own M4 supply bars and the V4 vias under the straps. A file is 8.36 um wide and has 18
VDD and 20 VSS bars, and its current enters each bar at the centre and leaves through the two straps of that net
that cross it. On a VDD bar of the east column, 0.347 mA flows to the strap 1.53 um from the centre and 0.186 mA
to the strap 3.87 um away. The two paths give 5.07 ohm per um of bar and 5.9 ohm for each via, so 2.7 mV of the
4.74 mV is in the bar and 2.0 mV in the via.

5.2 Fix
-------

The link partition sets its own strap pitch of 2.7 um in its floorplan settings, with the width (0.12 um), spacing
(0.072 um) and offset (0.3 um) unchanged. Each file then has three straps of each net over it instead of two, and
the nearest lies at most 1.2 um from its centre. The memory partition keeps the common pitch of 5.4 um. Before the
run, the bar model of section 5.1 gave 3.16 mV (0.45%) for the new pitch, which the run matched. Wider straps were
not used, because the via arrays that pdngen would place on them and the spacing rules of wide M5 were not
checked.

The straps now take twice as many M5 tracks. Global route had no overflow. The detailed route needed nine rounds
against seven (6,821 markers after the first against 5,307, 51 s against 21 s) and ended with none.

5.3 Third run
-------------

The flow ran from synthesis to GDS in a build of its own (``make place-hxu_link check-hxu_link finish-hxu_link
gds-hxu_link``), then the power and ir groups ran alone (``signoff run signoff/hxu_link.toml -D build=<build>
--only power,ir``). The figures of the second and third runs are compared in the following table.

===================================  ===================  ===================
Figure                               Second run           Third run
===================================  ===================  ===================
static drop, VDD                     4.88 mV (0.697%)     3.16 mV (0.451%)
static drop, VSS                     4.63 mV (0.661%)     2.99 mV (0.427%)
M5 supply pin shapes per net         16                   31
power (mW)                           54.2                 54.2
setup WNS at SS, global route (ps)   +9.9                 +11.5
hold WNS at FF, global route (ps)    +7.6                 +8.0
setup WNS at SS, final (ps)          +11.2                +8.6
hold WNS at FF, final (ps)           +5.9                 +4.8
insertion delay at SS (ps)           217.3                219.1
skew at SS (ps)                      24.0                 24.3
router markers                       0                    0
===================================  ===================  ===================

The ir group passed both drop items. It failed on a third item, with the following line.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 835 s
         fail pending/*: nothing fails under the pending row hxu_link:ir: remove the row

The row ``hxu_link:ir`` must leave the pending list. After the detailed route, setup on estimated parasitics read
-0.7 ps (TNS -0.7 ps), and +8.6 ps once extracted. The final hold slack of +4.8 ps is 0.2 ps short of the 5 ps
that the block keeps for flat timing. The routed views of this run were not written, and the top was not built
again on its 31 supply pins per net.

5.4 Sign-off of the third run
-----------------------------

The sign-off then ran whole on the third run (``signoff run signoff/hxu_link.toml -D build=<build>``). Of its
groups 26 passed, among them slack, corners, routing, drc, lvs, gatesim, equiv, mutants and power. The ir group
failed only on the pending row of section 5.3, and the record group stayed open on its own pending row. The
verdict read as follows.

.. code-block:: text

   SIGNOFF FAIL hxu_link (not signed off): 26 passed; failed: ir; open: record; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

The sign-off's timing figures of the second and third runs are compared in the following table.

==============================  ===========  ===========
Figure                          Second run   Third run
==============================  ===========  ===========
setup slack at SS (ps)          +12.5        +13.2
hold slack at FF (ps)           +5.5         +3.5
hold slack at SS (ps)           +23.8        +24.2
==============================  ===========  ===========

The hold slack at FF is 1.5 ps short of the 5 ps that the block keeps for flat timing. The drc group again ran
on 36 of the die's 171 windows.

6. Not checked
==============

The groups that had not ended when this record was written (power and ir among them) have no result here.
Timing through the register files rests on their typical-only model, and the sign-off marks those paths as
estimates. The drc group ran on 36 of the die's 171 windows. The routed views (``views_routed/``) were written
and not read by the top.

7. Recording run
================

The sign-off ran whole once more on the layout of the third run, with the testbench of commit e206179 and the
option that writes the run table (``signoff run signoff/hxu_link.toml -D build=<build> --record``). Every group
passed, and the table of 15 figures is ``runs/signoff.csv``. Its last lines read as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 939 s
   PASS  rtl          7 of 7 items passed, 976 s
   SIGNOFF PASS hxu_link: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures were setup +13.2 ps at SS, hold +3.5 ps at FF, 54.2 mW and a cell area of 6,619 um2. The hold margin
stays 1.5 ps short of the 5 ps that the partition keeps for flat timing, which the top's flat run must confirm.
