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

5. Not checked
==============

The groups that had not ended when this record was written (power and ir among them) have no result here.
Timing through the register files rests on their typical-only model, and the sign-off marks those paths as
estimates. The drc group ran on 36 of the die's 171 windows. The routed views (``views_routed/``) were written
and not read by the top.
