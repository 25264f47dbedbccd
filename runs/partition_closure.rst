.. ============================================================================
.. partition_closure.rst: hold budgets at their source, slew margin and bus loads
.. ============================================================================

=========================================================================
Partition closure: hold at the source, slew margin and bus loads by route
=========================================================================

1. Causes
=========

The release build left the memory partition open on two items (run record Release build and sign-off):

- slack: 265 return inputs missed hold by up to 8.6 ps at FF, and one setup by 1.1 ps at SS. Each partition input
  had a minimum input delay of -40 ps, so that a source partition whose clock runs up to 40 ps early is covered,
  and the hold buffers for it take 2.2 times as long at SS. The flat run measured the earliest return data 124 ps
  after its launch clock at FF, and the earliest credit 144 ps (Cradock-HXU bus plan, section 5.2): the link
  partition's own output paths already hold the data far longer than the memory partition assumed.
- electrical: 5 logic pins reached 332 ps of slew at SS against 320 ps. The repair on the global routes had left
  them just under the limit, and the detailed route's detours took them over.

The trial of the return bus's hold budget at its source (run record Return bus hold budget at its source) had
already moved 260 of the 265 hold misses; the 5 left were spinor credit inputs, which the trial had not moved.

2. Changes
==========

The changes are in commits 2318ace, c5d0e29 and f3838b3.

- Return bus and spinor credits: the link partition's ``ret_valid``, ``ret_link``, ``ret_index``, ``ret_data``,
  ``spn_credit_p`` and ``spn_credit_m`` outputs keep a minimum output delay of -40 ps, so that the link partition
  itself holds them 40 ps past its clock at FF, and the memory partition takes those inputs with a minimum input
  delay of 0. The sign-off configurations carry the same port entries (the memory partition's stands before "*",
  since it widens the minimum input delay). Every other input keeps -40 ps.
- Slew margin: the memory partition's design repair aims 10% under the slew limit (``slew_margin``).
- Bus loads: ``flow/bus_loads.py`` took every first piece at 0.176 fF/um and 1.10 times its pin to pin length.
  The final route of the release build measured 0.210 fF/um on the spinor pieces and 0.173 on the return pieces
  (run record Top bus repeaters and slews, section 9.1), and routed lengths of 1.15 times pin to pin on average
  for pieces within the plan's 215 um and 1.30 times for the far pieces beyond it (``runs/top_bus_pieces.rpt``;
  1.156 and 1.309 in build ``fb`` of section 3). The loads now take each bus's own capacitance and these factors,
  which raised the memory partition's far spinor loads from about 57 to 82 fF. The memory partition's repair on
  the routed database keeps the default hold margin of 8 ps again, since the return inputs no longer take hold
  buffers.

3. Runs
=======

All runs were made from synthesis in build folders of their own. Build ``fb1`` is commit 2318ace, build ``fb3``
commit c5d0e29, and build ``fb4`` commit f3838b3 with the memory partition's routed hold margin of 12 ps. The figures were read from each level's ``reports/15_eco.rpt`` and
``reports/17_final*.rpt``, the cell classes of ``flow/cell_classes.py`` on ``17_final.def``, and the sign-off
logs. The top of build ``fb1`` was built on that build's partition views.

3.1 Build fb1
-------------

====================================================  ==================  ==================
Figure                                                Release build       Build fb1
====================================================  ==================  ==================
link partition, final setup and hold (ps)             +5.6, +8.1          +5.5, +8.2
link partition, whole sign-off                        PASS, 29 groups     PASS, 29 groups
memory partition, setup at global route (ps)          -63.2               -31.4
memory partition, before and after the ECO stage      -10.3 to -1.1,      -1.9 to +5.2,
(setup, ps)                                                               
memory partition, hold after the ECO stage (ps)       +0.6                +2.9
memory partition, hold buffers placed                 4,962               4,882
memory partition, sign-off electrical                 5 pins over         passes
memory partition, sign-off slack                      265 hold, 1 setup   2 hold misses,
                                                      misses              0.95 ps
top, setup at global route (ps)                       -149.8              -111.3
top, final setup (ps)                                 +5.6                -95.3
====================================================  ==================  ==================

The link partition's netlist and SPEF of build ``fb1`` equal those of the build that ran its whole sign-off
(``SIGNOFF PASS hxu_link: 29 passed``, setup +5.8 ps, hold +7.3 ps, 54.6 mW). The memory partition's sign-off was
stopped after 20 of its groups, when the next build began in the same folder; its slack and electrical groups read
as follows, long lines cut.

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 782 s
           fail hold/func/FF: -0.000951 ns (at least 0), wr_data[261] to u_write.capture_data_q[261]$_DFF_P_/D;
           2 of 23330 endpoints miss, by 0.001427 ns in all
   FAIL  electrical   13 of 14 items passed, 779 s
           fail pending/*: nothing fails under the pending row hxu_mem:electrical: remove the row

The two hold misses are fabric write data inputs, whose repair the memory partition's hold margin of 5 ps left
1 ps short in sign-off's extraction. The top missed setup on the far spinor bits (``spn_z_data[90]`` to
``u_link_z``, -95.3 ps): the same plan's far piece was routed 377.8 um long where the release build's was 352.0 um,
and the memory partition's output driver for it was smaller (its view's rise transition at the largest load
506 ps against 413 ps), so the piece's slew at the channel repeater rose from 930 to 1,236 ps. The ECO stage
repairs no bus net, so it could not help. The far bits' slack by link was -95.3 (z), -32.4 (x), -7.4 (t) and
-0.9 ps (y); the return bits kept +63.7 ps or more.

3.2 Bus loads by route
----------------------

A first build with 0.210 fF/um for both buses raised the link partition's return loads by about 25%, and its
detailed route stopped with 56 markers in one place beside the return pins (x = 75 to 85 um, y = 35 to 50 um),
after 16 rounds. With each bus's own capacitance, the return loads stay within about 1% of the old ones (27.0 to
42.5 fF), and the link partition routed clean.

3.3 Build fb3
-------------

With the loads by route, the link partition passed its whole sign-off again (27 groups; its lock group was not
applicable in that folder, since the run's copy of the project had no lock to compare with), with setup +11.6 ps
and hold +3.8 ps. The memory partition's ECO stage ended at +1.1 ps of setup and +8.1 ps of hold, and its whole
sign-off read as follows, long lines cut.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 803 s
           fail slew/func/SS: 7 pins over; worst _60489_/A2 0.332 ns (at most 0.32), _60489_/A3 0.332 ns
   FAIL  slack        34 of 36 items passed, 805 s
           fail hold/func/FF: -5e-05 ns (at least 0), wr_data[267] to u_write.capture_data_q[267]$_DFF_P_/D;
           1 of 23330 endpoints miss, by 5e-05 ns in all

The seven slew misses are the inputs of a ``BUFx2`` repair buffer's eight loads, left by the routed repair rounds,
whose design repair had no slew margin; the hold miss is a fabric write data input, which sign-off read 8 ps worse
than the flow. The routed repair's design repair now takes the level's slew margin (commit f3838b3), and the memory
partition's routed hold margin is 12 ps.

The top built on these views missed setup by 83.9 ps on the far bits of ``u_link_z`` and by 9.6 ps on those of
``u_link_x``; the far bits of ``u_link_y`` and ``u_link_t`` now met (+49.5 and +97.9 ps, against -0.9 and
-7.4 ps in build fb1). Far pieces of the same span (about 290 um) reached 491 to 1,197 ps of slew. The router's
layer report of five of them shows why: the fast ones ran 257 to 273 um on M6, and the slow ones 96 to 147 um on
M4 and up to 169 um on M2 (46 ohm/um against 12 on M6), in the top's 6 um north strip above ``u_mem``. Keeping 5%
of M2 and M4 there, and then of M2 alone, overflowed 4,732 and 3,775 gcells of the global route under the north
edge, so the north strip carries horizontal wires that M6 cannot take, and neither adjustment was kept.

3.4 Build fb4
-------------

The memory partition of commit f3838b3 with a routed hold margin of 12 ps ended its ECO stage at +1.2 ps of setup
and +7.7 ps of hold (140 hold buffers added there), and its sign-off's slack and electrical groups passed alone
(setup +8.9 ps, hold +0.18 ps) before its whole run. Its placed cells are 54,645, of them 5,848 hold buffers.

The top built on these views with the flow of commit f3838b3 ended at -32.3 ps on the far bits of ``u_link_y``, and
its flat run read as follows: the spinor crossings -39.0 ps, the scan inputs of ``u_link_x`` -11.4 ps, inside the
top -6.0 ps, and the partitions' mean arrivals 10.5 ps apart at SS but 25.2 ps at FF, over the 20 ps limit (FLAT
CLOCK FAIL). The memory partition's mean came last at both corners, by 3 to 13 ps at SS and 20 to 26 ps at FF:
from the branch entries and means of the routed balance, its own tree takes 0.70 of its SS delay at FF and the
link partitions' trees 0.65, and the top's branches 0.67 and 0.65. Balanced at SS, its mean therefore comes about
19 ps after theirs at FF, and what the balance leaves at SS adds to that. With the link partitions aimed 10 ps after it at SS, both corners fit in 20 ps, and the offset moves
slack from the return crossings, which had +73 ps, to the spinor crossings and scan inputs, which count from the
unit's mean. The top's tree stage and its routed balance aim so (``clock_balance_offsets``, commit 66647a4), and
its routed repair aims 30 ps over setup.

The top of commit 66647a4 ended its ECO stage at +5.2 ps of setup (from -61.7 ps) and +9.4 ps of hold, with every
bus group met in its bus report (spinor +50.3 ps least). Its flat run on the final netlists and SPEF of all three
levels reads as follows (``make flat-final``).

.. code-block:: text

   mode   group                  paths setup_wns  setup_tns   paths  hold_wns   hold_tns
   func   spn                     1588      42.9        0.0    1588     152.0        0.0
   func   ret                      812      69.3        0.0     812     136.6        0.0
   func   credit                    12     167.2        0.0      12     183.8        0.0
   func   scan                      48       8.4        0.0      48     110.1        0.0
   func   top                     1038      27.6        0.0    1038      50.8        0.0
   func   link                    1056      57.9        0.0    1056      36.5        0.0
   func   inside top              3713      -4.1       -9.4    3713       1.6        0.0
   func   inside u_mem           22109      14.3        0.0   22109      11.9        0.0
   corner insertion  limit     skew  limit   spread  limit
   ss         506.5    595     50.3    100     11.3     20
   ff         342.6    595     49.9    100     19.0     20
   FLAT CLOCK PASS
   Inside the levels: worst slack -4.1 ps, beyond the tolerance of 0 ps.
   Budgets: a share is over its budget by up to 424.0 ps, beyond the tolerance of 0 ps.
   FLAT TIMING FAIL

The link partitions inside read +33.9 ps of setup and +8.1 ps of hold. The miss inside the top is
``u_reset.rst_q1`` to ``lnk_xp_rx_credit``, -4.1 ps against 400 ps from the unit's mean arrival; it was -20.7 ps on
a link valid output in the release build. The scan flush passes every chain of every level (8 chains, 5,453 to
5,459 flops through the unit), and the floorplan checks pass at every level with the release build's figures
(54.12% and 51.97% at placement entry, channels 11.23 to 11.66 um).

4. Sign-off of build fb4
========================

The memory partition's whole run, on the configuration of commit 5727d7f, reads ``SIGNOFF PASS hxu_mem: 28
passed`` (setup +8.9 ps, hold +0.18 ps, IR drop 0.24% on VDD and 0.22% on VSS, 132.0 mW; excerpt in
``runs/signoff/closure_hxu_mem.txt``), and its figures were recorded in ``runs/signoff.csv``. Its first whole run on
this build failed the sdc group alone: the port entry of the held inputs was written with ``?``, which the
sign-off's port patterns do not take, so it matched no port and the inputs were held to -40 ps; with ``*`` the
entry matches and the group passes (commit 5727d7f). The link partition's whole run on build fb3, whose netlist,
SPEF, DEF and GDS equal build fb4's, reads ``SIGNOFF PASS hxu_link: 27 passed`` (setup +11.6 ps, hold +3.8 ps,
0.44% and 0.43%, 54.7 mW); it ran from a second checkout, which had no lock to compare with, so its lock group was
not applicable. Run again from this checkout on the same build (commit dcf96fe), it reads ``SIGNOFF PASS hxu_link:
29 passed``, the lock and record groups among them, with the same figures (``runs/signoff/closure_hxu_link.txt``).

Before its whole run, the top's slack and electrical groups alone read setup +13.7 ps and hold +8.9 ps (passed),
and 1,204 slew pins at SS (1,052 at TT, 989 at FF) up to 966 ps, the far bus bits.

The top's whole run on the same configuration reads ``SIGNOFF OPEN hxu_top: 28 passed; open: electrical``, with
levels, slack (+13.7 ps, +8.9 ps), IR drop (2.09% on VDD, 2.21% on VSS, 357.6 mW for the unit), DRC and LVS of the
merged GDS passing, and its figures were recorded in ``runs/signoff.csv`` (``runs/signoff/closure_hxu_top.txt``).
